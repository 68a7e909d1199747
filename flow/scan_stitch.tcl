# Scan chains stitched by placement, one clock to a chain

set block [ord::get_db_block]

# Clock domain of a net: the clock port behind clock gates and buffers
proc clock_source {net} {
  if {[info exists ::scan_clock_of_net($net)]} {
    return $::scan_clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set ::scan_clock_of_net($net) $source
  return $source
}

# A chain must not end on a synchronizer's first stage, or on any flop whose D comes from
# another clock, a port or a constant
proc ends_cleanly {inst clock} {
  if {[string match *sync.stage1* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return [expr {[clock_source [[$driver findITerm CLK] getNet]] eq $clock}]
    }
    return 1
  }
  return 0
}

# A buffer at a scan port, placed beside it
proc port_buffer {name input output bterm} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 931 "Scan flop [$inst getName] has no clock port behind it"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

# Chains of each clock in strips from west to east; each goes north through the west half of
# its strip and comes back south through the east half, so both ends face the south pins
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  if {![dict exists $flops $clock]} {
    utl::error FLW 932 "No scan flops on $clock"
  }
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set total [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $members [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    set half [expr {[llength $part] / 2}]
    set order {}
    foreach side {west east} items [list [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]] {
      set keyed {}
      foreach item $items {
        lassign $item x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$side eq "west" ? $row : -$row}] $along [lindex $item 2]]
      }
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
      }
    }

    # Move the nearest clean flop to the end
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {[ends_cleanly [lindex $order $last] $clock]} {
        break
      }
    }
    if {$last < 0} {
      utl::error FLW 933 "No flop on $clock can end a chain"
    }
    set tail [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $tail]]
    lappend chains [list $clock $order]
  }
}

# Stitch: scan_in port, SCD to the previous Q, last Q to the scan_out port
set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {[llength $chains] != $ports} {
  utl::error FLW 934 "[llength $chains] chains planned for $ports scan_in ports"
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  set port_net [$in_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
  port_buffer "scan_in_${index}_buffer" $port_net $previous $in_port

  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # The RTL ties scan_out low: replace the tie, keeping a port buffer
  set port_net [$out_port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set tied [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  } else {
    set tied $port_net
    $out_port disconnect
    set port_net [odb::dbNet_create $block "scan_out_${index}_buffered"]
    $out_port connect $port_net
    port_buffer "scan_out_${index}_buffer" $previous $port_net $out_port
  }
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tied
        break
      }
    }
  }

  puts $report "chain $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  puts [format "Scan chain %d on %-8s %5d flops, ends on %s" $index $clock [llength $order] [[lindex $order end] getName]]
  incr index
}
close $report
