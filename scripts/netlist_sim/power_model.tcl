# ----------------------------------------------------------------------------
# power_model.tcl  Switched-rail tasks for the partition instances
# ----------------------------------------------------------------------------
# Run by `openroad -exit` on the partition database with NETSIM_INSTANCES
# (the partition instances under dut) and NETSIM_INCLUDE set.

read_db $::env(NETSIM_ODB)
set block [ord::get_db_block]

set instances $::env(NETSIM_INSTANCES)
if {[llength $instances] == 0} {
    error "power_model.tcl: no partition instance given"
}

proc verilog_name {name} {
    return "\\[string map {\\ {}} $name] "
}

# ----------------------------------------------------------------------------
# Objects of the partition
# ----------------------------------------------------------------------------
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set base [$bterm getName]
    regexp {^(.*)\[\d+\]$} [$bterm getName] -> base
    if {$base ni $outputs} {
        lappend outputs $base
    }
}

# Every kit register and latch has a notifier input to its primitive, which
# cell_functions.py makes set the stored value unknown or load a known one.
set registers {}
set memories  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {![regexp {_(\d+)x(\d+)$} $master -> words bits]} {
            error "power_model.tcl: macro $master has no size in its name"
        }
        lappend memories [list [$inst getName] $master $words]
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
        lappend registers [$inst getName]
    }
}
if {[llength $registers] == 0 || [llength $outputs] == 0} {
    error "power_model.tcl: [llength $registers] registers and [llength $outputs] outputs found"
}

# ----------------------------------------------------------------------------
# Include
# ----------------------------------------------------------------------------
set include [open $::env(NETSIM_INCLUDE) w]
puts $include "// Written by scripts/netlist_sim/power_model.tcl from $::env(NETSIM_ODB)"
puts $include "localparam integer PARTITION_REGISTERS = [llength $registers];"
puts $include "localparam integer PARTITION_MEMORIES  = [llength $memories];"
puts $include "localparam integer PARTITION_OUTPUTS   = [llength $outputs];"
puts $include ""

# Outputs unknown while the rail is off
puts $include "task partition_outputs_unknown;"
puts $include "  begin"
foreach instance $instances {
    foreach port $outputs {
        puts $include "    force dut.$instance.$port = 'bx;"
    }
}
puts $include "  end"
puts $include "endtask"
puts $include ""

puts $include "task partition_outputs_release;"
puts $include "  begin"
foreach instance $instances {
    foreach port $outputs {
        puts $include "    release dut.$instance.$port;"
    }
}
puts $include "  end"
puts $include "endtask"
puts $include ""

# One task that sets every register's notifier and makes every memory word
# unknown.
proc partition_state_task {include name notifier} {
    upvar 1 instances instances registers registers memories memories
    puts $include "task $name;"
    puts $include "  integer word;"
    puts $include "  begin"
    foreach instance $instances {
        foreach register $registers {
            puts $include "    dut.$instance.[verilog_name $register].notifier = $notifier;"
        }
        foreach memory $memories {
            lassign $memory memory_name master words
            set path "dut.$instance.[verilog_name $memory_name]"
            puts $include "    for (word = 0; word < $words; word = word + 1)"
            puts $include "      $path.memory\[word\] = 'bx;"
        }
    }
    puts $include "  end"
    puts $include "endtask"
}

# Rail off: every register and every memory word unknown
partition_state_task $include partition_state_lost "1'bx"
puts $include ""

# Rail on: every register at a random known value, as on silicon, through
# its notifier (cell_functions.py). Memory words stay unknown, so that a read
# before a write shows.
partition_state_task $include partition_power_up "power_up_value(0)"
close $include

puts "power_model.tcl: [llength $instances] instances, [llength $registers] registers,\
      [llength $memories] memories and [llength $outputs] output ports each"
