# ----------------------------------------------------------------------------
# clock_early.tcl  isolation register clocked ahead of the mean
# ----------------------------------------------------------------------------
# Sourced by cts_repair.tcl after clock_balance.tcl, whose procedures and
# slow corner it uses.
#
# The isolation register drives the clamp enable of all 368 clamps. Its
# paths to scan_out[6:3], to the partition scan inputs and to s_tone_tready
# cross half the die within a port or partition budget, and they were the
# top's worst setup paths after global route (-69.9 ps at SS on the build
# of 136e47c). Its clock pin moves to a buffer hung from a tree net nearer
# the root, so that its edge comes before the clk mean. That advance stays
# inside the window that sign-off allows a register on a port path (5% of the period,
# 47 ps at 941 ps), with 11 ps kept for routing and the ECO's leaf swap.
# Hold repair then pads the paths that the earlier launch shortens.

set early_register  u_power_ctrl.isolated
set early_limit     -36e-12
set early_levels    3
set early_pads      {{} BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc early_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc early_input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    error "clock_early: [$inst getName] has no signal input"
}

proc early_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    error "clock_early: [$inst getName] has no signal output"
}

# A clock buffer beside the register, driving a net of its own.
proc early_buffer {name master x y} {
    set block  [ord::get_db_block]
    set cell   [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "clock_early: no cell $master"
    }
    set inst   [odb::dbInst_create $block $cell $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [early_output_iterm $inst] connect $output
    return $inst
}

proc early_remove {inst} {
    set net [[early_output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# The early buffer's input on net, through a pad buffer if one is named;
# returns the pad or an empty string.
proc early_hang {early net pad_master x y} {
    set early_in [early_input_iterm $early]
    if {$pad_master eq ""} {
        $early_in connect $net
        return ""
    }
    set pad [early_buffer clock_early_pad $pad_master $x $y]
    [early_input_iterm $pad] connect $net
    $early_in connect [[early_output_iterm $pad] getNet]
    return $pad
}

# Clock edge at the register against the clk mean: {slow fast}.
proc early_offsets {pin} {
    balance_update
    lassign [::clock_arrival::measure clk] name registers means
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set offsets {}
    foreach scene $::env(CORNERS) {
        lappend offsets [expr {[dict get $found clk $scene] - [dict get $means $scene]}]
    }
    return $offsets
}

# ----------------------------------------------------------------------------
# Tree nets above the register's leaf
# ----------------------------------------------------------------------------
# Only buffers are climbed: a clock gate or an inverter on the way would
# change what the register sees.
# Synthesis appends the register's kind to its name ($_SDFF_PN1_).
set block    [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isSequential] &&
        ($name eq $early_register || [string first "$early_register\$" $name] == 0)} {
        lappend register $inst
    }
}
if {[llength $register] != 1} {
    error "clock_early: [llength $register] registers named $early_register"
}
set early_register [$register getName]
set clock_iterm [$register findITerm CLK]
set leaf_net    [$clock_iterm getNet]
set clock_pin   [get_pins $early_register/CLK]

set ancestors {}
set net $leaf_net
for {set level 1} {$level <= $early_levels} {incr level} {
    set driver [early_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
    }
    set net [[early_input_iterm $driver] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        break
    }
    lappend ancestors $net
}
if {![llength $ancestors]} {
    error "clock_early: no buffered tree net above [$leaf_net getName]"
}

# ----------------------------------------------------------------------------
# Choice of tree net and pad
# ----------------------------------------------------------------------------
# Every level is tried with no pad and with one pad buffer of each size.
# The earliest edge no deeper than early_limit at either corner is kept.
lassign [$register getLocation] x y
lassign [early_offsets $clock_pin] leaf_slow leaf_fast
puts [format "clock_early: leaf %s, offset %s / %s ps at slow / fast" \
    [$leaf_net getName] [balance_ps $leaf_slow] [balance_ps $leaf_fast]]

set early    [early_buffer clock_early_buffer [$::balance_master getName] $x $y]
set early_in [early_input_iterm $early]
$clock_iterm connect [[early_output_iterm $early] getNet]

set best      ""
set best_slow $leaf_slow
set level 0
foreach net $ancestors {
    incr level
    foreach pad_master $early_pads {
        set pad [early_hang $early $net $pad_master $x $y]
        lassign [early_offsets $clock_pin] slow fast
        set kept [expr {min($slow, $fast) >= $early_limit && $slow < $best_slow}]
        puts [format "clock_early: level %d %-20s offset %s / %s ps%s" $level \
            [expr {$pad_master eq "" ? "no pad" : $pad_master}] \
            [balance_ps $slow] [balance_ps $fast] [expr {$kept ? ", best so far" : ""}]]
        if {$kept} {
            set best      [list $net $pad_master]
            set best_slow $slow
        }
        $early_in disconnect
        if {$pad ne ""} {
            early_remove $pad
        }
    }
}

# ----------------------------------------------------------------------------
# Chosen connection
# ----------------------------------------------------------------------------
if {$best eq ""} {
    $clock_iterm connect $leaf_net
    early_remove $early
    puts "clock_early: no level within [balance_ps $early_limit] ps, register left on its leaf"
} else {
    lassign $best net pad_master
    early_hang $early $net $pad_master $x $y
    lassign [early_offsets $clock_pin] slow fast
    puts [format "clock_early: %s on %s%s, offset %s / %s ps, %s ps earlier at slow" \
        $early_register [$net getName] [expr {$pad_master eq "" ? "" : " through $pad_master"}] \
        [balance_ps $slow] [balance_ps $fast] [balance_ps [expr {$leaf_slow - $slow}]]]
}
