# Timing of the reset assertion through the clear pins, at every corner and mode

set root [file normalize [file join [file dirname [info script]] ..]]
# The standard cells' Liberty is the platform's copy, which the flow and sign-off read. The kit's
# own revision has wider pin capacitance ranges and timed a reset path of run r15 0.24 ns slower.
set liberty_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set pdk [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Each corner and mode is timed in a session of its own, which this script starts. OpenROAD passes
# no arguments to a script, so the inputs come from the environment.
set corners {slow_1p08V_125C fast_1p32V_m40C}
set srams {512x64 512x32 256x64 64x64}
set database [setting RESET_ASSERTION_DB ""]
# {corner} stands for the corner's name; without SPEF the parasitics are estimated from placement
set spef_pattern [setting RESET_ASSERTION_SPEF ""]
set constraints [file normalize [setting RESET_ASSERTION_CONSTRAINTS $root/constraints]]
set modes {func shift}
set work [file normalize [setting RESET_ASSERTION_WORK $root/build/checks/reset_assertion]]
set jobs [setting RESET_ASSERTION_JOBS 2]

# Worst path of one kind through a set of clear pins and on through the outputs of their
# registers, so that the recovery and removal checks at the clear pins are left out, as a record
proc worst_path {name clears delay} {
  set outputs [get_pins -of_objects [get_cells -of_objects $clears] -filter "direction == output"]
  set paths [find_timing_paths -through $clears -through $outputs -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "RECORD [list $name $delay none]"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  puts "RECORD [list $name $delay [format %.3f $slack] $startpoint $endpoint]"
}

# Session: one corner and one mode
proc measure {corner mode} {
  global liberty_dir pdk srams database spef_pattern constraints

  set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  set libraries [list [file join $liberty_dir sg13g2_stdcell_$corner.lib]]
  foreach size $srams {
    lappend libraries [file join $pdk sg13g2_sram lib RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib]
  }
  foreach library $libraries {
    if {![file exists $library]} {
      error "no Liberty file $library"
    }
    read_liberty $library
  }
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database

  # The constraints are sourced, not read, so that their register sets stay visible here
  set ::clock_tree_built 1
  uplevel #0 [list source [file join $constraints sccc_$mode.sdc]]
  if {$spef_pattern ne ""} {
    set spef [string map [list "{corner}" $corner] $spef_pattern]
    if {![file exists $spef]} {
      error "no SPEF $spef"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    puts "RECORD [list parasitics $spef]"
  } else {
    source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
    estimate_parasitics -placement
    puts "RECORD [list parasitics estimated]"
  }

  foreach name {core_clears fabric_clears} {
    if {![info exists ::$name]} {
      error "the constraints define no $name"
    }
  }
  puts "RECORD [list arcs [sta::preset_clr_arcs_enabled]]"
  puts "RECORD [list clears [llength $::core_clears] [llength $::fabric_clears]]"
  foreach delay {max min} {
    worst_path rst_core_n $::core_clears $delay
    worst_path ahb_hresetn $::fabric_clears $delay
  }

  # The false paths into the registers of the same reset hold only if each of them is clear at the
  # first edge after the assertion: the latest fall at its clear pin against its own next edge
  if {$mode eq "func"} {
    set period [get_property [get_clocks clk_core] period]
    set worst ""
    foreach pin $::core_clears {
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
      set margin [expr {$period + [get_property $clock_pin arrival_min_rise] \
        - [get_property $pin arrival_max_fall]}]
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin [get_full_name $pin]]
      }
    }
    puts "RECORD [list clear max [format %.3f [lindex $worst 0]] u_core_reset_sync [lindex $worst 1]]"
  }
  puts "RECORD done"
}

# Driver: one session for each corner and mode
proc run_sessions {} {
  global corners modes work jobs

  set sessions {}
  foreach corner $corners {
    foreach mode $modes {
      lappend sessions [list $corner $mode]
    }
  }
  file mkdir $work
  set running {}
  set results {}
  set next 0
  while {$next < [llength $sessions] || [llength $running]} {
    while {$next < [llength $sessions] && [llength $running] < $jobs} {
      lassign [lindex $sessions $next] corner mode
      set ::env(RESET_ASSERTION_CORNER) $corner
      set ::env(RESET_ASSERTION_MODE) $mode
      set command [list openroad -no_splash -exit -threads 2 [info script]]
      lappend running [list $corner $mode [open "|$command 2>@1" r]]
      incr next
    }
    lassign [lindex $running 0] corner mode channel
    set running [lrange $running 1 end]
    set output [read $channel]
    set status ok
    if {[catch {close $channel} message]} {
      set status "exited with an error"
    }
    set log [file join $work $corner.$mode.log]
    set stream [open $log w]
    puts -nonewline $stream $output
    close $stream
    set records {}
    foreach line [split $output \n] {
      if {[string match "RECORD *" $line]} {
        lappend records [lrange $line 1 end]
      }
    }
    dict set results $corner $mode [list $status $log $records]
  }
  return $results
}

# Verdict: every session ran to its end, the arcs were timed, each reset has a timed setup path,
# no path through a clear has negative slack, and in func every clear of rst_core_n falls before
# the cleared register's next edge. A reset need not have a hold path, since the
# hold checks between the clocks and from rst_core_n are dropped.
proc report {results} {
  global corners modes database spef_pattern

  puts "Database: $database"
  puts "Parasitics: [expr {$spef_pattern eq "" ? "estimated from placement" : $spef_pattern}]"
  puts ""
  puts [format "%-16s %-6s %-12s %-5s %9s  %s" Corner Mode Reset Check Slack "Worst path"]
  set failures {}
  foreach corner $corners {
    foreach mode $modes {
      lassign [dict get $results $corner $mode] status log records
      set session "$corner $mode"
      if {$status ne "ok" || [lsearch -exact $records done] < 0} {
        lappend failures "$session: the session did not end ($log)"
        continue
      }
      foreach record $records {
        lassign $record key value
        if {$key eq "arcs" && $value != 1} {
          lappend failures "$session: the clear and preset arcs are not timed"
        }
      }
      foreach record $records {
        lassign $record key kind slack startpoint endpoint
        if {$key eq "clear"} {
          puts [format "%-16s %-6s %-12s %-5s %9s  %s" $corner $mode rst_core_n clear $slack $endpoint]
          if {$slack < 0} {
            lappend failures "$session: a clear of rst_core_n arrives $slack ns after the next edge"
          }
        }
      }
      if {$mode eq "func" && [lsearch -index 0 $records clear] < 0} {
        lappend failures "$session: no record of the clear arrival"
      }
      foreach reset {rst_core_n ahb_hresetn} {
        foreach delay {max min} {
          set found 0
          foreach record $records {
            lassign $record key kind slack startpoint endpoint
            if {$key ne $reset || $kind ne $delay} {
              continue
            }
            set found 1
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            if {$slack eq "none"} {
              puts [format "%-16s %-6s %-12s %-5s %9s" $corner $mode $reset $check none]
              if {$delay eq "max"} {
                lappend failures "$session: no timed $check path through a clear of $reset"
              }
              continue
            }
            puts [format "%-16s %-6s %-12s %-5s %9s  %s -> %s" $corner $mode $reset $check $slack \
              $startpoint $endpoint]
            if {$slack < 0} {
              lappend failures "$session: $check slack $slack ns through a clear of $reset"
            }
          }
          if {!$found} {
            lappend failures "$session: no record of $reset $delay"
          }
        }
      }
    }
  }
  puts ""
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  puts "RESET ASSERTION [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  return [llength $failures]
}

if {[info exists ::env(RESET_ASSERTION_CORNER)]} {
  if {[catch {measure $::env(RESET_ASSERTION_CORNER) $::env(RESET_ASSERTION_MODE)} message]} {
    puts "ERROR $message"
    puts $::errorInfo
    exit 1
  }
  exit 0
}

if {$database eq "" || ![file exists $database]} {
  puts "FAIL  no database: set RESET_ASSERTION_DB"
  puts "RESET ASSERTION FAIL"
  exit 1
}
set database [file normalize $database]
set ::env(RESET_ASSERTION_DB) $database
set ::env(RESET_ASSERTION_CONSTRAINTS) $constraints
if {[report [run_sessions]]} {
  exit 1
}
exit 0
