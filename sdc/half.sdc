set ::timing_mode half
source sdc/common.sdc
