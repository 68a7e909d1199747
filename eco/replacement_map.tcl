# Replacement of the banned cells, chosen for each instance from its timing

# One-for-one replacement of each banned master: the new master, a swap or a new instance, and
# each new pin with the old pin whose net it takes
proc replacement_map {} {
  set map {}
  foreach {old new} {sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_1 sg13g2_buf_2} {
    dict set map $old [list $new swap {A A}]
  }
  foreach old {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    dict set map $old [list sg13g2_buf_2 swap {A A}]
  }

  # a21oi: !(A1&A2 | B1), with B1 on both inputs of the second pair
  foreach old {sg13g2_a21oi_1 sg13g2_a21oi_2} {
    dict set map $old [list sg13g2_a22oi_1 rewire {A1 A1 A2 A2 B1 B1 B2 B1}]
  }

  # o21ai: !((A1|A2) & B1) = !(A1&B1 | A2&B1)
  dict set map sg13g2_o21ai_1 [list sg13g2_a22oi_1 rewire {A1 A1 A2 B1 B1 A2 B2 B1}]
  return $map
}

# Two-cell replacement, which keeps B1 on a single stage: the input cell takes A1 and A2, the
# output gate takes its result and B1 and keeps the instance name
proc split_map {} {
  return {
    sg13g2_a21oi_1 {sg13g2_and2_1 sg13g2_nor2_1}
    sg13g2_a21oi_2 {sg13g2_and2_1 sg13g2_nor2_2}
    sg13g2_o21ai_1 {sg13g2_or2_1 sg13g2_nand2_1}
  }
}

# Setup cost of each choice at the slow corner (ns), from the middle entries of the Liberty
# tables: B1 on the series pair of the a22oi, and the A inputs through one more gate
proc split_costs {} {
  return {
    a22oi,sg13g2_a21oi_1 0.13
    a22oi,sg13g2_a21oi_2 0.13
    a22oi,sg13g2_o21ai_1 0.18
    split 0.30
  }
}

# Liberty function as a Tcl expression over the array named values
proc function_expression {function} {
  if {![regexp {^[A-Za-z0-9_!*+() ]+$} $function]} {
    error "function $function has operators that the map check does not read"
  }
  set expression [string map {* " && " + " || "} $function]
  return [regsub -all {([A-Za-z][A-Za-z0-9_]*)} $expression {$values(\1)}]
}

proc output_function {cell} {
  set found {}
  foreach pin [get_lib_pins -quiet */$cell/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend found [list [get_property $pin name] [$pin function]]
    }
  }

  # One entry for each corner's library, which must agree
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "$cell has no single output pin and function: $found"
  }
  return [lindex $found 0]
}

# Every input assignment of the banned cell against its replacement. Each stage is a new cell
# with its pins wired to old pins or to the output of the stage before it (inner).
proc check_stages {old stages} {
  lassign [output_function $old] old_output old_function
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z][A-Za-z0-9_]*} $old_function]]
  set old_expression [function_expression $old_function]
  for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
    array unset values
    array unset old_value
    set bit 0
    foreach input $inputs {
      set old_value($input) [expr {($code >> $bit) & 1}]
      incr bit
    }
    array set values [array get old_value]
    set expected [expr $old_expression]

    set inner ""
    foreach stage $stages {
      lassign $stage cell wiring
      lassign [output_function $cell] output function
      array unset values
      dict for {pin from} $wiring {
        if {$pin eq $output} {
          continue
        }
        set values($pin) [expr {$from eq "inner" ? $inner : $old_value($from)}]
      }
      set inner [expr [function_expression $function]]
    }
    if {$inner != $expected} {
      error "[lmap stage $stages {lindex $stage 0}] do not replace $old: inputs [array get old_value]"
    }
  }
}

# Both maps of the banned masters, with each wiring checked against the Liberty functions. The
# result holds, for each old master, its one-for-one entry and, where there is one, its split.
proc checked_replacements {banned} {
  set map [replacement_map]
  set splits [split_map]
  set checked {}
  foreach old $banned {
    if {![dict exists $map $old]} {
      error "no replacement for the banned cell $old"
    }
    lassign [dict get $map $old] new kind wiring
    foreach master [concat $new [expr {[dict exists $splits $old] ? [dict get $splits $old] : {}}]] {
      if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "no master $master"
      }
    }
    lassign [output_function $old] old_output
    lassign [output_function $new] new_output
    dict set wiring $new_output $old_output
    check_stages $old [list [list $new $wiring]]
    dict set checked $old single [list $new $kind $wiring]

    if {[dict exists $splits $old]} {
      lassign [dict get $splits $old] first gate
      lassign [output_function $first] first_output
      lassign [output_function $gate] gate_output
      set first_wiring [list A A1 B A2 $first_output inner]
      set gate_wiring [list A inner B B1 $gate_output $old_output]
      check_stages $old [list [list $first $first_wiring] [list $gate $gate_wiring]]
      dict set checked $old split [list $first $first_wiring $gate $gate_wiring]
    }
  }
  return $checked
}

