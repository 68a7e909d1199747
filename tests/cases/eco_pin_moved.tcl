# Bad ECO database: the first signal pin by name moved one micron along its edge
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend names [$bterm getName]
  }
}
set names [lsort $names]
set bterm [$block findBTerm [lindex $names 0]]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set step [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# Along the edge: x on the north and south edges, y on the east and west
if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
  set shape [list [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
} else {
  set shape [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
}
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer {*}$shape
$moved setPlacementStatus $status
puts "moved [$bterm getName] on [$layer getName] to $shape"
write_db $::env(FAULT_OUT)
