# ----------------------------------------------------------------------------
# eco_apply.tcl  threshold-voltage swaps made on the routed top
# ----------------------------------------------------------------------------
# Run through ORFS's `make run` after eco.tcl, with the same RESULTS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../6_final.odb ../6_final.sdc
source $::env(COMMON_FLOW)/stage_report.tcl
source $::env(TOP_FLOW)/eco_procs.tcl

set block [ord::get_db_block]
set routed [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set routed [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
    }
}

# Swaps
set stream [open $::env(RESULTS_DIR)/5_eco_swaps.txt]
set swapped 0
foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: $name or $master_name not found"
    }
    $inst swapMaster $master
    incr swapped
}
close $stream

# ----------------------------------------------------------------------------
# Hold, slew and launch-leaf swaps
# ----------------------------------------------------------------------------
# The setup swaps above come from the resizer. The swaps below are chosen
# here, on the extraction with no resizer loaded, and each is kept only if
# its check holds: a cell on a hold miss one flavour slower where its setup
# allows, the driver of a slew miss one flavour faster where its hold
# allows, and, for an output that still misses setup after the resizer's
# swaps, the launch register's leaf clock buffer one flavour faster where
# the leaf's other registers keep their slack.
eco_timing

# Targets, ps
# This session holds both corners, so the SDC picks one reference register
# for both, and port slacks here read up to 18 ps away from sign-off's,
# which picks one a corner. The targets are kept small and sign-off judges.
set hold_target  3.0
set setup_floor 15.0
set slew_target 15.0
set late_swaps  [open $::env(RESULTS_DIR)/5_eco_late_swaps.txt w]

proc eco_endpoint_slack {pin min_max} {
    set ends [find_timing_paths -path_delay $min_max -to $pin]
    if {![llength $ends]} {
        return 1e30
    }
    return [get_property [lindex $ends 0] slack]
}

# A data-path cell that the ECO may swap: no register, macro, partition,
# clamp or cell kept from repair.
proc eco_data_cell {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![$master isSequential] && ![$inst isDoNotTouch]
          && ![string match u_clamp* [$inst getName]]}
}

set late_swapped 0
proc eco_note {stream pass inst} {
    puts $stream [list [$inst getName] [[$inst getMaster] getName] $pass]
    incr ::late_swapped
}

# Path ends are read out before any swap, since a swap frees them.
proc eco_path_list {args} {
    set found {}
    foreach path_end [find_timing_paths {*}$args -endpoint_path_count 1] {
        set pins {}
        foreach point [get_property $path_end points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
        lappend found [list [get_full_name [get_property $path_end endpoint]] \
                           [get_full_name [get_property $path_end startpoint]] \
                           [get_property $path_end slack] $pins]
    }
    return $found
}

# Hold misses, cells one flavour slower
for {set round 0} {$round < 3} {incr round} {
    set kept 0
    foreach found [eco_path_list -path_delay min -slack_max $hold_target -group_path_count 200] {
        lassign $found endpoint_name start_name slack pin_names
        set endpoint [get_pins $endpoint_name]
        foreach pin_name [lreverse $pin_names] {
            if {$slack >= $hold_target || [llength [get_ports -quiet $pin_name]]} {
                continue
            }
            set pin [get_pins $pin_name]
            if {[get_property $pin direction] ne "output" || [get_property $pin slack_max] < $setup_floor} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [eco_flavour $inst -1]
            if {$master eq "NULL" || ![eco_data_cell $inst]} {
                continue
            }
            set slew_misses [sta::max_slew_violation_count]
            if {[eco_try_swap $inst $master {
                    expr {[get_property $pin slack_max] >= $setup_floor
                          && [sta::max_slew_violation_count] <= $slew_misses
                          && [eco_endpoint_slack $endpoint min] > $slack}}]} {
                set slack [eco_endpoint_slack $endpoint min]
                eco_note $late_swaps hold $inst
                incr kept
            }
        }
    }
    puts "eco_apply: hold round $round, $kept swaps"
    if {!$kept} {
        break
    }
}

# Slew misses, drivers one flavour faster
# The slew report lists the pins nearest their limit; those within
# slew_target of it are taken.
sta::redirect_string_begin
report_check_types -max_slew -max_count 200
set slew_report [sta::redirect_string_end]
set slew_pins {}
foreach line [split $slew_report \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} \
             $line -> name limit slew slew_slack]} {
        if {$slew_slack < $slew_target} {
            lappend slew_pins $name
        }
    } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]} {
        error "eco_apply: slew report line not read: $line"
    }
}
set kept 0
foreach name $slew_pins {
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets $name]
    } else {
        set net [get_nets -of_objects [get_pins $name]]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [eco_flavour $inst 1]
        if {$master eq "NULL" || ![eco_data_cell $inst]} {
            continue
        }
        set slew_misses [sta::max_slew_violation_count]
        set hold_misses [sta::endpoint_violation_count min]
        if {[eco_try_swap $inst $master {
                expr {[get_property $driver slack_min] >= $hold_target
                      && [sta::endpoint_violation_count min] <= $hold_misses
                      && [sta::max_slew_violation_count] <= $slew_misses}}]} {
            eco_note $late_swaps slew $inst
            incr kept
        }
    }
}
puts "eco_apply: slew, $kept swaps of [llength $slew_pins] pins within $slew_target ps of the limit"

