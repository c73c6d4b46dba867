# ----------------------------------------------------------------------------
# cts_repair.tcl  port buffers and timing repair on the top's tree
# ----------------------------------------------------------------------------
# POST_CTS_TCL, with SKIP_CTS_REPAIR_TIMING = 1.

source $::env(COMMON_FLOW)/stage_report.tcl

# Ports
source $::env(COMMON_FLOW)/port_buffers.tcl
source $::env(TOP_FLOW)/port_anchor.tcl
source $::env(TOP_FLOW)/port_drivers.tcl

# Partition clock chains and root delays
source $::env(TOP_FLOW)/clock_balance.tcl
source $::env(TOP_FLOW)/clock_early.tcl
global_connect
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------
# The SDC counts port delays from the mean register arrival once the tree
# exists.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement
stage_report 4_1_cts_built

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
source $::env(TOP_FLOW)/clamp_cells.tcl
check_placement -verbose
global_connect
estimate_parasitics -placement
stage_report 4_cts
