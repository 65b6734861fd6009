# Hold ECO on the routed database, one mode (ECO_MODE) a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
# The flow applies its dont-use list when it loads a stage; this session must do so itself, or repair picks RVT
# buffers.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(ECO_MODE)
# A session without ECO_OUTPUT writes no database and only reports.
set repair [info exists ::env(ECO_OUTPUT)]
set block [ord::get_db_block]
set corners {slow fast}

# parasitics
# Extraction rewrites the wires of the block, and the detailed router then finds thousands of violations in them.
# A session that writes the database therefore reads parasitics that another extracted (ECO_EXTRACT=1).
set spef $::env(ECO_SPEF)
if {[env_var_equals ECO_EXTRACT 1]} {
  if {$repair} {
    utl::error FLW 976 "a session that writes the database must not extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# The SDC measures the clock's mean arrival when it is read, so the parasitics go in first, as at sign-off. Its
# set_load then needs the SPEF read once more.
proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
read_parasitics $spef

# constraints
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(LLC_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef

proc picoseconds {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

proc violations {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] -slack_max -0.001 \
    -group_path_count 1000000 -endpoint_path_count 1]
  return [llength $ends]
}

proc figures {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set line [format "%s %s %s:" $::mode $label $corner]
    foreach side {max min} name {setup hold} {
      append line [format " %s WNS %s TNS %s (%d)" $name \
        [picoseconds [sta::worst_slack_scene $scene $side]] \
        [picoseconds [sta::total_negative_slack_scene_cmd $scene $side]] [violations $corner $side]]
    }
    utl::info FLW 970 "$line ps"
  }
}

# Pins over their slew limit at the slow corner, by net.
proc slew_violations {} {
  set text [with_output_to_variable report {
    report_check_types -scenes slow -max_slew -violators -verbose -max_count 1000000
  }]
  set nets [dict create]
  foreach line [split $report \n] {
    if {[regexp {^Pin (\S+)} $line -> name]} {
      set pin [get_pins $name]
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $name
    }
  }
  return $nets
}

proc slew_figures {label} {
  set pins [concat {*}[dict values [slew_violations]]]
  utl::info FLW 991 "$::mode $label: [llength $pins] pins over their slew limit at slow"
}

figures [expr {$repair ? "before" : "routed"}]
slew_figures [expr {$repair ? "before" : "routed"}]
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

if {!$repair} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  foreach corner $corners {
    foreach side {max min} name {setup hold} {
      if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
        utl::warn FLW 977 "$mode: $name not met at $corner"
      }
    }
  }
  exit
}

# Instance and net state before repair, to find what moved or changed afterwards.
proc net_state {net} {
  set state {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend state [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $state]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [dict create]
foreach net [signal_nets $block] {
  dict set before [$net getName] [net_state $net]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(LLC_FLOW_DIR)/row_padding.tcl

# hold repair
# Setup is kept at zero margin. In func, setup is first brought back to zero where the shift buffers took it below,
# and again after the hold repair if need be. On the routed database only sizing is offered, since buffering needs
# global routes that unchanged nets lack (RSZ-0074), and buffer removal is off so that hold buffers stay.
proc repair_setup {} {
  if {$::mode eq "func" && [sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
}

# slew repair
# The far pins of a net that misses the slew limit after routing get a buffer of their own at their centre, so that
# the driver sees a lighter net and those pins a short wire. On run r4's routed database the scan enable's net to 70
# clock gates of bank 0's predictor rows read 349 ps at SS on 23 of them, against 320 ps, where global routing had
# estimated it under the limit. Scan enable is timed only in shift, where its paths have 10 ns.
set slew_cell [lindex [get_lib_cells */$::env(ECO_SLEW_CELL)] 0]
set micron [$block getDbUnitsPerMicron]
set slew_count 0
dict for {net names} [slew_violations] {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {double($sum_x) / [llength $names] / $micron}]
  set y [expr {double($sum_y) / [llength $names] / $micron}]
  incr slew_count
  insert_buffer -load_pins [get_pins $names] -buffer_cell $slew_cell -location [list $x $y] \
    -buffer_name eco_slew_$slew_count -net_name eco_slew_net_$slew_count
  utl::info FLW 992 [format "%s: %d pins of %s over their slew limit take a buffer at (%.1f, %.1f)" $mode \
    [llength $names] $net $x $y]
}

set hold_margin $::env(ECO_HOLD_MARGIN)
repair_setup
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}[env_var_or_empty ECO_REPAIR_ARGS]
repair_setup

# leftover endpoints
# repair_timing -hold can give up on a few endpoints (RSZ-0064). Each gets a buffer of its own right at the pin,
# which is taken out again if it costs the pin its setup. Output ports are left to repair_timing.
# Path ends die with the next timing update, so only their names are kept.
proc leftover_pins {margin refused} {
  set names {}
  foreach end [find_timing_paths -path_delay min -slack_max [expr {$margin - 0.001}] -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    lappend names [get_full_name [$end pin]]
  }
  set pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ![sta::is_clock $pin] && ![dict exists $refused $name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc remove_buffer {iterm} {
  set net [$iterm getNet]
  set buffer [[$net getFirstOutput] getInst]
  set source [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $source
}

set delay_cell [lindex [get_lib_cells */$::env(ECO_DELAY_CELL)] 0]
set refused [dict create]
set leftover_count 0
for {set round 1} {$round <= 4} {incr round} {
  set pins [leftover_pins $hold_margin $refused]
  if {![llength $pins]} {
    break
  }
  foreach name $pins {
    incr leftover_count
    insert_buffer -load_pins [get_pins $name] -buffer_cell $delay_cell \
      -buffer_name eco_hold_$leftover_count -net_name eco_hold_net_$leftover_count
    set setup [get_property [get_pins $name] slack_max]
    if {$setup ne "INF" && $setup < 0} {
      remove_buffer [sta::sta_to_db_pin [get_pins $name]]
      dict set refused $name 1
      incr leftover_count -1
      utl::warn FLW 978 "$name: a buffer would leave setup at $setup ps, so its hold stays as it is"
    }
  }
}
utl::info FLW 971 "$mode: $leftover_count buffers put in at leftover endpoints, [dict size $refused] refused for setup"

# What changed: new instances, and old ones with another master.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 972 "$mode: $added instances added, $resized resized"

# legalization
# Unchanged cells are locked, so that only new and resized cells move into the gaps that the fill left.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
figures repaired
slew_figures repaired

# routing
# Every net whose pins changed or moved loses its wires and is routed again.
set touched {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_state $net]} {
    lappend touched $net
  }
}
proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net $touched {
  unroute $net
}
global_route -end_incremental
utl::info FLW 973 "$mode: [llength $touched] nets to route again"

# The router runs on a checkpoint of the unrouted database, so that a stop on DRT-1231 can be followed by a routing
# session of its own from the same state (flow/eco_route.tcl).
set ::eco_checkpoint [file rootname $::env(ECO_OUTPUT)]-unrouted.odb
write_db $::eco_checkpoint
source $::env(LLC_FLOW_DIR)/eco_route.tcl
