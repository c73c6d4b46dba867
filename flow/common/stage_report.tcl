# ----------------------------------------------------------------------------
# stage_report.tcl  slack, clock balance, slew and cells of a stage
# ----------------------------------------------------------------------------
# Sourced by the back-end hooks of both levels and by clock_report.tcl.
# ::stage_report STEM writes REPORTS_DIR/STEM_summary.txt and STEM_paths.rpt,
# laid out for the level that STAGE_LEVEL names (partition or top).

# Clock arrival procedures
# The SDC sources them; a stage that reads the SDC that ORFS wrote lacks them.
if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
}

proc ::stage_ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------------
# Liberty of each scene
# ----------------------------------------------------------------------------
# A session with CORNERS reads SLOW_LIB_FILES and so on for each scene; a
# session of one corner names its files in ::stage_scene_libs.
proc ::stage_libs {scene} {
    if {[info exists ::stage_scene_libs] && [dict exists $::stage_scene_libs $scene]} {
        return [dict get $::stage_scene_libs $scene]
    }
    set key [string toupper $scene]_LIB_FILES
    if {[info exists ::env($key)]} {
        return $::env($key)
    }
    return {}
}

# Late insertion delay of a rising edge at a block's clock pin, from the
# max_clock_tree_path arc of its own Liberty; empty where it has none.
proc ::stage_insertion {files cell pin} {
    foreach file $files {
        if {[file extension $file] eq ".gz"} {
            continue
        }
        set handle [open $file r]
        set text [read $handle]
        close $handle
        set start [string first "cell (\"$cell\")" $text]
        if {$start < 0} {
            set start [string first "cell(\"$cell\")" $text]
        }
        if {$start < 0} {
            continue
        }
        set start [string first "pin(\"$pin\")" $text $start]
        set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
        if {$start >= 0 && [regexp -start $start $pattern $text -> value]} {
            return [expr {$value * [sta::time_ui_sta 1.0]}]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Register sets
# ----------------------------------------------------------------------------
proc ::stage_instance_names {cells} {
    set names [dict create]
    foreach cell $cells {
        dict set names [get_full_name $cell] 1
    }
    return $names
}

# Registers behind the input ports and ahead of the output ports, leaving
# out ports that the functional and BIST modes hold by case analysis.
proc ::stage_port_registers {held} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni $held} {
            lappend inputs $port
        }
    }
    set cells [concat \
        [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
    return [stage_instance_names $cells]
}

# Registers that launch into a hardened block's inputs or capture its
# outputs, with the block's clock pins left out.
proc ::stage_boundary_registers {} {
    set inputs  {}
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[sta::is_clock $pin]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $pin
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs $pin
            }
        }
    }
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
    }
    return [stage_instance_names $cells]
}

# Least and greatest arrival against the mean at one corner, of the
# registers whose instance is in names: {count low high low_pin high_pin}.
proc ::stage_offsets {registers names corner mean} {
    set count 0
    set low  ""
    set high ""
    set low_pin  ""
    set high_pin ""
    dict for {pin corners} $registers {
        if {![dict exists $names [get_full_name [$pin instance]]] || ![dict exists $corners $corner]} {
            continue
        }
        set offset [expr {[dict get $corners $corner] - $mean}]
        incr count
        if {$low eq "" || $offset < $low} {
            set low $offset
            set low_pin [get_full_name $pin]
        }
        if {$high eq "" || $offset > $high} {
            set high $offset
            set high_pin [get_full_name $pin]
        }
    }
    return [list $count $low $high $low_pin $high_pin]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Every pin on a net of the clock tree: the tree's cells and the sinks.
proc ::stage_clock_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# Worst over the loaded corners, so a session with one corner gives its own.
proc ::stage_clock_slew {pins} {
    set worst 0.0
    set where ""
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            set slew [$vertex slew $transition max]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    return [list $worst $where]
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Partition: latency of clk at the registers, and the arrival range at the
# memories' clock pins, one line a corner.
proc ::stage_latency {out block registers means} {
    set low {}
    set high {}
    dict for {pin corners} $registers {
        dict for {corner time} $corners {
            if {![dict exists $low $corner] || $time < [dict get $low $corner]} {
                dict set low $corner $time
            }
            if {![dict exists $high $corner] || $time > [dict get $high $corner]} {
                dict set high $corner $time
            }
        }
    }
    puts $out ""
    puts $out [format "%-24s %10s %10s %10s %10s %10s" corner latency_min latency_mean latency_max macro_min macro_max]
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[$iterm isInputSignal] && [sta::is_clock $pin]} {
                lappend macro_pins $pin
            }
        }
    }
    dict for {corner mean} $means {
        set macro_low  ""
        set macro_high ""
        foreach pin $macro_pins {
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $found clk $corner]} {
                continue
            }
            set time [dict get $found clk $corner]
            if {$macro_low eq "" || $time < $macro_low} {
                set macro_low $time
            }
            if {$macro_high eq "" || $time > $macro_high} {
                set macro_high $time
            }
        }
        puts $out [format "%-24s %10s %10s %10s %10s %10s" $corner \
            [stage_ps [dict get $low $corner]] [stage_ps $mean] [stage_ps [dict get $high $corner]] \
            [expr {$macro_low eq "" ? "-" : [stage_ps $macro_low]}] \
            [expr {$macro_high eq "" ? "-" : [stage_ps $macro_high]}]]
    }
}

