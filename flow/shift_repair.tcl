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
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(LLC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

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

# Setup in shift has 10 ns, so the margin goes to hold alone.
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

hold_figures after
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
