# Parasitics of the detailed routing, for the repair that follows

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] extraction.tcl]
extract_routed $::env(RESULTS_DIR)/5_2_route.spef
