# Timing of a routed database with the installed and the updated wire capacitance

set root [file normalize [file join [file dirname [info script]] ..]]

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

# Liberty function as a Tcl expression over the array named values
proc function_expression {function} {
  if {![regexp {^[A-Za-z0-9_!*+() ]+$} $function]} {
    error "function $function has operators that the map check does not read"
  }
  set expression [string map {* " && " + " || "} $function]
  return [regsub -all {([A-Za-z][A-Za-z0-9_]*)} $expression {$values(\1)}]
}

proc output_function {cell} {
  set found {}
  foreach pin [get_lib_pins -quiet */$cell/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend found [list [get_property $pin name] [$pin function]]
    }
  }
  # One entry for each corner's library, which must agree
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "$cell has no single output pin and function: $found"
  }
  return [lindex $found 0]
}

# Every input assignment of the banned cell against its replacement, wired as the map says
proc check_replacement {old new wiring} {
  lassign [output_function $old] old_output old_function
  lassign [output_function $new] new_output new_function
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z][A-Za-z0-9_]*} $old_function]]
  set old_expression [function_expression $old_function]
  set new_expression [function_expression $new_function]
  for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
    array unset values
    set bit 0
    foreach input $inputs {
      set old_value($input) [expr {($code >> $bit) & 1}]
      incr bit
    }
    array set values [array get old_value]
    set expected [expr $old_expression]
    array unset values
    dict for {new_pin old_pin} $wiring {
      if {$new_pin ne $new_output} {
        set values($new_pin) $old_value($old_pin)
      }
    }
    if {[expr $new_expression] != $expected} {
      error "$new does not replace $old: inputs [array get old_value]"
    }
  }
}

# Replacement of each banned master: the new master, a swap or a new instance, and each new
# pin with the old pin whose net it takes
proc replacement_map {} {
  set map {}
  foreach {old new} {sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_1 sg13g2_buf_2} {
    dict set map $old [list $new swap {A A}]
  }
  foreach old {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    dict set map $old [list sg13g2_buf_2 swap {A A}]
  }
  # a21oi: !(A1&A2 | B1), with B1 on both inputs of the second pair
  foreach old {sg13g2_a21oi_1 sg13g2_a21oi_2} {
    dict set map $old [list sg13g2_a22oi_1 rewire {A1 A1 A2 A2 B1 B1 B2 B1}]
  }
  # o21ai: !((A1|A2) & B1) = !(A1&B1 | A2&B1)
  dict set map sg13g2_o21ai_1 [list sg13g2_a22oi_1 rewire {A1 A1 A2 B1 B1 A2 B2 B1}]
  return $map
}

proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no timing pin $name"
  }
  return $pin
}

proc checked_map {banned log} {
  set map [replacement_map]
  foreach old $banned {
    if {![dict exists $map $old]} {
      error "no replacement for the banned cell $old"
    }
    lassign [dict get $map $old] new kind wiring
    lassign [output_function $old] old_output
    lassign [output_function $new] new_output
    dict set wiring $new_output $old_output
    dict set map $old [list $new $kind $wiring]
    check_replacement $old $new $wiring
    record $log map $old $new $wiring
  }
  return $map
}

proc map_banned {banned map} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }

  # Old pins whose node in the extracted parasitics goes to another pin of the replacement: the
  # first new pin on its net, where no new pin of the same name takes it
  set pin_renames {}
  dict for {old entry} $map {
    lassign $entry new kind wiring
    set renames {}
    foreach from [lsort -unique [dict values $wiring]] {
      if {[dict exists $wiring $from] && [dict get $wiring $from] eq $from} {
        continue
      }
      dict for {pin source} $wiring {
        if {$source eq $from} {
          lappend renames $from $pin
          break
        }
      }
    }
    dict set pin_renames $old $renames
  }

  set counts {}
  set on_clock 0
  set renamed {}
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {$old ni $banned} {
      continue
    }
    lassign [dict get $map $old] new kind wiring
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
      error "no master $new"
    }
    dict incr counts $old
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        incr on_clock
        break
      }
    }

    if {$kind eq "swap"} {
      if {![$inst swapMaster $master]} {
        error "cannot swap [$inst getName] to $new"
      }
      continue
    }

    # A new instance under the old name, so that the extracted parasitics still find its pins
    set name [$inst getName]
    if {[llength [dict get $pin_renames $old]]} {
      dict set renamed $name [dict get $pin_renames $old]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $master $name]
    $replacement setOrient $orient
    $replacement setLocation {*}$location
    $replacement setPlacementStatus PLACED
    dict for {pin from} $wiring {
      set net [dict get $nets $from]
      if {$net eq "NULL"} {
        error "$name/$from is not connected"
      }
      [$replacement findITerm $pin] connect $net
    }
  }
  return [list $counts $on_clock $renamed]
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

# Extracted parasitics with the pins of rewired instances renamed, at the scales of the flow's
# corner files beside them
proc renamed_parasitics {spef renamed out} {
  set stream [open $spef]
  set lines [split [read $stream] \n]
  close $stream

  # Instance names of the name map, without the SPEF escapes
  set index {}
  foreach line $lines {
    if {[string match "\*D_NET *" $line]} {
      break
    }
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> number name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $renamed $name]} {
        foreach {from to} [dict get $renamed $name] {
          dict set index $number:$from $to
        }
      }
    }
  }
  if {[dict size $index] == 0 && [dict size $renamed]} {
    error "none of the rewired instances is in the name map of $spef"
  }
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
      foreach {token number pin} [regexp -all -inline {\*([0-9]+):([A-Za-z0-9_]+)} $line] {
        if {[dict exists $index $number:$pin]} {
          set line [regsub "\\*$number:$pin\\M" $line "*$number:\x01[dict get $index $number:$pin]"]
          incr changed
        }
      }
      set line [string map [list \x01 {}] $line]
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
  return $changed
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
  if {$map} {
    set list [open [setting FORECAST_BANNED]]
    set banned [split [string trim [read $list]] \n]
    close $list
    set replacements [checked_map $banned $stream]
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
  if {$map} {
    lappend variants mapped
  }
  foreach variant $variants {
    if {$variant eq "mapped"} {
      lassign [map_banned $banned $replacements] counts on_clock renamed
      record $stream mapped $counts
      record $stream mapped_on_clock $on_clock
      set mapped_work [file normalize [setting FORECAST_MAPPED_OUT]]
      file mkdir $mapped_work
      set changed [renamed_parasitics $work/sccc.spef $renamed $mapped_work/sccc.spef]
      record $stream renamed_nodes [dict size $renamed] $changed
      read_routed $mapped_work/sccc.spef
      corner_links $mapped_work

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
      set count [expr {[dict exists $mapped $old] ? [dict get $mapped $old] : 0}]
      puts [format "  %-22s %6d to %-16s %s" $old $count $new [join [lmap {pin from} $wiring {string cat $pin = $from}] {, }]]
    }
    puts "  [lindex $renamed_nodes 1] parasitic nodes of [lindex $renamed_nodes 0] rewired instances renamed to their new pins"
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
