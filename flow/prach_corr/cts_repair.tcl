# ----------------------------------------------------------------------------
# cts_repair.tcl  macro clock leaves, port buffers and timing repair
# ----------------------------------------------------------------------------
# POST_CTS_TCL, with SKIP_CTS_REPAIR_TIMING = 1. Sourced inside a procedure,
# so shared names carry '::'.

source $::env(COMMON_FLOW)/stage_report.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock leaves
# ----------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own beside it, fed one tree level
# above the nearest leaf buffer of the register tree. A macro clock pin loads
# 25 fF, about two leaf clusters, so it is not hung on a leaf net itself; fed
# at the leaf buffer's own input, its buffer clocked the memories 5 to 30 ps
# after the registers that drive them, and extraction left their input pins
# with no hold margin at FF.

# Leaf buffers
# A tree cell whose output net reaches a register clock pin.
set leaf_buffers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set reaches_register 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set reaches_register 1
        }
    }
    if {$driver ne "" && $reaches_register} {
        lappend leaf_buffers $driver
    }
}
puts "cts_repair: [llength $leaf_buffers] leaf buffers"
if {![llength $leaf_buffers]} {
    error "cts_repair: no leaf buffer of the register tree found"
}

# One buffer a pin
# A register file's two clock pins lie side by side, and their buffers, put
# on one spot, drew 38 uW from one VSS rail at a row end fed by a single via
# stack: 0.345% of drop, over the partition's 0.30% share. So a buffer whose
# spot lies within 2 um of an earlier one moves four rows up, onto rails of
# its own even after legalization moves it a row (0.19% on the same layout).
set buffer_count 0
set taken_spots  {}
set spot_reach   [ord::microns_to_dbu 2.0]
set spot_step    [ord::microns_to_dbu 1.08]
foreach iterm $::corr_macro_clock_pins {
    set macro [$iterm getInst]

    # Beside the pin, outside the macro's halo
    lassign [$iterm getAvgXY] found x y
    set box [$macro getBBox]
    set step [ord::microns_to_dbu 3.0]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $step}]
    } else {
        set x [expr {[$box xMax] + $step}]
    }

    # Rails of its own
    set moved 1
    while {$moved} {
        set moved 0
        foreach spot $taken_spots {
            lassign $spot taken_x taken_y
            if {abs($taken_x - $x) < $spot_reach && abs($taken_y - $y) < $spot_step} {
                set y [expr {$y + $spot_step}]
                set moved 1
            }
        }
    }
    lappend taken_spots [list $x $y]

    # Nearest leaf buffer
    set nearest ""
    set best 0
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed ""
    foreach leaf_iterm [$nearest getITerms] {
        if {[$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL"} {
            set feed [$leaf_iterm getNet]
        }
    }

    # One level up
    foreach feed_iterm [$feed getITerms] {
        if {![$feed_iterm isOutputSignal]} {
            continue
        }
        foreach parent_iterm [[$feed_iterm getInst] getITerms] {
            if {[$parent_iterm isInputSignal] && [$parent_iterm getNet] ne "NULL"} {
                set feed [$parent_iterm getNet]
            }
        }
    }

    # Buffer and its net
    set buffer [odb::dbInst_create $block [$nearest getMaster] corr_macro_clock_buffer_$buffer_count]
    set net [odb::dbNet_create $block corr_macro_clock_$buffer_count]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} {
            $buffer_iterm connect $feed
        } elseif {[$buffer_iterm isOutputSignal]} {
            $buffer_iterm connect $net
        }
    }
    $iterm connect $net
    puts [format "cts_repair: %s/%s fed from %s (beside leaf %s, %.1f um away)" \
        [$macro getName] [[$iterm getMTerm] getName] [$feed getName] [$nearest getName] \
        [ord::dbu_to_microns $best]]
    incr buffer_count
}

# ----------------------------------------------------------------------------
# Output port buffers
# ----------------------------------------------------------------------------
# Scan stitching joins each chain's last flop to its scan_out port after the
# placer buffered the ports, so a port net can also feed logic, or hang on a
# flop's output directly. Every output port gets a buffer that drives the
# port alone, unless its net already holds just a buffer and the port. The
# port keeps its net, whose name the netlist gives the port, and the logic
# moves to a new one; moving the port instead leaves a net named like the
# port inside, which the written netlist joins to the port.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set driver [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set buffer [odb::dbInst_create $block $port_master corr_port_buffer_$port_count]
    set logic_net [odb::dbNet_create $block corr_port_logic_$port_count]
    $buffer setLocation $pin_x [expr {$pin_y - [ord::microns_to_dbu 2.0]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm connect $logic_net
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $logic_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    puts "cts_repair: [$bterm getName] gets [$buffer getName]"
    incr port_count
}

# Supplies of the new buffers, then legal sites
source $::env(COMMON_FLOW)/supply_connect.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------
# The SDC counts port delays from the mean register arrival once the tree
# exists. SDC_FILE is unset by this stage, so the path comes as CORR_SDC.
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
estimate_parasitics -placement
stage_report 4_1_cts_before_repair

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(COMMON_FLOW)/supply_connect.tcl
estimate_parasitics -placement
stage_report 4_cts
