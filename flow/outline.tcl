# Utilization at the start of placement in the outline fixed at RTL freeze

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

# Fixed core
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set placed_area [expr {$cell_area + $tie_area + $scan_area + $macro_area}]
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]

set lines {}
lappend lines [format "cells without ABC buffers  %10.0f um2 (%d flops)" $cell_area $flop_count]
lappend lines [format "ABC buffers, removed       %10.0f um2" $buffer_area]
lappend lines [format "tie cells, one a load      %10.0f um2" $tie_area]
lappend lines [format "scan flops over plain      %10.0f um2" $scan_area]
lappend lines [format "macros                     %10.0f um2" $macro_area]
lappend lines [format "placed at start            %10.0f um2" $placed_area]
lappend lines [format "core at %.0f%% would be       %10.0f um2" [expr {$utilization * 100}] [expr {$placed_area / $utilization}]]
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
