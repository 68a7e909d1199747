# Useful skew on the routed ECO database. A register that launches failing setup paths and has
# slack to spare at its own pins is clocked from a new buffer that taps its clock tree
# ECO_SKEW_LEVELS buffers above its own leaf buffer, so it launches that many stages less one
# earlier. A stage of run r14's tree costs 0.13 to 0.16 ns at slow. A run that finds no such
# register writes its input unchanged and a marker file.

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. flow extraction.tcl]
read_routed $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
source [file join [file dirname [info script]] timing.tcl]
utl::info FLW 981 "Routed, extracted: [timing_summary]"

# The setup slack of the register's inputs and the hold slack of its output must cover the advance
set levels $::env(ECO_SKEW_LEVELS)
set setup_spare $::env(ECO_SKEW_SETUP_SPARE)
set hold_spare $::env(ECO_SKEW_HOLD_SPARE)
set fanout_limit 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock net that feeds a tree buffer from the given level above a leaf, or NULL
proc tree_net {leaf levels} {
  set net $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      return NULL
    }
  }
  return $net
}

# Each pass moves the start registers of the failing setup paths, reading up to 20 paths an
# endpoint, and times the result with the new clock nets on placement estimates. A moved register
# hides the next one behind it, so the passes repeat while they find registers to move.
set changed_nets {}
set moved 0
set count 0
for {set pass 1} {$pass <= $::env(ECO_SKEW_PASSES)} {incr pass} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 20 -slack_max 0 \
    -unique_paths_to_endpoint -format summary
  set summary [sta::redirect_string_end]
  set starts {}
  foreach line [split $summary \n] {
    if {[string trim $line] in {"" "No paths found."} || [regexp {^(Startpoint|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+) \(\S+\) \S+ \(\S+\)\s+-?[0-9.]+$} $line -> start]} {
      error "Cannot read the summary line: $line"
    }
    if {[regexp {^(.*)/[^/]+$} $start -> cell] && $cell ni $starts} {
      lappend starts $cell
    }
  }

  set groups [dict create]
  foreach name $starts {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      error "Cannot find the start point $name."
    }
    set clock_pin [$inst findITerm CLK]
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || $clock_pin eq "NULL"
        || [$clock_pin getNet] eq "NULL" || [string match eco_skew_clock_* [[$clock_pin getNet] getName]]} {
      continue
    }
    set spare 1
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set direction [get_property $pin direction]
      if {$direction eq "input" && ![string match */CLK [get_full_name $pin]]} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $setup_spare} {
          set spare 0
        }
      } elseif {$direction eq "output"} {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $hold_spare} {
          set spare 0
        }
      }
    }
    set leaf [$clock_pin getNet]
    set tap [tree_net $leaf $levels]
    if {!$spare || $tap eq "NULL"} {
      utl::info FLW 956 "$name starts a failing path but keeps its clock."
      continue
    }
    dict lappend groups [$tap getName] $inst
  }
  if {![dict size $groups]} {
    break
  }

  # The registers under one tap join a new buffer of that tap with room, or a new one of the leaf
  # buffer's master at their centre while the tap has room for it. Neither net may pass the
  # Liberty fanout limit, which binds the tree too.
  set placed 0
  foreach tap_name [dict keys $groups] {
    set tap [$block findNet $tap_name]
    set waiting {}
    foreach inst [dict get $groups $tap_name] {
      set joined 0
      foreach iterm [$tap getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm isInputSignal] && [string match eco_skew_buffer_* [$buffer getName]]} {
          set net [[$buffer findITerm X] getNet]
          if {[llength [$net getITerms]] - 1 < $fanout_limit} {
            lappend changed_nets [[$inst findITerm CLK] getNet] $net
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $net
            incr moved
            incr placed
            set joined 1
            utl::info FLW 958 "Pass $pass: [$inst getName] to [$net getName]."
            break
          }
        }
      }
      if {!$joined} {
        lappend waiting $inst
      }
    }

    while {[llength $waiting]} {
      set tap_loads [llength [$tap getITerms]]
      if {$tap_loads - 1 >= $fanout_limit} {
        foreach inst $waiting {
          utl::info FLW 956 "[$inst getName] keeps its clock, since $tap_name has no room."
        }
        break
      }
      set registers [lrange $waiting 0 [expr {$fanout_limit - 1}]]
      set waiting [lrange $waiting $fanout_limit end]

      set xs {}
      set ys {}
      foreach inst $registers {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]

      incr count
      set leaf [[[lindex $registers 0] findITerm CLK] getNet]
      set master [[[driver_of $leaf] getInst] getMaster]
      set buffer [odb::dbInst_create $block $master eco_skew_buffer_$count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block eco_skew_clock_$count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $tap
      [$buffer findITerm X] connect $net
      lappend changed_nets $tap
      foreach inst $registers {
        set clock_pin [$inst findITerm CLK]
        lappend changed_nets [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        incr moved
        incr placed
      }
      utl::info FLW 958 "Pass $pass: [llength $registers] registers to eco_skew_clock_$count from $tap_name."
    }
  }
  set changed_nets [lsort -unique $changed_nets]
  if {!$placed} {
    break
  }
  estimate_parasitics -placement
  read_routed $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
  utl::info FLW 981 "Pass $pass, new clock nets estimated: [timing_summary]"
}

if {!$moved} {
  utl::info FLW 959 "No register that starts a failing path has the slack for an earlier clock."
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
  close [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).clean w]
  exit
}
utl::info FLW 957 "Moved $moved registers to $count new clock buffers."
global_connect

# Only the new buffers move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_skew_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 962 "Placement violations [check_placement -verbose]."

# The new clock nets on placement estimates, every other net on its extraction
estimate_parasitics -placement
read_routed $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
utl::info FLW 981 "Registers moved: [timing_summary]"

foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 963 "Removed the wires of [llength $changed_nets] clock nets whose pins changed."
file delete $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).clean
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
