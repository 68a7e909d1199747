# Timing of a routed database with the installed and the updated wire capacitance

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root eco replacement_map.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Slack over the endpoints of one scene: worst, total negative, failing and all endpoints
proc slack_figures {delay scene {pins {}}} {
  set options [list -path_delay $delay -scenes $scene -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $pins]} {
    lappend options -to $pins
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
  if {$worst eq ""} {
    error "no timed endpoints for $delay at $scene"
  }
  return [list $worst $total $failing [llength $ends]]
}

proc record {stream args} {
  puts $stream $args
  flush $stream
}

proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no timing pin $name"
  }
  return $pin
}

proc spef_scale {spef} {
  set stream [open $spef]
  set head [read $stream 1000]
  close $stream
  if {![regexp -line {^\*C_UNIT (\S+) PF} $head -> scale]} {
    error "no C_UNIT in $spef"
  }
  return $scale
}

# Extracted parasitics with the nodes of moved pins put on their new pins, at the scales of the
# flow's corner files beside them. The input cell of a split gets a name map entry of its own; its
# pins take the nodes of the old pins where the wires ended, a short way from its place.
proc renamed_parasitics {spef moved_pins out} {
  set stream [open $spef]
  set lines [split [read $stream] \n]
  close $stream

  # Instance names of the name map, without the SPEF escapes
  set index {}
  set numbers {}
  set last_entry 0
  set line_number 0
  foreach line $lines {
    if {[string match "\*D_NET *" $line]} {
      break
    }
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> number raw_name]} {
      set last_entry $line_number
      set name [string map {\\ {}} $raw_name]
      dict set numbers $raw_name $number
      if {[dict exists $moved_pins $name]} {
        foreach {from inst pin} [dict get $moved_pins $name] {
          dict set index $number:$from [list $inst $pin $raw_name]
        }
      }
    }
    incr line_number
  }
  if {[dict size $index] == 0 && [dict size $moved_pins]} {
    error "none of the rewired instances is in the name map of $spef"
  }

  # Name map entries of the new instances, named as in the database
  set next [expr {[tcl::mathfunc::max {*}[dict values $numbers]] + 1}]
  set added {}
  set targets {}
  dict for {key target} $index {
    lassign $target inst pin raw_name
    set number [lindex [split $key :] 0]
    set old_name [string map {\\ {}} $raw_name]
    if {$inst ne $old_name} {
      set raw_inst $raw_name[string range $inst [string length $old_name] end]
      if {![dict exists $numbers $raw_inst]} {
        dict set numbers $raw_inst $next
        lappend added "*$next $raw_inst"
        incr next
      }
      set number [dict get $numbers $raw_inst]
    }
    dict set targets $key *$number:$pin
  }
  set lines [linsert $lines [expr {$last_entry + 1}] {*}$added]
  set pins [lsort -unique [lmap key [dict keys $index] {lindex [split $key :] 1}]]

  set changed 0
  set output {}
  foreach line $lines {
    set candidate 0
    foreach pin $pins {
      if {[string first :$pin $line] >= 0} {
        set candidate 1
        break
      }
    }
    if {$candidate} {
      set spans [regexp -all -inline -indices {\*[0-9]+:[A-Za-z0-9_]+\M} $line]
      foreach span [lreverse $spans] {
        set key [string range $line [expr {[lindex $span 0] + 1}] [lindex $span 1]]
        if {[dict exists $targets $key]} {
          set line [string replace $line {*}$span [dict get $targets $key]]
          incr changed
        }
      }
    }
    lappend output $line
  }
  set text [join $output \n]

  foreach corner {slow fast} {
    set stream [open [file rootname $out]_$corner.spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [spef_scale [file rootname $spef]_$corner.spef] PF"]
    close $stream
  }
  set stream [open $out w]
  puts -nonewline $stream $text
  close $stream
  return [list $changed [llength $added]]
}

# Names that scripts/clock_tree.tcl expects for its three corners
proc corner_links {folder} {
  foreach {corner file} {slow_1p08V_125C sccc_slow.spef typ_1p20V_25C sccc.spef fast_1p32V_m40C sccc_fast.spef} {
    if {![file exists $folder/$file]} {
      error "no parasitics $folder/$file"
    }
    file delete $folder/sccc_$corner.spef
    file link -symbolic $folder/sccc_$corner.spef $file
  }
}

