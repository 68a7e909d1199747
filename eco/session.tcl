# Stage input under the updated kit: wire RC, constraints of the built tree, banned masters

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
source [file join $::env(ECO_KIT) setRC.tcl]

# Port budgets count from the mean register arrival of the tree, as in the flow's later stages
set ::clock_tree_built 1
source [file join $::env(SCCC_CONSTRAINTS) sccc_flow.sdc]
set_propagated_clock [all_clocks]

set stream [open [file join $::env(ECO_KIT) dont_use.txt]]
set banned_masters {}
foreach line [split [read $stream] \n] {
  if {[string trim $line] ne ""} {
    lappend banned_masters [string trim $line]
  }
}
close $stream
if {![llength $banned_masters]} {
  error "no banned masters in [file join $::env(ECO_KIT) dont_use.txt]"
}
set_dont_use $banned_masters

set block [ord::get_db_block]
