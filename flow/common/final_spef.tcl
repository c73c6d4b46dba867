# ----------------------------------------------------------------------------
# final_spef.tcl  extracted timing at every corner
# ----------------------------------------------------------------------------
# POST_FINAL_REPORT_TCL of both levels. The stock report reads the SPEF once,
# which with several corners leaves the fast corner's hold a few ps off
# sign-off's, so the SPEF is read again for each corner before the summary.

source $::env(COMMON_FLOW)/stage_report.tcl
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report 6_final