# Session of one extraction: the frozen cells, then optionally the banned cells mapped
proc time_database {} {
  global root
  set database [file normalize [setting FORECAST_DB]]
  set sdc [file normalize [setting FORECAST_SDC]]
  set rules [file normalize [setting FORECAST_RULES]]
  set work [file normalize [setting FORECAST_OUT]]
  set map [setting FORECAST_MAP]
  # Paths of the mapped column, resolved here since the extraction changes the working folder
  if {$map ne "0"} {
    set banned_list [file normalize [setting FORECAST_BANNED]]
    set layer_rc [file normalize [setting FORECAST_LAYER_RC]]
    set mapped_work [file normalize [setting FORECAST_MAPPED_OUT]]
  }
  foreach path [list $database $sdc $rules] {
    if {![file exists $path]} {
      error "no file $path"
    }
  }
  file mkdir $work
  set stream [open $work/timing.txt w]

  read_db $database
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  set macros [lsort -unique $macros]

  # Liberty as the flow reads it: platform cells, kit SRAMs (fast view at -55 C)
  set platform [file join [setting FLOW_HOME] platforms ihp-sg13g2]
  set sram_views [file join [setting PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram lib]
  define_corners slow fast
  foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    set libraries [list [file join $platform lib sg13g2_stdcell_$cells.lib]]
    foreach macro $macros {
      lappend libraries [file join $sram_views ${macro}_$sram.lib]
    }
    foreach library $libraries {
      if {![file exists $library]} {
        error "no Liberty file $library"
      }
      read_liberty -corner $corner $library
    }
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  record $stream inputs $database $sdc $rules

  # Replacements checked against the Liberty functions before any timing
  if {$map ni {0 1 timing}} {
    error "FORECAST_MAP is $map, not 0, 1 or timing"
  }
  if {$map ne "0"} {
    set list [open $banned_list]
    set banned [split [string trim [read $list]] \n]
    close $list
    set replacements [checked_replacements $banned]
    dict for {old entry} $replacements {
      lassign [dict get $entry single] new kind wiring
      record $stream map $old $new $wiring
      if {$map eq "timing" && [dict exists $entry split]} {
        lassign [dict get $entry split] first first_wiring gate gate_wiring
        record $stream map $old $first+$gate [list $first_wiring $gate_wiring]
      }
    }
  }

  # Extraction as in the flow: cut resistances from the technology LEF, 1.12 and 0.88 corners
  set ::env(TECH_LEF) [file join $platform lef sg13g2_tech.lef]
  set ::env(RCX_RULES) $rules
  set ::env(DESIGN_NAME) [$block getName]
  source [file join $root flow extraction.tcl]
  cd $work
  extract_routed $work/sccc.spef

  corner_links $work

  # SRAM data, address and control inputs
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend sram_pins [sta_pin $iterm]
      }
    }
  }

  set variants frozen
  if {$map ne "0"} {
    lappend variants mapped
  }
  foreach variant $variants {
    if {$variant eq "mapped"} {
      set on_clock {}
      foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] getName] in $banned} {
            dict set on_clock [[$iterm getInst] getName] 1
          }
        }
      }
      record $stream mapped_on_clock [dict size $on_clock]

      # Splits chosen from the timing of the frozen cells on this extraction
      set splits {}
      if {$map eq "timing"} {
        set split_slack [setting FORECAST_SPLIT_SLACK]
        set choices [open $work/split_choices.txt w]
        puts $choices "instance master B1_slack worst_A_slack choice"
        set splits [split_choices $banned $replacements $split_slack $choices]
        close $choices
        record $stream split_slack $split_slack
      }
      lassign [replace_banned_cells $banned $replacements $splits] counts moved_pins new_nets
      record $stream mapped $counts
      file mkdir $mapped_work
      lassign [renamed_parasitics $work/sccc.spef $moved_pins $mapped_work/sccc.spef] changed added
      record $stream renamed_nodes [dict size $moved_pins] $changed $added
      # The nets between the two cells of a split have no wires, so they are estimated from
      # placement with the updated layer RC. A single net's estimate crashes unless a full
      # estimate has run first; read_spef then replaces it on every other net.
      source $layer_rc
      estimate_parasitics -placement
      read_routed $mapped_work/sccc.spef
      corner_links $mapped_work
      foreach name $new_nets {
        est::estimate_parasitic_net [sta::find_net $name]
      }
      record $stream estimated_nets [llength $new_nets]

      # The mapped netlist for the clock-tree measurement only; its wiring is the frozen one
      write_db $mapped_work/sccc.odb
    }
    record $stream setup $variant slow {*}[slack_figures max slow]
    foreach scene {slow fast} {
      record $stream hold $variant $scene {*}[slack_figures min $scene]
      record $stream sram_hold $variant $scene {*}[slack_figures min $scene $sram_pins]
    }
    report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $work/setup_ends_$variant.txt
    report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} > $work/setup_path_$variant.txt
  }
  record $stream done
  close $stream
}

# Figures of both extractions side by side, with the clock figures of scripts/clock_tree.tcl
proc read_records {path} {
  if {![file exists $path]} {
    error "no file $path"
  }
  set stream [open $path]
  set records [split [string trim [read $stream]] \n]
  close $stream
  return $records
}

proc clock_figures {log} {
  set records [lmap line [read_records $log] {
    if {![string match "RECORD *" $line]} continue
    lrange $line 1 end
  }]
  if {[lsearch -exact $records done] < 0} {
    error "clock-tree session $log did not finish"
  }
  set figures {}
  foreach record $records {
    switch [lindex $record 0] {
      latency {
        lassign $record - clock low mean high skew
        dict set figures insertion,$clock $high
        dict set figures skew,$clock $skew
      }
      macro {
        lassign $record - clock macro latency lead
        dict lappend figures leads $lead
      }
    }
  }
  return $figures
}

