source $::env(ANE_CONSTRAINTS)/ane_func.sdc

# SCAN PINS
# The flow leaves the scan enable and test mode free. The scan data checks
# depend on the enable, so only then do the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core_side 0.0 [get_ports {scan_en test_mode}]
