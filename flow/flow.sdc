source $::env(AMR_ROOT)/constraints/func.sdc

# test inputs
# The flow leaves scan_en free, so that timing repair also sees the shift paths into SCD. test_mode stays at 0
# as in functional operation, because its reset bypass carries no transition in either mode.
unset_case_analysis [get_ports scan_en]
