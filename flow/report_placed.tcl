# Placed figures: slack by corner, utilization, cells, Vt shares and a shape list for the picture

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/llc_placed.txt w]

proc figure {channel name value} {
  puts $channel [format "%-28s %s" $name $value]
  puts [format "llc placed: %-28s %s" $name $value]
}

# slack over both scenes (setup binds at slow, hold at fast); STA returns seconds
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
figure $report setup_wns_ps [picoseconds [sta::worst_slack_cmd max]]
figure $report setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max]]
figure $report hold_wns_ps [picoseconds [sta::worst_slack_cmd min]]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
figure $report core_um [format "%.2f x %.2f" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]]
figure $report core_area_um2 [format %.1f $core_area]
figure $report cell_area_um2 [format %.1f $cell_area]
figure $report macro_area_um2 [format %.1f $macro_area]
figure $report utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
figure $report cells $cells
figure $report taps $taps
dict for {vt count} $vt_counts {
  figure $report vt_${vt}_pct [format %.2f [expr {100.0 * $count / $cells}]]
}
close $report

report_checks -path_delay max -group_path_count 20 -format end -scenes slow > $::env(REPORTS_DIR)/llc_placed_setup.txt
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $::env(REPORTS_DIR)/llc_placed_setup.txt
report_checks -path_delay min -group_path_count 5 -format end -scenes fast > $::env(REPORTS_DIR)/llc_placed_hold.txt

# shapes for the layout picture: die, core, macros, cells by Vt, pins, M7 straps
set shapes [open $::env(REPORTS_DIR)/llc_placed_shapes.txt w]
proc box_line {channel kind box micron} {
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
box_line $shapes die [$block getDieArea] $micron
box_line $shapes core $core $micron
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $shapes macro [$inst getBBox] $micron
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    box_line $shapes cell_$vt [$inst getBBox] $micron
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      box_line $shapes [expr {[$term getSigType] in {POWER GROUND} ? "feed" : "pin"}] $box $micron
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        box_line $shapes strap_[$net getName] $box $micron
      }
    }
  }
}
close $shapes
