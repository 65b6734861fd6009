# Hand-off views of the routed llc_tag at one corner: late and early Liberty timing models, SPEF, netlist and LEF
# abstract, or with VIEW_MODE the SDC of that mode. Each corner runs in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set work $::env(VIEW_WORK)
set platform $::env(PLATFORM_DIR)
set run $::env(VIEW_RUN)
file mkdir $out $work
source [file join [file dirname [info script]] views_session.tcl]

read_db $::env(VIEW_ODB)

read_corner_libraries $platform $corner

# every cell with signals must have a timing view here, or its arcs are missing from the model
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend missing [$master getName]
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] instances without a timing view at $corner, of [lsort -unique $missing]"
}

# Text files that sign-off compares with the committed views line by line get a fixed header, without the run.
proc prepend_header {file header} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $header
  puts -nonewline $channel $text
  close $channel
}

# constraints of one mode as signed off, driver included, in a session of their own
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/llc_tag_$mode.sdc
  prepend_header $out/llc_tag_$mode.sdc "# llc_tag constraints in $mode mode, written by scripts/write_views.tcl from flow/llc_tag.sdc on the\
    routed database\n# The run that wrote the committed copy is named in runs/views.txt."
  exit
}

# parasitics from the seven-layer extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/llc_tag_$corner.spef
write_spef $spef
# extract_parasitics fills the database only; timing reads them from the SPEF
read_spef $spef

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $out/llc_tag.lef
  prepend_header $out/llc_tag.lef "# llc_tag abstract, written by scripts/write_views.tcl from the routed database\n#\
    The run that wrote the committed copy is named in runs/views.txt."
  write_verilog $out/llc_tag.v
}

# Functional constraints without the SDC's port driver, output load and port delays. write_timing_model counts
# driver and load into every arc (the load on top of each index of the clock-to-output tables), and the
# integrating level brings its own.
read_block_sdc $::env(VIEW_SDC) func {set_driving_cell set_load set_input_delay set_output_delay}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set raw $work/llc_tag_${corner}_raw.lib
write_timing_model -library_name llc_tag_$corner $raw

# Arcs of the raw model, {pin related_pin timing_type rise|fall} for each table, and each pin's capacitance
set channel [open $raw]
set raw_lines [split [read $channel] \n]
close $channel
set arcs {}
set capacitance [dict create]
foreach line $raw_lines {
  if {[regexp {^\s*(bus|pin)\("([^"]+)"\)} $line -> group name]} {
    set pin [expr {$group eq "pin" ? $name : ""}]
  } elseif {[regexp {^\s*capacitance : ([-0-9.e]+);} $line -> value] && [info exists pin] && $pin ne ""} {
    dict set capacitance $pin $value
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint)\(} $line -> first second]
            && $type ni {min_clock_tree_path max_clock_tree_path}} {
    lappend arcs [list $pin $related $type [expr {$first eq "cell" ? $second : $first}]]
  }
}

# Every arc again with the SDC's derates, which write_timing_model leaves out, and clock-to-output at the earliest
# arrival as well as at the latest, where the model has only the latest. Outputs carry the SDC's load, and the SPEF
# is read again because a load set after timing has run is not seen until then.
set output_load [sdc_output_load]
set_load $output_load [all_outputs]
read_spef $spef
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}

# latest or earliest arrival at an output, in ps after the launching edge at the clock port
proc clock_to_output {port clock rf side} {
  set_output_delay 0 -clock $clock $port
  set arrivals {}
  foreach path [worst_paths -rise_from $clock -${rf}_to $port -path_delay $side] {
    lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
  }
  unset_output_delay -clock $clock $port
  if {[llength $arrivals] == 0} {
    error "no $side path from [get_name $clock] to [get_full_name $port] ($rf)"
  }
  return [tcl::mathfunc::$side {*}$arrivals]
}

# setup or hold margin at an input, in ps before or after the capturing edge at the clock port
proc check_margin {port clock rf side} {
  set_input_delay 0 -clock $clock $port
  set slacks {}
  foreach path [worst_paths -${rf}_from $port -to $clock -path_delay $side] {
    lappend slacks [get_property $path slack]
  }
  unset_input_delay -clock $clock $port
  if {[llength $slacks] == 0} {
    error "no $side check from [get_full_name $port] ($rf) at [get_name $clock]"
  }
  set slack [tcl::mathfunc::min {*}$slacks]
  return [expr {$side eq "max" ? [get_property $clock period] - $slack : -$slack}]
}

