# Output port buffers at their pins, sized for the specification's 10 fF

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffer_cell BUFx4f_ASAP7_75t_L
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]

# port buffers
set buffers {}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$term getNet]
  set driver ""
  if {$net ne "NULL" && [llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
  }
  if {$driver eq "" || ![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 988 "output [$term getName] is not driven by a buffer of its own"
  }
  lappend buffers [list $term [$driver getInst]]
}

# The scan_out buffers kept dont_touch through global placement's remove_buffers. From here on their fixed
# placement keeps them from removal, and dont_touch would stop resizing, buffering in front of them and the Vt ECO's
# swap.
set scan_buffers [get_cells -quiet scan_out_buffer_*]
if {[llength $scan_buffers] > 0} {
  unset_dont_touch $scan_buffers
}

# sizing
foreach entry $buffers {
  set inst [lindex $entry 1]
  if {[[$inst getMaster] getName] ne $buffer_cell} {
    replace_cell [$inst getName] $buffer_cell
  }
}

# sites taken by fixed cells (taps, endcaps), by row
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_free {taken y x width} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span low high
    if {$x < $high && $x + $width > $low} {
      return 0
    }
  }
  return 1
}

# A buffer in a row within this distance of its pin, at most this far along the row from the point nearest the pin.
set reach [expr {6 * $micron}]
set slide [expr {12 * $micron}]

# A port buffer that moves farther than this leaves a second buffer of its size in its old place, beside the driver,
# to drive the wire. The driver was sized for the short net to the port buffer. Without it, the flop's INVx1 behind
# cmd_set[2] drove 120 um of wire in a trial on run r3's placement, with 319 ps of slew at SS at global routing
# against the 320 ps limit.
set drive_reach [expr {10 * $micron}]

# placement
# Global placement leaves many port buffers beside the outputs' drivers, with the wire to the pin hanging on the
# buffer (64.5 ps at cmd_src[5] in run r3). At its pin the buffer has the wire in front of it, where repair_design and
# repair_timing can still buffer it, and FIRM keeps detailed placement and the repairs from moving or removing it.
set die [$block getDieArea]
set farthest 0
set vacated {}
foreach entry $buffers {
  lassign $entry term inst
  set pin [$term getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$inst getLocation] old_x old_y
  set moved [expr {abs($old_x + $buffer_width / 2 - $pin_x) + abs($old_y + $buffer_height / 2 - $pin_y)}]

  set best ""
  set best_distance 0
  # rows near the pin's height, and along the north and south edges
  dict for {y rows} $rows_by_y {
    if {abs($y + $buffer_height / 2 - $pin_y) > $reach
        && min(abs($y - [$die yMin]), abs($y + $buffer_height - [$die yMax])) > $reach} {
      continue
    }
    foreach row $rows {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set low [$box xMin]
      set high [expr {[$box xMax] - $buffer_width}]
      if {$high < $low} {
        continue
      }
      set start [expr {max($low, min($high, $pin_x - $buffer_width / 2))}]
      set start [expr {$low + ($start - $low) / $site * $site}]
      for {set step 0} {$step * $site <= $slide} {incr step} {
        set found ""
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {$x >= $low && $x <= $high && [site_free $taken $y $x $buffer_width]} {
            set found $x
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        continue
      }
      set distance [expr {abs($found + $buffer_width / 2 - $pin_x) + abs($y + $buffer_height / 2 - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $found $y [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 989 "no free site within reach of output [$term getName]"
  }

  lassign $best x y orient
  place_inst -name [$inst getName] -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -orientation $orient -status FIRM
  dict lappend taken $y [list $x [expr {$x + $buffer_width}]]
  set farthest [expr {max($farthest, $best_distance)}]

  if {$moved > $drive_reach} {
    lappend vacated [list [$inst getName] $old_x $old_y]
  }
}

# drivers in the old places
# insert_buffer stops on parasitics that the moves and resizing left stale (EST-0104), so they are estimated again
# first.
estimate_parasitics -placement
foreach entry $vacated {
  lassign $entry name x y
  insert_buffer -load_pins [get_pins $name/A] -buffer_cell $buffer_cell \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name port_drive_ -net_name port_drive_net_
}

utl::info FLW 987 [format "%d output port buffers (%s) at their pins, farthest %.2f um from its pin, %d drivers left in\
  their old places" [llength $buffers] $buffer_cell [expr {double($farthest) / $micron}] [llength $vacated]]
