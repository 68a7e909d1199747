# Bad ECO database: 6% of the standard cells that are neither banned nor fill shifted one site east
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set stream [open $::env(FAULT_DONT_USE)]
set banned [split [string trim [read $stream]] \n]
close $stream
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && [$master getName] ni $banned} {
    lappend cells $inst
  }
}
set site [[lindex [$block getRows] 0] getSite]
set count [expr {int(ceil(0.06 * [llength $cells]))}]
set stride [expr {double([llength $cells]) / $count}]
for {set index 0} {$index < $count} {incr index} {
  set inst [lindex $cells [expr {int($index * $stride)}]]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  $inst setPlacementStatus $status
}
puts "shifted $count of [llength $cells] cells by one site"
write_db $::env(FAULT_OUT)
