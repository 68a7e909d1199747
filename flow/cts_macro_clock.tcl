# Clock tree after the builder: fanout within the kit limit, lone registers buffered, SRAM clocks ahead

set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set fanout_limit 8
set advance $::env(SRAM_CLOCK_ADVANCE_NS)
set tolerance 0.03

# Load pins of a net: every instance pin but the driver
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_buffer_output {inst} {
  if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    return [$inst findITerm X]
  }
  return NULL
}

# New buffers are named after their output net with _buffer added: SPEF reads a node NAME:N as a
# pin of the instance NAME where one exists, so a net must not share its name with an instance.

# Clock nets over the fanout limit
# The tree builder can give a branching buffer more loads than Liberty allows (32 on clk_ahb), so
# each such net is split by position into groups of at most eight, each behind a new buffer.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [net_loads $net]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    lappend placed [list $iterm $x $y]
  }
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set placed [lsort -integer -index 1 $placed]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[$net getName]_split_$group"
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr split_count
  }
}
utl::info FLW 960 "Added $split_count buffers to clock nets over the fanout limit."

# Registers on branching nets
# The tree builder hangs a few registers on nets that also drive tree buffers. Such a net can
# span several hundred um, which gave one clock pin 215 ps of slew at typical, so each of these
# registers gets a buffer of its own beside it.
set branch_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set branch_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set branches 0
  set registers {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [clock_buffer_output $inst]
    if {$output ne "NULL"} {
      if {[$output getNet] ne "NULL"} {
        incr branches
      }
    } elseif {![$master isBlock] && ![regexp {lgcp|inv_} [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {$branches == 0} {
    continue
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    set name "[$net getName]_register_$branch_count"
    set buffer [odb::dbInst_create $block $branch_buffer ${name}_buffer]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm disconnect
    $iterm connect $output
    incr branch_count
  }
}
utl::info FLW 963 "Added $branch_count buffers for registers on branching clock nets."

# Tree of clk_core: ungated nets with the output pin that drives each, register clock pins and
# SRAM clock pins
proc core_tree {} {
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm clk_core] getNet] 0]]
  set nets {}
  set registers {}
  set srams {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [clock_buffer_output $inst]
      if {[[$inst getMaster] isBlock]} {
        lappend srams $iterm
      } elseif {[string match *lgcp* $master]} {
        set driven [[$inst findITerm GCLK] getNet]
        if {$driven ne "NULL"} {
          lappend pending [list $driven 1]
        }
      } elseif {$output ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        set driven [$output getNet]
        if {$driven ne "NULL"} {
          lappend pending [list $driven $gated]
          if {!$gated} {
            lappend nets [list $driven $output]
          }
        }
      } elseif {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
        lappend registers $iterm
      }
    }
  }
  return [list $nets $registers $srams]
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Nominal arrivals, as the tree is judged: the constraints are read again after this step and
# set the derates back
set_propagated_clock [all_clocks]
unset_timing_derate

# First pick: the ungated net whose arrival plus a buffer and its wire lands closest to the target
# Buffer and wire delay at the slow corner, with the flow's clock wire RC
set buffer_delay 0.12
set chosen {}
set released {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  lassign [core_tree] nets registers srams
  set total 0.0
  foreach iterm $registers {
    set total [expr {$total + [arrival $iterm]}]
  }
  set register_mean [expr {$total / [llength $registers]}]
  set target [expr {$register_mean - $advance}]

  set candidates {}
  foreach entry $nets {
    lassign $entry net output
    if {[string match sram_clock_* [$net getName]]} {
      continue
    }
    if {[llength [net_loads $net]] >= $fanout_limit} {
      continue
    }
    lassign [$output getAvgXY] found x y
    lappend candidates [list $net [arrival $output] $x $y]
  }

  set pending 0
  foreach iterm $srams {
    set macro [[$iterm getInst] getName]
    set wrapper [lindex [split $macro /] 0]
    set measured [arrival $iterm]
    if {$round > 0 && abs($measured - $target) <= $tolerance} {
      continue
    }
    if {$round == 3} {
      utl::warn FLW 962 [format "%s clock at %.3f ns, target %.3f ns." $macro $measured $target]
      continue
    }
    incr pending
    lassign [$iterm getAvgXY] found pin_x pin_y
    # A buffer that is already ours carries its own measured error into the next pick
    set correction 0.0
    if {[dict exists $chosen $macro]} {
      lassign [dict get $chosen $macro] estimate
      set correction [expr {$measured - $estimate}]
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate net net_arrival x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / [$block getDbUnitsPerMicron]}]
      set estimate [expr {$net_arrival + $buffer_delay + 4e-5 * $distance + 1.8e-7 * $distance * $distance + $correction}]
      set cost [expr {abs($estimate - $target) + 5e-5 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $estimate $x $y]
      }
    }
    lassign $best cost net estimate x y
    dict set chosen $macro [list [expr {$estimate - $correction}]]

    # One buffer beside the chosen net's driver drives the SRAM clock pin alone
    set name sram_clock_$wrapper
    set buffer [$block findInst ${name}_buffer]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$buffer findITerm X] connect $output
      lappend released [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $output
    } else {
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  if {$pending == 0} {
    foreach iterm $srams {
      set measured [arrival $iterm]
      utl::info FLW 961 [format "%s clock at %.3f ns, %.3f ns ahead of the register mean %.3f ns." \
        [[$iterm getInst] getName] $measured [expr {$register_mean - $measured}] $register_mean]
    }
    break
  }
}

# Tree buffers left without loads go, with their nets
while {[llength $released]} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && [clock_buffer_output $driver] ne "NULL"} {
    lappend released [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
  }
}
estimate_parasitics -placement
