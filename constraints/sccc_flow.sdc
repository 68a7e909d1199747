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

# Reset assertion into the scan data pins
# A scan data pin is taken only with scan_en high, which is used in test mode alone, where the core
# reset comes from its pin and not from the synchronizer. So the assertion from the synchronizer
# into these pins is false, as case analysis makes it in both sign-off modes.
if {[info exists core_reset_source]} {
  set_false_path -from [get_cells -of_objects $core_reset_source] -through $core_clears \
    -to [get_pins -quiet */SCD]
}
