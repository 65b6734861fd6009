# Before the tree: clock wire model, SRAM and test-mux clock pins taken off the clock net, tree settings

# The platform estimates clock wires at 51 ohm/um, which is no routed layer. The tree runs on M5 and above.
set_wire_rc -clock -layer M5

# SRAM clock pins and the test clock mux's clk input leave the clk net for the build. Left on it, the tree builder
# gives the SRAMs their own macro tree, clocked well ahead of the flops, and buffers the mux input as a sink that
# functional mode never times. cts_repair.tcl hangs each pin back on the register tree at a chosen arrival.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::llc_detached_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getName] eq "u_reg_clock_mux.u_cell"} {
    lappend ::llc_detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::llc_detached_clock_pins {
  lassign $pin inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
utl::info FLW 940 "[llength $::llc_detached_clock_pins] SRAM and test-mux clock pins taken off clk"

# The spare flops leave clk too, and cts_repair.tcl clocks each one from the built tree through a buffer of its own.
# As sinks of the build in run s1 they reshaped the register tree: slack after the tree fell from +55.8 to +21.7 ps
# at SS, a west port register came 30.1 ps from the mean arrival, and a working register saw 70 ps of clock slew at
# SS in the placement estimate.
set ::llc_spare_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    lappend ::llc_spare_clock_pins [[$iterm getInst] getName]
  }
}
foreach inst_name $::llc_spare_clock_pins {
  [[$block findInst $inst_name] findITerm CLK] disconnect
}
utl::info FLW 926 "[llength $::llc_spare_clock_pins] spare flop clock pins taken off clk"

source $::env(LLC_FLOW_DIR)/row_padding.tcl

# tree settings
# Leaf clusters of 16 sinks within 20 um keep the flops' clock slew under 60 ps at TT with a BUFx4 or larger
# driver.
set ::env(CTS_ARGS) [list \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -repair_clock_nets]
