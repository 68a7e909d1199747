# A mode's constraints on the routed database, written out by write_sdc with their timing figures

source [file join [file dirname [info script]] sdc_timing.tcl]

# Parasitics come first, so that the port budgets count from the routed clock arrival
read_parasitics
set ::clock_tree_built 1
source $::env(VIEWS_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_SDC)

# write_sdc keeps the reset false paths but not the timer setting that they go with
set stream [open $::env(VIEWS_SDC) a]
puts $stream "\n# Reset assertion: the clear-to-output arcs are timed (OpenSTA setting)"
puts $stream "sta::set_preset_clr_arcs_enabled 1"
close $stream

set stream [open $::env(VIEWS_TIMING) w]
dict for {key value} [timing_figures] {
  puts $stream "$key\t$value"
}
close $stream
