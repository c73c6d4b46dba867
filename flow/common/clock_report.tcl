# ----------------------------------------------------------------------------
# clock_report.tcl  clock balance and slack at one corner
# ----------------------------------------------------------------------------
# Run through ORFS's `make run` once for each corner (WC, TC or BC in
# CLOCK_CORNER), so that no other corner's latency mixes into the figures.
# CLOCK_BLOCK_LIBS names the Liberty of that corner's memories or hardened
# blocks. With CLOCK_SPEF the extracted parasitics are read, otherwise they
# are estimated from placement with the clock wires on M5.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(COMMON_FLOW)/stage_report.tcl

set corner $::env(CLOCK_CORNER)
set libs   [concat $::env(${corner}_NLDM_LIB_FILES) $::env(CLOCK_BLOCK_LIBS)]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::stage_scene_libs [dict create]
foreach scene [sta::scenes] {
    dict set ::stage_scene_libs $scene $libs
}

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

stage_report $::env(CLOCK_STEM)_$corner
