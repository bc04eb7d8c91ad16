set ::timing_mode shift
source sdc/common.sdc
