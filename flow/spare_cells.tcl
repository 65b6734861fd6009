# Spare cells for metal-only changes: clusters of tied gates and free flops over the logic area

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Clusters are planned 4 um inside the reach, which leaves room for the cluster's own width and for legalization.
set reach $::env(LLC_SPARE_REACH)
set pitch [expr {$reach - 4.0}]

# macro band and its gaps
set band {}
set upper {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  if {abs([lindex $edges 1] - $core_bottom) < 0.5} {
    lappend band $edges
  } else {
    lappend upper $edges
  }
}
if {[llength $band] == 0} {
  utl::error FLW 921 "no macro on the south core edge"
}
set band [lsort -real -index 0 $band]
set band_top [tcl::mathfunc::max {*}[lmap edges $band {lindex $edges 3}]]
set predictor_top $band_top
foreach edges $upper {
  set predictor_top [expr {max($predictor_top, [lindex $edges 3])}]
}

set gaps {}
set left $core_left
foreach edges [concat $band [list [list $core_right 0 $core_right 0]]] {
  set right [lindex $edges 0]
  if {$right - $left >= 1.0} {
    set width [expr {$right - $left}]
    if {$left == $core_left || $right == $core_right} {
      set region band_end
    } elseif {abs($width - $::env(LLC_COMPARE_CHANNEL)) < 0.5} {
      set region compare_channel
    } elseif {abs($width - $::env(LLC_COUNT_CHANNEL)) < 0.5} {
      set region count_channel
    } else {
      set region channel
    }
    lappend gaps [list $left $right $region]
  }
  set left [expr {max($left, [lindex $edges 2])}]
}

# cluster centres
# Each gap in the band gets a column of clusters, spaced so that every point of the gap lies within the pitch of
# one. Above the band the centres form a diamond lattice of that pitch, which covers the plane in Manhattan
# distance. A lattice point outside the area is pulled onto its edge, which brings it no farther from any point
# inside.
set centres {}
set band_height [expr {$band_top - $core_bottom}]
foreach gap $gaps {
  lassign $gap left right region
  set half [expr {($right - $left) / 2.0}]
  set count [expr {max(1, int(ceil($band_height / (2.0 * ($pitch - $half)))))}]
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$core_bottom + $band_height * (2 * $index + 1) / (2.0 * $count)}]
    lappend centres [list [expr {$left + $half}] $y $region]
  }
}

for {set row 0} {$band_top + ($row - 1) * $pitch < $core_top} {incr row} {
  set lattice_y [expr {$band_top + $row * $pitch}]
  set y [expr {min($core_top, $lattice_y)}]
  for {set column [expr {$row % 2}]} {$core_left + ($column - 1) * $pitch < $core_right} {incr column 2} {
    set lattice_x [expr {$core_left + $column * $pitch}]
    if {max(0, $lattice_x - $core_right) + max(0, $lattice_y - $core_top) >= $pitch} {
      continue
    }
    set x [expr {min($core_right, $lattice_x)}]
    set region north
    foreach gap $gaps {
      lassign $gap left right kind
      if {$kind eq "compare_channel" && $x >= $left && $x <= $right && $y <= $predictor_top} {
        set region decide
      }
    }
    lappend centres [list $x $y $region]
  }
}

# Each centre moves to the nearest point of a row, off the macros and their halos.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] \
    [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
set snapped {}
foreach centre $centres {
  lassign $centre x y region
  set best ""
  foreach row $rows {
    lassign $row row_left row_right row_bottom row_top
    set row_x [expr {min(max($x, $row_left), $row_right)}]
    set row_y [expr {($row_bottom + $row_top) / 2.0}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_bottom $row_left $row_right $region]
    }
  }
  if {$best eq ""} {
    utl::error FLW 922 "no placement row in the core"
  }
  lappend snapped [lrange $best 1 end]
}

# cluster contents
# Every input is tied to the level that lets the gate's other inputs through (high on a NAND input or an AND term,
# low on a NOR input or an OR term), so that an ECO can take over one input and leave the rest tied.
set contents {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  inv INVx2_ASAP7_75t_L 2
  buf2 BUFx2_ASAP7_75t_L 1
  buf4 BUFx4_ASAP7_75t_L 1
  dff DFFHQNx1_ASAP7_75t_L 1
}
set tied_high {
  NAND2x1_ASAP7_75t_L {A B}
  AOI21x1_ASAP7_75t_L {A1 A2}
  OAI21x1_ASAP7_75t_L {B}
}
set db [ord::get_db]
foreach {kind master_name count} [concat $contents {tiehi TIEHIx1_ASAP7_75t_L 1 tielo TIELOx1_ASAP7_75t_L 1}] {
  if {[$db findMaster $master_name] eq "NULL"} {
    utl::error FLW 923 "spare cell master $master_name not found"
  }
}

# The flop's clock pin joins clk, so that the placed design times it as a register. The tree is built without it
# (cts_prepare.tcl), and cts_repair.tcl clocks it from the nearest leaf through a buffer of its own.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 924 "clk has no net"
}

# clusters
# Each cluster's cells are laid out in two rows about its centre, and detailed placement then legalizes them.
set row_height [expr {[[[lindex [$block getRows] 0] getBBox] dy] / double($micron)}]
set cells {}
foreach {kind master_name count} $contents {
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list ${kind}_$index $master_name]
  }
}
set cluster_width 0.0
foreach cell $cells {
  set cluster_width [expr {$cluster_width + [[$db findMaster [lindex $cell 1]] getWidth] / double($micron)}]
}

set listing [open $::env(REPORTS_DIR)/llc_spare_cells.txt w]
puts $listing [format "# %-9s %8s %8s  %s" cluster x_um y_um region]
set number 0
foreach centre $snapped {
  lassign $centre x row_bottom row_left row_right region
  set cluster [format spare_%02d $number]
  incr number
  puts $listing [format "%-11s %8.2f %8.2f  %s" $cluster $x [expr {$row_bottom + $row_height / 2.0}] $region]

  set high [odb::dbNet_create $block ${cluster}_high]
  set low [odb::dbNet_create $block ${cluster}_low]
  set tiehi [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${cluster}_tiehi]
  set tielo [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${cluster}_tielo]
  [$tiehi findITerm H] connect $high
  [$tielo findITerm L] connect $low
  set placed [list $tiehi $tielo]

  foreach cell $cells {
    lassign $cell name master_name
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${cluster}_$name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[dict exists $tied_high $master_name] && $pin in [dict get $tied_high $master_name]} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    lappend placed $inst
  }

  set start [expr {min(max($x - $cluster_width / 4.0, $row_left), $row_right - $cluster_width / 2.0)}]
  set second [expr {$row_bottom + $row_height < $core_top - $row_height ? $row_bottom + $row_height : $row_bottom - $row_height}]
  set cursor $start
  set y $row_bottom
  foreach inst $placed {
    if {$y == $row_bottom && $cursor - $start >= $cluster_width / 2.0} {
      set cursor $start
      set y $second
    }
    $inst setLocation [expr {round($cursor * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth] / double($micron)}]
  }
}
close $listing

# supplies
global_connect

# The gates, the ties and their nets are dont_touch, so that repair leaves them as they are. The flops stay free,
# since their clock pins move after the tree, and a dont_touch flop also stops the tree builder (ODB-0370).
set gates 0
set flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr flops
  } else {
    $inst setDoNotTouch 1
    incr gates
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 925 "$number spare clusters within [format %.0f $reach] um: $gates gates and ties, $flops flops on clk"
