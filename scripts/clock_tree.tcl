# Clock tree insertion delay, skew, macro advance and slew of sccc_decoder at every corner and mode

set root [file normalize [file join [file dirname [info script]] ..]]
set pdk [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Each corner and mode is timed in a session of its own, which this script starts. OpenROAD passes
# no arguments to a script, so the inputs come from the environment.
set corners {slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C}
set limit_corner slow_1p08V_125C
set typical_corner typ_1p20V_25C
set clocks {clk_core clk_ahb}
set srams {512x64 512x32 256x64 64x64}
set database [setting CLOCK_TREE_DB ""]
# {corner} stands for the corner's name; without SPEF the parasitics are estimated from placement
set spef_pattern [setting CLOCK_TREE_SPEF ""]
set modes [setting CLOCK_TREE_MODES \
  "func:$root/constraints/sccc_func.sdc shift:$root/constraints/sccc_shift.sdc"]
set work [file normalize [setting CLOCK_TREE_WORK $root/build/checks/clock_tree]]

# Limits of the specification
set insertion_limit [setting CLOCK_TREE_INSERTION_NS 2.7]
set skew_limit [setting CLOCK_TREE_SKEW_NS 0.6]
set sink_slew_limit [setting CLOCK_TREE_SINK_SLEW_PS 150]
set jobs [setting CLOCK_TREE_JOBS 2]

# Liberty max_transition of each cell pin, and each library's default
proc read_slew_limits {path} {
  set stream [open $path]
  set library_default ""
  set cell ""
  set pin ""
  set pin_depth -1
  set depth 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set pin_depth $depth
    } elseif {[regexp {^\s*default_max_transition\s*:\s*"?([-0-9.eE+]+)} $line -> value]} {
      set library_default $value
    } elseif {[regexp {^\s*max_transition\s*:\s*"?([-0-9.eE+]+)} $line -> value]} {
      if {$cell ne "" && $pin ne ""} {
        set ::slew_limit($cell/$pin) $value
      }
    }
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
  }
  close $stream
  return $library_default
}

# A clock-path slew limit in the SDC binds with the Liberty's, so set_max_transition is watched
proc watch_clock_slew_limit {} {
  set ::sdc_clock_slew_limit ""
  set origin [namespace origin set_max_transition]
  set ::sdc_max_transition ${origin}_unwatched
  rename $origin $::sdc_max_transition
  proc $origin {args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}]
    if {"-clock_path" in $args && [llength $values]} {
      set value [expr {1000.0 * [lindex $values 0]}]
      if {$::sdc_clock_slew_limit eq "" || $value < $::sdc_clock_slew_limit} {
        set ::sdc_clock_slew_limit $value
      }
    }
    $::sdc_max_transition {*}$args
  }
  if {$origin ne "::set_max_transition"} {
    catch {rename ::set_max_transition {}}
    interp alias {} ::set_max_transition {} $origin
  }
}

# Session: one corner and one mode
proc measure {corner mode sdc} {
  global pdk srams clocks database spef_pattern typical_corner sink_slew_limit

  set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  set standard_library [file join $pdk sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
  set libraries [list $standard_library]
  foreach size $srams {
    lappend libraries [file join $pdk sg13g2_sram lib RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib]
  }
  foreach library $libraries {
    if {![file exists $library]} {
      error "no Liberty file $library"
    }
    read_liberty $library
  }
  set default_limit [read_slew_limits $standard_library]
  foreach library [lrange $libraries 1 end] {
    read_slew_limits $library
  }

  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set ::clock_tree_built 1
  watch_clock_slew_limit
  read_sdc $sdc
  puts "RECORD [list sdc_clock_slew $::sdc_clock_slew_limit]"

  # Nominal tree delays: the OCV derates are timing margins, not part of the tree
  unset_timing_derate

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

  set macro_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macro_count
    }
  }
  puts "RECORD [list macros_in_design $macro_count]"

  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set port [sta::get_port_pin [get_ports $clock]]
    set port_arrival [get_property $port arrival_max_rise]
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]

    # Walk the tree from the port: buffers, inverters, clock gates and muxes pass it on
    set tree_pins [list $port]
    set sinks {}
    set other_loads 0
    set buffers 0
    set gates 0
    set unbuffered 0
    set largest_fanout 0
    set pending [list [list [get_nets [$port_net getName]] 0 0]]
    array unset visited
    while {[llength $pending]} {
      lassign [lindex $pending 0] net parity buffered
      set pending [lrange $pending 1 end]
      set name [get_full_name $net]
      if {[info exists visited($name)]} {
        continue
      }
      set visited($name) 1
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set largest_fanout [expr {max($largest_fanout, [llength $loads])}]
      foreach pin $loads {
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        set input [get_property $pin lib_pin_name]
        set output ""
        set inversion 0
        set is_buffer 0
        if {[string match *lgcp* $cell] && $input eq "CLK"} {
          set output GCLK
          incr gates
        } elseif {[regexp {^sg13g2_(buf_|dlygate)} $cell] && $input eq "A"} {
          set output X
          set is_buffer 1
          incr buffers
        } elseif {[regexp {^sg13g2_inv_} $cell] && $input eq "A"} {
          set output Y
          set inversion 1
          set is_buffer 1
          incr buffers
        } elseif {[regexp {^sg13g2_mux} $cell] && [string match A* $input]} {
          set output X
          incr gates
        } elseif {[get_property $pin is_register_clock]} {
          set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "macro" : "register"}]
          lappend sinks [list $pin $kind $parity]
          if {!$buffered} {
            incr unbuffered
          }
          continue
        } else {
          incr other_loads
          continue
        }
        lappend tree_pins $pin
        set driver [get_pins -of_objects $inst -filter "lib_pin_name == $output"]
        if {[llength $driver] != 1} {
          error "no pin $output on [get_full_name $inst]"
        }
        lappend tree_pins $driver
        set driven [get_nets -quiet -of_objects $driver]
        if {$driven ne "" && $driven ne "NULL"} {
          lappend pending [list $driven [expr {$parity ^ $inversion}] [expr {$buffered || $is_buffer}]]
        }
      }
    }

    # Latency from the clock port to each sink, rising edge: early and late arrivals
    set early_latencies {}
    set latencies {}
    set register_early {}
    set register_latencies {}
    set macro_latencies {}
    set missing 0
    foreach sink $sinks {
      lassign $sink pin kind parity
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        incr missing
        continue
      }
      set offset [expr {$port_arrival + ($parity ? $period / 2.0 : 0.0)}]
      set early [expr {$early - $offset}]
      set late [expr {$late - $offset}]
      lappend early_latencies $early
      lappend latencies $late
      if {$kind eq "macro"} {
        lappend macro_latencies [list [get_full_name [get_cells -of_objects $pin]] $late]
      } else {
        lappend register_early $early
        lappend register_latencies $late
      }
    }
    puts "RECORD [list tree $clock [llength $sinks] [llength $register_latencies] [llength $macro_latencies] \
      $buffers $gates $unbuffered $other_loads $missing $largest_fanout]"
    if {[llength $latencies]} {
      set low [tcl::mathfunc::min {*}$early_latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      puts "RECORD [list latency $clock $low $mean $high [expr {$high - $low}]]"
    }
    if {[llength $register_latencies]} {
      set register_mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
      set spread [expr {[tcl::mathfunc::max {*}$register_latencies] - [tcl::mathfunc::min {*}$register_early]}]
      puts "RECORD [list registers $clock $register_mean $spread]"
      foreach entry [lsort -index 0 $macro_latencies] {
        lassign $entry macro latency
        puts "RECORD [list macro $clock $macro $latency [expr {$register_mean - $latency}]]"
      }
    }

    # Slew at every pin of the tree: 150 ps at typical on register clock pins, Liberty elsewhere
    foreach class {tree register macro} {
      set count($class) 0
      set over($class) 0
      set worst($class) {}
      set tightest($class) {}
    }
    set checked $tree_pins
    foreach sink $sinks {
      lappend checked [lindex $sink 0]
    }
    set kinds {}
    foreach sink $sinks {
      dict set kinds [get_full_name [lindex $sink 0]] [lindex $sink 1]
    }
    foreach pin $checked {
      set name [get_full_name $pin]
      if {[dict exists $kinds $name]} {
        set class [dict get $kinds $name]
      } else {
        set class tree
      }
      set rise [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "no slew at $name"
      }
      set slew [expr {1000.0 * max($rise, $fall)}]
      if {[$pin is_top_level_port]} {
        set limit [expr {1000.0 * $default_limit}]
      } elseif {$class eq "register" && $corner eq $typical_corner} {
        set limit $sink_slew_limit
      } else {
        set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
        if {[info exists ::slew_limit($key)]} {
          set limit [expr {1000.0 * $::slew_limit($key)}]
        } else {
          set limit [expr {1000.0 * $default_limit}]
        }
      }
      if {$::sdc_clock_slew_limit ne "" && $::sdc_clock_slew_limit < $limit} {
        set limit $::sdc_clock_slew_limit
      }
      incr count($class)
      if {$slew > $limit} {
        incr over($class)
      }
      if {$worst($class) eq "" || $slew > [lindex $worst($class) 0]} {
        set worst($class) [list $slew $limit $name]
      }
      if {$tightest($class) eq "" || $limit - $slew < [lindex $tightest($class) 1] - [lindex $tightest($class) 0]} {
        set tightest($class) [list $slew $limit $name]
      }
    }
    foreach class {tree register macro} {
      if {$count($class)} {
        puts "RECORD [list slew $clock $class $count($class) $over($class) {*}$worst($class) {*}$tightest($class)]"
      }
    }
  }
  puts "RECORD done"
}

