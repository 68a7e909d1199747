# Implementation constraints: the functional mode with the scan enable left free, so that the
# flow also repairs hold on the shift paths

# ORFS reads a copy of this file, so the folder comes from the flow's settings
set constraints_folder [file dirname [file normalize [info script]]]
if {[info exists ::env(SCCC_CONSTRAINTS)]} {
  set constraints_folder $::env(SCCC_CONSTRAINTS)
}
source [file join $constraints_folder sccc_func.sdc]

# Scan enable, timed as a core input instead of held off
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 3.9 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
