# SRAM clocks, then timing repair with the port budgets counted from the built tree

source [file join [file dirname [info script]] cts_macro_clock.tcl]

# Port delays come from the mean register arrival once the tree exists, so the constraints are
# read again before any repair
set ::clock_tree_built 1
source [file join $::env(SCCC_CONSTRAINTS) sccc_flow.sdc]
estimate_parasitics -placement

# Hold is repaired with buffers of drive 2 and more, since the kit update bans the delay cells
# and the smallest buffer
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}

# Setup first, with the margin for the kit update, then hold at both corners
set ::env(SETUP_SLACK_MARGIN) $::env(SCCC_SETUP_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
optimize_mirroring
utl::info FLW 951 "Placement violations [check_placement -verbose]."

# Supply pins of the buffers added since the grid was built
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
