# Banned cells replaced by allowed ones, legalized with every other cell locked

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] liberty.tcl]

# Replacement of each banned master: the new master, then each old pin with the new pins that
# take its net. The wider AND-OR cell takes the 2-1 gates, with a pin doubled:
# !(A1&A2 | B1) = !(A1&A2 | B1&B1) and !((A1|A2)&B1) = !(A1&B1 | A2&B1).
set replacements {
  sg13g2_inv_1 {sg13g2_inv_2 {A A Y Y}}
  sg13g2_buf_1 {sg13g2_buf_2 {A A X X}}
  sg13g2_dlygate4sd1_1 {sg13g2_buf_2 {A A X X}}
  sg13g2_dlygate4sd2_1 {sg13g2_buf_2 {A A X X}}
  sg13g2_dlygate4sd3_1 {sg13g2_buf_2 {A A X X}}
  sg13g2_a21oi_1 {sg13g2_a22oi_1 {A1 A1 A2 A2 B1 {B1 B2} Y Y}}
  sg13g2_a21oi_2 {sg13g2_a22oi_1 {A1 A1 A2 A2 B1 {B1 B2} Y Y}}
  sg13g2_o21ai_1 {sg13g2_a22oi_1 {A1 A1 A2 B1 B1 {A2 B2} Y Y}}
}

# Each replacement must give the banned cell's function for every input, with every input of
# the new master connected once
set functions [liberty_functions [lindex $::env(LIB_FILES) 0]]
dict for {old entry} $replacements {
  lassign $entry new pins
  if {![dict exists $functions $old]} {
    continue
  }
  set old_output [lindex [dict keys [dict get $functions $old]] 0]
  set new_output [lindex [dict keys [dict get $functions $new]] 0]
  if {[dict get $pins $old_output] ne $new_output} {
    error "$old to $new: the output $old_output does not go to $new_output"
  }
  set old_inputs [lsearch -all -inline -not -exact [dict keys $pins] $old_output]
  set new_inputs {}
  foreach mterm [[[ord::get_db] findMaster $new] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend new_inputs [$mterm getName]
    }
  }
  set connected {}
  foreach old_pin $old_inputs {
    lappend connected {*}[dict get $pins $old_pin]
  }
  if {[lsort $connected] ne [lsort $new_inputs]} {
    error "$old to $new: inputs $connected do not match $new_inputs"
  }
  for {set word 0} {$word < (1 << [llength $old_inputs])} {incr word} {
    set old_values {}
    set new_values {}
    foreach old_pin $old_inputs {
      set bit [expr {($word >> [llength $old_values]) & 1}]
      dict set old_values $old_pin $bit
      foreach new_pin [dict get $pins $old_pin] {
        dict set new_values $new_pin $bit
      }
    }
    if {[evaluate [dict get $functions $old $old_output] $old_values]
        != [evaluate [dict get $functions $new $new_output] $new_values]} {
      error "$new does not replace $old: they differ for $old_values"
    }
  }
  utl::info FLW 970 "$old to $new: function checked on [expr {1 << [llength $old_inputs]}] inputs."
}

remove_fillers

# Banned instances, and every net on them, whose wires go
set banned_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_masters} {
    lappend banned_insts $inst
  }
}
set changed_nets [dict create]
foreach inst $banned_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $changed_nets [$net getName]]} {
      continue
    }
    dict set changed_nets [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Replacement in place, with the same name, origin and orientation
set replaced [dict create]
set places [dict create]
set originals [dict create]
foreach inst $banned_insts {
  set old [[$inst getMaster] getName]
  if {![dict exists $replacements $old]} {
    error "no replacement for the banned master $old ([$inst getName])"
  }
  lassign [dict get $replacements $old] new pins
  set master [[ord::get_db] findMaster $new]
  set name [$inst getName]
  set location [$inst getLocation]
  dict set places $name $location
  dict set originals $name $old
  dict incr replaced "$old $new"

  set orient [$inst getOrient]
  set connections {}
  foreach {old_pin new_pins} $pins {
    set net [[$inst findITerm $old_pin] getNet]
    foreach new_pin $new_pins {
      lappend connections $new_pin $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
}
dict for {pair count} $replaced {
  utl::info FLW 971 "Replaced $count [lindex $pair 0] by [lindex $pair 1]."
}
global_connect

# Legalization moves only the replacements
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 972 "Placement violations [check_placement -verbose]."

set moved 0
set distance 0
dict for {name location} $places {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    incr moved
    set distance [expr {max($distance, abs($new_x - $x) + abs($new_y - $y))}]
  }
}
utl::info FLW 973 [format "Legalization moved %d of %d replacements, at most %.2f um." $moved \
  [dict size $places] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_masters} {
    error "banned cell [$inst getName] ([[$inst getMaster] getName]) is left"
  }
}

utl::info FLW 974 "Removed the wires of [dict size $changed_nets] changed nets."

# Each replacement with its banned master, for the repair, which may change it freely
set stream [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).replaced w]
dict for {name old} $originals {
  puts $stream "$name $old"
}
close $stream

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
