# Pins by interface, each group centred on its span of the die edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# Pins 5 um apart where the span allows, so each interface stays close to its logic
set pin_pitch [expr {round(5.0 * $dbu)}]

# Ports of a group in the order given, bus bits from 0 up
proc group_ports {block patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $ports} {
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list [expr {[info exists bit] ? $bit : 0}] $name]
        unset -nocomplain bit
      }
    }
    if {![llength $matched]} {
      utl::error FLW 911 "Pin pattern $pattern matches no port"
    }
    foreach item [lsort -integer -index 0 $matched] {
      lappend ports [lindex $item 1]
    }
  }
  return $ports
}

# Logic band: between the south and north macro rows
set band_bottom [$die yMin]
set band_top [$die yMax]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] - $halo)}]
  }
}

set placed 0
foreach group $::env(PIN_GROUPS) {
  lassign [split $group :] edge layer_name span patterns
  set ports [group_ports $block [split $patterns ,]]
  set layer [$tech findLayer $layer_name]
  set pin_width [$layer getWidth]
  set pin_length [expr {max(2 * $pin_width, round(1.0 * $dbu))}]

  # Span along the edge
  if {$span eq "band"} {
    set low $band_bottom
    set high $band_top
  } else {
    lassign [split $span +] first second
    set low [[[$block findInst $first/u_macro] getBBox] xMax]
    set high [[[$block findInst $second/u_macro] getBBox] xMin]
    set low [expr {$low + $halo}]
    set high [expr {$high - $halo}]
  }
  set count [llength $ports]
  set pitch [expr {min($pin_pitch, ($high - $low) / ($count + 1))}]
  if {$edge in {north south}} {
    set track [expr {round(0.48 * $dbu)}]
  } else {
    set track [expr {round(0.42 * $dbu)}]
  }
  set pitch [expr {max($track, ($pitch / $track) * $track)}]
  set start [expr {(($low + $high) / 2 - ($count - 1) * $pitch / 2) / $track * $track}]

  # West and east pins run south to north, north and south pins west to east
  foreach port $ports {
    set along [expr {double($start) / $dbu}]
    switch $edge {
      west {
        set location [list [expr {double([$die xMin]) / $dbu}] $along]
        set size [list [expr {double($pin_length) / $dbu}] [expr {double($pin_width) / $dbu}]]
      }
      east {
        set location [list [expr {double([$die xMax]) / $dbu}] $along]
        set size [list [expr {double($pin_length) / $dbu}] [expr {double($pin_width) / $dbu}]]
      }
      north {
        set location [list $along [expr {double([$die yMax]) / $dbu}]]
        set size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_length) / $dbu}]]
      }
      south {
        set location [list $along [expr {double([$die yMin]) / $dbu}]]
        set size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_length) / $dbu}]]
      }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
    incr placed
  }
  puts [format "Pins %-5s %-6s %3d at %.2f um, span %.1f to %.1f um" $edge $layer_name $count \
    [expr {double($pitch) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 912 "Placed $placed of [llength [$block getBTerms]] pins"
}