proc report_forecast {} {
  set work [file normalize [setting FORECAST_WORK]]
  set corner slow_1p08V_125C

  foreach rc {installed updated} {
    set records [read_records $work/$rc/timing.txt]
    if {[lindex $records end] ne "done"} {
      error "$work/$rc/timing.txt is incomplete"
    }
    foreach record $records {
      switch [lindex $record 0] {
        inputs { set inputs($rc) [lrange $record 1 end] }
        setup - hold - sram_hold {
          lassign $record kind variant scene worst total failing count
          set column [expr {$variant eq "mapped" ? "mapped" : $rc}]
          set figure($column,$kind,$scene) [list $worst $total $failing $count]
        }
        map { lappend replacements [lrange $record 1 end] }
        mapped { set mapped [lindex $record 1] }
        renamed_nodes { set renamed_nodes [lrange $record 1 end] }
        split_slack { set split_slack [lindex $record 1] }
        estimated_nets { set estimated_nets [lindex $record 1] }
      }
    }
  }
  if {$inputs(installed) ne [lreplace $inputs(updated) 2 2 [lindex $inputs(installed) 2]]} {
    error "the two extractions timed different inputs"
  }
  set columns {installed updated}
  if {[info exists figure(mapped,setup,slow)]} {
    lappend columns mapped
  }

  # Clock figures: the slow corner's session of the clock-tree measurement
  foreach column $columns {
    set clock($column) [clock_figures $work/$column/clock_tree/$corner.func.log]
  }

  puts "Forecast of [lindex $inputs(installed) 0]"
  puts "Constraints [lindex $inputs(installed) 1]"
  puts "Installed RC: [lindex $inputs(installed) 2]"
  puts "Updated RC: [lindex $inputs(updated) 2]"
  puts "Capacitance scale of the flow's extraction on both: [spef_scale $work/installed/sccc_slow.spef] slow,\
    [spef_scale $work/installed/sccc_fast.spef] fast"
  if {"mapped" in $columns} {
    puts "Banned cells mapped in memory on the updated RC, each checked against the Liberty functions:"
    foreach replacement $replacements {
      lassign $replacement old new wiring
      set count [expr {[dict exists $mapped "$old $new"] ? [dict get $mapped "$old $new"] : 0}]
      if {[string match *+* $new]} {
        set pins [join [lmap part $wiring {join [lmap {pin from} $part {string cat $pin = $from}] {, }}] { then }]
      } else {
        set pins [join [lmap {pin from} $wiring {string cat $pin = $from}] {, }]
      }
      puts [format "  %-22s %6d to %-30s %s" $old $count $new $pins]
    }
    if {[info exists split_slack]} {
      puts "  Split where the a22oi leaves an input under $split_slack ns and the split does better;\
        $estimated_nets nets between the two cells estimated from placement"
    }
    lassign $renamed_nodes instances nodes added
    puts "  $nodes parasitic nodes of $instances rewired instances moved to their new pins, $added new name map entries"
  }
  puts ""

  set format "%-34s %16s %16s %16s"
  set headings {installed "installed RC" updated "updated RC" mapped "updated, mapped"}
  puts [format $format "" {*}[lmap column $columns {dict get $headings $column}]]
  set rows {
    "setup WNS slow (ns)" setup slow 0
    "setup TNS slow (ns)" setup slow 1
    "setup failing endpoints slow" setup slow 2
    "hold WNS slow (ns)" hold slow 0
    "hold WNS fast (ns)" hold fast 0
    "hold failing endpoints fast" hold fast 2
    "hold WNS at SRAM inputs slow (ns)" sram_hold slow 0
    "hold WNS at SRAM inputs fast (ns)" sram_hold fast 0
  }
  foreach {label kind scene index} $rows {
    set cells {}
    foreach column $columns {
      set value [lindex $figure($column,$kind,$scene) $index]
      if {$index == 2} {
        lappend cells $value
      } else {
        lappend cells [format %+.3f $value]
      }
    }
    puts [format $format $label {*}$cells]
  }
  foreach name {clk_core clk_ahb} {
    foreach {kind label} {insertion "insertion max" skew "skew"} {
      puts [format $format "$name $label slow (ns)" {*}[lmap column $columns {
        format %.3f [dict get $clock($column) $kind,$name]
      }]]
    }
  }
  puts [format $format "SRAM clock lead slow (ns)" {*}[lmap column $columns {
    set ordered [lsort -real [dict get $clock($column) leads]]
    format "%.3f to %.3f" [lindex $ordered 0] [lindex $ordered end]
  }]]
  puts ""
  puts "Clock figures are nominal (no OCV derate), from scripts/clock_tree.tcl on the same parasitics;\
    the lead is the mean register arrival minus each A_CLK arrival."
}

set step [setting FORECAST_STEP]
if {[catch {
  switch $step {
    time { time_database }
    report { report_forecast }
    default { error "unknown step $step" }
  }
} message]} {
  puts "FORECAST FAIL  $message"
  puts $::errorInfo
  exit 1
}
exit 0
