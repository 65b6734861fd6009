# Pin sides: mesh stop west and sequencer east, both above the macro band; register port, clocks, resets and scan north

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]

set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($micron))}]
  }
}
set side_bottom [expr {$band_top + 2}]
set side_top [expr {$die_top - 5}]
set centre [expr {($die_left + $die_right) / 2}]

set_io_pin_constraint -pin_names [get_ports {req_* resp_*}] -region left:$side_bottom-$side_top
set_io_pin_constraint -pin_names [get_ports {fill_* cmd_*}] -region right:$side_bottom-$side_top

# clk enters at the north centre, the rest of the north edge holds the register port, resets and scan
set_io_pin_constraint -pin_names [get_ports clk] -region top:[expr {$centre - 2}]-[expr {$centre + 2}]
set_io_pin_constraint -pin_names [get_ports {reg_* rst_n scan_*}] -region top:[expr {$die_left + 5}]-[expr {$die_right - 5}]
