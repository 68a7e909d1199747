# Routed database at slow and fast, and the figures by which two SDC files of one mode are compared

read_db $::env(VIEWS_ODB)
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_SPEF_STEM)_$corner.spef
  }
}

# Worst slack at slow of the paths that the options select, or "none"
proc slow_slack {delay args} {
  set worst none
  foreach end [find_timing_paths {*}$args -path_delay $delay -scenes slow -sort_by_slack \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The latest (max) or earliest (min) value at slow over a port's paths, by edge and clock. At an
# output the required time is the tightest one: the earliest for setup, the latest for hold.
proc port_times {port} {
  set pin [sta::get_port_pin $port]
  set direction [sta::port_direction $port]
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) [v^](?:max|min) (unclocked|\S+(?= [v^] ))} [$path tag] -> corner clock]} {
            error "unparsed path tag at [get_full_name $port]: [$path tag]"
          }
          if {$corner ne "slow"} {
            continue
          }
          set values [list arrival [expr {[$path arrival] * 1e9}]]
          if {$direction eq "output"} {
            lappend values required [expr {[$path required] * 1e9}]
          }
          foreach {kind value} $values {
            set key "port [get_full_name $port] $side $edge $clock $kind"
            set later [expr {($side eq "max") == ($kind eq "arrival")}]
            if {[dict exists $found $key]} {
              set other [dict get $found $key]
              set value [expr {$later ? max($value, $other) : min($value, $other)}]
            }
            dict set found $key $value
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

# Port constants and times, and the worst setup and hold slack of each clock and of each port bus
proc timing_figures {} {
  set clock_ports {}
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }

  # Arrival and required times everywhere before they are read at the ports
  worst_slack -max
  worst_slack -min

  set figures {}
  set buses {}
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    if {$name in $clock_ports || [sta::port_direction $port] ni {input output}} {
      continue
    }
    dict set figures "port $name constant" [sta::pin_case_logic_value [sta::get_port_pin $port]]
    set figures [dict merge $figures [port_times $port]]
    dict lappend buses [regsub {\[\d+\]$} $name {}] $port
  }

  foreach clock [lsort $clocks] {
    dict set figures "clock $clock setup" [slow_slack max -to [get_clocks $clock]]
    dict set figures "clock $clock hold" [slow_slack min -to [get_clocks $clock]]
  }
  dict for {bus members} $buses {
    set direction [expr {[sta::port_direction [lindex $members 0]] eq "output" ? "-to" : "-from"}]
    dict set figures "bus $bus setup" [slow_slack max $direction $members]
    dict set figures "bus $bus hold" [slow_slack min $direction $members]
  }
  return $figures
}
