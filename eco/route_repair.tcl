# Repair of the routed ECO database on its extraction under the updated kit, with allowed cells
# only. It follows the flow's route repair (flow/route_repair.tcl): the electrical check reads the
# slow corner's wire capacitance with the fill margin, SRAM pins over their limits get a buffer
# beside the pin, other drivers the next allowed drive strength, and timing is repaired by the
# resizer. Unlike there, every cell that the repair does not make or resize stays locked while the
# new cells are legalized, and the wires of the changed nets are removed here and routed by
# eco/route.tcl. A round whose extraction is clean writes its input unchanged and a marker file.

source [file join [file dirname [info script]] session.tcl]

# Chains of the resizer's own buffers (rebuffer*) in which each buffer drives only the next, within
# a box of max_span um. All but the last of each chain are only delay.
proc rebuffer_chains {block max_span} {
  set dbu [$block getDbUnitsPerMicron]
  set chains {}
  foreach inst [$block getInsts] {
    if {![rebuffer_cell $inst]} {
      continue
    }
    set driver [net_driver [[buffer_pin $inst input] getNet]]
    if {$driver ne "NULL" && [rebuffer_cell $driver] && [next_rebuffer $driver] eq $inst} {
      continue
    }
    set chain [list $inst]
    while {[set following [next_rebuffer [lindex $chain end]]] ne "NULL"} {
      lappend chain $following
    }
    if {[llength $chain] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach cell $chain {
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$span <= $max_span} {
      lappend chains $chain
    }
  }
  return $chains
}

proc rebuffer_cell {inst} {
  return [expr {[regexp {(^|/)rebuffer[0-9]+$} [$inst getName]]
    && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
    && [buffer_pin $inst input] ne "NULL" && [buffer_pin $inst output] ne "NULL"}]
}

proc buffer_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal])
        || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc next_rebuffer {inst} {
  set net [[buffer_pin $inst output] getNet]
  if {[llength [$net getBTerms]]} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [rebuffer_cell [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return NULL
}

# remove_buffers with no names strips every buffer, the clock tree too
proc remove_rebuffer_chains {block when} {
  set names {}
  set chains [rebuffer_chains $block 100]
  foreach chain $chains {
    foreach inst [lrange $chain 0 end-1] {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::info FLW 960 "$when: removed [llength $names] buffers from [llength $chains] rebuffer chains."
}

# ECO_REPAIR_MOVES: "all" lets the resizer buffer, clone, swap pins and resize, with the nets that
# it changes estimated on global routes; "size" lets it only resize, so that every net keeps its
# wires and its extracted parasitics, and no estimate enters its decisions. In "all", the global
# router could not restore the routes of some nets when the resizer took a move back (GRT-0304),
# and their estimates then read up to 0.35 ns of setup slack too low, so that the repair chased
# misses that did not exist (run r11's attempts).
set moves $::env(ECO_REPAIR_MOVES)
if {$moves ni {all size}} {
  error "ECO_REPAIR_MOVES is $moves, not all or size"
}

# Fresh global routes of every net, since the ECO's incremental routing left guides that no longer
# cover all pins; without them, resizing crashed in the router's callback (signal 11).
source [file join [file dirname [info script]] .. flow route_layers.tcl]
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_OUTPUT).rpt

# Nets that the resizer changes are estimated from placement. Estimates on global routes stopped
# run r14's first round with RSZ-0074 (a net whose route the router could not restore, GRT-0304).
if {$moves eq "all"} {
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] .. flow extraction.tcl]
set spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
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
read_routed $spef

source [file join [file dirname [info script]] timing.tcl]
utl::info FLW 981 "Routed, extracted: [timing_summary]"

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$fill_slew == 0 && $fill_capacitance == 0 && [worst_slack -max] >= 0
    && [worst_slack -min] >= $hold_margin} {
  utl::info FLW 967 "The extracted wiring meets timing and the electrical limits, no repair."
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
  close [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).clean w]
  exit
}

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
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Pins over their slew or capacitance limit with the fill margin
set violating_pins {}
foreach line [split $violations \n] {
  if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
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

# repair_timing strings its own buffers one after another on critical paths: after run r14's first
# two rounds, 120 buffers stood in 15 such chains of 4 to 17 within 25 um, one of them 1.9 ns of a
# -0.299 ns path. Each chain but its last buffer is removed before and after the setup repair.
if {$moves eq "all"} {
  remove_rebuffer_chains $block "Before the repair"
  utl::info FLW 981 "Chains removed: [timing_summary]"
}

# Buffers beside weak drivers of long wires on failing paths. In run r14, two xnor2_1 cells, each
# driving 230 to 360 um of wire to the next buffer with a slew of 1.1 to 1.3 ns, were on 290 of the
# 300 worst paths, and the resizer had made no headway on them after 220 moves. Most of these cells
# have no stronger size, so a buffer is put at the driver's pin, where the legalizer places it next
# to the driver, and the driver then sees only its input.
set weak_slew 0.5
set weak_pins {}
if {$moves eq "all"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
          || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "Cannot find the driver pin of [[$iterm getNet] getName] at [$inst getName]."
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < 0 && [get_property $pin slew_max] > $weak_slew} {
        lappend weak_pins $iterm
      }
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach iterm $weak_pins {
  lassign [$iterm getAvgXY] found x y
  set net [get_nets -quiet [[$iterm getNet] getName]]
  if {[llength $net] != 1} {
    error "Cannot find the net [[$iterm getNet] getName]."
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -buffer_name eco_weak_buffer -net_name eco_weak_net
}
utl::info FLW 961 "Buffered [llength $weak_pins] drivers with a slew over $weak_slew ns on failing paths."
utl::info FLW 981 "Weak drivers buffered: [timing_summary]"

# Buffers are not removed: the merge of two nets stopped the incremental router here (GRT-0013).
# The setup margin covers what the routing of the changes loses against the repair's figures.
if {$moves eq "all"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
} else {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -verbose
}
if {$moves eq "all"} {
  remove_rebuffer_chains $block "After the setup repair"
  utl::info FLW 981 "Chains removed: [timing_summary]"
}
repair_timing -hold -hold_margin $hold_margin -verbose
utl::info FLW 981 "Timing repair: [timing_summary]"

# Buffers beside the SRAM pins over their limits, made in the database after the resizer
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set hold_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set dbu [$block getDbUnitsPerMicron]
set pin_count 0
while {[$block findInst eco_pin_buffer_[expr {$pin_count + 1}]] ne "NULL"} {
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
  set buffer [odb::dbInst_create $block $pin_buffer eco_pin_buffer_$pin_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set stub [odb::dbNet_create $block eco_pin_net_$pin_count]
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

# Next allowed drive strength for the other drivers over their limits
set upsized 0
foreach inst $weak_drivers {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
    continue
  }
  foreach stronger {2 4 8 16} {
    set candidate [[ord::get_db] findMaster ${family}_$stronger]
    if {$stronger > $drive && $candidate ne "NULL" && [$candidate getName] ni $banned_masters} {
      $inst swapMaster $candidate
      utl::info FLW 968 "[$inst getName] $master to [$candidate getName]"
      incr upsized
      break
    }
  }
}
utl::info FLW 969 "Upsized $upsized of [llength $weak_drivers] drivers over their limits."

# Legalization moves only cells that the repair made or resized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 962 "Placement violations [check_placement -verbose]."
global_connect

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_masters} {
    error "the repair used the banned cell [$inst getName] ([[$inst getMaster] getName])"
  }
}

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
utl::info FLW 963 "Removed the wires of $rerouted nets whose pins changed."
file delete $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).clean
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
