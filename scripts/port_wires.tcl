# Wire and slew at each output port of one database, and with PORT_SDC the setup slack of the output paths

set corner $::env(PORT_CORNER)
set platform $::env(PLATFORM_DIR)
set mode [expr {[info exists ::env(PORT_MODE)] ? $::env(PORT_MODE) : "func"}]
set parasitics $::env(PORT_PARASITICS)
set clocked [expr {[info exists ::env(PORT_CLOCKED)] && $::env(PORT_CLOCKED)}]

source [file join [file dirname [info script]] views_session.tcl]
read_db $::env(PORT_ODB)
read_corner_libraries $platform $corner
source $platform/setRC.tcl

proc load_parasitics {parasitics} {
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics eq "global_routing"} {
    if {![grt::have_routes]} {
      error "$::env(PORT_ODB) has no global routes"
    }
    estimate_parasitics -global_routing
  } else {
    read_spef $parasitics
  }
}

# constraints
# The project SDC measures the mean clock arrival when it is read, so parasitics go in before it. Without it, the
# views check's plain constraints apply: no derate, ideal drivers, 10 fF and an output delay of 0 on every output.
# Parasitics are read again after either, since a load set after them is timed wrongly until they are.
load_parasitics $parasitics
if {[info exists ::env(PORT_SDC)]} {
  set ::clock_tree_built $clocked
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(PORT_SDC)
  if {$clocked} {
    set_propagated_clock [all_clocks]
  }
} else {
  if {$mode eq "func"} {
    create_clock -name clk -period 1111 [get_ports clk]
    create_clock -name reg_clk -period 4000 [get_ports reg_clk]
  } else {
    create_clock -name clk -period 10000 [get_ports clk]
  }
  if {$clocked} {
    set_propagated_clock [all_clocks]
  }
  set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_mode]
  set_drive 0 [all_inputs]
  set_load 10 [all_outputs]
  foreach port [get_ports -filter "direction == output"] {
    set clock [expr {$mode eq "func" && [string match reg_* [get_full_name $port]] ? "reg_clk" : "clk"}]
    set_output_delay 0 -clock $clock $port
  }
}
load_parasitics $parasitics

# one line per output: last cell's output pin and its distance to the port, wire, slew at the port, slack, and the
# slew at the last cell's input, the far end of the wire in front of a port buffer
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(PORT_OUT) w]
puts $out [format "%-16s %-34s %-20s %9s %8s %8s %9s %8s" port driver cell distance wire slew slack input_slew]
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set path [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$path eq ""} {
    puts $out [format "%-16s none" $name]
    continue
  }
  set points [get_property $path points]
  set driver [get_property [lindex $points end-1] pin]
  set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
  set slew [get_property $port slew_max]
  set input_slew [get_property [get_property [lindex $points end-2] pin] slew_max]

  set iterm [sta::sta_to_db_pin $driver]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[get_full_name $driver] has no location"
  }
  set pin [[$block findBTerm $name] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($micron)}]

  puts $out [format "%-16s %-34s %-20s %9.2f %8.2f %8.2f %9.2f %8.2f" $name [get_full_name $driver] \
    [[[$iterm getInst] getMaster] getName] $distance $wire $slew [get_property $path slack] $input_slew]
}
if {[info exists ::env(PORT_SDC)]} {
  puts $out [format "setup WNS %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
close $out
