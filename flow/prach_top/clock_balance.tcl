# ----------------------------------------------------------------------------
# clock_balance.tcl  partition clock drive and clock root delays
# ----------------------------------------------------------------------------
# Sourced by cts_repair.tcl on the built register tree, before the SDC is
# read again. Each partition's registers must be clocked with the top's, so
# its clock pin leads the top's mean register arrival by its own insertion
# delay (max_clock_tree_path in its Liberty), and axil_clk, which is timed
# synchronously with clk, gets the same mean arrival. Delays are judged at
# the slow corner with placement parasitics; the fast corner follows from
# the same cells and is read by clock_report.tcl.

set block     [ord::get_db_block]
set master    [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set scene     [lindex $::env(CORNERS) 0]
set ::balance_tolerance 10e-12
set ::balance_count 0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# A clock buffer at x y (dbu) driven from net; returns its output net.
proc balance_buffer {net x y} {
    set block  [ord::get_db_block]
    set name   clock_balance_$::balance_count
    set buffer [odb::dbInst_create $block $::balance_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    incr ::balance_count
    return $output
}

# One buffer ahead of a sink pin, beside it.
proc balance_pad {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set output [balance_buffer [$iterm getNet] $x $y]
    $iterm connect $output
}

proc balance_update {} {
    estimate_parasitics -placement
}

# Mean register arrival of a clock at the slow corner.
proc balance_mean {clock} {
    lassign [::clock_arrival::measure $clock] name registers means
    return [dict get $means $::balance_scene]
}

# Arrival plus insertion delay, against the mean of clk.
proc balance_offset {iterm mean} {
    set inst  [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    set pin   [get_pins [$inst getName]/$mterm]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set insertion [stage_insertion [stage_libs $::balance_scene] [[$inst getMaster] getName] $mterm]
    if {$insertion eq ""} {
        error "clock_balance: [$inst getName] has no insertion delay in its Liberty"
    }
    return [expr {[dict get $found clk $::balance_scene] + $insertion - $mean}]
}

# Arrivals at a pin are searched lazily, so the timing is brought up to
# date before they are read.
proc balance_column_offset {column mean} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach iterm [dict get $::balance_columns $column] {
        set sum [expr {$sum + [balance_offset $iterm $mean]}]
    }
    return [expr {$sum / [llength [dict get $::balance_columns $column]]}]
}

proc balance_ps {seconds} {
    return [format %+.1f [expr {$seconds * 1e12}]]
}

# Runs pad in the caller until offset reads no less than the tolerance
# below zero. The first buffer's step sets how many the next round adds,
# since each round costs a full timing update.
proc balance_pad_until {pad offset limit} {
    set count 0
    set step  0.0
    set now   [uplevel 1 $offset]
    while {$now < -$::balance_tolerance && $count < $limit} {
        set batch 1
        if {$step > 0} {
            set batch [expr {max(1, min($limit - $count, int(round(-$now / $step))))}]
        }
        for {set index 0} {$index < $batch} {incr index} {
            uplevel 1 $pad
        }
        incr count $batch
        balance_update
        set before $now
        set now    [uplevel 1 $offset]
        set step   [expr {($now - $before) / $batch}]
    }
    return [list $count $now]
}

# Latest column against a fresh clk mean, which later steps reuse.
proc balance_late {} {
    set ::balance_clk_mean [balance_mean clk]
    set offsets {}
    foreach column [dict keys $::balance_columns] {
        lappend offsets [balance_column_offset $column $::balance_clk_mean]
    }
    return [tcl::mathfunc::max {*}$offsets]
}
set ::balance_master $master
set ::balance_scene  $scene

# ----------------------------------------------------------------------------
# Leaf outliers
# ----------------------------------------------------------------------------
# Along the 30 um spine the builder's clusters now and then take a register
# from a neighbouring cluster, up to 125 um from their leaf buffer, and that
# register's clock edge reached 120 ps at TT. Such a register moves to the
# leaf buffer of its own clock nearest to it. Without the clock test an
# axil_clk synchronizer was once moved onto a clk leaf (-291 ps at SS).

# Clock port at the root of a tree net, through its buffers
proc balance_root_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set input ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" &&
                        [[$pin getNet] getSigType] ni {POWER GROUND}} {
                        set input [$pin getNet]
                    }
                }
            }
        }
        if {$input eq ""} {
            error "clock_balance: [$net getName] reaches no clock port"
        }
        set net $input
    }
    error "clock_balance: [$net getName] is more than 64 buffers from its port"
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isSequential]} {
            lappend sinks $iterm
        }
    }
    if {$driver ne "" && [llength $sinks]} {
        lappend leaves [list $net {*}[$driver getLocation] $sinks [balance_root_port $net]]
    }
}
set reach [ord::microns_to_dbu 40.0]
set moved 0
foreach leaf $leaves {
    lassign $leaf net x y sinks port
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) <= $reach} {
            continue
        }
        set nearest ""
        set best 0
        foreach other $leaves {
            lassign $other other_net other_x other_y other_sinks other_port
            if {$other_port ne $port} {
                continue
            }
            set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $other_net
                set best $distance
            }
        }
        if {$nearest ne $net} {
            $iterm connect $nearest
            incr moved
        }
    }
}
puts "clock_balance: $moved registers moved to their nearest leaf buffer"

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# The port nets and the tree roots that the builder hung on them.
proc balance_root_loads {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [list $net $loads]
}
lassign [balance_root_loads clk] clock_net register_roots
lassign [balance_root_loads axil_clk] axil_net axil_roots
if {![llength $register_roots] || ![llength $axil_roots]} {
    error "clock_balance: a clock port drives no tree"
}
lassign [[[lindex $register_roots 0] getInst] getLocation] root_x root_y

