# A flattened SDC read on its routed database alone

read_db $::env(VIEWS_ODB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [sta::get_name $clock]
}
if {![llength $clocks]} {
  puts "SDC READ FAIL: $::env(VIEWS_SDC) defines no clock"
  exit 1
}
puts "SDC READ PASS: $::env(VIEWS_SDC), clocks [join [lsort $clocks] {, }]"
