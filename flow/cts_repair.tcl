# After the tree: SRAM and test-mux clock pins back on the tree, port budgets from the built tree, repair at SS and FF

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# constraints against the built tree
# SDC_FILE is unset in this stage, so the flow passes the SDC as LLC_SDC. The SDC measures the clock's mean arrival
# when it is read, so the parasitics go in first, as at sign-off.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LLC_SDC)
estimate_parasitics -placement

proc picoseconds {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Late arrival of the rising clock edge at a pin (slow corner), in seconds.
proc late_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [$path arrival]
}

# Nets of the clk tree that are driven by a tree buffer and that no clock gate lies ahead of.
proc tree_nets {block root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next ne "NULL"} {
        lappend found [list $next $output]
        lappend pending $next
      }
    }
  }
  return $found
}

# The tree net whose driver lies within reach of the pin and whose arrival is nearest the target.
proc nearest_arrival {candidates iterm target reach} {
  lassign [pin_location $iterm] x y
  set best ""
  set best_error 0
  foreach candidate $candidates {
    lassign $candidate net driver arrival
    lassign [pin_location $driver] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# far registers on tree nets
# The tree builder can leave registers far from the buffer or clock gate that drives them. In run r1 six flops of
# bank 0's gated decide clock hung on a branch buffer about 60 um away (15.4 fF of wire) and saw 85 ps of clock slew
# at TT, against the specification's 60 ps. A register whose clock pin lies farther than the reach below from its
# net's driver takes a buffer of its own: far registers within the clustering diameter of the farthest one share
# a buffer at their centre, so that each new leaf wire is as short as the tree builder's own clusters.
proc far_register_groups {net driver reach diameter} {
  lassign [pin_location $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match BUF* $name] || [string match ICG* $name]
        || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [pin_location $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach} {
      lappend far [list $iterm $x $y $distance]
    }
  }
  set groups {}
  set far [lsort -integer -decreasing -index 3 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set far $rest
  }
  return $groups
}

set leaf_reach [expr {25 * $micron}]
set leaf_diameter [expr {20 * $micron}]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend leaf_nets $net
  }
}
set leaf_count 0
set leaf_registers 0
foreach net $leaf_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach group [far_register_groups $net $driver $leaf_reach $leaf_diameter] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer_name "leaf_clock_buffer_$leaf_count"
    incr leaf_count
    set buffer [odb::dbInst_create $block $leaf_master $buffer_name]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "${buffer_name}_clock"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $leaf
      incr leaf_registers
    }
  }
}
global_connect
estimate_parasitics -placement
utl::info FLW 945 "$leaf_count leaf buffers for $leaf_registers registers farther than\
  [expr {$leaf_reach / $micron}] um from their clock driver"

sta::worst_slack_cmd max
set clock_net [[$block findBTerm clk] getNet]
set candidates {}
foreach entry [tree_nets $block $clock_net] {
  lassign $entry net driver
  set arrival [late_arrival [[$driver getInst] getName]/Y]
  if {$arrival ne ""} {
    lappend candidates [list $net $driver $arrival]
  }
}
# The mean lies midway between early and late arrival, so it is scaled by the SDC's 5% late derate to compare
# with the late arrivals of the tree nets.
set clock_mean [expr {[mean_clock_arrival clk slow] * 1.05e-12}]
utl::info FLW 941 "clk: [llength $candidates] tree nets, late mean register arrival [picoseconds $clock_mean] ps at SS"

# SRAM clocks
# Each SRAM is clocked about 100 ps ahead of the flops, so that its 50 ps input hold at FF is met by the flops'
# clock-to-output and the lead rather than by hold buffers in the compare channels. At 40 ps the SRAM inputs still
# took about 1,100 hold buffer chains. Read paths gain the lead, and the write and address paths keep over 300 ps of
# setup slack at SS. A buffer at the SRAM's clock pins takes the pin load and the wire off the tree net that feeds it,
# which is chosen among the tree nets driven within reach of the SRAM.
set macro_lead 100e-12
set buffer_delay 20e-12
set reach [expr {30 * $micron}]
set sram_pins [dict create]
foreach pin $::llc_detached_clock_pins {
  lassign $pin inst_name pin_name
  if {[[[$block findInst $inst_name] getMaster] isBlock]} {
    dict lappend sram_pins $inst_name $pin_name
  }
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_count 0
dict for {inst_name pin_names} $sram_pins {
  set inst [$block findInst $inst_name]
  set first [$inst findITerm [lindex $pin_names 0]]
  set target [expr {$clock_mean - $macro_lead - $buffer_delay}]
  set net [nearest_arrival $candidates $first $target $reach]
  if {$net eq ""} {
    set net [nearest_arrival $candidates $first $target [expr {3 * $reach}]]
  }

  set buffer_name "sram_clock_buffer_$sram_count"
  incr sram_count
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  lassign [pin_location $first] x y
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 3 * $micron}]
  } else {
    set x [expr {[$box xMax] + 2 * $micron}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "${buffer_name}_clock"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $leaf
  }
  utl::info FLW 942 "$inst_name clock ($pin_names) through $buffer_name from [$net getName]"
}
global_connect

# test clock mux
# In shift mode the reg-domain flops take clk through the mux. Its clk input goes on the tree net whose arrival,
# plus the mux and the reg_clk tree behind it, lands nearest the mean arrival of the clk flops.
foreach pin $::llc_detached_clock_pins {
  lassign $pin inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set register_mean [expr {[mean_clock_arrival reg_clk slow] * 1.05e-12}]
  set target [expr {$clock_mean - ($register_mean - [late_arrival $inst_name/B1])}]
  set iterm [$inst findITerm $pin_name]
  set net [nearest_arrival $candidates $iterm $target [expr {3 * $reach}]]
  if {$net eq "" || $target <= 0} {
    set net $clock_net
  }
  $iterm connect $net
  utl::info FLW 943 "$inst_name/$pin_name on [$net getName], target [picoseconds $target] ps"
}

# scan chains on the built tree
source $::env(LLC_FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

# repair at SS (setup) and FF (hold)
# The SRAM inputs and the chain hops left between leaf nets need more hold buffers than the resizer's default cap
# of 20% of the instances. What is left is repaired again after global routing.
if {[catch {repair_timing_helper -max_buffer_percent 40} message]} {
  utl::warn FLW 944 "timing repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::llc_stage cts
source $::env(LLC_FLOW_DIR)/report_clocked.tcl
