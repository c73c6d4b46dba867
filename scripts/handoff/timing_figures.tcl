# ----------------------------------------------------------------------------
# timing_figures.tcl  clocks and endpoint slack of a session
# ----------------------------------------------------------------------------
# Sourced by sdc_write.tcl and sdc_check.tcl, so that the session that
# writes a mode's SDC and the session that reads it back give the same
# figures by the same commands.

proc write_timing_figures {path corners} {
    set figures [open $path w]

    # Clocks
    foreach clock [all_clocks] {
        puts $figures [format "clock  %-12s %12.3f %s" [get_property $clock name] \
                           [get_property $clock period] [get_property $clock is_propagated]]
    }

    # Worst and total negative slack
    foreach corner $corners {
        foreach side {max min} {
            puts $figures [format "corner %-12s %12.3f %14.3f" $corner/$side \
                               [sta::worst_slack -corner $corner -$side] \
                               [sta::total_negative_slack -corner $corner -$side]]
        }
    }

    # Every endpoint counts, so that a lost exception or delay shows even
    # where it does not set the worst path.
    set endpoints [concat [all_registers -data_pins] [all_outputs]]
    foreach side {max min} {
        set count 0
        set sum   0.0
        foreach pin $endpoints {
            set slack [get_property $pin slack_$side]
            if {[string is double -strict $slack] && abs($slack) < 1e9} {
                incr count
                set sum [expr {$sum + $slack}]
            }
        }
        puts $figures [format "sum    %-12s %12d %14.3f" $side $count $sum]
    }
    close $figures
}
