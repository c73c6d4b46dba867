# ----------------------------------------------------------------------------
# eco_route.tcl  port buffers, hold and skew repair, rerouted
# ----------------------------------------------------------------------------
# Run by `make eco-route-top` on a copy of the ECO's database, outside the
# build. Unlike the swaps of the ECO, this step adds cells, so the changed
# nets are routed again: the fillers come out, the new and resized cells
# are legalised with every other cell locked, the wires of each net whose
# pins changed are destroyed, and global and detailed route run
# incrementally before the fillers go back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(COMMON_FLOW)/stage_report.tcl
source $::env(TOP_FLOW)/eco_procs.tcl

eco_timing
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Targets, ps
# The flow's session holds both corners and picks one port reference
# register for both, which read port slacks up to 18 ps better than
# sign-off, so the setup margin covers that.
set setup_margin 25.0
set hold_margin   4.0
set skew_target  40.0

set log [open $::env(REPORTS_DIR)/5_7_eco_route.txt w]
proc eco_log {line} {
    puts $::log $line
    puts "eco_route: $line"
}

# ----------------------------------------------------------------------------
# Routing rounds
# ----------------------------------------------------------------------------
# A round opens with the fillers out, so that new cells find free sites,
# and the router following every change. It closes by legalising the cells
# whose master or place changed, with every other cell locked, destroying
# the wires of each net on them, routing globally and in detail, putting
# the fillers back and reading a new extraction for each corner.
source $::env(TOP_FLOW)/grt_layers.tcl
set drc_report $::env(REPORTS_DIR)/5_7_eco_route_drc.rpt
set route_log  $::env(LOG_DIR)/5_7_eco_route.log

proc eco_round_open {} {
    set ::before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
    set ::moved {}
    remove_fillers
    global_route -start_incremental
}

