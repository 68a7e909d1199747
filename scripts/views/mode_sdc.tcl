# A mode's constraints on the routed database, written out by write_sdc with their timing figures

source [file join [file dirname [info script]] sdc_timing.tcl]

# Parasitics come first, so that the port budgets count from the routed clock arrival
read_parasitics
set ::clock_tree_built 1
source $::env(VIEWS_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_SDC)

set stream [open $::env(VIEWS_TIMING) w]
dict for {key value} [timing_figures] {
  puts $stream "$key\t$value"
}
close $stream
