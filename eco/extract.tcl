# Parasitics of the routed nets under the updated extraction rules, for the next stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
source [file join [file dirname [info script]] .. flow extraction.tcl]
extract_routed $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
