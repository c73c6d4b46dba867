# ----------------------------------------------------------------------------
# eco.tcl  threshold-voltage swaps for setup on the routed top
# ----------------------------------------------------------------------------
# Run through ORFS's `make run` with RESULTS_DIR set to the ECO's folder
# inside the main flow's. It reads the main flow's final database and
# writes the chosen swaps, which eco_apply.tcl makes and writes as
# 6_1_fill.odb and 6_1_fill.sdc; `make do-6_report do-gds` there gives the
# final database, SPEF and GDS. The main flow's files stay as built.
#
# Only swaps between the R, L and SL flavours of a cell are made. Their
# layouts differ in the threshold implant alone, so no cell moves, no pin
# changes shape and every wire stays as routed. An ECO that inserted
# buffers on the top of c398db7 left 66 to 196 violations in the detailed
# router's incremental runs, against the wires of untouched nets, and each
# rerun cost about 40 minutes. Here the resizer takes back the setup that
# routing lost; eco_apply.tcl adds swaps of its own for hold, slew and
# output setup.

# load_design names its files from RESULTS_DIR, the main flow's folder above.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../6_final.odb ../6_final.sdc
source $::env(COMMON_FLOW)/stage_report.tcl
source $::env(TOP_FLOW)/eco_procs.tcl
eco_timing
stage_report 5_eco_before

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------
# The repair runs here only to choose the swaps. Its parasitic updates go
# through the global router, which destroyed the detailed wires of the 66
# nets on swapped cells, and without the router loaded the first swap
# crashed in GlobalRouter::addDirtyNet. eco_apply.tcl makes the chosen swaps
# on the routed database in a session of its own.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns 100 -skip_last_gasp -verbose

set swaps [open $::env(RESULTS_DIR)/5_eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco: repair added $name"
    }
    set old [dict get $before $name]
    set new [$inst getMaster]
    if {$old eq $new} {
        continue
    }
    if {[eco_master_shape $old] ne [eco_master_shape $new]} {
        error "eco: $name went from [$old getName] to [$new getName], whose layout differs"
    }
    puts $swaps [list $name [$new getName]]
    incr swapped
}
close $swaps
if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco: repair removed cells"
}
puts "eco: $swapped threshold-voltage swaps chosen"
