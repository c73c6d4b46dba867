# ----------------------------------------------------------------------------
# ir_map.tcl  static IR maps of the supply nets at 1.25x power
# ----------------------------------------------------------------------------

set level   $::env(IR_LEVEL)
set out     $::env(IR_OUT)
set scale   1.25
set supply  0.70
file mkdir $out

# Opened first, so that a run that stops early leaves no earlier report.
set report [open $::env(IR_REPORT) w]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The level's ir_drop_pct is its share at 1.0x against the 0.70 V of the TT
# corner, so at 1.25x power the limit grows by the same factor. The macro
# figures are the partition's [power] macro_mw.
proc file_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

set limits_text [file_text $::env(IR_LIMITS)]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> share_pct]} {
    error "ir_map.tcl: no ir_drop_pct in $::env(IR_LIMITS)"
}
set limit_mv [expr {$scale * $share_pct / 100.0 * $supply * 1000.0}]

set macro_mw {}
if {![regexp -line {^macro_mw\s*=\s*\{(.*)\}} [file_text $::env(IR_CORR_LIMITS)] -> entries]} {
    error "ir_map.tcl: no macro_mw in $::env(IR_CORR_LIMITS)"
}
foreach entry [split $entries ,] {
    lassign [split $entry =] name value
    dict set macro_mw [string trim $name] [string trim $value]
}

# The requirements' sum over both levels.
set total_mv 19.0

# ----------------------------------------------------------------------------
# Resistance
# ----------------------------------------------------------------------------
# The kit's figures from setRC.tcl, set on the technology layers as ohms a
# square and ohms a cut, so that no Liberty is read and the solver sees only
# the power set below. M8 and M9 have none in the kit (PSM-0021) and take
# the 0.4 ohm a square that sign-off uses.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# setRC.tcl runs in a safe interpreter that only records its figures,
# because set_layer_rc itself needs the units of a Liberty.
proc record_rc {args} {
    global kit_rc
    set key [expr {[dict exists $args -layer] ? "-layer" : "-via"}]
    dict set kit_rc [dict get $args $key] [dict get $args -resistance]
}
set kit_rc {}
set reader [interp create -safe]
$reader alias set_layer_rc record_rc
$reader alias set_wire_rc  list
$reader eval [file_text $::env(PLATFORM_DIR)/setRC.tcl]
interp delete $reader

set sheet_ohms [dict create M8 0.4 M9 0.4]
dict for {name kohm} $kit_rc {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "ROUTING"} {
        dict set sheet_ohms $name [expr {$kohm * 1000.0 * [ord::dbu_to_microns [$layer getWidth]]}]
    } else {
        $layer setResistance [expr {$kohm * 1000.0}]
    }
}
dict for {name ohms} $sheet_ohms {
    [$tech findLayer $name] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# Standard cells draw their power from sign-off's workload run (internal,
# switching and leakage of each instance). Macros draw the macro_mw figures
# in place of their Liberty power.
proc workload_power {path} {
    global macro_mw
    set cells  {}
    set macros {}
    set handle [open $path r]
    gets $handle header
    if {[lrange [split $header \t] 0 1] ne {instance cell}} {
        error "ir_map.tcl: $path is not an instance power table"
    }
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        set name [string map {\\ {}} $name]
        if {[dict exists $macro_mw $cell]} {
            dict set macros $name [expr {[dict get $macro_mw $cell] * 1e-3}]
        } else {
            dict set cells $name $total
        }
    }
    close $handle
    return [list $cells $macros]
}

proc instance_key {inst} {
    return [string map {\\ {}} [$inst getName]]
}

