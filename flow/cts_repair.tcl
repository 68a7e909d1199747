# Timing repair after the clock tree, with the port budgets counted from the built tree

# Port delays come from the mean register arrival once the tree exists, so the constraints are
# read again before any repair.
set ::clock_tree_built 1
source [file join $::env(SCCC_CONSTRAINTS) sccc_flow.sdc]
estimate_parasitics -placement

# setup first, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
optimize_mirroring
utl::info FLW 951 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
