source $::env(AMR_ROOT)/flow/region_members.tcl
source $::env(AMR_ROOT)/flow/scan_stitch.tcl
source $::env(AMR_ROOT)/flow/ties.tcl