# Output setup misses, launch leaves one flavour faster
# A faster leaf clocks its registers earlier: paths from them gain setup
# and lose hold, paths into them the reverse. The swap is kept only if the
# output's slack grows and every register on the leaf keeps its worst hold
# slack out and setup slack in, or the targets.
proc eco_leaf_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach term [[$iterm getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    return $term
                }
            }
        }
    }
    return NULL
}

# Worst hold slack out of and setup slack into the registers of a leaf.
proc eco_leaf_slacks {leaf_net} {
    set hold  1e30
    set setup 1e30
    foreach clock_pin [get_pins -of_objects $leaf_net -filter "direction == input"] {
        set clock_name [get_full_name $clock_pin]
        foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
            if {[get_full_name $pin] eq $clock_name} {
                continue
            }
            switch [get_property $pin direction] {
                output { set hold  [expr {min($hold,  [get_property $pin slack_min])}] }
                input  { set setup [expr {min($setup, [get_property $pin slack_max])}] }
            }
        }
    }
    return [list $hold $setup]
}

set kept 0
for {set round 0} {$round < 3} {incr round} {
    set tried {}
    foreach found [eco_path_list -path_delay max -slack_max 0 -group_path_count 50] {
        lassign $found endpoint_name start_name slack pin_names
        if {![llength [get_ports -quiet $endpoint_name]] || [llength [get_ports -quiet $start_name]]} {
            continue
        }
        set endpoint  [get_ports $endpoint_name]
        set register  [sta::sta_to_db_inst [get_cells -of_objects [get_pins $start_name]]]
        set leaf_term [eco_leaf_of $register]
        if {$leaf_term eq "NULL"} {
            continue
        }
        set inst   [$leaf_term getInst]
        set master [eco_flavour $inst 1]
        if {$master eq "NULL" || [$inst isDoNotTouch] || [$inst getName] in $tried} {
            continue
        }
        lappend tried [$inst getName]
        set sinks_core 1
        foreach sink [[$leaf_term getNet] getITerms] {
            if {[[[$sink getInst] getMaster] getType] ne "CORE"} {
                set sinks_core 0
            }
        }
        if {!$sinks_core} {
            continue
        }
        set leaf_net [get_nets [[$leaf_term getNet] getName]]
        set slack [eco_endpoint_slack $endpoint max]
        lassign [eco_leaf_slacks $leaf_net] hold_before setup_before
        if {[eco_try_swap $inst $master {
                lassign [eco_leaf_slacks $leaf_net] hold_after setup_after
                expr {[eco_endpoint_slack $endpoint max] > $slack
                      && $hold_after  >= min($hold_before,  $hold_target)
                      && $setup_after >= min($setup_before, $setup_floor)}}]} {
            eco_note $late_swaps leaf $inst
            incr kept
        }
    }
    if {![llength $tried]} {
        break
    }
}
puts "eco_apply: output setup, $kept leaf swaps"
close $late_swaps

# Every wire as routed
foreach name [dict keys $routed] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne [dict get $routed $name]} {
        error "eco_apply: the wire of net $name changed"
    }
}
puts "eco_apply: $swapped setup and $late_swapped late swaps, [dict size $routed] wires unchanged"

stage_report 5_eco_after
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
