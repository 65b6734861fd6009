# Figures after global routing and its repair

set ::llc_stage grt
source $::env(LLC_FLOW_DIR)/report_clocked.tcl
