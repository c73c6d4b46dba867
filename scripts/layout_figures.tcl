# ----------------------------------------------------------------------------
# layout_figures.tcl  cell, outline and clock figures of a final layout
# ----------------------------------------------------------------------------
# The clock figures of each corner come from an openroad session of their
# own, so that no other corner's latency mixes into them.

set level       $::env(FIGURES_LEVEL)
set part        $::env(FIGURES_PART)
set corner_name [dict get {layout layout WC SS TC TT BC FF} $part]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# A limit is {<= bound}, {>= bound} or {within bound}, the last on the
# magnitude. A figure without a limit is only reported. A figure without a
# value fails, and so does a section without figures.
set report        [open $::env(FIGURES_REPORT) w]
set failures      0
set section_title ""
set section_size  0
set row_format    "%-36s %16s %12s %14s  %s"

proc section {title} {
    global report failures section_title section_size row_format
    if {$section_title ne "" && $section_size == 0} {
        puts $report "FAIL  no figures in $section_title"
        incr failures
    }
    set section_title $title
    set section_size  0
    if {$title ne ""} {
        puts $report "\n$title"
        puts $report [format $row_format figure value plan limit verdict]
    }
}

proc figure {name value {plan -} {limit -}} {
    global report failures section_size row_format
    incr section_size
    set verdict -
    if {$value eq ""} {
        set value   none
        set verdict FAIL
    } elseif {$limit ne "-"} {
        lassign $limit relation bound
        switch -- $relation {
            <=     { set good [expr {$value <= $bound}] }
            >=     { set good [expr {$value >= $bound}] }
            within { set good [expr {abs($value) <= $bound}] }
        }
        set verdict [expr {$good ? "pass" : "FAIL"}]
    }
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts $report [format $row_format $name $value $plan [join $limit " "] $verdict]
}

