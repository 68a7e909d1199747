# Setup repair at both corners on the legal placement, then legalize the new cells.
# Only the worst fifth of the failing endpoints is worked on here, since the clock tree
# changes every path again.

estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -skip_last_gasp

# The repair can string single buffers in series on a path and leave them there, which cost
# 0.2 ns on the worst path of a trial run. Chained ones are removed by name: remove_buffers with
# an empty list would strip every buffer.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set neighbours {}
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend neighbours [[$iterm getInst] getName]
    }
  }
  set loads [[[$inst findITerm X] getNet] getITerms]
  if {[llength $loads] == 2} {
    foreach iterm $loads {
      lappend neighbours [[$iterm getInst] getName]
    }
  }
  if {[llength [lsearch -all -glob [lsearch -all -inline -not -exact $neighbours [$inst getName]] rebuffer*]]} {
    lappend chained [$inst getName]
  }
}
utl::info FLW 942 "Removing [llength $chained] chained repair buffers."
if {[llength $chained]} {
  remove_buffers {*}$chained
}

detailed_placement
optimize_mirroring
utl::info FLW 941 "Placement violations [check_placement -verbose]."

# Supply pins of the buffers added since the grid was built
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
