# ----------------------------------------------------------------------------
# write_netlist.tcl  Simulation netlist of one level from its database
# ----------------------------------------------------------------------------
# Run by `openroad -exit` with NETSIM_ODB and NETSIM_NETLIST set.

read_db $::env(NETSIM_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------------
# Fillers, taps and decaps have no signal pin and no Verilog model, and an
# antenna diode has no function, so they are left out. A master without a
# model that stays in the netlist stops the compile as an unknown module.
set physical {}
set used     {}
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] 1
}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {![dict exists $used $name]} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0 || [$master getType] eq "CORE_ANTENNACELL"} {
            lappend physical $name
        }
    }
}
puts "write_netlist.tcl: physical masters left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(NETSIM_NETLIST).raw

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# The kit's Verilog has RVT models only. LVT and SLVT cells are the same
# functions, so their instances are renamed to the RVT cell.
set source [open $::env(NETSIM_NETLIST).raw]
set text   [read $source]
close $source
set renamed [regsub -all {_ASAP7_75t_(L|SL) } $text {_ASAP7_75t_R } text]
set target [open $::env(NETSIM_NETLIST) w]
puts -nonewline $target $text
close $target
file delete $::env(NETSIM_NETLIST).raw

puts "write_netlist.tcl: [llength [$block getInsts]] instances, $renamed renamed to RVT"

# ----------------------------------------------------------------------------
# Partition output probes
# ----------------------------------------------------------------------------
# The top-side net of every output bit of every partition, so that the bench
# can see what reaches the clamps. Scan outputs are marked, since no
# functional reset sets them.
proc write_probes {block path} {
    set probes {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "prach_corr"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            lappend probes [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        }
    }
    if {[llength $probes] == 0} {
        error "write_netlist.tcl: no prach_corr instance in the database"
    }

    set include [open $path w]
    puts $include "// Written by scripts/netlist_sim/write_netlist.tcl from $::env(NETSIM_ODB)"
    puts $include "localparam integer PROBES = [llength $probes];"
    puts $include "wire \[PROBES-1:0\] probe_net;"
    puts $include "reg  \[PROBES-1:0\] probe_functional;"
    puts $include "reg  \[8*40-1:0\] probe_name \[0:PROBES-1\];"
    set index 0
    foreach probe $probes {
        lassign $probe instance port net
        set functional [expr {[string match scan_out* $port] ? 0 : 1}]
        puts $include "assign probe_net\[$index\] = dut.\\[string map {\\ {}} $net] ;"
        puts $include "initial probe_functional\[$index\] = 1'b$functional;"
        puts $include "initial probe_name\[$index\] = \"$instance.$port\";"
        incr index
    }
    close $include
    puts "write_netlist.tcl: $index partition output probes"
}

if {[info exists ::env(NETSIM_PROBES)]} {
    write_probes $block $::env(NETSIM_PROBES)
}
