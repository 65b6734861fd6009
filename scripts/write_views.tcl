# Hand-off views of the routed llc_tag at one corner: Liberty timing model, SPEF, netlist and LEF abstract, or
# with VIEW_MODE the SDC of that mode. Each corner runs in a session of its own, because with several corners
# loaded every view gets the slow clock-to-output.

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

read_db $::env(VIEW_ODB)

# cells and macros at this corner; macros have a typical view only
# RVT comes too, since the SDC's port driver is an RVT buffer, and SLVT for the cells that the ECO swaps.
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${pattern}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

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

# constraints of one mode as signed off, driver included, in a session of their own
if {[info exists ::env(VIEW_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out/llc_tag_$::env(VIEW_MODE).sdc
  exit
}

# parasitics from the seven-layer extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/llc_tag_$corner.spef
# extract_parasitics fills the database only; timing reads them from the SPEF
read_spef $out/llc_tag_$corner.spef

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $out/llc_tag.lef
  write_verilog $out/llc_tag.v
}

# Functional constraints without the SDC's port driver and output load, because write_timing_model counts both
# into every arc (the load on top of each index of the clock-to-output tables), and the integrating level brings
# its own. A later set_drive 0 or set_load 0 leaves the SDC's figures in force, so both commands are skipped while
# the SDC is read.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command {args} {}
}
read_sdc $::env(VIEW_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name llc_tag_$corner $out/llc_tag_$corner.lib

# model header
set lib_file [open $out/llc_tag_$corner.lib]
set lib_text [read $lib_file]
close $lib_file
set lib_file [open $out/llc_tag_$corner.lib w]
puts $lib_file "/* llc_tag at $corner in functional mode, with ideal port drivers, no output load beyond each table's index,
   and without derates."
puts $lib_file "   Arcs through the SRAM macros (fakeram7_256x256, fakeram_256x128, fakeregfile_64x64) rest on their"
puts $lib_file "   typical-only models and are estimates. write_timing_model leaves out the SDC's derates, so the"
puts $lib_file "   10% that the block's own sign-off puts on those macros is not in these arcs. */"
puts -nonewline $lib_file $lib_text
close $lib_file
