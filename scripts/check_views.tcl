# Late and early timing models of one corner against flat timing of the netlist at that corner: VIEW_SIDE=flat
# first, then VIEW_SIDE=model compares

set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set out $::env(VIEW_CHECK_OUT)
set platform $::env(PLATFORM_DIR)
set late_lib $views/llc_tag_$corner.lib
set early_lib $views/llc_tag_${corner}_early.lib
if {[info exists ::env(VIEW_LIB)]} {
  set late_lib $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_EARLY_LIB)]} {
  set early_lib $::env(VIEW_EARLY_LIB)
}
set flat_file $out/flat_$corner.txt
file mkdir $out
source [file join [file dirname [info script]] views_session.tcl]

# inputs whose setup and hold arcs are compared, with the clock of each
set input_ports {
  req_valid clk
  req_addr[0] clk
  resp_ready clk
  fill_valid clk
  fill_set[0] clk
  reg_req reg_clk
  reg_write reg_clk
}

# Tolerances in ps. The models come from the same engine, netlist and parasitics and are written to 1e-5 ps, so
# 1 ps covers rounding, the SPEF's included; an arc that is optimistic by more fails. An arc that is pessimistic by
# more than 5% of its value or 5 ps fails too, so that no margin in bulk passes.
set optimism_limit 1.0
set pessimism_share 0.05
set pessimism_floor 5.0

# Setup and hold at the listed inputs, and the latest and earliest clock-to-output of every output from each clock
# that launches it, in ps from the clock edge at the port. Lines of port, arc, clock and value.
proc measure {} {
  global input_ports
  set figures {}
  foreach {name clock} $input_ports {
    set port [get_ports $name]
    set clock [get_clocks $clock]
    set_input_delay 0 -clock $clock $port
    foreach {arc path_delay} {setup max hold min} {
      set slacks [lmap path [worst_paths -from $port -to $clock -path_delay $path_delay] {get_property $path slack}]
      if {[llength $slacks] == 0} {
        error "no $arc check from $name at [get_name $clock]"
      }
      set slack [tcl::mathfunc::min {*}$slacks]
      set value [expr {$arc eq "setup" ? [get_property $clock period] - $slack : -$slack}]
      lappend figures [list $name $arc [get_name $clock] $value]
    }
    unset_input_delay -clock $clock $port
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach clock [all_clocks] {
      set_output_delay 0 -clock $clock $port
      foreach {arc path_delay} {clock_to_output_max max clock_to_output_min min} {
        set arrivals {}
        foreach path [worst_paths -from $clock -to $port -path_delay $path_delay] {
          lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
        }
        if {[llength $arrivals] > 0} {
          lappend figures [list [get_full_name $port] $arc [get_name $clock] [tcl::mathfunc::$path_delay {*}$arrivals]]
        }
      }
      unset_output_delay -clock $clock $port
    }
  }
  return $figures
}

read_lef $platform/lef/asap7_tech_1x_201209.lef

if {$side eq "flat"} {
  # flat netlist with the corner's own parasitics, under the functional SDC without the port driver and port delays
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_corner_libraries $platform $corner
  read_verilog $views/llc_tag.v
  link_design llc_tag
  read_block_sdc $::env(VIEW_SDC) func {set_driving_cell set_load set_input_delay set_output_delay}
  set output_load [sdc_output_load]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set_load $output_load [all_outputs]
  # after the load, which is not seen when set later
  read_spef $views/llc_tag_$corner.spef

  set file [open $flat_file w]
  puts $file "load $output_load"
  foreach clock [all_clocks] {
    puts $file "clock [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]] [get_property $clock period]"
  }
  foreach figure [measure] {
    puts $file $figure
  }
  close $file
  puts "flat figures in $flat_file"

  # Wire from each output's last cell to its port, worst first. Every output gets an output delay on its own
  # clock, so that each has a path.
  set wires {}
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set clock [expr {[string match reg_* $name] ? "reg_clk" : "clk"}]
    set_output_delay 0 -clock $clock $port
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path eq ""} {
      lappend wires [list $name none none]
      continue
    }
    set points [get_property $path points]
    set driver [get_property [lindex $points end-1] arrival]
    set arrival [get_property [lindex $points end] arrival]
    lappend wires [list $name [format %.2f [expr {$arrival - $driver}]] [get_full_name [get_property [lindex $points end-1] pin]]]
  }
  set file [open $out/port_wires_$corner.txt w]
  foreach wire [lsort -real -decreasing -index 1 [lsearch -all -inline -not -index 1 $wires none]] {
    puts $file [join $wire " "]
  }
  foreach wire [lsearch -all -inline -index 1 $wires none] {
    puts $file [join $wire " "]
  }
  close $file
  puts "port wires, worst first, in $out/port_wires_$corner.txt"
  exit 0
}

