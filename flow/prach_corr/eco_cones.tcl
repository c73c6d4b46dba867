# ----------------------------------------------------------------------------
# eco_cones.tcl  cone plan into the routed partition database
# ----------------------------------------------------------------------------
# Run through ORFS's `make run` with CORR_BACKEND=1. Reads the release's
# routed database (ECO_START in RESULTS_DIR) and the plan of
# scripts/eco/cone_plan.py, and writes 5_route.odb of the ECO for ORFS's
# final report and GDS. Every cell of the start keeps its place: fillers and
# decaps make room for the new cells, every other instance is locked while
# they are legalized, and only nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
package require json

proc stop {message} {
    puts "eco_cones: $message"
    exit 1
}

load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block  [ord::get_db_block]
set db     [ord::get_db]
set plan   [json::json2dict [read [open $::env(ECO_PLAN)]]]
set report [open $::env(ECO_REPORT) w]

# Start state of every instance, for the lock around legalization
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Net references
# ----------------------------------------------------------------------------
set touched [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc pin_net {candidates} {
    global block
    foreach candidate $candidates {
        lassign $candidate name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    stop "no candidate of [llength $candidates] exists in the database: [lrange $candidates 0 2]"
}

proc reference_net {reference near} {
    global block
    switch [dict get $reference kind] {
        net {
            set net [$block findNet [dict get $reference name]]
            if {$net eq "NULL"} {
                stop "net [dict get $reference name] was not created"
            }
            return $net
        }
        pin {
            return [pin_net [dict get $reference candidates]]
        }
        clock {
            # A new register takes the clock leaf of the register beside it.
            foreach name $near {
                set inst [$block findInst $name]
                if {$inst ne "NULL"} {
                    return [[$inst findITerm CLK] getNet]
                }
            }
            stop "no register beside the new one for its clock: $near"
        }
    }
    stop "unknown reference kind [dict get $reference kind]"
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------
set added   {}
set removed {}
set moved   {}

foreach module [dict get $plan modules] {
    foreach cell [dict get $module cells] {
        dict for {pin reference} [dict get $cell pins] {
            if {[dict get $reference kind] eq "net" && [dict exists $reference driver]} {
                set name [dict get $reference name]
                if {[$block findNet $name] ne "NULL"} {
                    stop "net $name already exists"
                }
                odb::dbNet_create $block $name
            }
        }
    }
}

foreach module [dict get $plan modules] {
    foreach cell [dict get $module cells] {
        set name   [dict get $cell name]
        set master [$db findMaster [dict get $cell master]]
        if {$master eq "NULL"} {
            stop "no master [dict get $cell master]"
        }
        if {[$block findInst $name] ne "NULL"} {
            stop "instance $name already exists"
        }
        set inst [odb::dbInst_create $block $master $name]
        lappend added $name
        set near {}
        if {[dict exists $cell near]} {
            set near [dict get $cell near]
        }
        dict for {pin reference} [dict get $cell pins] {
            set net [reference_net $reference $near]
            [$inst findITerm $pin] connect $net
            touch $net
        }
    }
}

# ----------------------------------------------------------------------------
# Register inputs moved to the new cones
# ----------------------------------------------------------------------------
set orphans {}
foreach module [dict get $plan modules] {
    foreach move [dict get $module moves] {
        set inst [$block findInst [dict get $move inst]]
        if {$inst eq "NULL"} {
            stop "register [dict get $move inst] is not in the database"
        }
        set iterm [$inst findITerm [dict get $move pin]]
        set old   [$iterm getNet]
        set new   [reference_net [dict get $move net] {}]
        $iterm disconnect
        $iterm connect $new
        touch $old
        touch $new
        lappend orphans $old
        lappend moved "[dict get $move inst]/[dict get $move pin] [$old getName] -> [$new getName]"
    }
}

# ----------------------------------------------------------------------------
# Logic that now drives nothing
# ----------------------------------------------------------------------------
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

while {[llength $orphans] > 0} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[loads $net] > 0} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        continue
    }
    set used 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && [loads $other] > 0} {
            set used 1
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $other
        }
    }
    if {$used} {
        continue
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach input $inputs {
        touch $input
        lappend orphans $input
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Room for the new cells
# ----------------------------------------------------------------------------
# Each new cell goes to the centre of the cells it connects to, then into the
# nearest run of filler and decap sites wide enough for it in the rows
# around. Those fillers are removed; the rest of the run is filled again
# after routing.
set fill_masters $::env(FILL_CELLS)

proc is_fill {inst} {
    global fill_masters
    return [expr {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0}]
}

proc centre {inst} {
    global block
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} {
                continue
            }
            lassign [$peer getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]

# Placed instances by row: x, width, fill or not, name
set row_map [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend row_map $y [list $x [[$inst getMaster] getWidth] [is_fill $inst] [$inst getName]]
}

set reach 8000
foreach name $added {
    set inst [$block findInst $name]
    set target [centre $inst]
    if {$target eq {}} {
        stop "$name connects to no placed cell"
    }
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost {}
    foreach row $rows {
        set ry [[$row getBBox] yMin]
        if {abs($ry - $ty) > $reach || ![dict exists $row_map $ry]} {
            continue
        }
        set run {}
        set run_start {}
        set run_end {}
        foreach entry [lsort -integer -index 0 [dict get $row_map $ry]] {
            lassign $entry px pw fill peer
            if {abs($px - $tx) > $reach} {
                set run {}
                continue
            }
            if {$fill && $run ne {} && $px == $run_end} {
                lappend run $entry
                set run_end [expr {$px + $pw}]
            } elseif {$fill} {
                set run [list $entry]
                set run_start $px
                set run_end [expr {$px + $pw}]
            } else {
                set run {}
                continue
            }
            # Every start in the run that leaves room for the cell
            while {$run ne {} && $run_end - $run_start >= $width} {
                set cost [expr {abs($run_start - $tx) + abs($ry - $ty)}]
                if {$best_cost eq {} || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $run_start $ry [$row getOrient] $run]
                }
                set run [lrange $run 1 end]
                set run_start [lindex $run 0 0]
            }
        }
    }
    if {$best eq {}} {
        stop "no run of fillers wide enough for $name within $reach DBU"
    }
    lassign $best bx by orient run
    set freed 0
    set kept {}
    set gone {}
    foreach entry $run {
        if {$freed < $width} {
            incr freed [lindex $entry 1]
            lappend gone [lindex $entry 3]
        }
    }
    foreach peer $gone {
        lappend removed $peer
        odb::dbInst_destroy [$block findInst $peer]
    }
    set entries {}
    foreach entry [dict get $row_map $by] {
        if {[lsearch -exact $gone [lindex $entry 3]] < 0} {
            lappend entries $entry
        }
    }
    lappend entries [list $bx $width 0 $name]
    dict set row_map $by $entries
    $inst setOrient $orient
    $inst setLocation $bx $by
    $inst setPlacementStatus PLACED
    puts $report "placed  $name [[$inst getMaster] getName] at $bx $by $orient, target $tx $ty"
    flush $report
}

# Legalize the new cells alone
foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement -verbose
source $::env(COMMON_FLOW)/supply_connect.tcl

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
proc destroy_wire {name} {
    global block rerouted_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        return
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set rerouted_nets $name 1
}

set rerouted_nets [dict create]
dict for {name _} $touched {
    destroy_wire $name
}
if {[file exists $::env(ECO_NETS)]} {
    foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
        if {[$block findNet $name] eq "NULL"} {
            stop "net $name of $::env(ECO_NETS) is not in the database"
        }
        destroy_wire $name
        puts $report "access  $name routed again after DRT-1231 in an earlier session"
    }
}
global_route -end_incremental

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop with DRT-1231 on a pin that has lost every access
# point, on a net that the ECO did not touch. A second route in the same
# session then ripped up much of the die, so the net goes to ECO_NETS, the
# session stops, and make starts it again with that net's wire destroyed
# as well.
set route_log $::env(REPORTS_DIR)/5_eco_route.log
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
                       -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 {*}$route_args} message]
utl::teeFileEnd
if {$failed} {
    set text [read [open $route_log]]
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
        stop "detailed_route failed: $message"
    }
    set split [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        stop "DRT-1231 names $pin, whose instance is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    set list [open $::env(ECO_NETS) a]
    puts $list [$net getName]
    close $list
    stop "no access point at $pin; net [$net getName] added to $::env(ECO_NETS)"
}
set rerouted [dict size $rerouted_nets]
if {![design_is_routed]} {
    stop "nets are left unrouted"
}

# Fill what the new cells left of each run
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(COMMON_FLOW)/supply_connect.tcl

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set refilled {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        if {[lsearch -exact $added [$inst getName]] < 0} {
            lappend refilled [$inst getName]
        }
    }
}
puts $report "cells added    [llength $added]"
puts $report "cells removed  [llength $removed]"
puts $report "fill added     [llength $refilled]"
puts $report "nets rerouted  $rerouted"
foreach line $moved {
    puts $report "moved   $line"
}
foreach name $added {
    puts $report "added   $name"
}
foreach name $removed {
    puts $report "removed $name"
}
foreach name $refilled {
    puts $report "fill    $name"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START).sdc $::env(RESULTS_DIR)/5_route.sdc
