# Hold repair in the shift mode, on the clocked database, in a session of its own

# The flow's stages time the functional mode alone. In shift the register port's flops run on clk through the test
# clock mux, the resets bypass their synchronizers and scan_en is free, so the capture crossings, the chain hops
# into the register port and the raw reset paths have hold checks that no stage has seen.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
# The flow applies its dont-use list when it loads a stage; this session must do so itself, or repair picks RVT
# buffers.
set_dont_use $::env(DONT_USE_CELLS)
# Without clock_tree_built the SDC leaves the clocks ideal, and the skew between the core tree and the mux branch,
# which is what this mode's hold checks turn on, goes unseen.
# The SDC measures the core's mean clock arrival when it is read, and the register port's inputs in this mode are
# timed from it, so the parasitics go in first, as at sign-off. Read before them, the mean came out 18 ps late at FF
# in run r1: the repair saw +5.0 ps on reg_wdata[1] into u_reg_port.hold_wdata[1], where sign-off's order gives
# -13.3 ps on the same database, and the routed layout missed by -17.2 ps.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(LLC_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Instances clocked through the buffers and clock gates below a net.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        dict set sinks [$inst getName] 1
      }
    }
  }
  return $sinks
}

# Register clock pins of the core and of the mux branch, and the core's mean arrival at each corner, in ps. The
# core's mean barely moves with the tap, so it is measured once.
proc split_registers {branch} {
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set pins {}
  set sums [dict create]
  set count 0
  dict for {pin corners} [dict get $latencies clk] {
    if {[dict exists $branch [sta::get_full_name [$pin instance]]]} {
      set vertex [lindex [$pin vertices] 0]
      lappend pins [list $vertex [::clock_arrival::active_edge $vertex]]
      continue
    }
    incr count
    dict for {corner time} $corners {
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    }
  }
  set means [dict map {corner sum} $sums {expr {[sta::time_sta_ui [expr {$sum / $count}]]}}]
  return [list $pins $means]
}

# Mean arrival of the branch's registers less the core's, at each corner, in ps.
proc branch_offsets {pins core_means} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums [dict create]
  foreach pin $pins {
    lassign $pin vertex edge
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex $edge] clk] {
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    }
  }
  set offsets {}
  foreach corner {slow fast} {
    set mean [sta::time_sta_ui [expr {[dict get $sums $corner] / [llength $pins]}]]
    dict set offsets $corner [expr {$mean - [dict get $core_means $corner]}]
  }
  return $offsets
}

# test clock mux tap
# In this mode the register port's flops hang on clk through the mux, and every hop and capture path between them
# and the core crosses from one branch to the other. The mux's clk input goes on the nearby tree net that brings
# the branch's mean arrival closest to the core's at both corners, judged in this mode on the built tree.
set mux [$block findInst u_reg_clock_mux.u_cell]
set tap [$mux findITerm A1]
set branch [clock_sinks [[$mux findITerm Y] getNet]]
lassign [split_registers $branch] branch_pins core_means
lassign [$tap getAvgXY] found mux_x mux_y
set reach [expr {60 * $micron}]
set candidates [list [$tap getNet]]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
        || [string match sram_clock_buffer* [$inst getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} {
      continue
    }
    lappend pending $next
    lassign [$inst getLocation] x y
    if {abs($x - $mux_x) + abs($y - $mux_y) <= $reach && $next ne [lindex $candidates 0]} {
      lappend candidates $next
    }
  }
}

# Late arrival at the driver of a net, in ps.
proc driver_arrival {net} {
  if {[llength [$net getBTerms]]} {
    return 0.0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set vertex [lindex [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] vertices] 0]
      return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    }
  }
  return ""
}

# Only taps whose arrival differs from the present one's by about the branch's offset are worth a trial.
set present [lindex $candidates 0]
set present_offsets [branch_offsets $branch_pins $core_means]
set present_arrival [driver_arrival $present]
set trials [list $present]
foreach net [lrange $candidates 1 end] {
  set arrival [driver_arrival $net]
  if {$arrival ne "" && abs([dict get $present_offsets slow] + $arrival - $present_arrival) <= 30} {
    lappend trials $net
  }
}
set candidates $trials

set best ""
foreach net $candidates {
  $tap disconnect
  $tap connect $net
  set offsets [branch_offsets $branch_pins $core_means]
  set score [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
  utl::info FLW 951 [format "mux tap %s: branch offset %+.1f ps at slow, %+.1f ps at fast" [$net getName] \
    [dict get $offsets slow] [dict get $offsets fast]]
  if {$best eq "" || $score < $best_score} {
    set best $net
    set best_score $score
    set best_offsets $offsets
  }
}
$tap disconnect
$tap connect $best

# A branch that arrives early on its best tap takes delay buffers at the mux, one at a time while each brings it
# closer. A late branch has no remedy here.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [$mux getLocation] mux_x mux_y
set delays 0
while {[dict get $best_offsets slow] < 0 && $delays < 3} {
  set buffer [odb::dbInst_create $block $delay_master "test_clock_delay_$delays"]
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "test_clock_delay_$delays"]
  $net setSigType CLOCK
  set source [$tap getNet]
  $tap disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $tap connect $net
  set offsets [branch_offsets $branch_pins $core_means]
  set score [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
  utl::info FLW 953 [format "mux tap %s and %d delay buffers: branch offset %+.1f ps at slow, %+.1f ps at fast" \
    [$best getName] [expr {$delays + 1}] [dict get $offsets slow] [dict get $offsets fast]]
  if {$score >= $best_score} {
    $tap disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $tap connect $source
    break
  }
  set best_score $score
  set best_offsets $offsets
  incr delays
}
global_connect
estimate_parasitics -placement
utl::info FLW 952 [format "mux tap on %s with %d delay buffers, of %d candidates: branch offset %+.1f ps at slow, %+.1f ps at fast" \
  [$best getName] $delays [llength $candidates] [dict get $best_offsets slow] [dict get $best_offsets fast]]

proc hold_figures {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    utl::info FLW 950 [format "shift %s: hold WNS %.1f ps TNS %.1f ps at %s" $label $slack $total $corner]
  }
}

hold_figures before
report_checks -path_delay min -group_path_count 5 -format end

# The margin is the one after the tree in func, so that only paths to and from the mux branch, whose timing
# differs between the modes, take buffers here: at 16 ps, the margin of the repair after global routing, 3,096
# endpoints missed and the repair ran out of buffers. The register port's inputs are timed from the core's mean
# clock arrival, which moves between the stages, and no later stage repairs them in this mode, so they alone keep
# the 11 ps more that func keeps after global routing: their input delay is taken 11 ps earlier for this repair.
# In run r1 they lost 3.7 ps from the tree to global routing. The routed layout's hold misses are left to the hold
# ECO.
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}[at_mean_arrival clk] -min -11 $register_inputs
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_input_delay {*}[at_mean_arrival clk] -min 0 $register_inputs
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(LLC_FLOW_DIR)/row_padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

hold_figures after
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