set power    {}
set estimate {}
if {$level eq "prach_corr"} {
    lassign [workload_power $::env(IR_CORR_POWER)] cell_power macro_power
    set power [dict merge $cell_power $macro_power]
    set load_line [format "Loads: %s, cells %.2f mW, %d macros %.2f mW" \
        [file tail $::env(IR_CORR_POWER)] \
        [expr {[tcl::mathop::+ {*}[dict values $cell_power]] * 1e3}] \
        [dict size $macro_power] [expr {[tcl::mathop::+ {*}[dict values $macro_power]] * 1e3}]]
} else {
    # Each partition draws its own run's cells and its macros at its pins.
    lassign [workload_power $::env(IR_CORR_POWER)] cell_power macro_power
    set corr_watts [expr {[tcl::mathop::+ {*}[dict values $cell_power]] + [tcl::mathop::+ {*}[dict values $macro_power]]}]
    set top_cells {}
    set top_area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set power [instance_key $inst] $corr_watts
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            lappend top_cells $inst
            set top_area [expr {$top_area + [$master getWidth] * double([$master getHeight])}]
        }
    }

    # The top's own run, or without one the plan's 15 mW shared by area.
    if {$::env(IR_TOP_POWER) eq "plan"} {
        set top_watts 15.0e-3
        foreach inst $top_cells {
            set master [$inst getMaster]
            dict set power [instance_key $inst] \
                [expr {$top_watts * [$master getWidth] * double([$master getHeight]) / $top_area}]
        }
        set estimate " (top cells from the plan's 15 mW, an estimate)"
    } else {
        lassign [workload_power $::env(IR_TOP_POWER)] top_power
        foreach inst $top_cells {
            set key [instance_key $inst]
            if {[dict exists $top_power $key]} {
                dict set power $key [dict get $top_power $key]
            }
        }
        set top_watts [tcl::mathop::+ {*}[lmap inst $top_cells {
            set key [instance_key $inst]
            expr {[dict exists $power $key] ? [dict get $power $key] : 0.0}
        }]]
    }
    set load_line [format "Loads: 8 partitions at %.2f mW, %d top cells %.2f mW%s" \
        [expr {$corr_watts * 1e3}] [llength $top_cells] [expr {$top_watts * 1e3}] $estimate]
}

