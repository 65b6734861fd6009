# Deliberately bad placed design for scripts/check_floorplan.py: a count macro turned R180 and req_valid moved to the south edge

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

set term [$block findBTerm req_valid]
set layer [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer]
foreach pin [$term getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
set die [$block getDieArea]
set x [expr {[$die xMin] + 50 * $micron}]
odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $micron / 10}] [expr {[$die yMin] + $micron / 10}]
$pin setPlacementStatus PLACED