# flat figures, clocks and load
set file [open $flat_file]
set flat [dict create]
set clocks {}
foreach line [split [string trim [read $file]] \n] {
  switch -glob -- "[lindex $line 0] [llength $line]" {
    "load 2" {
      set output_load [lindex $line 1]
    }
    "clock 4" {
      lappend clocks [lrange $line 1 end]
    }
    "* 4" {
      dict set flat [lrange $line 0 2] [lindex $line 3]
    }
    default {
      error "unparsed line in flat figures: $line"
    }
  }
}
close $file
if {![info exists output_load] || [llength $clocks] == 0} {
  error "no load or no clock in $flat_file"
}

# harness: the block as one Liberty cell with its LEF abstract, every pin on a top port of the same name; the late
# model times maximum paths and setup, the early model minimum paths and hold
read_lef $views/llc_tag.lef
read_liberty -max $late_lib
read_liberty -min $early_lib
set master [[[ord::get_db] findLib llc_tag] findMaster llc_tag]
set widths [dict create]
set directions [dict create]
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[get_lib_pins -quiet */llc_tag/$name] eq ""} {
    error "LEF pin $name is not in the Liberty cell"
  }
  set index -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  dict set directions $name [string tolower [$term getIoType]]
  if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
    dict set widths $name $index
  }
}

set harness $out/llc_tag_harness.v
set file [open $harness w]
puts $file "module llc_tag_harness ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width < 0 ? "" : "\[$width:0\] "}]
  puts $file "  [dict get $directions $name] $range$name;"
}
set connections {}
foreach name [dict keys $widths] {
  lappend connections ".$name\($name\)"
}
puts $file "  llc_tag u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

# the same plain constraints as the flat side, without derates, which the models carry
read_verilog $harness
link_design llc_tag_harness
foreach clock $clocks {
  lassign $clock name source period
  create_clock -name $name -period $period [get_ports $source]
}
set_propagated_clock [all_clocks]
set_load $output_load [all_outputs]
set model [dict create]
foreach figure [measure] {
  dict set model [lrange $figure 0 2] [lindex $figure 3]
}

# model against flat, optimism and pessimism from the model's side
set failures 0
set compared 0
set worst [dict create]
puts [format "%-16s %-20s %-8s %10s %10s %10s %18s" port arc clock model flat optimism pessimism_allowed]
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $key port arc clock
  if {![dict exists $flat $key] || ![dict exists $model $key]} {
    puts [format "%-16s %-20s %-8s %s FAIL" $port $arc $clock \
      [expr {[dict exists $flat $key] ? "missing from the model" : "missing from flat timing"}]]
    incr failures
    continue
  }
  set reference [dict get $flat $key]
  set value [dict get $model $key]
  # Positive where the model hides time that a parent needs. A setup or hold arc is the time before or after the
  # clock edge that the data must be stable, so it is optimistic when it reads below flat timing, like a late
  # clock-to-output; an early clock-to-output is optimistic when it reads above.
  set optimism [expr {$arc eq "clock_to_output_min" ? $value - $reference : $reference - $value}]
  set allowed [expr {max($pessimism_floor, $pessimism_share * abs($reference))}]
  set verdict ""
  if {$optimism > $optimism_limit || $optimism < -$allowed} {
    set verdict FAIL
    incr failures
  }
  incr compared
  if {![dict exists $worst $arc]} {
    dict set worst $arc [list $optimism $port $optimism $port]
  }
  lassign [dict get $worst $arc] most most_port least least_port
  if {$optimism > $most} {
    lassign [list $optimism $port] most most_port
  }
  if {$optimism < $least} {
    lassign [list $optimism $port] least least_port
  }
  dict set worst $arc [list $most $most_port $least $least_port]
  puts [format "%-16s %-20s %-8s %10.2f %10.2f %10.2f %18.2f %s" $port $arc $clock $value $reference $optimism $allowed $verdict]
}
dict for {arc figure} $worst {
  puts [format "%s: optimism from %.2f ps (%s) to %.2f ps (%s)" $arc {*}[lrange $figure 2 3] {*}[lrange $figure 0 1]]
}
if {$failures > 0} {
  puts "views check at $corner: $failures of [dict size [dict merge $flat $model]] arcs differ from flat timing beyond tolerance"
  exit 1
}
puts "views check at $corner: $compared arcs of $late_lib and $early_lib agree with flat timing"
