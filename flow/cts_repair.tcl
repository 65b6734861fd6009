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

# A clock buffer at x, y fed from net, and its new output net.
proc clock_buffer {block master name x y net} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "${name}_clock"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  return $leaf
}

# spare flops
# Each spare flop takes a BUFx4 of its own beside the nearest pin of a leaf net of the built tree, so that a working
# leaf sees one more buffer input and no long wire. Hung on the nearest leaf directly in run s2, spare flops up to
# 84 um from the leaf's driver brought their wire onto it, and its registers saw up to 83 ps of clock slew at SS. A
# spare flop farther than the leaf reach below from its buffer then takes a leaf buffer like any other register.
set leaf_pins {}
foreach entry [tree_nets $block [[$block findBTerm clk] getNet]] {
  lassign $entry net driver
  set registers 0
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list $net {*}[pin_location $iterm]]
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![regexp {^(BUF|ICG)} [$master getName]]} {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaf_pins {*}$pins
  }
}
set spare_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set spare_farthest 0
foreach inst_name $::llc_spare_clock_pins {
  set iterm [[$block findInst $inst_name] findITerm CLK]
  lassign [pin_location $iterm] x y
  set best ""
  foreach pin $leaf_pins {
    lassign $pin net pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $pin_x $pin_y]
    }
  }
  if {$best eq ""} {
    utl::error FLW 927 "no leaf net of clk for $inst_name"
  }
  lassign $best net distance pin_x pin_y
  $iterm connect [clock_buffer $block $spare_buffer_master "clock_buffer_$inst_name" $pin_x $pin_y $net]
  set spare_farthest [expr {max($spare_farthest, $distance)}]
}
utl::info FLW 928 "[llength $::llc_spare_clock_pins] spare flops clocked through a buffer each, at most\
  [format %.1f [expr {$spare_farthest / double($micron)}]] um from a leaf net of clk"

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
    set leaf [clock_buffer $block $leaf_master "leaf_clock_buffer_$leaf_count" \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $net]
    incr leaf_count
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
  lassign [pin_location $first] x y
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 3 * $micron}]
  } else {
    set x [expr {[$box xMax] + 2 * $micron}]
  }
  set leaf [clock_buffer $block $buffer_master $buffer_name $x $y $net]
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
