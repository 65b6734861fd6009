# Hand-off views of the routed llc_tag at one corner: Liberty timing model, SPEF, netlist, SDC and LEF abstract.
# Each corner runs in a session of its own, because with several corners loaded every view gets the slow
# clock-to-output.

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

read_db $::env(VIEW_ODB)

# cells and macros at this corner; macros have a typical view only
# RVT comes too, since the SDC's port driver is an RVT buffer.
foreach vt {LVT RVT} {
  foreach pattern {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${pattern}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# parasitics from the seven-layer extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/llc_tag_$corner.spef

# constraints as signed off, in functional mode after the tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {$corner eq "TT"} {
  write_sdc $out/llc_tag.sdc
  write_abstract_lef -bloat_occupied_layers $out/llc_tag.lef
  write_verilog $out/llc_tag.v
}

# The timing model is written with ideal port drivers, because write_timing_model would count the SDC's driving
# cell into every arc and the integrating level brings its own drivers.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name llc_tag_$corner $out/llc_tag_$corner.lib
