# llc_tag constraints (ps, fF); SIGNOFF_MODE selects func or shift, the flow reads func

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "llc_tag.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name reg_clk -period 4000 [get_ports reg_clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
if {$mode eq "func"} {
  # Functional mode: the register port runs on reg_clk and the reset synchronizers are in use.
  set_case_analysis 0 [get_ports scan_mode]
  if {[info exists ::env(SIGNOFF_MODE)]} {
    # Scan enable is held low in functional operation, so no flop takes its scan input.
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # The flow leaves scan enable free so that its net is buffered; its setup is timed only in the shift mode.
    set_false_path -setup -from [get_ports scan_en]
  }
} else {
  # Test mode: the reg-domain flops take clk through the test clock mux and the resets bypass their synchronizers.
  set_case_analysis 1 [get_ports scan_mode]
  # Scan enable is left free, so that both shift (scan_en 1) and capture (scan_en 0) are timed on clk, the
  # capture paths between the core and the register port included.
}

# derates: 5% on cells and nets, 10% on the typical-only macros
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

if {$mode eq "func"} {
  # mesh stop, west edge
  set mesh_inputs [get_ports -filter "direction == input" {req_* resp_*}]
  set mesh_outputs [get_ports -filter "direction == output" {req_* resp_*}]
  set_input_delay {*}$core_outside -max 500 $mesh_inputs
  set_input_delay {*}$core_outside -min 0 $mesh_inputs
  set_output_delay {*}$core_outside -max 500 $mesh_outputs
  set_output_delay {*}$core_outside -min 0 $mesh_outputs

  # data sequencer, east edge
  set sequencer_inputs [get_ports -filter "direction == input" {fill_* cmd_*}]
  set sequencer_outputs [get_ports -filter "direction == output" {fill_* cmd_*}]
  set_input_delay {*}$core_outside -max 722 $sequencer_inputs
  set_input_delay {*}$core_outside -min 0 $sequencer_inputs
  set_output_delay {*}$core_outside -max 722 $sequencer_outputs
  set_output_delay {*}$core_outside -min 0 $sequencer_outputs

  # register port, half the reg_clk period
  set register_outside [at_mean_arrival reg_clk]
  set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
  set register_outputs [get_ports {reg_ack reg_rdata*}]
  set_input_delay {*}$register_outside -max 2000 $register_inputs
  set_input_delay {*}$register_outside -min 0 $register_inputs
  set_output_delay {*}$register_outside -max 2000 $register_outputs
  set_output_delay {*}$register_outside -min 0 $register_outputs

  # core reset and test ports
  set other_inputs [get_ports {rst_n scan_en scan_mode scan_in*}]
  set_input_delay {*}$core_outside -max 500 $other_inputs
  set_input_delay {*}$core_outside -min 0 $other_inputs
  set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
  set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

  # clk and reg_clk crossings
  # Each crossing is a two-flop synchronizer or data held still until a synchronized level qualifies it, so it gets a bound and no hold check.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # The two clocks are asynchronous, so a hold check between them has no meaning.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
} else {
  # all ports at half the shift period
  set inputs [all_inputs -no_clocks]
  set_input_delay {*}$core_outside -max 5000 $inputs
  set_input_delay {*}$core_outside -min 0 $inputs
  set_output_delay {*}$core_outside -max 5000 [all_outputs]
  set_output_delay {*}$core_outside -min 0 [all_outputs]
}
