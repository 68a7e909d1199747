# Timing and electrical repair on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
source [file join $::env(SCCC_CONSTRAINTS) sccc_flow.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Global routes from the guides, so that nets changed by the repair are routed again. The first
# round estimates the changed nets on these routes. After it the guides of the rerouted nets no
# longer cover all their pins (RSZ-0074), so a later round estimates them from placement.
global_route -start_incremental
if {[info exists ::env(SCCC_REPAIR_ROUND)] && $::env(SCCC_REPAIR_ROUND) > 1} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

source [file join [file dirname [info script]] extraction.tcl]
set spef $::env(RESULTS_DIR)/5_2_route.spef

# Electrical check first, on the extracted wiring with the slow corner's wire capacitance read
# SCCC_FILL_CAP_MARGIN high: the metal fill that follows this stage adds wire capacitance that the
# extraction here does not see, and an SRAM output at 98.7% of its limit here failed at sign-off
# (run r08)
set fill_spef [file rootname $spef]_slow_fill.spef
if {![file exists $fill_spef]} {
  error "no parasitics $fill_spef"
}
read_spef -corner slow $fill_spef
read_spef -corner fast [file rootname $spef]_fast.spef
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set fill_slew [sta::max_slew_violation_count]
set fill_capacitance [sta::max_capacitance_violation_count]
utl::info FLW 970 "With the fill margin: $fill_slew slew and $fill_capacitance capacitance violations."

# Extracted parasitics for every routed net, at both corners, for timing
read_routed $spef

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

set round 1
if {[info exists ::env(SCCC_REPAIR_ROUND)]} {
  set round $::env(SCCC_REPAIR_ROUND)
}

# A later round repairs only what the extraction of the last round's wiring shows
if {$round > 1 && $fill_slew == 0 && $fill_capacitance == 0
    && [worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
  utl::info FLW 967 "Round $round: the extracted wiring meets timing and the electrical limits, no repair."
  exit
}

# Pins over their slew or capacitance limit on the extracted wiring with the fill margin
set violating_pins {}
foreach line [split $violations \n] {
  if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    # A bus bit of a macro pin matches as printed, a register named with brackets once escaped
    set plain [string map {\\ {}} $name]
    set pin [get_pins -quiet $plain]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $plain]]
    }
    if {[llength $pin] != 1} {
      error "Cannot find the violating pin $name."
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ni $violating_pins} {
      lappend violating_pins $iterm
    }
  }
}

# Buffers at the SRAM pins
# A net between the band and an outer SRAM runs around an inner macro, a detour that the estimates
# before routing miss. Where the routed wire breaks an SRAM pin's own slew or capacitance limit, a
# buffer beside the pin takes the wire: it drives the short stub into an input pin, or is the only
# load of an output pin. repair_design alone left such pins over after the second route.
# Elsewhere the net's driver is given the next drive strength, since repair_design estimates the
# changed nets from placement and missed a 1.47 mm net to both sample RAMs in run r06.
set macro_pins {}
set weak_drivers {}
foreach iterm $violating_pins {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    continue
  }
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal] && ![[[$candidate getInst] getMaster] isBlock]
        && [$candidate getInst] ni $weak_drivers} {
      lappend weak_drivers [$candidate getInst]
    }
  }
}

# Hold is repaired with buffers of drive 2 and more, as after the tree. The first round repairs
# setup up to the margin kept for the kit update, later rounds only what fails, so that they
# change few nets.
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
if {$round == 1} {
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(SCCC_SETUP_MARGIN) -repair_tns 100 -verbose
} else {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The buffers are made in the database after the timing repair: insert_buffer stops in this
# session (DPL pointOffMacro), and the resizer cannot run after such edits (EST-0104, EST-0005)
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set dbu [$block getDbUnitsPerMicron]
# Names go on from those of an earlier round
set pin_count 0
while {[$block findInst sram_pin_buffer_[expr {$pin_count + 1}]] ne "NULL"} {
  incr pin_count
}
foreach pin $macro_pins {
  set inst [$block findInst [file dirname $pin]]
  set iterm [$inst findITerm [file tail $pin]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set offset [expr {4 * $dbu}]
  set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $offset : [$box yMax] + $offset}]
  incr pin_count
  set buffer [odb::dbInst_create $block $pin_buffer sram_pin_buffer_$pin_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set stub [odb::dbNet_create $block sram_pin_net_$pin_count]
  $iterm disconnect
  $iterm connect $stub
  if {[$iterm isOutputSignal]} {
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
  }
}
utl::info FLW 964 "Buffered [llength $macro_pins] SRAM pins over their slew or capacitance limit."

# A sharper slew at an SRAM data pin raises its hold time, so an input pin whose hold slack falls
# under the margin gets a further buffer in its stub
proc hold_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 4] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set hold_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set added 0
foreach pin $macro_pins {
  set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
  if {[$iterm isOutputSignal]} {
    continue
  }
  for {set round 0} {$round < 3} {incr round} {
    set slack [hold_slack $pin]
    if {$slack eq "" || $slack >= $::env(HOLD_SLACK_MARGIN)} {
      break
    }
    set stub [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set driver_box [[[lindex [lsearch -all -inline -not [$stub getITerms] $iterm] 0] getInst] getBBox]
    incr pin_count
    set buffer [odb::dbInst_create $block $hold_buffer sram_pin_buffer_$pin_count]
    $buffer setLocation [expr {[$driver_box xMax] + 2 * $dbu}] [$driver_box yMin]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block sram_pin_net_$pin_count]
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $inner
    incr added
  }
  utl::info FLW 965 [format "%s hold slack %.3f ns" $pin [hold_slack $pin]]
}
utl::info FLW 966 "Added $added buffers for hold at SRAM pins."

# Next drive strength for the drivers over their limits
set upsized 0
foreach inst $weak_drivers {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
    continue
  }
  foreach stronger {2 4 8 16} {
    set candidate [[ord::get_db] findMaster ${family}_$stronger]
    if {$stronger > $drive && $candidate ne "NULL"} {
      $inst swapMaster $candidate
      utl::info FLW 968 "[$inst getName] $master to [$candidate getName]"
      incr upsized
      break
    }
  }
}
utl::info FLW 969 "Upsized $upsized of [llength $weak_drivers] drivers over their limits."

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