# ----------------------------------------------------------------------------
# Partition clock chains
# ----------------------------------------------------------------------------
# One chain for each column of partitions, from a buffer beside the tree's
# root along the spine to the column's clock pins, one stage every 90 um,
# which keeps the edges near 35 ps at SS. Its last buffer drives the column's two pins,
# the lower row's and the upper row's, which face each other across the
# spine.
set ::balance_columns [dict create]
foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found x y
    dict lappend ::balance_columns [expr {round([ord::dbu_to_microns $x])}] $iterm
}

set partition_root [balance_buffer $clock_net $root_x $root_y]
set chain_starts [dict create]
set pitch [ord::microns_to_dbu 90.0]
dict for {column iterms} $::balance_columns {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set stages [expr {max(1, int(ceil(abs($pin_x - $root_x) / double($pitch))))}]
    set net $partition_root
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {round($root_x + ($pin_x - $root_x) * $stage / double($stages))}]
        set net [balance_buffer $net $x $root_y]
        if {$stage == 1} {
            dict set chain_starts $column [lindex [$net getITerms] 0]
        }
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    puts [format "clock_balance: column at x %.1f, %d pins, %d stages" \
        [ord::dbu_to_microns $pin_x] [llength $iterms] $stages]
}
balance_update

# First stage's driver pin of each chain, padded ahead of it.
proc balance_chain_input {column} {
    set output [dict get $::balance_chain_starts $column]
    foreach iterm [[$output getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}
set ::balance_chain_starts $chain_starts

# ----------------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------------
# The latest column decides: where even its shortest chain arrives too late,
# the register tree is delayed behind the port instead.
lassign [balance_pad_until {foreach iterm $register_roots {balance_pad $iterm}} \
    {expr {-[balance_late]}} 16] register_pads late
puts [format "clock_balance: register tree %d buffers behind the port, clk mean %.1f ps, latest column %s ps" \
    $register_pads [expr {$::balance_clk_mean * 1e12}] [balance_ps [expr {-$late}]]]

# ----------------------------------------------------------------------------
# Column delays
# ----------------------------------------------------------------------------
dict for {column iterms} $::balance_columns {
    lassign [balance_pad_until {balance_pad [balance_chain_input $column]} \
        {balance_column_offset $column $::balance_clk_mean} 16] pads offset
    puts [format "clock_balance: column at x %d um, %d delay buffers, offset %s ps" \
        $column $pads [balance_ps $offset]]
}

# ----------------------------------------------------------------------------
# axil_clk root
# ----------------------------------------------------------------------------
# clk and axil_clk paths are timed as synchronous, so the smaller axil_clk
# tree is delayed to the same mean.
lassign [balance_pad_until {foreach iterm $axil_roots {balance_pad $iterm}} \
    {expr {[balance_mean axil_clk] - $::balance_clk_mean}} 24] axil_pads axil_offset
puts [format "clock_balance: axil_clk %d buffers behind the port, offset %s ps" \
    $axil_pads [balance_ps $axil_offset]]
puts "clock_balance: $::balance_count buffers added"
