# ----------------------------------------------------------------------------
# eco.tcl  slew, setup and hold repair on the routed top
# ----------------------------------------------------------------------------
# Run through ORFS's `make run` with RESULTS_DIR set to the ECO's folder
# inside the main flow's. It reads the main flow's final database and writes
# 6_1_fill.odb and 6_1_fill.sdc, from which `make do-6_report do-gds` there
# gives the final database, SPEF and GDS. The main flow's files stay as built.

# load_design names its files from RESULTS_DIR, the main flow's folder above.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../6_final.odb ../6_final.sdc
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
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new and resized cells may move: every other cell is locked through
# the legalization and placed again after it.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper

source $::env(TOP_FLOW)/clamp_cells.tcl

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name] &&
        [dict get $before_cells $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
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
if {$touched > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
        -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
stage_report 5_eco_after
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
