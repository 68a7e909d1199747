# Timing figures of an ECO stage

proc timing_summary {} {
  return [format "setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns slow %.3f ns fast, %d slew and %d capacitance violations" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min -scene slow] \
    [worst_slack -min -scene fast] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Insertion, skew and SRAM clock lead at the slow corner with nominal delays, and the worst hold
# slack at the SRAM inputs. As in the clock-tree check, the skew is the latest late arrival less
# the earliest early one, the lead is the mean register arrival less the SRAM's. The insertion
# counts from the clock port, without the delay of the port's driving cell that the check adds.
proc clock_figures {} {
  set figures [dict create]
  unset_timing_derate
  foreach clock {clk_core clk_ahb} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes slow -include_internal_latency -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency\s+([-0-9.]+)\s+skew} $text -> early late skew]} {
      error "no latency in the report of $clock:\n$text"
    }
    dict set figures $clock [list $late $skew]
  }

  set total 0.0
  set registers [all_registers -clock clk_core -clock_pins]
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set leads {}
  foreach pin [get_pins */u_macro/A_CLK] {
    lappend leads [expr {$mean - [get_property $pin arrival_max_rise]}]
  }
  dict set figures lead [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

  # Constraints again, with their derates
  source [file join $::env(SCCC_CONSTRAINTS) sccc_flow.sdc]
  set worst ""
  foreach pin [get_pins -of_objects [get_cells */u_macro] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  dict set figures sram_hold $worst
  return $figures
}

proc clock_lines {figures} {
  set lines {}
  foreach clock {clk_core clk_ahb} {
    lappend lines [format "%s insertion %.3f ns, skew %.3f ns" $clock {*}[dict get $figures $clock]]
  }
  lappend lines [format "SRAM clock lead %.3f to %.3f ns" {*}[dict get $figures lead]]
  lappend lines [format "SRAM input hold slack %.3f ns" [dict get $figures sram_hold]]
  return $lines
}
