# ----------------------------------------------------------------------------
# final_spef.tcl  extracted timing of the top at every corner
# ----------------------------------------------------------------------------

# The stock report reads the SPEF once, which with several corners leaves
# the fast corner's hold a few ps off sign-off's, so each corner reads it
# again before the summary.
source $::env(COMMON_FLOW)/stage_report.tcl
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report 6_final
