# ----------------------------------------------------------------------------
# sdc_write.tcl  stand-alone SDC of one mode, from the timer
# ----------------------------------------------------------------------------
# Run through ORFS's `make run`. The project's SDC is read in one mode on the
# final database with all three corners loaded, so that at_mean_arrival
# picks the reference register nearest the mean at every corner, and
# write_sdc gives the constraints as the timer holds them.

source $::env(HANDOFF_MODE_FILE)
set corners {SS TT FF}
set kit     {SS WC TT TC FF BC}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env([dict get $kit $corner]_NLDM_LIB_FILES) $::env(HANDOFF_LIBS_$corner)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_ODB)

# The SDC picks its reference register from the extracted arrivals, and a
# load that it sets is timed only once the SPEF is read after it.
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Mode and its variables, as sign-off sets them
set ::SIGNOFF_MODE $mode_name
set ::env(SIGNOFF_MODE) $mode_name
dict for {name value} $mode_vars {
    set ::$name $value
    set ::env($name) $value
}

# With the tree built, the SDC propagates the clocks and counts port delays
# from the mean register arrival.
set ::clock_tree_built 1
foreach sdc $mode_sdc {
    read_sdc $sdc
}
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

write_sdc -no_timestamp -digits 3 $::env(HANDOFF_OUT)

# ----------------------------------------------------------------------------
# Figures for the read-back
# ----------------------------------------------------------------------------
source $::env(HANDOFF_SCRIPTS)/timing_figures.tcl
write_timing_figures $::env(HANDOFF_FIGURES) $corners
