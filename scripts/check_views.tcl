# TT timing model against flat timing of the netlist: VIEW_SIDE=flat first, then VIEW_SIDE=model compares

set side $::env(VIEW_SIDE)
set views $::env(VIEW_DIR)
set out $::env(VIEW_CHECK_OUT)
set platform $::env(PLATFORM_DIR)
set model_lib $views/llc_tag_TT.lib
if {[info exists ::env(VIEW_LIB)]} {
  set model_lib $::env(VIEW_LIB)
}
file mkdir $out

# ports and the clock of each
set input_ports {
  req_valid clk
  req_addr[0] clk
  resp_ready clk
  fill_valid clk
  fill_set[0] clk
  reg_req reg_clk
  reg_write reg_clk
}
set output_ports {
  req_credit clk
  resp_valid clk
  resp_tag[0] clk
  cmd_valid clk
  cmd_set[0] clk
  reg_ack reg_clk
  reg_rdata[0] reg_clk
}
set output_load 10

# Tolerance: the model's check arcs come from the same engine, netlist and parasitics and are written to 1e-5 ps,
# so 1 ps covers rounding, the SPEF's included. An output pin of the model carries its net's own capacitance,
# which the harness lumps onto the clock-to-output table, where the flat block has it spread along the wire: the
# late arc may read later than flat by up to the table's rise over that capacitance, never earlier. The model has
# late clock-to-output arcs only, so its early arc must not read later than flat, or a parent's hold check on
# that output is optimistic.
set rounding 1.0

# Both sides get the same plain constraints: ideal clocks at the ports, no derate or uncertainty, ideal drivers,
# the SDC's output load and functional mode, as the model was written.
proc constrain {} {
  global input_ports output_ports output_load
  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name reg_clk -period 4000 [get_ports reg_clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_drive 0 [all_inputs]
  set_load $output_load [all_outputs]
  foreach {port clock} $input_ports {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach {port clock} $output_ports {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no path for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

# Setup and hold arcs at an input, clock-to-output at an output, in ps from the clock edge at the port. The model
# has a late clock-to-output only, and the early one is compared too, because the integrating level reads hold
# from it.
proc measure {} {
  global input_ports output_ports
  set figures {}
  foreach {port clock} $input_ports {
    set period [get_property [get_clocks $clock] period]
    set setup [worst_slack -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
    set hold [worst_slack -from [get_ports $port] -to [get_clocks $clock] -path_delay min]
    lappend figures $port setup [expr {$period - $setup}] $port hold [expr {-$hold}]
  }
  foreach {port clock} $output_ports {
    set period [get_property [get_clocks $clock] period]
    set late [worst_slack -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
    set early [worst_slack -from [get_clocks $clock] -to [get_ports $port] -path_delay min]
    lappend figures $port clock_to_output_max [expr {$period - $late}] $port clock_to_output_min $early
  }
  return $figures
}

# cell libraries at TT, as the views were written
proc read_cell_libraries {platform} {
  foreach vt {LVT RVT SLVT} {
    foreach pattern {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${pattern}_${vt}_TT_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef

if {$side eq "flat"} {
  # flat netlist with the views' own parasitics
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_cell_libraries $platform
  read_verilog $views/llc_tag.v
  link_design llc_tag
  set spef $views/llc_tag_TT.spef
  if {[file exists $spef]} {
    read_spef $spef
  } elseif {[info exists ::env(VIEW_NO_SPEF)]} {
    puts "no SPEF: flat timing without parasitics, as the model was written"
  } else {
    error "missing $spef"
  }
  constrain

  # own capacitance of each output net in fF: the net's total (in farads) less the port's load
  set scene [sta::cmd_scene]
  set file [open $out/flat_TT.txt w]
  foreach {port clock} $output_ports {
    set net [get_nets $port]
    set own [expr {[$net capacitance $scene max] * 1e15 - $output_load}]
    if {$own <= 0} {
      error "output net $port has no capacitance of its own ($own fF)"
    }
    puts $file "$port own_capacitance $own"
  }
  foreach {port arc value} [measure] {
    puts $file "$port $arc $value"
  }
  close $file
  puts "flat figures in $out/flat_TT.txt"

  # Wire from each output's last cell to its port, which the model's clock-to-output tables leave out. Every
  # output gets an output delay on its own clock, so that each has a path.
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
  set file [open $out/port_wires_TT.txt w]
  foreach wire [lsort -real -decreasing -index 1 [lsearch -all -inline -not -index 1 $wires none]] {
    puts $file [join $wire " "]
  }
  foreach wire [lsearch -all -inline -index 1 $wires none] {
    puts $file [join $wire " "]
  }
  close $file
  puts "port wires, worst first, in $out/port_wires_TT.txt"
  exit 0
}

# harness: the block as one Liberty cell with its LEF abstract, every pin on a top port of the same name
read_lef $views/llc_tag.lef
read_liberty $model_lib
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

read_verilog $harness
link_design llc_tag_harness
constrain
set model [measure]

# model against flat
set file [open $out/flat_TT.txt]
set flat [dict create]
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] != 3} {
    error "unparsed line in flat figures: $line"
  }
  dict set flat "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $file

# model's own tables over each output net's own capacitance
foreach {port clock} $output_ports {
  set_load [expr {$output_load + [dict get $flat "$port own_capacitance"]}] [get_ports $port]
}
set loaded [dict create]
foreach {port arc value} [measure] {
  dict set loaded "$port $arc" $value
}

set failures 0
puts [format "%-14s %-20s %10s %10s %10s %10s" port arc model flat difference tolerance]
foreach {port arc value} $model {
  set reference [dict get $flat "$port $arc"]
  set difference [expr {$value - $reference}]
  set low -$rounding
  set high $rounding
  if {$arc eq "clock_to_output_max"} {
    set high [expr {$rounding + abs([dict get $loaded "$port $arc"] - $value)}]
  }
  set tolerance $high
  set verdict ""
  if {$difference < $low || $difference > $high} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-14s %-20s %10.2f %10.2f %10.2f %10.2f %s" $port $arc $value $reference $difference $tolerance $verdict]
}
if {$failures > 0} {
  puts "views check: $failures arcs of $model_lib differ from flat timing beyond tolerance"
  exit 1
}
puts "views check: [expr {[llength $model] / 3}] arcs of $model_lib agree with flat timing"
