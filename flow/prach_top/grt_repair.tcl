# ----------------------------------------------------------------------------
# grt_repair.tcl  repair on global route, then the stage summary
# ----------------------------------------------------------------------------
# POST_GLOBAL_ROUTE_TCL, with SKIP_INCREMENTAL_REPAIR = 1. The stock repair
# legalizes with the placer's default reach of 100 rows, and a buffer that
# repair drops on a wire over a partition or a channel lies further than
# that from the spine's rows, so the same steps run here with the top's
# reach.

source $::env(COMMON_FLOW)/stage_report.tcl

# Slew, capacitance and fanout
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup and hold
# With grt_rc.tcl the estimate still reads the worst setup endpoints up to
# 19 ps better than extraction (90th percentile), so repair here keeps 25 ps
# of slack.
set ::env(SETUP_SLACK_MARGIN) 25
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Isolation cells
source $::env(TOP_FLOW)/clamp_cells.tcl

# Supplies of the new cells
global_connect
check_placement -verbose
estimate_parasitics -global_routing
stage_report 5_1_grt
