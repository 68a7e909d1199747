# SRAM rows along the north and south edges, found by instance name and master

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu)}]

# Each kit macro sits in its wrapper as u_macro
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(u_\w+_ram\d?)/u_macro$} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}

# Rows and x positions from the plan
set plan [dict create]
foreach entry $::env(MACRO_ROWS) {
  lassign [split $entry :] wrapper size row_name offset
  if {![dict exists $macros $wrapper]} {
    utl::error FLW 901 "No macro u_macro under $wrapper"
  }
  set master [[dict get $macros $wrapper] getMaster]
  if {[$master getName] ne "RM_IHPSG13_1P_${size}_c2_bm_bist"} {
    utl::error FLW 903 "$wrapper/u_macro is [$master getName], planned $size"
  }
  set width [$master getWidth]
  if {$offset >= 0} {
    set left [expr {$core_left + round($offset * $dbu)}]
  } else {
    set left [expr {$core_right + round($offset * $dbu) - $width}]
  }
  set left [expr {$core_left + (($left - $core_left) / $site_width) * $site_width}]
  dict set plan $wrapper [list $row_name $left $width [$master getHeight]]
}
if {[dict size $plan] != [dict size $macros]} {
  utl::error FLW 902 "Macros [dict keys $macros] but rows for [dict keys $plan]"
}

# Height of the outer macros behind a span of an inner row
proc outer_height {plan side left right} {
  set height 0
  dict for {wrapper placement} $plan {
    lassign $placement row_name other_left other_width other_height
    if {$row_name eq "${side}_outer" && $other_left < $right && $other_left + $other_width > $left} {
      set height [expr {max($height, $other_height)}]
    }
  }
  return $height
}

# Outer rows against the core edge, inner rows one channel inside them; south rows mirrored
dict for {wrapper placement} $plan {
  lassign $placement row_name left width height
  lassign [split $row_name _] side depth
  set behind 0
  if {$depth eq "inner"} {
    set behind [outer_height $plan $side $left [expr {$left + $width}]]
    if {$behind > 0} {
      set behind [expr {$behind + $channel}]
    }
  }
  if {$side eq "north"} {
    set top [expr {$core_top - $behind}]
    set bottom [expr {$core_bottom + (($top - $height - $core_bottom) / $row_height) * $row_height}]
    set orientation R0
  } else {
    set bottom [expr {$core_bottom + $behind}]
    set bottom [expr {$core_bottom + (($bottom + $row_height - 1 - $core_bottom) / $row_height) * $row_height}]
    set orientation MX
  }
  set inst [dict get $macros $wrapper]
  $inst setOrient $orientation
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  puts [format "Macro %-14s %-12s %-5s x %8.2f y %8.2f (core)" $wrapper $row_name $orientation \
    [expr {double($left - $core_left) / $dbu}] [expr {double($bottom - $core_bottom) / $dbu}]]
}

# Soft blockages behind the inner rows
# A cell behind an inner macro reaches the logic band only around the macro's ends, a detour that
# the placer's wire estimate does not see: in the first route a flop there was fed over 1.3 mm of
# wire. Global placement keeps out of these channels, which carry the outer macros' pin wiring;
# repair buffers may still be legalized there.
dict for {wrapper placement} $plan {
  lassign $placement row_name left width height
  lassign [split $row_name _] side depth
  if {$depth ne "inner"} {
    continue
  }
  set box [[dict get $macros $wrapper] getBBox]
  if {$side eq "north"} {
    set low [$box yMax]
    set high $core_top
  } else {
    set low $core_bottom
    set high [$box yMin]
  }
  if {$high - $low < $row_height} {
    continue
  }
  set blockage [odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $high]
  $blockage setSoft
  puts [format "Soft blockage behind %-14s x %8.2f to %8.2f, y %8.2f to %8.2f" $wrapper \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}
