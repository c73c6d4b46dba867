# ----------------------------------------------------------------------------
# probe_shift.tcl  scan_en paths of a stage in the shift mode
# ----------------------------------------------------------------------------
# Run through ORFS's `make run` by `make probe-shift-top`. The stage's own
# SDC is the flow mode's, whose scan_en multicycle would stay in force under
# a second read, so the database is read with no SDC and the shift mode's
# constraints alone are read onto it. Nothing is written back.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PROBE_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::SIGNOFF_MODE     shift
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Parasitics from a global route after it, from placement before
if {[string match 5_* $::env(PROBE_STAGE)]} {
    source $::env(TOP_FLOW)/grt_layers.tcl
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Partition pins, then the top's own scan enables
set partition_pins [get_pins u_corr*/scan_en]
report_checks -from [get_ports scan_en] -to $partition_pins -path_delay max \
    -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -from [get_ports scan_en] -to $partition_pins -path_delay min \
    -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 8 \
    -endpoint_path_count 1 -format end
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 8 \
    -endpoint_path_count 1 -format end
report_checks -from [get_ports scan_en] -to $partition_pins -path_delay max -fields {slew cap fanout}
