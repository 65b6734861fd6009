# Figures on the routed, extracted design

# The stock report reads the SPEF once, which leaves the fast corner's hold a few ps off. Each corner reads it.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::llc_stage final
source $::env(LLC_FLOW_DIR)/report_clocked.tcl
