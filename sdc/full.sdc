set ::timing_mode full
source sdc/common.sdc
