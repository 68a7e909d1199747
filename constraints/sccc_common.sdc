# Constraints shared by every mode of sccc_decoder, after the mode file has set the periods

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb -period $fabric_period [get_ports clk_ahb]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ahb}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_ahb]

# Sample input, west edge
set sample_inputs [get_ports {smp_valid smp_first smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -max 3.9 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Decoded output, east edge
set decoded_outputs [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_outside -max 3.4 $decoded_outputs
set_output_delay {*}$core_outside -min 0.0 $decoded_outputs
set_input_delay {*}$core_outside -max 3.9 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]

# AHB-Lite slave, north edge
# HRESETn is released in step with clk_ahb, so it is timed as an ordinary input.
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fabric_outside -max 11.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# Core reset
# rst_core_n is asserted at any time and released through a synchronizer, so it has no input
# delay. Its paths are bounded to one core period, and removal is not checked because the
# synchronizer resolves the release. In test mode the tester holds it inactive during shift.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Clock domain crossings
# clk_core and clk_ahb are asynchronous and every crossing is a single bit into a synchronizer.
# Each crossing is bounded to one period of its launching clock, so a change arrives before the
# source can change again. ahb_hresetn enters the core's reset synchronizer this way, with its
# input delay. The hold check is dropped, as it has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]

# Constraints on named registers
# The flow's scan replacement puts new register objects in place of the synthesized ones, and the
# constraints that named the old ones would lose them. So these are read only once the scan flops
# are in, and the flow sources this file again after the replacement.
set scan_registers [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_registers]} {
  proc named_cells {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
      error "constraints: $pattern matches [llength $cells] cells"
    }
    return $cells
  }

  # CTRL.ENABLE into its synchronizer
  # A frame start sampled at the third clk_core edge after the write must see the new value, so
  # the first stage must take it by the second edge. 4 ns from the clk_ahb register, plus its clock
  # insertion and the setup time, stays well under one core period. ahb_hresetn clears the bit
  # through the same net, and its bound of 15 ns holds the input delay of 11 ns and the same 4 ns.
  # Only the data pin is bound, since the scan data pin follows a core register in its chain.
  set enable_source [named_cells {u_ahb_regs.ctrl_enable$_DFFE_PN0P_}]
  set enable_stage {}
  foreach pin [get_pins -of_objects [named_cells {u_enable_sync.stage1$_DFF_P_}]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend enable_stage $pin
    }
  }
  if {[llength $enable_stage] != 1} {
    error "constraints: the ENABLE synchronizer has [llength $enable_stage] data pins"
  }
  set_max_delay -ignore_clock_latency 4.0 -from $enable_source -to $enable_stage
  set_max_delay -ignore_clock_latency 15.0 -from [get_ports ahb_hresetn] -to $enable_stage

  # Reset assertion
  # Both resets clear registers through their asynchronous pins, and logic decoded from a cleared
  # register must settle before the next edge like any other path. OpenSTA times the
  # clear-to-output arcs only when they are enabled. The cleared registers are collected first,
  # while the clear pins still end the search.
  sta::set_preset_clr_arcs_enabled 0
  proc cleared_registers {sources} {
    set clears {}
    foreach pin [get_fanout -from $sources -endpoints_only -flat -trace_arcs timing] {
      if {[get_property $pin lib_pin_name] eq "RESET_B"} {
        lappend clears $pin
      }
    }
    if {![llength $clears]} {
      error "constraints: no register cleared from [get_full_name $sources]"
    }
    return $clears
  }
  set core_reset_source [get_pins -of_objects [named_cells {u_core_reset_sync.stage2$_DFF_P_}] \
    -filter "direction == output"]
  set core_clears [cleared_registers [concat [get_ports rst_core_n] $core_reset_source]]
  set fabric_clears [cleared_registers [get_ports ahb_hresetn]]
  sta::set_preset_clr_arcs_enabled 1

  # A register that a reset clears is held clear at the first edge after the assertion, because
  # its own clear arrives within the cycle (the recovery check times the same net), and it stays
  # clear to the release. So a path through a clear into a register of the same reset captures
  # nothing. The paths into unreset registers, event toggles, SRAM pins and outputs stay timed.
  # A crossing keeps its bound, so only the registers of the reset's own clock are taken.
  proc data_pins {clears clock} {
    set domain [dict create]
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain [get_full_name $cell] 1
    }
    set pins {}
    foreach cell [get_cells -of_objects $clears] {
      if {![dict exists $domain [get_full_name $cell]]} {
        continue
      }
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {D SCD SCE}} {
          lappend pins $pin
        }
      }
    }
    return $pins
  }
  set_false_path -through $core_clears -to [data_pins $core_clears clk_core]
  set_false_path -through $fabric_clears -to [data_pins $fabric_clears clk_ahb]

  # ahb_hresetn asserts asynchronously, and AHB-Lite samples no slave output while it is low. It
  # is low for at least two clk_ahb cycles, far longer than the clear-to-output delay, so the
  # outputs hold their reset values before the first edge after the release.
  set_false_path -from [get_ports ahb_hresetn] -through $fabric_clears -to $fabric_outputs
}
