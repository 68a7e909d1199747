# Outline from the synthesized area: cells with scan flops, and macros, at the target utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell, buffer, tie and macro areas
set cell_area 0.0
set buffer_area 0.0
set tie_area 0.0
set scan_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # Buffers from ABC are removed at the floorplan
  if {[string match sg13g2_buf_* $name]} {
    set buffer_area [expr {$buffer_area + $area}]
    continue
  }

  # Tie cells are split to one for each load
  if {[string match sg13g2_tie* $name]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    set tie_area [expr {$tie_area + $area * max($loads, 1)}]
    continue
  }

  # Each flop becomes a scan flop, counted here at the same drive
  set scan_master [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
  if {[string match sg13g2_df* $name] && $scan_master ne "NULL"} {
    set scan_area [expr {$scan_area + [master_area $scan_master] - $area}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core of the target utilization and aspect ratio, on the row and site grid
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} {
      set site $candidate
    }
  }
}
if {![info exists site]} {
  utl::error FLW 904 "No site $::env(PLACE_SITE)"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set placed_area [expr {$cell_area + $tie_area + $scan_area + $macro_area}]
set core_area [expr {$placed_area / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# Die margin of whole rows and sites
set margin_x [expr {ceil($::env(CORE_SPACE_UM) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_SPACE_UM) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set lines {}
lappend lines [format "cells without ABC buffers  %10.0f um2 (%d flops)" $cell_area $flop_count]
lappend lines [format "ABC buffers, removed       %10.0f um2" $buffer_area]
lappend lines [format "tie cells, one a load      %10.0f um2" $tie_area]
lappend lines [format "scan flops over plain      %10.0f um2" $scan_area]
lappend lines [format "macros                     %10.0f um2" $macro_area]
lappend lines [format "placed at start            %10.0f um2" $placed_area]
lappend lines [format "core at %.0f%%               %10.0f um2" [expr {$utilization * 100}] $core_area]
lappend lines [format "core %.2f x %.2f um (%.3f:1), utilization %.2f%%" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
lappend lines "die area  $::env(DIE_AREA)"
lappend lines "core area $::env(CORE_AREA)"
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line $lines {
  puts "Outline: $line"
  puts $report $line
}
close $report
