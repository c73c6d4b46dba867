# ----------------------------------------------------------------------------
# route_report.tcl  timing summary after global route
# ----------------------------------------------------------------------------
# POST_GLOBAL_ROUTE_TCL. Parasitics are the global route's estimate.

source $::env(COMMON_FLOW)/stage_report.tcl
estimate_parasitics -global_routing
stage_report 5_1_grt