# Top: arrival of every clock at its registers, the port and boundary
# registers against the window around the clk mean, and each hardened
# block's clock pin with its insertion delay. STAGE_HELD_PORTS names the
# ports that are constant in the functional and BIST modes.
proc ::stage_balance {out block registers means} {
    set held   [expr {[info exists ::env(STAGE_HELD_PORTS)] ? $::env(STAGE_HELD_PORTS) : {scan_en test_mode}}]
    set period [sta::time_sta_ui [[sta::find_clock clk] period]]
    set window [expr {max(0.05 * $period, 30.0) * 1e-12}]

    # Register arrival of every clock
    puts $out ""
    puts $out [format "%-24s %-10s %8s %10s %10s %10s %10s" corner clock registers min_ps mean_ps max_ps spread_ps]
    set clock_means [dict create]
    foreach clock [sta::all_clocks] {
        lassign [::clock_arrival::measure [get_full_name $clock]] clock_name clock_registers clock_corner_means
        dict for {corner mean} $clock_corner_means {
            set times {}
            dict for {pin corners} $clock_registers {
                if {[dict exists $corners $corner]} {
                    lappend times [dict get $corners $corner]
                }
            }
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            dict set clock_means $clock_name $corner $mean
            puts $out [format "%-24s %-10s %8d %10s %10s %10s %10s" $corner $clock_name [llength $times] \
                [stage_ps $low] [stage_ps $mean] [stage_ps $high] [stage_ps [expr {$high - $low}]]]
        }
    }

    # Port and boundary registers against the mean of clk
    set sets [list port [stage_port_registers $held] boundary [stage_boundary_registers]]
    puts $out ""
    puts $out [format "window around the clk mean %s ps (5%% of %.0f ps, at least 30 ps)" [stage_ps $window] $period]
    puts $out [format "%-24s %-10s %8s %10s %10s %8s  %s" corner registers count low_ps high_ps verdict worst]
    dict for {corner mean} $means {
        foreach {kind names} $sets {
            lassign [stage_offsets $registers $names $corner $mean] count low high low_pin high_pin
            if {!$count} {
                puts $out [format "%-24s %-10s %8d" $corner $kind 0]
                continue
            }
            set worst [expr {abs($low) > abs($high) ? $low_pin : $high_pin}]
            set verdict [expr {max(abs($low), abs($high)) <= $window ? "within" : "OUTSIDE"}]
            puts $out [format "%-24s %-10s %8d %10s %10s %8s  %s" $corner $kind $count \
                [stage_ps $low] [stage_ps $high] $verdict $worst]
        }
    }

    # Hardened blocks and memories: each clock pin's arrival, and for a
    # block with a clock tree inside, arrival plus its insertion delay
    # against the mean of the registers that its own clock reaches.
    puts $out ""
    puts $out [format "%-24s %-28s %-9s %10s %12s %12s %10s %8s" \
        corner clock_pin clock arrival_ps insertion_ps internal_ps offset_ps verdict]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set mterm [[$iterm getMTerm] getName]
            set pin [get_pins [$inst getName]/$mterm]
            if {![sta::is_clock $pin]} {
                continue
            }
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            dict for {clock corners} $found {
                dict for {corner arrival} $corners {
                    set insertion [stage_insertion [stage_libs $corner] [[$inst getMaster] getName] $mterm]
                    if {$insertion eq "" || ![dict exists $clock_means $clock $corner]} {
                        puts $out [format "%-24s %-28s %-9s %10s" $corner [get_full_name $pin] $clock [stage_ps $arrival]]
                        continue
                    }
                    set internal [expr {$arrival + $insertion}]
                    set offset [expr {$internal - [dict get $clock_means $clock $corner]}]
                    puts $out [format "%-24s %-28s %-9s %10s %12s %12s %10s %8s" $corner [get_full_name $pin] \
                        $clock [stage_ps $arrival] [stage_ps $insertion] [stage_ps $internal] [stage_ps $offset] \
                        [expr {abs($offset) <= $window ? "within" : "OUTSIDE"}]]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# The partition's summary keeps its own layout: narrower total columns in
# the slack table, latency and memory pins in place of the balance tables,
# and one slew line over the whole tree.
proc ::stage_report {stem} {
    set level [expr {[info exists ::env(STAGE_LEVEL)] ? $::env(STAGE_LEVEL) : ""}]
    if {$level ni {partition top}} {
        error "stage_report: STAGE_LEVEL is partition or top, not '$level'"
    }
    set out   [open $::env(REPORTS_DIR)/${stem}_summary.txt w]
    set block [ord::get_db_block]

    # Slack by corner
    if {$level eq "partition"} {
        set slack_format "%-24s %10s %10s %10s %10s"
        set setup_total  tns_ps
    } else {
        set slack_format "%-24s %10s %12s %10s %12s"
        set setup_total  setup_tns_ps
    }
    puts $out [format $slack_format corner setup_ps $setup_total hold_ps hold_tns_ps]
    foreach scene [sta::scenes] {
        set object [sta::find_scene $scene]
        puts $out [format $slack_format $scene \
            [stage_ps [sta::worst_slack_scene $scene max]] \
            [stage_ps [sta::total_negative_slack_scene_cmd $object max]] \
            [stage_ps [sta::worst_slack_scene $scene min]] \
            [stage_ps [sta::total_negative_slack_scene_cmd $object min]]]
    }

    # Clock arrival
    lassign [::clock_arrival::measure clk] name registers means
    if {$level eq "partition"} {
        stage_latency $out $block $registers $means
    } else {
        stage_balance $out $block $registers $means
    }

    # Clock slew, over the whole tree and at the registers' clock pins,
    # which sign-off limits
    set clock_pins [stage_clock_pins]
    puts $out ""
    lassign [stage_clock_slew $clock_pins] worst where
    if {$level eq "partition"} {
        puts $out [format "clock_slew_ps %s  worst of %s at %s, %d clock pins" \
            [stage_ps $worst] [join [sta::scenes] " "] $where [llength $clock_pins]]
    } else {
        set register_pins [sta::all_registers -clock_pins]
        puts $out [format "clock_slew_ps %s  worst of %s at %s, %d clock tree pins" \
            [stage_ps $worst] [join [sta::scenes] " "] $where [llength $clock_pins]]
        lassign [stage_clock_slew $register_pins] worst where
        puts $out [format "register_clock_slew_ps %s  worst of %s at %s, %d register clock pins" \
            [stage_ps $worst] [join [sta::scenes] " "] $where [llength $register_pins]]
    }

    # Cells
    set cells 0
    set area 0.0
    set slvt 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        if {[string match {BUF*} [$master getName]]} {
            incr buffers
        }
    }
    puts $out ""
    puts $out [format "cells %d  cell_area_um2 %.1f  slvt_pct %.1f  buffers %d" \
        $cells $area [expr {100.0 * $slvt / max($cells, 1)}] $buffers]
    close $out

    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        > $::env(REPORTS_DIR)/${stem}_paths.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
        >> $::env(REPORTS_DIR)/${stem}_paths.rpt
    puts [exec cat $::env(REPORTS_DIR)/${stem}_summary.txt]
}
