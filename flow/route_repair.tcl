# Timing and electrical repair on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
source [file join $::env(SCCC_CONSTRAINTS) sccc_flow.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Global routes from the guides, so that nets changed by the repair are estimated and routed again
global_route -start_incremental
estimate_parasitics -global_routing

# Extracted parasitics for every routed net, at both corners
source [file join [file dirname [info script]] extraction.tcl]
read_routed $::env(RESULTS_DIR)/5_2_route.spef

proc timing_summary {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::info FLW 961 [format "%s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    $slew $capacitance]
}
timing_summary "Routed, extracted"

# Pins of every signal net as routed, to find the nets that the repair changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# Hold is repaired with buffers of drive 2 and more, as after the tree
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
utl::info FLW 962 "Placement violations [check_placement -verbose]."
global_connect

# Wires of every net whose pins changed or moved are removed and routed again
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
utl::info FLW 963 "Rerouting $rerouted nets whose pins changed."
# The routes loaded from the guides overstate the usage, so congestion is allowed here; the
# detailed router has the last word
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# Detailed routing of the open nets, and antenna repair as in the routing stage
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets after the repair."
}

report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
