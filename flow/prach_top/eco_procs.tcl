# ----------------------------------------------------------------------------
# eco_procs.tcl  timing setup and swaps shared by the ECO
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Timing on the extraction
# ----------------------------------------------------------------------------
# The ECO times the extraction itself, so the flow's extra hold margin at the
# data inputs (::input_hold_margin in the SDC) is taken off, and port budgets
# count from the built tree. The wires do not change, so the final report's
# extraction, read once for each corner, stays exact through the swaps.
proc eco_timing {} {
    set ::input_hold_margin 0.0
    set ::clock_tree_built  1
    read_sdc $::env(STAGE_SDC)
    set_propagated_clock [all_clocks]
    foreach corner [sta::scenes] {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

# ----------------------------------------------------------------------------
# Threshold-voltage flavours
# ----------------------------------------------------------------------------
# Layout of a master: its size and every pin shape.
proc eco_master_shape {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [list [$mterm getName] [[$box getTechLayer] getName] \
                                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shape
}

# The same cell one flavour slower (step -1) or faster (step 1), or NULL.
proc eco_flavour {inst step} {
    set flavours {R L SL}
    if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} {
        return NULL
    }
    set index [expr {[lsearch $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return NULL
    }
    return [[ord::get_db] findMaster $stem[lindex $flavours $index]]
}

# Swap, then keep the swap only if the check script, run in the caller,
# returns true. A swap between masters whose layouts differ is an error.
proc eco_try_swap {inst master check} {
    set old [$inst getMaster]
    if {[eco_master_shape $old] ne [eco_master_shape $master]} {
        error "eco: [$inst getName] from [$old getName] to [$master getName] changes its layout"
    }
    $inst swapMaster $master
    if {[uplevel 1 $check]} {
        return 1
    }
    $inst swapMaster $old
    return 0
}