# Power of each instance at 1.25x
set matched 0
set missing 0
set total_watts 0.0
set idle    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict set idle [$inst getName] 1
        continue
    }
    set key [instance_key $inst]
    if {![dict exists $power $key]} {
        incr missing
        continue
    }
    set watts [expr {$scale * [dict get $power $key]}]
    set total_watts [expr {$total_watts + $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr matched
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set row_format "%-10s %10s %10s %9s %10s %10s %-32s %s"
puts $report "Static IR of $level at ${scale}x power, [file tail $::env(IR_ODB)]"
puts $report $load_line
puts $report [format "Instances with power: %d, without: %d, total at %.2fx %.2f mW" \
    $matched $missing $scale [expr {$total_watts * 1e3}]]
puts $report [format "Limit: %.3f mV at %.2fx (ir_drop_pct %.2f at 1.0x of %.2f V)\n" \
    $limit_mv $scale $share_pct $supply]

# A table that misses more than 1% of the instances belongs to another
# database, so the analysis stops here.
if {$missing > $matched / 100} {
    puts $report "FAIL  $missing instances have no power figure"
    close $report
    error "ir_map.tcl: $missing instances have no power figure, see $::env(IR_REPORT)"
}
set failures 0
puts $report [format $row_format net worst_mV worst_pct limit_mV mean_mV blocks_mV "worst instance" verdict]

# ----------------------------------------------------------------------------
# Analysis and maps by net
# ----------------------------------------------------------------------------
# The partition is fed over its M6 pins. The top is fed at the bump points
# of power_sources.toml, written out as the solver's source files.
proc bump_sources {net volts} {
    global out
    set path   $out/$net.vsrc
    set handle [open $path w]
    set inside 0
    set points 0
    foreach line [split [file_text $::env(IR_SOURCES)] \n] {
        if {[regexp "^sources\\.$net\\s*=" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*\]} $line]} {
            set inside 0
        } elseif {$inside && [regexp {\["\w+",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y]} {
            puts $handle [format "%.3f,%.3f,1.0,%.2f" $x $y $volts]
            incr points
        }
    }
    close $handle
    if {!$points} {
        error "ir_map.tcl: no sources.$net points in $::env(IR_SOURCES)"
    }
    return $path
}

# Maps on the layers that feed the loads: the rails of the standard cells,
# and at the top the M7 straps over the partitions.
if {$level eq "prach_corr"} {
    set maps {VDD M2 VSS M2}
} else {
    set maps {VDD M2 VDD_PRACH M7 VSS {M2 M7}}
}
set worst_of {}
foreach {net layers} $maps {
    set volts [expr {$net eq "VSS" ? 0.0 : $supply}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    set voltage_file $out/${level}_$net.voltage.csv
    if {$level eq "prach_corr"} {
        analyze_power_grid -net $net -voltage_file $voltage_file
    } else {
        analyze_power_grid -net $net -vsrc [bump_sources $net $volts] -voltage_file $voltage_file
    }

    # Worst drop of each load. Fill, decap and taps draw nothing and are
    # left out.
    set drops {}
    set handle [open $voltage_file r]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] instance terminal node_layer x y value
        if {[dict exists $idle $instance]} {
            continue
        }
        set drop [expr {abs($volts - $value) * 1000.0}]
        if {![dict exists $drops $instance] || [dict get $drops $instance] < $drop} {
            dict set drops $instance $drop
        }
    }
    close $handle
    if {![dict size $drops]} {
        puts $report [format "%-10s no instance terminals in %s" $net [file tail $voltage_file]]
        incr failures
        continue
    }
    set worst  0.0
    set blocks 0.0
    set cells  0.0
    set where  ""
    set sum    0.0
    dict for {instance drop} $drops {
        set sum [expr {$sum + $drop}]
        if {$drop > $worst} {
            set worst $drop
            set where $instance
        }
        if {[[[$block findInst $instance] getMaster] isBlock]} {
            set blocks [expr {max($blocks, $drop)}]
        } else {
            set cells [expr {max($cells, $drop)}]
        }
    }
    dict set worst_of $net [list $cells $blocks]
    set verdict [expr {$worst <= $limit_mv ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts $report [format $row_format $net [format %.3f $worst] \
        [format %.3f [expr {$worst / $supply / 10.0}]] [format %.3f $limit_mv] \
        [format %.3f [expr {$sum / [dict size $drops]}]] [format %.3f $blocks] $where $verdict]

    # Heat maps
    gui::set_heatmap IRDrop Net        $net
    gui::set_heatmap IRDrop GridX      2
    gui::set_heatmap IRDrop GridY      2
    gui::set_heatmap IRDrop ShowLegend 1
    foreach layer $layers {
        gui::set_heatmap IRDrop Layer $layer
        gui::set_heatmap IRDrop rebuild
        save_image -width [expr {$level eq "prach_corr" ? 1200 : 1800}] \
            -display_option {Layers/* false} \
            -display_option {Instances/* false} \
            -display_option {"Heat Maps/IR Drop" true} \
            $out/${level}_${net}_${layer}.png
        puts $report [format "%-10s map %s" "" ${level}_${net}_${layer}.png]
    }
}

# ----------------------------------------------------------------------------
# Both levels together
# ----------------------------------------------------------------------------
# A partition cell sees the top's drop at the partition pins plus the
# partition's own drop, which the partition's report gives.
if {$level eq "prach_top"} {
    set corr_text [file_text $::env(IR_CORR_REPORT)]
    puts $report "\nBoth levels at ${scale}x against [format %.1f $total_mv] mV"
    puts $report [format "%-10s %12s %12s %12s %12s  %s" net top_cells top_pins partition total verdict]
    foreach {net corr_net} {VDD "" VDD_PRACH VDD VSS VSS} {
        if {![dict exists $worst_of $net]} {
            continue
        }
        lassign [dict get $worst_of $net] cells pins
        set own 0.0
        if {$corr_net ne ""} {
            if {![regexp -line "^$corr_net\\s+(\[0-9.\]+)" $corr_text -> own]} {
                error "ir_map.tcl: no $corr_net drop in $::env(IR_CORR_REPORT)"
            }
        }
        set total [expr {max($cells, $pins + $own)}]
        set verdict [expr {$total <= $total_mv ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts $report [format "%-10s %12.3f %12.3f %12.3f %12.3f  %s" $net $cells $pins $own $total $verdict]
    }
}

close $report
if {$failures} {
    error "ir_map.tcl: $failures failing figures, see $::env(IR_REPORT)"
}
