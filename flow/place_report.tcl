# Timing and a picture of the placed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Worst and total negative slack over the endpoints of a path group, or of all
proc slack_summary {delay scene {group ""}} {
  set options [list -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1]
  if {$group ne ""} {
    lappend options -path_group $group
  }
  set worst 0.0
  set total 0.0
  set failing 0
  set ends [find_timing_paths {*}$options]
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [format "WNS %7.3f ns, TNS %9.3f ns, %5d of %5d endpoints failing" $worst $total $failing [llength $ends]]
}

set report [open $::env(SCCC_REPORT) w]
foreach clock {clk_core clk_ahb} {
  puts $report [format "%-8s setup slow: %s" $clock [slack_summary max slow $clock]]
}
foreach scene {slow fast} {
  puts $report [format "all      setup %-4s: %s" $scene [slack_summary max $scene]]
  puts $report [format "all      hold  %-4s: %s (ideal clocks)" $scene [slack_summary min $scene]]
}
close $report

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 30 -format end > $::env(SCCC_PATHS)
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} >> $::env(SCCC_PATHS)

# Picture of the cells and macros, without the grid
save_image -width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(SCCC_IMAGE)
