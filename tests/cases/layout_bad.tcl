# Deliberately bad final database for scripts/check_layout.py: a third of the cells turned SLVT, a core grown to
# the north, and extra M6 and M7 straps

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# SLVT cells
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [incr index] % 3 != 0} {
    continue
  }
  set slvt [$db findMaster [string range $name 0 end-1]SL]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "cells turned SLVT: $swapped"

# core 60 um taller
set die [$block getDieArea]
set core [$block getCoreArea]
set grown [expr {60 * $micron}]
$block setDieArea [odb::Rect die [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $grown}]]
$block setCoreArea [odb::Rect core [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $grown}]]
set core [$block getCoreArea]

# a VDD strap every 2 um on M6 and M7
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set width [expr {int(0.544 * $micron)}]
set step [expr {2 * $micron}]
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
for {set x [expr {[$core xMin] + $micron}]} {$x < [$core xMax] - $width} {incr x $step} {
  odb::dbSBox_create $swire $m7 $x [$core yMin] [expr {$x + $width}] [$core yMax] STRIPE
}
for {set y [expr {[$core yMin] + $micron}]} {$y < [$core yMax] - $width} {incr y $step} {
  odb::dbSBox_create $swire $m6 [$core xMin] $y [$core xMax] [expr {$y + $width}] STRIPE
}
