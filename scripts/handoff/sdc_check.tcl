# ----------------------------------------------------------------------------
# sdc_check.tcl  read a hand-off SDC back on the hand-off views
# ----------------------------------------------------------------------------
# Run through ORFS's `make run`. The design is linked from the hand-off
# netlist with the kit's cells and the hand-off LEF and Liberty of any block
# below, the mode's SDC and each corner's SPEF are read, and every figure of
# the session that wrote the SDC must come out again.

source $::env(HANDOFF_MODE_FILE)
set level   $::env(HANDOFF_LEVEL)
set sdc     $::env(HANDOFF_SDC_OUT)
set corners {SS TT FF}
set kit     {SS WC TT TC FF BC}
set report  [open $::env(HANDOFF_REPORT) w]
set failures 0

proc note {text} {
    puts $::report $text
    puts $text
}

proc check {condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        incr ::failures
        note "FAIL  $text"
    }
}

proc finish {} {
    note [format "%-4s  %s mode %s, %d failed" [expr {$::failures ? "FAIL" : "PASS"}] \
              $::level $::mode_name $::failures]
    close $::report
    exit [expr {$::failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Commands of the SDC
# ----------------------------------------------------------------------------
# The file is run in an interpreter that has no command of its own, so every
# command, bracketed ones included, reaches sdc_word. Only constraint
# commands, object queries and list pass, so the file can source, read or
# run nothing outside the hand-off folder.
set allowed {
    current_design set_units create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_case_analysis set_timing_derate set_load
    set_driving_cell set_input_transition set_max_transition set_max_capacitance
    set_max_fanout group_path set_logic_zero set_logic_one
}
set commands 0

proc sdc_word {word args} {
    if {$word in $::allowed} {
        incr ::commands
        return ""
    }
    if {[regexp {^(get|all)_\w+$} $word]} {
        return "{}"
    }
    if {$word eq "list"} {
        return $args
    }
    error "'$word' is not a constraint command"
}

set sandbox [interp create -safe]
foreach command [$sandbox eval {info commands}] {
    $sandbox hide $command
}
$sandbox alias unknown sdc_word
set source [open $sdc]
set text [read $source]
close $source
set failed [catch {$sandbox eval $text} message]
check {!$failed} "$sdc: $message"
interp delete $sandbox
check {$commands > 0} "$sdc holds no constraint"
note "sdc      $sdc, $commands constraints"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env([dict get $kit $corner]_NLDM_LIB_FILES) $::env(HANDOFF_LIBS_$corner)] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Any message while the SDC is read is a failure: an object that the file
# names and the netlist lacks is only a warning to the timer.
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
check {!$read_failed} "read_sdc: $message"
foreach line [split $messages \n] {
    check {![regexp {WARNING|ERROR|Warning|Error} $line]} "read_sdc: $line"
}

foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Every driver with a load must be annotated. The clock tree's dummy loads
# (clkload*) drive no net and have no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set found [regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation \
               -> unannotated partial]
check {$found} "no annotation report: [string range $annotation 0 200]"
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
if {$found} {
    check {$partial == 0} "$partial partially annotated drivers"
    check {[llength $loaded] == 0} "[llength $loaded] drivers with loads have no parasitics, [lrange $loaded 0 9]"
    note "spef     [llength $corners] corners, $unannotated drivers without parasitics, [llength $loaded] of them with loads"
}

# ----------------------------------------------------------------------------
# Figures against the writing session
# ----------------------------------------------------------------------------
source $::env(HANDOFF_SCRIPTS)/timing_figures.tcl
set readback [file rootname $::env(HANDOFF_REPORT)].fig
write_timing_figures $readback $corners

proc load_figures {path} {
    set figures {}
    set source [open $path]
    while {[gets $source line] >= 0} {
        dict set figures [lrange $line 0 1] [lrange $line 2 end]
    }
    close $source
    return $figures
}
set written [load_figures $::env(HANDOFF_FIGURES)]
set read    [load_figures $readback]

check {[lsort [dict keys $written]] eq [lsort [dict keys $read]]} \
    "figures differ in their keys: written {[dict keys $written]}, read {[dict keys $read]}"

# Slack agrees to 0.01 ps an endpoint; the file rounds to 0.001 ps.
dict for {key values} $written {
    if {![dict exists $read $key]} {
        continue
    }
    set other [dict get $read $key]
    switch [lindex $key 0] {
        clock {
            check {$values eq $other} "clock [lindex $key 1]: written {$values}, read {$other}"
        }
        corner {
            foreach a $values b $other {
                check {abs($a - $b) <= 0.01} "[lindex $key 1] slack: written {$values}, read {$other}"
            }
        }
        sum {
            lassign $values count_a sum_a
            lassign $other  count_b sum_b
            check {$count_a == $count_b && abs($sum_a - $sum_b) <= 0.01 * max($count_a, 1)} \
                "endpoint slack [lindex $key 1]: written {$values}, read {$other}"
        }
    }
}

# Each clock at most its period in the mode's limits
dict for {name limit} $mode_period_limits {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} {
        check 0 "clock $name of the limits is not defined"
        continue
    }
    set period [get_property $clock period]
    check {$period <= $limit + 0.001} "clock $name period $period above the limit $limit"
}

foreach line [split [string trim [read [set source [open $readback]]]] \n] {
    note "figure   $line"
}
close $source
finish
