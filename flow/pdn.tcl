# Power grid: Metal1 rails, Metal5 straps east-west, TopMetal1 straps north-south as the block's
# supply pins, and a Metal5 grid over each SRAM on its own supply pin bands

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 and Metal5 both run east-west, so the rails drop from TopMetal1 through stacked vias.
# Every row segment is at least one TopMetal1 pitch long, so it meets both nets.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45 -spacing 16.7
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6 -spacing 23.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# A strap of VDD must lie inside a VDD! or VDDARRAY! band of the macro's Metal4 pins, so the
# bands are read from the pin shapes: the 64x64 macro's VDDARRAY! band is only 18.9 um tall.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_width 2.2
set strap_pitch 10.0
set pin_edge_clearance 5.0

# Vertical extent in um, in the placed instance, shared by most shapes of one supply pin
proc pin_band {inst pin_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set counts [dict create]
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr counts [list [$box yMin] [$box yMax]]
    }
  }
  set band [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  lassign $band low high
  set height [[$inst getMaster] getHeight]
  set bottom [[$inst getBBox] yMin]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {double($bottom + $low) / $dbu}] [expr {double($bottom + $high) / $dbu}]]
    }
    MX {
      return [list [expr {double($bottom + $height - $high) / $dbu}] [expr {double($bottom + $height - $low) / $dbu}]]
    }
  }
  utl::error FLW 921 "[$inst getName] has orientation [$inst getOrient], not R0 or MX"
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {/ _} [$inst getName]]
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  set supply_bands [list [pin_band $inst VDD!] [pin_band $inst VDDARRAY!]]

  # The pins' edge faces south in R0 and north in MX
  if {[$inst getOrient] eq "R0"} {
    set first [expr {$bottom + $pin_edge_clearance}]
    set last [expr {$top - $strap_width}]
  } else {
    set first [expr {$bottom + $strap_width}]
    set last [expr {$top - $pin_edge_clearance}]
  }

  # Straps alternate VDD and VSS where a band allows; ground fits anywhere
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances "^[$inst getName]\$" \
    -halo $::env(MACRO_HALO_UM) -grid_over_boundary
  set next VDD
  set straps {}
  for {set y $first} {$y <= $last} {set y [expr {$y + $strap_pitch}]} {
    set net VSS
    if {$next eq "VDD"} {
      foreach band $supply_bands {
        lassign $band low high
        if {$y - $strap_width / 2 >= $low + 0.5 && $y + $strap_width / 2 <= $high - 0.5} {
          set net VDD
        }
      }
    }
    set next [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    add_pdn_stripe -grid $name -layer Metal5 -width $strap_width -nets $net \
      -offset [expr {$y - $bottom}] -pitch [expr {$top - $bottom}] -number_of_straps 1
    lappend straps [format "%s@%.1f" $net [expr {$y - $bottom}]]
  }
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
  puts "Macro grid [$inst getName]: [join $straps { }]"
}
