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
