# Setup repair after detailed placement, slow and fast corners loaded, then the placed report

estimate_parasitics -placement

# Bounded, so that a path that placement cannot mend does not hold the run.
repair_timing -setup -repair_tns 100 -skip_last_gasp -max_iterations 1000 -max_utilization 70
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(LLC_FLOW_DIR)/report_placed.tcl
