source $::env(AMR_ROOT)/flow/layers.tcl
source $::env(AMR_ROOT)/flow/clock_ndr.tcl
