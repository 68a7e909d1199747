# Global and detailed routing of the nets without wires, with antenna repair as in the flow

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
source [file join [file dirname [info script]] .. flow route_layers.tcl]
set block [ord::get_db_block]

set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets $net
  }
}

# The global router places a pin at its saved access point, which is stale for a resized cell,
# and it routes again only the nets that change in its session. So the access points of the open
# nets are cleared, and each open net is made anew once the router watches.
foreach net $open_nets {
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
}
global_route -start_incremental
foreach net $open_nets {
  set name [$net getName]
  set type [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach term [concat $iterms $bterms] {
    $term disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach term [concat $iterms $bterms] {
    $term connect $net
  }
}
utl::info FLW 991 "Routing [llength $open_nets] nets without wires."
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt

set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets without wires have no global route."
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_3_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_3_route_antennas.log

# A failed routing is kept under another name for diagnosis
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_unrouted.odb
  error "Design has unrouted nets after the detailed routing."
}
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