proc eco_round_close {round} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name]} {
            lassign [dict get $::before $name] master location
            set same_place [expr {$location eq [$inst getLocation] && $inst ni $::moved}]
            if {$same_place && ($master eq [$inst getMaster]
                                || [eco_master_shape $master] eq [eco_master_shape [$inst getMaster]])} {
                # Kept, or swapped between flavours of one layout.
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                }
                if {$master eq [$inst getMaster]} {
                    continue
                }
            }
        }
        lappend changed $inst
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # A flavour swap keeps its wires; every other change loses them.
    set rerouted [dict create]
    set placed 0
    foreach inst $changed {
        set name [$inst getName]
        if {[dict exists $::before $name]} {
            lassign [dict get $::before $name] master location
            if {$location eq [$inst getLocation] && [eco_master_shape $master] eq [eco_master_shape [$inst getMaster]]} {
                continue
            }
        }
        incr placed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            dict set rerouted [$net getName] $net
        }
    }
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    eco_log "round $round: [llength $changed] cells changed, $placed placed again, [dict size $rerouted] nets routed again"
    global_route -end_incremental
    global_connect
    # A pin whose access the new neighbours changed stops the router
    # (DRT-1231) even on a net that kept its wires: that net loses its
    # wires too, and the router runs again.
    for {set attempt 1} {1} {incr attempt} {
        set log_mark [file size $::route_log]
        if {![catch {detailed_route -output_drc $::drc_report -verbose 1} message]} {
            break
        }
        set stream [open $::route_log]
        seek $stream $log_mark
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
        close $stream
        if {$attempt >= 4 || ![llength $pins]} {
            error "eco_route: detailed route failed in round $round: $message"
        }
        foreach {match pin_name} $pins {
            set slash    [string last / $pin_name]
            set inst     [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco_route: no instance for $pin_name"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    eco_log "round $round: [$net getName] routed again for access to $pin_name"
                }
            }
        }
    }
    filler_placement $::env(FILL_CELLS)
    global_connect

    set violations 0
    if {[file exists $::drc_report]} {
        set stream [open $::drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $stream]]
        close $stream
    }
    # The router's own check also marks notches and end-of-line keep-outs
    # that a fresh session reads on the flow's clean route, so its count is
    # logged here and sign-off's routing and drc checks judge the result.
    eco_log "round $round: $violations routing violations by the router's own check"

    # Extraction, as in the final report
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_7_eco_route_$round.spef
    write_spef $spef
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
    eco_log [format "round %d: setup %.1f ps, hold %.1f ps" $round \
                 [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

eco_round_open

# ----------------------------------------------------------------------------
# Port registers' leaf buffers
# ----------------------------------------------------------------------------
# A port or boundary register clocked later than skew_target after the clk
# mean at either corner gets its leaf buffer one flavour faster, and its
# parent too where the leaf alone is not enough. The swap is kept only if no
# register of the sets then falls more than skew_target before the mean.
set held [list scan_en test_mode]
set names [dict merge [stage_port_registers $held] [stage_boundary_registers]]

proc eco_offsets {names} {
    lassign [::clock_arrival::measure clk] clock_name registers means
    set late {}
    set low 1e30
    dict for {pin corners} $registers {
        if {![dict exists $names [get_full_name [$pin instance]]]} {
            continue
        }
        dict for {corner arrival} $corners {
            set offset [expr {($arrival - [dict get $means $corner]) * 1e12}]
            set low [expr {min($low, $offset)}]
            if {$offset > $::skew_target} {
                lappend late [list $pin $offset]
            }
        }
    }
    return [list $late $low]
}

set skew_swaps 0
for {set round 0} {$round < 6} {incr round} {
    lassign [eco_offsets $names] late low
    eco_log [format "skew round %d: %d late register pins, earliest %.1f ps" $round [llength $late] $low]
    if {![llength $late]} {
        break
    }
    set drivers [dict create]
    foreach entry $late {
        set pin   [lindex $entry 0]
        set inst  [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set leaf  [eco_driver [$iterm getNet]]
        if {$leaf ne "NULL"} {
            dict set drivers [$leaf getName] $leaf
        }
    }
    set kept 0
    dict for {name leaf} $drivers {
        set inst $leaf
        # Leaf first, then its parent when the leaf is already the fastest.
        if {[eco_flavour $inst 1] eq "NULL"} {
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    set inst [eco_driver [$term getNet]]
                }
            }
        }
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set master [eco_flavour $inst 1]
        if {$master eq "NULL"} {
            continue
        }
        if {[eco_try_swap $inst $master {expr {[lindex [eco_offsets $names] 1] >= -$skew_target}}]} {
            eco_log "skew swap [$inst getName] to [$master getName]"
            incr kept
        }
    }
    incr skew_swaps $kept
    if {!$kept} {
        break
    }
}
eco_log "$skew_swaps leaf buffer swaps for skew"

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Done on the extraction, ahead of the port buffers: a net that a buffer
# splits loses its extracted parasitics, and the resizer, which estimates
# none here, would then time its port wire as ideal. Hold repair keeps
# setup; a miss that it cannot mend that way is left to sign-off.
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning \
    -repair_tns 100 -max_utilization 100 -verbose
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -max_utilization 100 -verbose

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------
# The flow buffers the output ports alone. Timing repair left buffers on
# most inputs, but others reach logic or a flop directly. Every input whose
# net reaches anything but buffers gets a buffer of its own near its loads,
# which then drives them all; the port keeps its net.
set port_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set port_count  0
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms] || [$bterm getName] in $clock_ports} {
        continue
    }
    set buffered 1
    set x 0
    set y 0
    foreach iterm $iterms {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    if {$buffered} {
        continue
    }
    set buffer    [odb::dbInst_create $block $port_master input_buffer_$port_count]
    set logic_net [odb::dbNet_create $block input_logic_$port_count]
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm connect $logic_net
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $logic_net
        }
    }
    incr port_count
}
eco_log "$port_count input ports buffered"

# ----------------------------------------------------------------------------
# Output port drivers
# ----------------------------------------------------------------------------
# A port buffer whose port slew comes within slew_margin of the SDC's 320 ps
# limit moves to the site nearest its pin that the legaliser finds, which
# shortens the wire down the channel. Sign-off's extraction, with its via
# resistance, read up to 18 ps more slew on these wires than the flow's.
set slew_limit  320.0
set slew_margin  40.0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set slew [get_property [get_ports [$bterm getName]] slew_max]
    if {$slew < $slew_limit - $slew_margin} {
        continue
    }
    set driver [eco_driver [$bterm getNet]]
    set pin    [$bterm getBBox]
    lassign [$driver getLocation] x y
    set rows_low  [expr {round($fp(rows_low) * $dbu)}]
    set rows_high [expr {round($fp(rows_high) * $dbu)}]
    set target_y  [expr {[$pin yMin] < $rows_low ? $rows_low : $rows_high - [[$driver getMaster] getHeight]}]
    $driver setLocation [$pin xMin] $target_y
    lappend ::moved $driver
    eco_log [format "slew %s %.1f ps: %s moves from %.1f %.1f" [$bterm getName] $slew [$driver getName] \
                 [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

eco_round_close 1

report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
close $log
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