proc finish {} {
    global report failures level part
    section ""
    close $report
    if {$failures} {
        error "layout_figures.tcl: $failures failing figures in $level $part, see $::env(FIGURES_REPORT)"
    }
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

puts $report "Layout figures of $level, [file tail $::env(FIGURES_ODB)], part $corner_name"

# ----------------------------------------------------------------------------
# Layout part: cells, utilization and outline
# ----------------------------------------------------------------------------
if {$part eq "layout"} {
    read_db $::env(FIGURES_ODB)
    set block  [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]

    # Fill and decap (CORE SPACER) count nowhere, taps in utilization only.
    set cells      0
    set cell_area  0.0
    set slvt       0
    set slvt_area  0.0
    set tap_area   0.0
    set macro_area 0.0
    set macros     {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
        if {[$master isBlock]} {
            lappend macros $inst
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        switch -- [$master getType] {
            CORE_SPACER  { continue }
            CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] ; continue }
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
            set slvt_area [expr {$slvt_area + $area}]
        }
    }

    section "Threshold voltage"
    set slvt_limit {<= 25.0}
    if {$cells} {
        figure standard_cells             $cells
        figure slvt_cells                 $slvt
        figure slvt_count_pct             [format %.2f [expr {100.0 * $slvt / $cells}]] - $slvt_limit
        figure standard_cell_area_um2     [format %.1f $cell_area]
        figure slvt_area_pct              [format %.2f [expr {100.0 * $slvt_area / $cell_area}]] - $slvt_limit
    }

    # Utilization as sign-off counts it: cells, taps and macros over the core.
    section "Utilization"
    set core      [$block getCoreArea]
    set die       [$block getDieArea]
    set core_width    [expr {[$core dx] / $micron}]
    set core_height    [expr {[$core dy] / $micron}]
    set used_area [expr {$cell_area + $tap_area + $macro_area}]
    set target    0.53
    figure core_um           [format "%.3fx%.3f" $core_width $core_height]
    figure die_um            [format "%.3fx%.3f" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]
    figure macro_area_um2    [format %.1f $macro_area]
    figure tap_area_um2      [format %.1f $tap_area]
    if {$cells} {
        figure core_utilization_pct [format %.2f [expr {100.0 * $used_area / ($core_width * $core_height)}]] \
            [expr {$level eq "prach_corr" ? "53.00" : "-"}]
    }

    # The outline that the 53% target would give, at the core's own aspect
    # ratio and with the same margins to the die edge.
    if {$level eq "prach_corr" && $cells} {
        set area_53 [expr {$used_area / $target}]
        set width   [expr {sqrt($area_53 * $core_width / $core_height)}]
        set height  [expr {$area_53 / $width}]
        set margin_x [expr {([$die dx] - [$core dx]) / $micron}]
        set margin_y [expr {([$die dy] - [$core dy]) / $micron}]
        figure core_at_53pct_um [format "%.2fx%.2f" $width $height]
        figure die_at_53pct_um  [format "%.2fx%.2f" [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
    }

    # The top's rows lie only in the spine, so its cells are judged over the
    # rows, and the 53% target becomes a spine height.
    if {$level eq "prach_top" && $cells} {
        set row_area  0.0
        set row_width 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_area  [expr {$row_area + [$box dx] * double([$box dy]) / $micron / $micron}]
            set row_width [expr {max($row_width, [$box dx] / $micron)}]
        }
        figure row_area_um2             [format %.1f $row_area]
        figure row_utilization_pct      [format %.2f [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
        figure rows_height_at_53pct_um  [format %.2f [expr {($cell_area + $tap_area) / $target / $row_width}]]
    }

    # ------------------------------------------------------------------------
    # Channels and spine of the top
    # ------------------------------------------------------------------------
    if {$level eq "prach_top"} {
        source $::env(FIGURES_FLOW_TOP)/outline.tcl
        outline_compute $::env(CORR_LEF)

        # Partitions by row (lower row first), each row west to east.
        set placed {}
        foreach inst $macros {
            set box [$inst getBBox]
            lappend placed [list [$box yMin] [$box xMin] $inst]
        }
        set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
        set rows [dict create]
        foreach entry $placed {
            dict lappend rows [lindex $entry 0] [lindex $entry 2]
        }

        section "Channels and spine"
        figure partitions [llength $macros] 8 {>= 8}
        dict for {y members} $rows {
            set members [lsort -command {apply {{a b} {
                expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
            foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
                set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $micron}]
                figure channel_[$west getName]_[$east getName]_um [format %.3f $gap] \
                    [format %.3f $fp(channel)] [list <= $fp(channel_max)]
            }
        }

        # The spine must hold about 490 horizontal wires, 28.5 um at half the
        # M4 and M6 tracks.
        if {[dict size $rows] == 2} {
            lassign [dict keys $rows] lower upper
            set spine_low  [[[lindex [dict get $rows $lower] 0] getBBox] yMax]
            set spine_high [[[lindex [dict get $rows $upper] 0] getBBox] yMin]
            figure spine_um        [format %.3f [expr {($spine_high - $spine_low) / $micron}]] \
                [format %.3f $fp(spine_height)] {>= 28.5}
            figure spine_low_y_um  [format %.3f [expr {$spine_low / $micron}]]  [format %.3f $fp(spine_low)]
            figure spine_high_y_um [format %.3f [expr {$spine_high / $micron}]] [format %.3f $fp(spine_high)]
        } else {
            figure partition_rows [dict size $rows] 2 {>= 2}
            figure spine_um ""
        }
    }
    finish
    exit
}

# ----------------------------------------------------------------------------
# Clock part at one corner
# ----------------------------------------------------------------------------
# The register sets and the view's insertion delay come from the back-end
# stage report, so that these figures and the stage summaries agree.
source $::env(COMMON_FLOW)/stage_report.tcl

set libraries $::env(${part}_NLDM_LIB_FILES)
if {$level eq "prach_corr"} {
    lappend libraries {*}$::env(ADDITIONAL_LIBS)
} else {
    set view_lib $::env(FIGURES_CORR_VIEWS)/prach_corr_[dict get {WC slow TC typ BC fast} $part].lib
    lappend libraries $view_lib
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]

# The functional mode, with the tree built, so that the SDC's port delays
# count from the mean arrival as at sign-off.
set ::clock_tree_built 1
set ::SIGNOFF_MODE     func
read_sdc $::env(FIGURES_SDC)

# An empty FIGURES_SPEF takes the placement estimate, for a database that has
# no extraction yet, and the report says so.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
    read_spef $::env(FIGURES_SPEF)
    set parasitics [file tail $::env(FIGURES_SPEF)]
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts $report "Parasitics: $parasitics, mode func"

# Register latencies of one clock: {registers mean}, registers as
# {clock_pin {default seconds}}. The measure is the one at_mean_arrival uses,
# midway between early and late, macros and clock gates left out.
proc clock_latencies {clock} {
    lassign [::clock_arrival::measure $clock] name registers means
    set mean [expr {[dict exists $means default] ? [dict get $means default] : ""}]
    return [list $registers $mean]
}

lassign [clock_latencies clk] registers mean
set times [lmap {pin corners} $registers {dict get $corners default}]

section "Clock clk at $corner_name"
figure registers [llength $times] - {>= 1}
if {$mean eq ""} {
    figure register_latency_mean_ps ""
    finish
}
figure register_latency_mean_ps [ps $mean]
figure register_latency_min_ps  [ps [tcl::mathfunc::min {*}$times]]
figure register_latency_max_ps  [ps [tcl::mathfunc::max {*}$times]]
figure register_spread_ps       [ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]

# OpenSTA's worst skew over launch and capture pairs, in the session's ps.
# It counts memory and partition clock pins too, and the top reaches the
# partition pins early on purpose, so the spread above is the register skew.
figure path_skew_setup_ps [format %.1f [worst_clock_skew -setup]]
figure path_skew_hold_ps  [format %.1f [expr {abs([worst_clock_skew -hold])}]]

# Register groups against the mean of their clock: count, least and greatest
# offset, and the worst magnitude, with a limit on the last.
proc offset_figures {group registers names mean limit} {
    lassign [::stage_offsets $registers $names default $mean] count low high low_pin high_pin
    figure ${group}_registers $count - {>= 1}
    if {!$count} {
        return {}
    }
    figure ${group}_offset_min_ps   [ps $low]
    figure ${group}_offset_max_ps   [ps $high]
    figure ${group}_offset_worst_ps [ps [expr {max(abs($low), abs($high))}]] - $limit
    return [list $low $high]
}

# The func mode read here holds scan_en and test_mode by case analysis, so
# they carry no timed path.
set held_ports {scan_en test_mode}

# ----------------------------------------------------------------------------
# Partition: memories and port registers
# ----------------------------------------------------------------------------
# The top reads the port registers' range from this report to place the
# partition's registers against its own mean.
if {$level eq "prach_corr"} {
    set memory_times {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins [$inst getName]/*] {
            if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
                continue
            }
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {[dict exists $found clk default]} {
                lappend memory_times [dict get $found clk default]
            }
        }
    }
    figure memory_clock_pins [llength $memory_times] - {>= 1}
    if {[llength $memory_times]} {
        figure memory_latency_min_ps [ps [tcl::mathfunc::min {*}$memory_times]]
        figure memory_latency_max_ps [ps [tcl::mathfunc::max {*}$memory_times]]
    }

    section "Port registers at $corner_name"
    set range [offset_figures port $registers [::stage_port_registers $held_ports] $mean -]
    if {[llength $range]} {
        lassign $range low high
        figure port_register_latency_min_ps [ps [expr {$mean + $low}]]
        figure port_register_latency_max_ps [ps [expr {$mean + $high}]]
    }
    finish
    exit
}

# ----------------------------------------------------------------------------
# Top: AXI4-Lite clock
# ----------------------------------------------------------------------------
# axil_clk is balanced to clk at the registers, since the paths between the
# two clocks are timed as synchronous paths.
lassign [clock_latencies axil_clk] axil_registers axil_mean
figure axil_registers [dict size $axil_registers] - {>= 1}
if {$axil_mean ne ""} {
    figure axil_latency_mean_ps [ps $axil_mean]
    figure axil_to_clk_mean_ps  [ps [expr {$axil_mean - $mean}]]
}

# ----------------------------------------------------------------------------
# Top: port and boundary registers
# ----------------------------------------------------------------------------
# DR-07 window: every boundary and port register within 47 ps (5% of the
# period) of the mean arrival of its clock.
set window {within 47.0}
set ports  [::stage_port_registers $held_ports]

section "Port registers at $corner_name"
offset_figures port_clk $registers $ports $mean $window
if {$axil_mean ne ""} {
    offset_figures port_axil_clk $axil_registers $ports $axil_mean $window
}

section "Boundary registers at $corner_name"
offset_figures boundary $registers [::stage_boundary_registers] $mean $window

# ----------------------------------------------------------------------------
# Top: partition clock pins against the mean
# ----------------------------------------------------------------------------
# The partition's own figures at this corner: its registers' mean insertion
# delay and its port registers' range.
proc corr_figure {name} {
    set handle [open $::env(FIGURES_CORR_CLOCK) r]
    set text [read $handle]
    close $handle
    if {![regexp -line "^$name\\s+(\\S+)" $text -> value] || ![string is double -strict $value]} {
        error "layout_figures.tcl: no $name in $::env(FIGURES_CORR_CLOCK)"
    }
    return [expr {$value * 1e-12}]
}
set insertion [corr_figure register_latency_mean_ps]
set port_low  [corr_figure port_register_latency_min_ps]
set port_high [corr_figure port_register_latency_max_ps]

section "Partition clock pins at $corner_name"
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [$inst getName]
    }
}
set view_insertion [::stage_insertion [list $view_lib] prach_corr clk]
figure partitions                  [llength $partitions] 8 {>= 8}
figure partition_insertion_mean_ps [ps $insertion]
figure partition_view_insertion_ps [expr {$view_insertion eq "" ? "" : [ps $view_insertion]}]
foreach name [lsort -dictionary $partitions] {
    set pin   [get_pins $name/clk]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk default]} {
        figure ${name}_clock_pin_ps ""
        continue
    }
    set arrival [dict get $found clk default]
    set early   [expr {$arrival + $port_low - $mean}]
    set late    [expr {$arrival + $port_high - $mean}]
    figure ${name}_clock_pin_ps         [ps $arrival] [ps [expr {$mean - $insertion}]]
    figure ${name}_flat_offset_ps       [ps [expr {$arrival + $insertion - $mean}]] - $window
    figure ${name}_port_offset_worst_ps [ps [expr {max(abs($early), abs($late))}]] - $window
}
finish
