# Timing and electrical repair under the updated RC, with allowed cells only

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] liberty.tcl]

set stream [open $::env(ECO_REPLACED)]
set replaced [dict create]
foreach line [split [read $stream] \n] {
  set space [string last " " $line]
  if {$space > 0} {
    dict set replaced [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
  }
}
close $stream

# Routed nets from their extraction, the nets of the replacements from placement. read_spef drops
# every estimate, so the nets without wires are estimated again one by one after it. Nets that the
# repair changes are estimated from placement too: their global routes would miss the new pins
# (RSZ-0074).
source [file join [file dirname [info script]] .. flow extraction.tcl]
proc load_parasitics {} {
  estimate_parasitics -placement
  read_routed $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
  set estimated 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getWire] eq "NULL" && [$db_net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  utl::info FLW 980 "Estimated $estimated nets without wires from placement."
}
load_parasitics

source [file join [file dirname [info script]] timing.tcl]
proc report_timing_figures {label} {
  utl::info FLW 981 "$label: [timing_summary]"
}
proc report_clock_figures {label} {
  set figures [clock_figures]
  foreach line [clock_lines $figures] {
    utl::info FLW 982 "$label: $line"
  }
  return $figures
}

report_timing_figures "Replaced cells"
set figures [report_clock_figures "Replaced cells"]

# Cells and pins of every net before the repair, to find what it changes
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
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# The tree and the SRAM pins come first. A miss of the specification's insertion or skew limit
# is reported, since it needs a change to the tree; a hold miss at the SRAM inputs is repaired
# before anything else.
set insertion_limit 2.7
set skew_limit 0.6
foreach clock {clk_core clk_ahb} {
  lassign [dict get $figures $clock] insertion skew
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    utl::warn FLW 993 [format "%s insertion %.3f ns or skew %.3f ns is over the limit: fix the tree first." \
      $clock $insertion $skew]
  }
}
if {[dict get $figures sram_hold] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  report_timing_figures "Hold repair ahead"
}

# Split of the AND-OR replacements whose critical input is the doubled one (the 2-1 gate's B1),
# so that this input passes a single stage: !(P&Q | D) = nor2(and2(P, Q), D) and
# !((P|Q) & D) = nand2(or2(P, Q), D). The other inputs then pass two more stages, so a gate is
# split only where they have that much more slack.
set splits {
  sg13g2_a21oi_1 {sg13g2_and2_1 sg13g2_nor2_1}
  sg13g2_a21oi_2 {sg13g2_and2_1 sg13g2_nor2_2}
  sg13g2_o21ai_1 {sg13g2_or2_1 sg13g2_nand2_1}
}
set split_slack_difference 0.2

set functions [liberty_functions [lindex $::env(LIB_FILES) 0]]
dict for {old pair} $splits {
  lassign $pair first gate
  for {set word 0} {$word < 8} {incr word} {
    lassign [list [expr {$word & 1}] [expr {($word >> 1) & 1}] [expr {($word >> 2) & 1}]] p q d
    set inner [evaluate [dict get $functions $first X] [dict create A $p B $q]]
    if {[evaluate [dict get $functions $old Y] [dict create A1 $p A2 $q B1 $d]]
        != [evaluate [dict get $functions $gate Y] [dict create A $inner B $d]]} {
      error "$first and $gate do not replace $old for A1 $p A2 $q B1 $d"
    }
  }
}

set candidates {}
foreach cell [get_cells -filter "ref_name == sg13g2_a22oi_1" *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {![dict exists $replaced $name] || ![dict exists $splits [dict get $replaced $name]]} {
    continue
  }
  set pins_of_net [dict create]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend pins_of_net [[$iterm getNet] getName] [get_property $pin slack_max]
  }
  set doubled ""
  set others {}
  set other_slacks {}
  dict for {net slacks} $pins_of_net {
    if {[llength $slacks] == 2} {
      set doubled $net
      set doubled_slack [lindex $slacks 0]
    } else {
      lappend others $net
      lappend other_slacks [lindex $slacks 0]
    }
  }
  if {$doubled ne "" && [llength $others] == 2 && [string is double -strict $doubled_slack]
      && $doubled_slack < $setup_margin
      && [tcl::mathfunc::min {*}$other_slacks] - $doubled_slack >= $split_slack_difference} {
    lappend candidates [list $name $doubled $others]
  }
}

foreach candidate $candidates {
  lassign $candidate name doubled others
  set inst [$block findInst $name]
  lassign [dict get $splits [dict get $replaced $name]] first_master gate_master
  set output [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] $name]
  set first [odb::dbInst_create $block [[ord::get_db] findMaster $first_master] ${name}_input]
  set inner [odb::dbNet_create $block ${name}_input_net]
  foreach part [list $gate $first] part_x [list $x [expr {$x + [[$gate getMaster] getWidth]}]] {
    $part setOrient $orient
    $part setLocation $part_x $y
    $part setPlacementStatus PLACED
  }
  [$first findITerm A] connect [$block findNet [lindex $others 0]]
  [$first findITerm B] connect [$block findNet [lindex $others 1]]
  [$first findITerm X] connect $inner
  [$gate findITerm A] connect $inner
  [$gate findITerm B] connect [$block findNet $doubled]
  [$gate findITerm Y] connect $output
}
global_connect

# After instances are made and removed here, the resizer finds its parasitics out of step with the
# design (EST-0104 in repair_design, run r14), so they are loaded again from the start.
load_parasitics
utl::info FLW 989 "Split [llength $candidates] replacements whose doubled input is critical."
report_timing_figures "Split replacements"

repair_design -verbose
report_timing_figures "Electrical repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
report_timing_figures "Setup repair"
repair_timing -hold -hold_margin $hold_margin -verbose
report_timing_figures "Hold repair"

# Legalization with every cell locked that the repair did not make or resize
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 985 "Placement violations [check_placement -verbose]."
global_connect

# Cells that the repair changed: the replacements are free, the others count against the limit
set counts [dict create]
foreach key {resized moved removed} {
  dict set counts "$key replacement" 0
  dict set counts "$key other" 0
}
dict for {name start} $start_cells {
  set group [expr {[dict exists $replaced $name] ? "replacement" : "other"}]
  set inst [$block findInst $name]
  lassign $start master location orient
  if {$inst eq "NULL"} {
    dict incr counts "removed $group"
  } elseif {[[$inst getMaster] getName] ne $master} {
    dict incr counts "resized $group"
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict incr counts "moved $group"
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
foreach key {resized moved removed} {
  utl::info FLW 986 "Repair $key [dict get $counts "$key replacement"] replacements and [dict get $counts "$key other"] other cells."
}
utl::info FLW 988 "Repair added $added cells."

report_timing_figures "Repaired and legalized"
report_clock_figures "Repaired and legalized"

# Wires of every net whose pins changed or moved go
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 987 "The repair changed the pins of $rerouted nets."

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