proc pin_slack {inst pin} {
  set sta_pin [sta::find_pin [$inst getName]/$pin]
  if {$sta_pin eq "" || $sta_pin eq "NULL"} {
    error "no timing pin [$inst getName]/$pin"
  }
  set slack [get_property $sta_pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# Instances to split, from the setup slack at each input with the current parasitics, before any
# replacement. Each choice is given the estimated cost of split_costs: the a22oi costs B1 its
# delay, the split costs A1 and A2 theirs. An instance is split where the a22oi leaves its worst
# input under split_slack and the split leaves it better off. A path through several replaced
# stages pays at each one, so split_slack is well above zero.
proc split_choices {banned checked split_slack {stream ""}} {
  set costs [split_costs]
  set chosen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set old [[$inst getMaster] getName]
    if {$old ni $banned || ![dict exists $checked $old split]} {
      continue
    }
    set b_slack [pin_slack $inst B1]
    set a_slack [expr {min([pin_slack $inst A1], [pin_slack $inst A2])}]
    set a22oi [expr {min($b_slack - [dict get $costs a22oi,$old], $a_slack)}]
    set split [expr {min($b_slack, $a_slack - [dict get $costs split])}]
    set choice [expr {$a22oi < $split_slack && $split > $a22oi ? "split" : "a22oi"}]
    if {$choice eq "split"} {
      dict set chosen [$inst getName] 1
    }
    if {$stream ne ""} {
      puts $stream [format "%s %s %.3f %.3f %s" [$inst getName] $old $b_slack $a_slack $choice]
    }
  }
  return $chosen
}

# Old pins whose net goes to a pin of another name on a one-for-one rewire: the first new pin on
# the same net, where no new pin of the same name takes it
proc pin_renames {wiring} {
  set renames {}
  foreach from [lsort -unique [dict values $wiring]] {
    if {[dict exists $wiring $from] && [dict get $wiring $from] eq $from} {
      continue
    }
    dict for {pin source} $wiring {
      if {$source eq $from} {
        lappend renames $from $pin
        break
      }
    }
  }
  return $renames
}

proc place_instance {master name x y orient} {
  set block [ord::get_db_block]
  set new [odb::dbInst_create $block $master $name]
  $new setOrient $orient
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  return $new
}

# Every banned instance replaced in memory. The one-for-one replacements and the output gates of
# the splits keep the old name and origin; the input cell of a split (NAME_input, driving the net
# NAME_input_net) is placed at the right of its gate, overlapping its neighbour until the
# placement is legalized. Result: counts by old master and replacement, the pins that moved for
# each rewired instance (old pin, new instance, new pin), and the new nets, which have no wires.
proc replace_banned_cells {banned checked splits} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set counts {}
  set moved_pins {}
  set new_nets {}
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {$old ni $banned} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net eq "NULL"} {
        error "$name/[[$iterm getMTerm] getName] is not connected"
      }
      dict set nets [[$iterm getMTerm] getName] $net
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]

    if {[dict exists $splits $name]} {
      lassign [dict get $checked $old split] first_master first_wiring gate_master gate_wiring
      dict incr counts "$old $first_master+$gate_master"
      odb::dbInst_destroy $inst
      set gate [place_instance [$db findMaster $gate_master] $name {*}$location $orient]
      set first_x [expr {[lindex $location 0] + [[$gate getMaster] getWidth]}]
      set first [place_instance [$db findMaster $first_master] ${name}_input $first_x \
        [lindex $location 1] $orient]
      set inner [odb::dbNet_create $block ${name}_input_net]
      lappend new_nets ${name}_input_net
      dict set nets inner $inner
      set moves {}
      foreach part [list $first $gate] wiring [list $first_wiring $gate_wiring] {
        dict for {pin from} $wiring {
          [$part findITerm $pin] connect [dict get $nets $from]
          if {$from ne "inner" && ($part ne $gate || $pin ne $from)} {
            lappend moves $from [$part getName] $pin
          }
        }
      }
      dict set moved_pins $name $moves
      continue
    }

    lassign [dict get $checked $old single] new kind wiring
    dict incr counts "$old $new"
    set master [$db findMaster $new]
    if {$kind eq "swap"} {
      if {![$inst swapMaster $master]} {
        error "cannot swap $name to $new"
      }
      continue
    }

    # A new instance under the old name, so that the extracted parasitics still find its pins
    odb::dbInst_destroy $inst
    set replacement [place_instance $master $name {*}$location $orient]
    dict for {pin from} $wiring {
      [$replacement findITerm $pin] connect [dict get $nets $from]
    }
    set moves {}
    foreach {from pin} [pin_renames $wiring] {
      lappend moves $from $name $pin
    }
    if {[llength $moves]} {
      dict set moved_pins $name $moves
    }
  }
  return [list $counts $moved_pins $new_nets]
}

# Whole replacement on a block whose banned cells are still in place and timed with the updated
# RC: checked maps, the splits chosen from timing, then the netlist change. The nets in the result
# need estimated parasitics before timing.
proc map_banned_cells {banned split_slack {choices ""}} {
  set checked [checked_replacements $banned]
  set stream ""
  if {$choices ne ""} {
    set stream [open $choices w]
    puts $stream "instance master B1_slack worst_A_slack choice"
  }
  set splits [split_choices $banned $checked $split_slack $stream]
  if {$stream ne ""} {
    close $stream
  }
  return [replace_banned_cells $banned $checked $splits]
}
