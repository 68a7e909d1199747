# Timing of the routed block with extracted parasitics, and a picture of the layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Parasitics as in the routing repair, with the kit's cut resistances and a scale at each corner
source [file join [file dirname [info script]] extraction.tcl]
extract_routed $::env(RESULTS_DIR)/6_final_corners.spef

# Worst and total negative slack over the endpoints of a path group, or of all
proc slack_summary {delay scene {group ""}} {
  set options [list -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1]
  if {$group ne ""} {
    lappend options -path_group $group
  }
  set worst ""
  set total 0.0
  set failing 0
  set ends [find_timing_paths {*}$options]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [format "worst %7.3f ns, TNS %9.3f ns, %5d of %5d endpoints failing" $worst $total $failing [llength $ends]]
}

set report [open $::env(SCCC_REPORT) w]
foreach clock {clk_core clk_ahb} {
  puts $report [format "%-8s setup slow: %s" $clock [slack_summary max slow $clock]]
}
foreach scene {slow fast} {
  puts $report [format "all      setup %-4s: %s" $scene [slack_summary max $scene]]
  puts $report [format "all      hold  %-4s: %s" $scene [slack_summary min $scene]]
}
set area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
}
puts $report [format "standard cells %d, %.0f um2 without fill" $cells $area]
close $report

# Picture of the cells, macros and wiring, without the grid
save_image -width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(SCCC_IMAGE)