set figures [dict create]
foreach arc $arcs {
  lassign $arc pin related type rf
  if {![dict exists $clock_of $related]} {
    error "$pin: arc from $related, which is no clock port"
  }
  set clock [dict get $clock_of $related]
  switch $type {
    rising_edge {
      foreach side {max min} {
        dict set figures "$pin $related rising_edge_$side $rf" [clock_to_output [get_ports $pin] $clock $rf $side]
      }
    }
    setup_rising {
      dict set figures "$pin $related $type $rf" [check_margin [get_ports $pin] $clock $rf max]
    }
    hold_rising {
      dict set figures "$pin $related $type $rf" [check_margin [get_ports $pin] $clock $rf min]
    }
    default {
      error "$pin: arc of type $type, which the views do not measure"
    }
  }
}

# table value at a load, linear between the indices and along the outer segment beyond them, as the timer reads it
proc table_value {indices values load} {
  if {[llength $indices] < 2} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $indices] - 2 && $load > [lindex $indices $i+1]} {
    incr i
  }
  lassign [lrange $indices $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The raw model with every delay and check value measured above. A clock-to-output table keeps its slope over load
# and is moved to the measured arrival at the pin's own capacitance plus the SDC's load.
proc write_model {file library side header} {
  global raw_lines figures capacitance output_load corner
  set channel [open $file w]
  puts $channel $header
  set table ""
  foreach line $raw_lines {
    if {[regexp {^\s*(bus|pin)\("([^"]+)"\)} $line -> group name]} {
      set pin $name
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
      set indices {}
      # the clock pin's insertion delay, for the integrating level's tree, stays as written
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        set table ""
      }
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> list]} {
      set indices [lmap value [split $list ,] {string trim $value}]
    } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent list]} {
      set values [lmap value [split $list ,] {string trim $value}]
      set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
      set key [expr {$type eq "rising_edge" ? "$pin $related rising_edge_$side $rf" : "$pin $related $type $rf"}]
      if {$type ni {rising_edge setup_rising hold_rising} || ![dict exists $figures $key]} {
        error "$corner model: no measured value for $key"
      }
      set measured [dict get $figures $key]
      if {$type eq "rising_edge"} {
        set raw_value [table_value $indices $values [expr {[dict get $capacitance $pin] + $output_load}]]
        if {$side eq "max" && $measured < $raw_value - 0.01} {
          error "$corner model: $key measured at $measured ps, earlier than write_timing_model's $raw_value ps"
        }
        set values [lmap value $values {expr {$value + $measured - $raw_value}}]
      } else {
        if {$measured < [lindex $values 0] - 0.01} {
          error "$corner model: $key measured at $measured ps, below write_timing_model's [lindex $values 0] ps"
        }
        set values [list $measured]
      }
      set line "${indent}values(\"[join [lmap value $values {format %.5f $value}] ,]\");"
      set table ""
    }
    puts $channel $line
  }
  close $channel
}

set late_header "/* llc_tag at $corner in functional mode, late model for maximum delays and setup checks, from run $run.
   Written by scripts/write_views.tcl on the routed database. Every arc carries the derates of flow/llc_tag.sdc, so
   the integrating level applies none to this cell. Clock-to-output is the latest arrival at the port, exact with
   $output_load fF beyond the pin's own capacitance. The early model llc_tag_${corner}_early.lib gives the earliest.
   Arcs through the SRAM macros (fakeram7_256x256, fakeram_256x128, fakeregfile_64x64) rest on their typical-only
   models. */"
set early_header "/* llc_tag at $corner in functional mode, early model for minimum delays and hold checks, from run $run.
   Written by scripts/write_views.tcl on the routed database. Every arc carries the derates of flow/llc_tag.sdc, so
   the integrating level applies none to this cell. Clock-to-output is the earliest arrival at the port, exact with
   $output_load fF beyond the pin's own capacitance. Setup and hold arcs equal those of the late model
   llc_tag_$corner.lib. Arcs through the SRAM macros (fakeram7_256x256, fakeram_256x128, fakeregfile_64x64) rest on
   their typical-only models. */"
write_model $out/llc_tag_$corner.lib llc_tag_$corner max $late_header
write_model $out/llc_tag_${corner}_early.lib llc_tag_${corner}_early min $early_header

# measured figures, for the record
set channel [open $work/llc_tag_${corner}_arcs.txt w]
dict for {key value} $figures {
  puts $channel "$key [format %.3f $value]"
}
close $channel
