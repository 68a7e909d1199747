# Timing of the ECO database with the updated extraction rules, its clock figures and a picture

source [file join [file dirname [info script]] session.tcl]

# The flow's final report: extraction at both corners, slack by clock and corner, picture
source [file join [file dirname [info script]] .. flow final_report.tcl]

source [file join [file dirname [info script]] timing.tcl]
set stream [open $::env(SCCC_REPORT) a]
foreach line [clock_lines [clock_figures]] {
  puts $stream "clocks   slow: $line"
}
close $stream
