# Bad ECO database: the first macro by name moved one micron east
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend names [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort $names] 0]]
lassign [$macro getLocation] x y
# A FIRM macro refuses a new origin, so the status is lifted for the move and put back
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
$macro setPlacementStatus $status
puts "moved [$macro getName] one micron east"
write_db $::env(FAULT_OUT)
