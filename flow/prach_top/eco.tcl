# ----------------------------------------------------------------------------
# eco.tcl  setup, slew and hold repair on the routed top
# ----------------------------------------------------------------------------
# Run through ORFS's `make run` in a build folder of its own that holds a
# copy of the routed 5_route.odb and 5_route.sdc; the result replaces that
# 5_route.odb, and `make do-finish do-gds` there gives the final database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(COMMON_FLOW)/stage_report.tcl

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# The final report's extraction, read once for each corner, so that the
# repair starts from the slack that the final report gave.
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(ECO_SPEF)
}
stage_report 5_eco_before

# ----------------------------------------------------------------------------
# Net shapes before the repair
# ----------------------------------------------------------------------------
# A net keeps its detailed wires only if no pin on it was added, removed,
# moved or resized.
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                          [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [eco_net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
check_placement -verbose

# Wires of every changed net
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed route of the touched nets, fillers, supplies
# ----------------------------------------------------------------------------
# Four router threads: with six, the router's 16 GB met the memory that
# sign-off and flat timing runs hold beside it, and the run was killed.
set_thread_count 4
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
stage_report 5_eco_after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
