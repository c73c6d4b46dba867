# ----------------------------------------------------------------------------
# summary.tcl  flat timing figures of every mode and corner
# ----------------------------------------------------------------------------

lassign $argv directory
set runs [lrange $argv 1 end]

set columns {
    setup_wns_ps                                 setup_wns
    setup_tns_ps                                 setup_tns
    hold_wns_ps                                  hold_wns
    hold_tns_ps                                  hold_tns
    setup_violations                             setup_ends
    hold_violations                              hold_ends
    unannotated                                  unannotated
    partially_annotated                          partial
    top_to_partition_setup_wns_ps                in_setup
    top_to_partition_hold_wns_ps                 in_hold
    partition_to_top_setup_wns_ps                out_setup
    partition_to_top_hold_wns_ps                 out_hold
    partition_to_partition_setup_wns_ps          hop_setup
    partition_to_partition_hold_wns_ps           hop_hold
    clk_top_port_registers_offset_ps             clk_port
    clk_top_boundary_registers_offset_ps         clk_edge
    clk_partition_port_registers_offset_ps       corr_port
    axil_clk_top_port_registers_offset_ps        axil_port
    session_seconds                              seconds
    result                                       result
}

set header [format "%-14s" run]
dict for {key label} $columns {
    append header [format " %11s" $label]
}
set lines [list $header]
set failed 0
foreach run $runs {
    set row [format "%-14s" $run]
    set found {}
    set file [file join $directory $run.fig]
    if {[file readable $file]} {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[llength $line] >= 2} {
                dict set found [lindex $line 0] [lindex $line 1]
            }
        }
        close $channel
    }
    if {![dict exists $found result]} {
        dict set found result MISSING
    }
    if {[dict get $found result] ne "PASS"} {
        incr failed
    }
    dict for {key label} $columns {
        append row [format " %11s" [expr {[dict exists $found $key] ? [dict get $found $key] : "-"}]]
    }
    lappend lines $row
}

lappend lines ""
lappend lines "Slack and offsets in ps. setup_ends and hold_ends count the violating endpoints, unannotated and"
lappend lines "partial the drivers with loads whose nets the SPEF leaves out or covers in part."
lappend lines "in starts at a top register or port and enters a partition, out leaves a partition and ends at a"
lappend lines "top register or port, and hop leaves one partition and ends in another."
lappend lines "clk_port, clk_edge and corr_port are the largest clock arrival offsets from the top's mean register"
lappend lines "arrival at the top's port registers, the top's boundary registers and the partitions' port registers."
lappend lines "[expr {[llength $runs] - $failed}] of [llength $runs] runs pass."

set channel [open [file join $directory summary.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
