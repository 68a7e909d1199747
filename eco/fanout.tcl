# Drivers over the Liberty fanout limit (8) on the routed ECO database, each given a buffer that
# takes part of its loads. Two things in the ECO raise a net's pin count past the limit, which
# counts input pins, not cells: a replacement that ties one net to two inputs of the new cell
# (B1 and B2 of an a22oi), and the antenna diodes that the router's repair adds to a long net.
#
# For each such net, the loads are grouped by cell, and each antenna diode joins the group of the
# nearest other load, whose gate it protects. The groups with the most setup slack (on the
# extraction of the input) go to new buffers (sg13g2_buf_2) until the driver's net is within the
# limit with the buffers' inputs counted; each buffer stands at the centre of the cells that it
# drives. Every other cell stays locked while the buffers are legalized, and the wires of the
# changed nets are removed for eco/route.tcl. Without a driver over the limit, the stage writes its
# input unchanged and a marker file.

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. flow extraction.tcl]
read_routed $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
source [file join [file dirname [info script]] timing.tcl]
utl::info FLW 950 "Routed, extracted: [timing_summary]"

set limit 8
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
if {$buffer_master eq "NULL" || "sg13g2_buf_2" in $banned_masters} {
  error "sg13g2_buf_2 is not an allowed master"
}

# Driver pins over the limit, from the timer's own check
sta::redirect_string_begin
report_check_types -max_fanout -violators
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s+\S*\s*\(VIOLATED\)} $line -> name line_limit fanout]} {
    if {$line_limit != $limit} {
      error "fanout limit $line_limit at $name, not $limit"
    }
    set plain [string map {\\ {}} $name]
    set pin [get_pins -quiet $plain]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $plain]]
    }
    if {[llength $pin] != 1} {
      error "Cannot find the driver pin $name."
    }
    lappend drivers [list [sta::sta_to_db_pin $pin] $fanout]
  } elseif {[regexp {VIOLATED} $line]} {
    error "unparsed fanout line: $line"
  }
}
utl::info FLW 951 "[llength $drivers] drivers over the fanout limit of $limit."

if {![llength $drivers]} {
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
  close [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).clean w]
  exit
}

proc timer_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]]
  }
  if {[llength $pin] != 1} {
    error "Cannot find the pin $name in the timer."
  }
  return $pin
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

set buffer_index 0
while {[$block findInst eco_fanout_buffer_[expr {$buffer_index + 1}]] ne "NULL"} {
  incr buffer_index
}
set changed_nets {}
set added 0
foreach entry $drivers {
  lassign $entry driver fanout
  set net [$driver getNet]
  set driver_inst [$driver getInst]
  if {[$net getSigType] eq "CLOCK"} {
    error "The clock net [$net getName] has $fanout loads; a buffer here would skew its subtree."
  }

  # Load groups: cell -> pins; diodes join the nearest other load's group
  set groups [dict create]
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $driver_inst} {
      continue
    }
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $iterm
    } else {
      dict lappend groups [$inst getName] $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    error "[$net getName] reaches a port; its loads are not split"
  }
  if {![dict size $groups]} {
    error "[$net getName] drives only antenna diodes"
  }
  foreach diode $diodes {
    lassign [centre [$diode getInst]] dx dy
    set best ""
    foreach name [dict keys $groups] {
      lassign [centre [$block findInst $name]] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    dict lappend groups $best $diode
  }

  # Setup slack of each group: the worst of its timing pins
  set ranked {}
  foreach name [dict keys $groups] {
    set slack 1e9
    foreach iterm [dict get $groups $name] {
      set pin [timer_pin $iterm]
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && $value < $slack} {
        set slack $value
      }
    }
    lappend ranked [list $name $slack [llength [dict get $groups $name]]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  # Groups with the most slack move to buffers, each driving at most the limit, until the driver's
  # net holds at most the limit with the buffers' inputs counted. Eight replacement a22oi with one
  # net on B1 and B2 (16 pins, run r15) need two buffers.
  set batches {}
  set batch {}
  set batch_pins 0
  set kept_pins $fanout
  foreach group $ranked {
    if {$kept_pins + [llength $batches] + ([llength $batch] > 0) <= $limit} {
      break
    }
    lassign $group name slack pins
    if {$pins > $limit} {
      error "[$net getName]: $name alone has $pins load pins"
    }
    if {$batch_pins + $pins > $limit} {
      lappend batches $batch
      set batch {}
      set batch_pins 0
    }
    lappend batch $name
    incr batch_pins $pins
    set kept_pins [expr {$kept_pins - $pins}]
  }
  if {[llength $batch]} {
    lappend batches $batch
  }
  if {$kept_pins + [llength $batches] > $limit} {
    error "[$net getName]: $fanout loads cannot be split within the limit"
  }

  foreach moved $batches {
    incr buffer_index
    incr added
    set buffer [odb::dbInst_create $block $buffer_master eco_fanout_buffer_$buffer_index]
    set new_net [odb::dbNet_create $block eco_fanout_net_$buffer_index]
    set sx 0
    set sy 0
    set cells 0
    set moved_pins 0
    foreach name $moved {
      foreach iterm [dict get $groups $name] {
        $iterm disconnect
        $iterm connect $new_net
        incr moved_pins
      }
      lassign [centre [$block findInst $name]] x y
      incr sx $x
      incr sy $y
      incr cells
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation [expr {$sx / $cells}] [expr {$sy / $cells}]
    $buffer setPlacementStatus PLACED
    lappend changed_nets $net $new_net
    utl::info FLW 952 "[$net getName]: $fanout loads, $moved_pins moved to [$buffer getName] ([join $moved {, }])."
  }
}

# Legalization moves only the new buffers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 953 "Placement violations [check_placement -verbose]."
global_connect

set removed 0
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 954 "Added $added fanout buffers; removed the wires of $removed nets."
file delete $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).clean
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