# Driver: one session for each corner and mode, then the verdict
proc run_sessions {} {
  global corners modes work database jobs

  set sessions {}
  foreach corner $corners {
    foreach entry $modes {
      set separator [string first : $entry]
      lappend sessions [list $corner [string range $entry 0 [expr {$separator - 1}]] \
        [file normalize [string range $entry [expr {$separator + 1}] end]]]
    }
  }

  file mkdir $work
  set running {}
  set results {}
  set next 0
  while {$next < [llength $sessions] || [llength $running]} {
    while {$next < [llength $sessions] && [llength $running] < $jobs} {
      lassign [lindex $sessions $next] corner mode sdc
      set ::env(CLOCK_TREE_CORNER) $corner
      set ::env(CLOCK_TREE_MODE) $mode
      set ::env(CLOCK_TREE_SDC) $sdc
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

proc report {results} {
  global corners modes clocks database spef_pattern limit_corner typical_corner
  global insertion_limit skew_limit sink_slew_limit root

  set failures {}
  set mode_names {}
  foreach entry $modes {
    lappend mode_names [lindex [split $entry :] 0]
  }
  set main_mode [lindex $mode_names 0]

  puts "Clock tree of [file normalize $database]"
  puts "Limits: insertion <= $insertion_limit ns and skew <= $skew_limit ns at $limit_corner;\
    slew <= $sink_slew_limit ps at register clock pins at $typical_corner, Liberty max_transition elsewhere"
  puts "Latencies are nominal (OCV derates removed), rising edge, from the clock port. Skew is the latest\
    late arrival minus the earliest early arrival, as report_clock_latency gives it; mean and advance\
    use late arrivals."

  # Sessions that failed or left a section out
  set broken {}
  foreach corner $corners {
    foreach mode $mode_names {
      lassign [dict get $results $corner $mode] status log records
      set sections {}
      foreach record $records {
        dict set sections [lindex $record 0] 1
      }
      if {$status ne "ok" || ![dict exists $sections done]} {
        set reason $status
        foreach line [split [read [set stream [open $log]]] \n] {
          if {[string match "ERROR *" $line]} {
            set reason [string range $line 6 end]
            break
          }
        }
        close $stream
        lappend failures "$corner $mode: session failed ($reason), see $log"
        lappend broken $corner.$mode
        continue
      }
      foreach section {parasitics macros_in_design tree latency registers slew} {
        if {![dict exists $sections $section]} {
          lappend failures "$corner $mode: no $section section, see $log"
        }
      }
    }
  }

  # Tree structure and latency, main mode
  puts ""
  puts "Parasitics: [expr {$spef_pattern eq "" ? "estimated from placement (platform RC)" : $spef_pattern}]"
  set sdc_limits {}
  foreach mode $mode_names {
    set value none
    foreach record [lindex [dict get $results [lindex $corners 0] $mode] 2] {
      if {[lindex $record 0] eq "sdc_clock_slew" && [lindex $record 1] ne ""} {
        set value "[lindex $record 1] ps"
      }
    }
    lappend sdc_limits "$mode $value"
  }
  puts "SDC clock-path slew limit: [join $sdc_limits {, }]"
  puts ""
  puts [format "%-16s %-9s %6s %5s %6s %5s %5s %7s %7s %7s %7s %7s" corner clock sinks regs macros \
    bufs gates "min ns" "mean ns" "max ns" "skew ns" "reg ns"]
  foreach corner $corners {
    if {"$corner.$main_mode" in $broken} {
      continue
    }
    lassign [dict get $results $corner $main_mode] status log records
    set design_macros ""
    set found_macros 0
    foreach record $records {
      if {[lindex $record 0] eq "macros_in_design"} {
        set design_macros [lindex $record 1]
      }
    }
    foreach clock $clocks {
      set tree ""
      set latency ""
      set spread ""
      foreach record $records {
        if {[lindex $record 1] ne $clock} {
          continue
        }
        switch [lindex $record 0] {
          tree { set tree [lrange $record 2 end] }
          latency { set latency [lrange $record 2 end] }
          registers { set spread [lindex $record 3] }
        }
      }
      if {$tree eq "" || $latency eq ""} {
        lappend failures "$corner $clock: no tree or latency figures"
        continue
      }
      lassign $tree sinks registers macros buffers gates unbuffered others missing fanout
      lassign $latency low mean high skew
      incr found_macros $macros
      puts [format "%-16s %-9s %6d %5d %6d %5d %5d %7.3f %7.3f %7.3f %7.3f %7.3f" $corner $clock $sinks \
        $registers $macros $buffers $gates $low $mean $high $skew [expr {$spread eq "" ? 0 : $spread}]]
      if {$registers == 0} {
        lappend failures "$corner $clock: no register clock pin found"
      }
      if {$unbuffered} {
        lappend failures "$corner $clock: no clock tree, $unbuffered sinks have no buffer between them and the port"
      }
      if {$missing} {
        lappend failures "$corner $clock: $missing sinks have no clock arrival"
      }
      if {$others} {
        puts "  note: $others pins other than clock pins load the $clock tree"
      }
      if {$corner eq $limit_corner} {
        if {$high > $insertion_limit} {
          lappend failures [format "%s %s: insertion delay %.3f ns over %.3f ns" $corner $clock $high $insertion_limit]
        }
        if {$skew > $skew_limit} {
          lappend failures [format "%s %s: skew %.3f ns over %.3f ns" $corner $clock $skew $skew_limit]
        }
      }
    }
    if {$design_macros ne "" && $found_macros != $design_macros} {
      lappend failures "$corner: $found_macros macro clock pins on the trees, $design_macros macros in the design"
    }
  }
  puts "(reg ns: spread of the register arrivals alone)"

  # Macro advance, main mode
  puts ""
  puts "Macro advance (ns): mean register arrival minus the macro's A_CLK arrival"
  set macro_names {}
  foreach corner $corners {
    foreach record [lindex [dict get $results $corner $main_mode] 2] {
      if {[lindex $record 0] eq "macro" && [lindex $record 2] ni $macro_names} {
        lappend macro_names [lindex $record 2]
      }
    }
  }
  puts [format "%-24s %s" macro [join [lmap corner $corners {format %16s $corner}] " "]]
  foreach macro [lsort $macro_names] {
    set row [format "%-24s" [string map {/u_macro ""} $macro]]
    foreach corner $corners {
      set value "-"
      foreach record [lindex [dict get $results $corner $main_mode] 2] {
        if {[lindex $record 0] eq "macro" && [lindex $record 2] eq $macro} {
          set value [format %.3f [lindex $record 4]]
        }
      }
      append row [format " %16s" $value]
    }
    puts $row
  }

  # Slew, every corner and mode
  puts ""
  puts "Slew (ps): worst pin of each class, and the pin closest to its limit"
  puts [format "%-16s %-6s %-9s %-9s %6s %5s %8s %8s  %s" corner mode clock class pins over worst limit "closest pin (slew / limit)"]
  foreach corner $corners {
    foreach mode $mode_names {
      foreach record [lindex [dict get $results $corner $mode] 2] {
        if {[lindex $record 0] ne "slew"} {
          continue
        }
        lassign $record - clock class count over worst limit pin near_slew near_limit near_pin
        puts [format "%-16s %-6s %-9s %-9s %6d %5d %8.1f %8.1f  %s (%.1f / %.1f)" $corner $mode $clock $class \
          $count $over $worst $limit $near_pin $near_slew $near_limit]
        if {$over} {
          lappend failures [format "%s %s %s: %d %s pins over their slew limit, worst %s %.1f ps against %.1f ps" \
            $corner $mode $clock $over $class $near_pin $near_slew $near_limit]
        }
      }
    }
  }

  puts ""
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  puts "CLOCK TREE [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  return [llength $failures]
}

if {[info exists ::env(CLOCK_TREE_CORNER)]} {
  if {[catch {measure $::env(CLOCK_TREE_CORNER) $::env(CLOCK_TREE_MODE) $::env(CLOCK_TREE_SDC)} message]} {
    puts "ERROR $message"
    puts $::errorInfo
    exit 1
  }
  exit 0
}

if {$database eq "" || ![file exists $database]} {
  puts "FAIL  no database: set CLOCK_TREE_DB"
  puts "CLOCK TREE FAIL"
  exit 1
}
set database [file normalize $database]
set ::env(CLOCK_TREE_DB) $database
if {$spef_pattern ne ""} {
  foreach corner $corners {
    set spef [string map [list "{corner}" $corner] $spef_pattern]
    if {![file exists $spef]} {
      puts "FAIL  no SPEF $spef"
      puts "CLOCK TREE FAIL"
      exit 1
    }
  }
}
if {[report [run_sessions]]} {
  exit 1
}
exit 0
