# ----------------------------------------------------------------------------
# grt_repair.tcl  repair on global route, then the stage summary
# ----------------------------------------------------------------------------
# POST_GLOBAL_ROUTE_TCL, with SKIP_INCREMENTAL_REPAIR = 1. The stock repair
# legalizes with the placer's default reach of 100 rows, and a buffer that
# repair drops on a wire over a partition or a channel lies further than
# that from the spine's rows, so the same steps run here with the top's
# reach.

source $::env(COMMON_FLOW)/stage_report.tcl

# One repair on the estimate, legalized and routed again
proc grt_repair_step {repair congestion_report} {
    estimate_parasitics -global_routing
    $repair
    global_route -start_incremental
    detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/$congestion_report.rpt
}

# Slew, capacitance and fanout
grt_repair_step repair_design_helper congestion_post_repair_design

# Setup and hold
# With grt_rc.tcl the estimate still reads the worst setup endpoints up to
# 19 ps better than extraction (90th percentile), so repair here keeps 25 ps
# of slack.
set ::env(SETUP_SLACK_MARGIN) 25
grt_repair_step repair_timing_helper congestion_post_repair_timing

# Slew and capacitance, second pass
# Timing repair and its incremental routes come after the first pass and
# leave nets over its margin: on the top of 9de404e 53 of them at the end of
# this stage, _48838_/A at 287.8 ps against the 256 ps target, which came
# out at 321.9 ps once extracted. A second pass buffers them before the
# detailed router sees the nets.
grt_repair_step repair_design_helper congestion_post_repair_slew

# Isolation cells
source $::env(TOP_FLOW)/clamp_cells.tcl

# Supplies of the new cells
global_connect
check_placement -verbose
estimate_parasitics -global_routing
stage_report 5_1_grt
