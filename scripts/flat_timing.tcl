# ----------------------------------------------------------------------------
# flat_timing.tcl  flat timing of the top with partition netlists
# ----------------------------------------------------------------------------
# One mode and one corner a session. Times are in ps, the ASAP7 Liberty unit.

suppress_msg 1212

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set report_path $::env(FLAT_REPORT)
set figure_path $::env(FLAT_FIGURES)
set path_count  $::env(FLAT_PATH_COUNT)

file mkdir [file dirname $report_path]
set report  [open $report_path w]
set figures [open $figure_path w]
set failures {}

# ----------------------------------------------------------------------------
# Report and result
# ----------------------------------------------------------------------------
proc note {line} {
    puts $::report $line
    flush $::report
    puts $line
}

set start_time [clock seconds]
proc progress {step} {
    puts "elapsed [expr {[clock seconds] - $::start_time}] s, $step"
}

proc section {number title} {
    note ""
    note "$number  $title"
    note ""
    progress $title
}

proc figure {name value} {
    puts $::figures [format "%-40s %s" $name $value]
}

proc fail {reason} {
    lappend ::failures $reason
    note "FAIL  $reason"
}

proc finish {} {
    figure session_seconds [expr {[clock seconds] - $::start_time}]
    note ""
    if {[llength $::failures]} {
        note "RESULT FAIL  [llength $::failures] failed checks"
        foreach reason $::failures {
            note "  $reason"
        }
        figure result FAIL
    } else {
        note "RESULT PASS"
        figure result PASS
    }
    close $::report
    close $::figures
    exit [expr {[llength $::failures] ? 1 : 0}]
}

# A failed read ends the session at once, since nothing after it is valid.
proc attempt {what script} {
    if {[catch {uplevel 1 $script} message]} {
        fail "$what: $message"
        finish
    }
}

proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc value {number} {
    return [format %.1f $number]
}

note "Flat timing of prach_top, mode $mode, corner $corner"
note "Started [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set liberty_files     $::env(FLAT_LIBERTY)
set top_netlist       $::env(FLAT_TOP_NETLIST)
set top_spef          $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_CORR_NETLIST)
set partition_spef    $::env(FLAT_CORR_SPEF)
set sdc_file          $::env(FLAT_SDC)
set partition_sdc     $::env(FLAT_CORR_SDC)
set partitions        $::env(FLAT_PARTITIONS)

section 1 Inputs
set missing 0
foreach file [concat $top_netlist $top_spef $partition_netlist $partition_spef $sdc_file $partition_sdc \
                  $liberty_files] {
    if {![file readable $file]} {
        fail "missing input $file"
        incr missing
        continue
    }
    note [format "%-26s %12d  %s" \
        [clock format [file mtime $file] -gmt 1 -format {%Y-%m-%d %H:%M:%S}] [file size $file] $file]
}
if {$missing} {
    finish
}
if {$mode ni {func shift capture mbist}} {
    fail "unknown mode $mode"
    finish
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach file $liberty_files {
    attempt "read_liberty $file" { read_liberty $file }
}

# The partition is read as its own netlist. No prach_corr Liberty is loaded,
# so the link resolves every u_corr instance to that module.
attempt "read_verilog $partition_netlist" { read_verilog $partition_netlist }
attempt "read_verilog $top_netlist"       { read_verilog $top_netlist }
attempt "link_design prach_top"           { link_design prach_top }

section 2 Netlist
set black_boxes {}
set leaf_cells   0
set hierarchical {}
foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf]} {
        dict set hierarchical [get_full_name $instance] [[$instance cell] name]
    } elseif {[$instance liberty_cell] eq "NULL"} {
        lappend black_boxes [get_full_name $instance]
    } else {
        incr leaf_cells
    }
}
note [format "%-32s %d" "leaf cells" $leaf_cells]
figure leaf_cells $leaf_cells
foreach name $partitions {
    set cell [expr {[dict exists $hierarchical $name] ? [dict get $hierarchical $name] : "missing"}]
    note [format "%-32s %s" $name $cell]
    if {$cell ne "prach_corr"} {
        fail "$name is not linked to the prach_corr netlist ($cell)"
    }
}
if {[llength $black_boxes]} {
    fail "[llength $black_boxes] instances have no Liberty cell, first [lindex $black_boxes 0]"
}
if {[llength $failures]} {
    finish
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's SPEF names the partition pins as instance pins, and each copy of
# the partition's extraction is read under its instance path. A net that
# crosses a partition pin gets one parasitic network from both files. A
# later read of either file alone replaces it with that file's share, whose
# ends at the partition pins reach no load: read again alone, the top's SPEF
# left 1,098 boundary drivers partly annotated, gave the wire from each top
# clock driver to the partition's root buffer no delay and put every
# partition's registers 27 ps early at FF. Each read therefore takes all
# nine files in this order.
proc read_parasitics {file args} {
    set text [captured { read_spef {*}$args $file }]
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings} {
        fail "read_spef $args $file: $warnings warnings, first [lindex [regexp -inline -line {^Warning.*$} $text] 0]"
    }
}

proc read_all_parasitics {} {
    attempt "read_spef $::top_spef" { read_parasitics $::top_spef }
    foreach name $::partitions {
        attempt "read_spef -path $name" { read_parasitics $::partition_spef -path $name }
    }
}

# A driver with no load (the tree's dummy loads, unread port bits) has no
# net to annotate, so it is listed but not counted.
proc check_annotation {} {
    set text [captured { report_parasitic_annotation -report_unannotated }]
    set partial 0
    regexp {Found (\d+) partially unannotated} $text -> partial
    set unannotated {}
    set loadless 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set nets [get_nets -quiet -of_objects $pin]
        } else {
            set nets [get_nets -quiet $name]
        }
        set loads 0
        foreach net $nets {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads} {
            lappend unannotated $name
        } else {
            incr loadless
        }
    }
    set limit $::env(FLAT_UNANNOTATED_LIMIT)
    note [format "%-40s %d" "unannotated drivers with loads" [llength $unannotated]]
    note [format "%-40s %d" "partially annotated drivers" $partial]
    note [format "%-40s %d" "drivers without loads, not counted" $loadless]
    note [format "%-40s %d" "limit" $limit]
    foreach name [lrange $unannotated 0 9] {
        note "  $name"
    }
    figure unannotated [llength $unannotated]
    figure partially_annotated $partial
    if {[llength $unannotated] + $partial > $limit} {
        fail "[expr {[llength $unannotated] + $partial}] drivers unannotated or partly annotated, limit $limit"
    }
    if {[llength $::failures]} {
        finish
    }
}

section 3 Parasitics
read_all_parasitics
progress "parasitics read"
check_annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC picks its reference register from the propagated arrivals, so it
# is read after the SPEF. Its set_load is timed only once the SPEF is read
# again after it.
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
attempt "read_sdc $sdc_file" { read_sdc $sdc_file }
progress "constraints read"
read_all_parasitics
progress "parasitics read again"
note ""
note "after the constraints"
check_annotation

# The memory macros ship a typical view only. The partition's SDC gives them
# twice the derate, and the top's SDC cannot name them, so it is set here.
set memories {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $memories {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Partition exceptions
# ----------------------------------------------------------------------------
# The top's SDC names only the top's ports, so what the partition's SDC sets
# on its own ports is restated here on each instance's pins, mode by mode as
# that SDC states it. Its port delays, driver, load and derates have no
# counterpart in a flat session, and its flow-mode exceptions none in a
# sign-off mode.
section 4 {Partition exceptions}

# Every exception and case analysis line of the partition's SDC, as written
# there. A line that is not listed fails the run, so that a new exception is
# restated below before flat timing passes again. The flow-mode lines have
# no sign-off mode.
set partition_exception_lines {
    {set_case_analysis 0 [get_ports test_mode]}
    {set_case_analysis 0 [get_ports scan_en]}
    {set_case_analysis 1 [get_ports test_mode]}
    {set_case_analysis 1 [get_ports scan_en]}
    {set_false_path -from [get_ports test_mode]}
    {set_multicycle_path -setup 5 -from [get_ports scan_en]}
    {set_multicycle_path -hold 4 -from [get_ports scan_en]}
    {set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]}
    {set_false_path -hold -from [get_ports rst_n]}
}
set channel [open $partition_sdc]
set partition_sdc_text [read $channel]
close $channel
set exception_pattern {^\s*(set_case_analysis|set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups|set_data_check|set_clock_sense|set_sense)\M}
set unlisted {}
foreach line [split $partition_sdc_text \n] {
    if {[regexp $exception_pattern $line]} {
        set words [regsub -all {\s+} [string trim $line] " "]
        if {$words ni $partition_exception_lines} {
            lappend unlisted $words
        }
    }
}
note [format "%-28s %s" "partition SDC" $partition_sdc]
if {[llength $unlisted]} {
    fail "[llength $unlisted] exception lines of the partition's SDC are not restated here, first: [lindex $unlisted 0]"
}

# Functional and BIST modes: rst_n reaches only the asynchronous pins of the
# partition's reset synchronizer, so it is bounded to one clk period without
# clock latency and has no hold check. Without this the flat session would
# time the path from the top's power controller as a recovery and removal
# check across two clock trees.
if {$mode in {func mbist}} {
    attempt "partition rst_n exceptions" {
        set clk_period [get_property [get_clocks clk] period]
        foreach name $partitions {
            set_max_delay $clk_period -ignore_clock_latency -through [get_pins $name/rst_n]
            set_false_path -hold -through [get_pins $name/rst_n]
        }
    }
    note [format "%-28s %s" "rst_n, every partition" \
        "set_max_delay [value $clk_period] -ignore_clock_latency, set_false_path -hold"]
} else {
    note [format "%-28s %s" "rst_n, every partition" "plain input through the synchronizer's bypass"]
}

# The partition's SDC holds test_mode and scan_en by case analysis. The top's
# case analysis on its own ports must reach every partition pin with the
# same value, so it is checked at the loads inside each partition rather
# than set again, which would hide a top that drives the pin otherwise.
set partition_cases [dict get {
    func    {test_mode 0 scan_en 0}
    mbist   {test_mode 0 scan_en 0}
    capture {test_mode 1 scan_en 0}
    shift   {test_mode 1 scan_en 1}
} $mode]
dict for {port value} $partition_cases {
    set loads 0
    set wrong {}
    foreach name $partitions {
        set found 0
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/$port]] {
            if {[$pin is_hierarchical] || [get_property $pin direction] ne "input"} {
                continue
            }
            incr found
            set held [sta::pin_sim_logic_value $pin]
            if {$held ne $value} {
                lappend wrong "[get_full_name $pin] $held"
            }
        }
        if {!$found} {
            lappend wrong "$name/$port has no load inside the partition"
        }
        incr loads $found
    }
    note [format "%-28s %s" "$port, every partition" "case analysis $value, $loads loads checked"]
    if {[llength $wrong]} {
        fail "$port: [llength $wrong] partition loads not held at $value as the partition's SDC states, first [lindex $wrong 0]"
    }
}

section 5 Clocks
set periods $::env(FLAT_PERIODS)
note [format "%-12s %12s %12s %12s" clock period_ps required_ps propagated]
dict for {name required} $periods {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fail "clock $name is not defined"
        continue
    }
    set period [get_property $clock period]
    note [format "%-12s %12s %12s %12s" $name [value $period] [value $required] [get_property $clock is_propagated]]
    figure period_${name}_ps [value $period]
    if {$period > $required + 0.01} {
        fail "clock $name period [value $period] ps is longer than the required $required ps"
    }
}

progress "clocks checked"
set text [captured { check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks }]
note ""
if {[string trim $text] eq ""} {
    note "check_setup: no unclocked register, unconstrained endpoint, loop or generated clock fault"
}
foreach line [lrange [split [string trim $text] \n] 0 19] {
    note "check_setup: $line"
}
if {[string trim $text] ne ""} {
    fail "check_setup reports unclocked registers, unconstrained endpoints, loops or generated clock problems"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup counts recovery and output checks too, and hold counts removal.
section 6 Slack
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    note [format "%-8s WNS %9s ps   TNS %11s ps   violating endpoints %d" \
        $check [value $worst] [value $total] $count]
    figure ${check}_wns_ps [value $worst]
    figure ${check}_tns_ps [value $total]
    figure ${check}_violations $count
    if {$worst < 0} {
        fail "$check WNS [value $worst] ps on $count endpoints"
    }
}

proc paths_text {args} {
    return [string trim [captured {
        report_checks {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }]]
}

section 7 {Worst paths}
foreach {check side} {setup max hold min} {
    set text [paths_text -path_delay $side -group_path_count $path_count]
    if {$text eq "" || [string match "No paths found*" $text]} {
        fail "no $check paths to report"
    }
    note "$check"
    note $text
    note ""
}

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------
# Register arrivals, midway between early and late, as the port budgets use
# them. Memories are listed apart, as sign-off leaves them out of the mean,
# and the top's mean counts only its own registers.
proc register_arrivals {clock} {
    upvar 1 memories memories memory_arrivals memory_arrivals
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
        set instance [$pin instance]
        dict for {scene time} $corners {
            if {[[$instance liberty_cell] name] in $memories} {
                dict set memory_arrivals [get_full_name $instance] $time
            } else {
                dict set arrivals [get_full_name $instance] $time
            }
        }
    }
    return $arrivals
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set partition_pattern "^([join $partitions |])/"
set clock_names [dict keys $periods]
set arrivals {}
set memory_arrivals {}
set top_mean {}
foreach name $clock_names {
    set found [register_arrivals $name]
    dict set arrivals $name $found
    set top_times {}
    dict for {instance time} $found {
        if {![regexp $partition_pattern $instance]} {
            lappend top_times $time
        }
    }
    if {![llength $top_times]} {
        fail "no top register is clocked by $name"
        continue
    }
    dict set top_mean $name [mean_of $top_times]
}

# Registers at the ends of timed paths, with the worst slack and the total
# negative slack of those paths, one path an endpoint.
proc path_ends {side args} {
    set starts {}
    set ends {}
    set worst ""
    set total 0.0
    set count 0
    foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [$end slack]
        incr count
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        dict set ends [get_full_name [[$end pin] instance]] 1
        set start [[$end path] start_path]
        dict set starts [get_full_name [[$start pin] instance]] 1
    }
    return [list $count $worst $total [dict keys $starts] [dict keys $ends]]
}

section 8 {Paths across the partition boundary}
set partition_inputs  {}
set partition_outputs {}
foreach name $partitions {
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$name/clk"} {
            lappend partition_inputs $pin
        }
        if {[get_property $pin direction] eq "output"} {
            lappend partition_outputs $pin
        }
    }
}
note [format "%-28s %8s %8s %12s %14s" direction check endpoints WNS_ps TNS_ps]
set boundary_starts [dict create "top to partition" {} "partition to top" {}]
set boundary_ends   [dict create "top to partition" {} "partition to top" {}]
foreach {direction pins} [list "top to partition" $partition_inputs "partition to top" $partition_outputs] {
    foreach {check side} {setup max hold min} {
        lassign [path_ends $side -through $pins] count worst total starts ends
        set key [string map {" " _} $direction]_$check
        if {!$count} {
            fail "no $check paths $direction"
            note [format "%-28s %8s %8d %12s %14s" $direction $check 0 - -]
            continue
        }
        note [format "%-28s %8s %8d %12s %14s" $direction $check $count [ps $worst] [ps $total]]
        figure ${key}_wns_ps [ps $worst]
        figure ${key}_tns_ps [ps $total]
        if {$worst < 0} {
            fail "$check $direction WNS [ps $worst] ps"
        }
        dict lappend boundary_starts $direction {*}$starts
        dict lappend boundary_ends   $direction {*}$ends
    }
}

# The partitions' reset pins alone, whose paths the exceptions of section 4
# govern. They are part of the rows above and are not counted again.
set reset_pins [get_pins [lmap name $partitions {string cat $name/rst_n}]]
foreach {check side} {setup max hold min} {
    lassign [path_ends $side -through $reset_pins] count worst total
    if {!$count} {
        note [format "%-28s %8s %8d %12s %14s" "rst_n into partitions" $check 0 - -]
        if {$check eq "setup" || $mode ni {func mbist}} {
            fail "no $check paths through the partitions' rst_n"
        }
        continue
    }
    note [format "%-28s %8s %8d %12s %14s" "rst_n into partitions" $check $count [ps $worst] [ps $total]]
    figure partition_reset_${check}_wns_ps [ps $worst]
}
foreach {direction pins} [list "top to partition" $partition_inputs "partition to top" $partition_outputs] {
    foreach {check side} {setup max hold min} {
        note ""
        note "$check, $direction"
        note [paths_text -path_delay $side -through $pins -group_path_count 1]
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at port and boundary registers
# ----------------------------------------------------------------------------
lassign [path_ends max -from [all_inputs -no_clocks]] count worst total starts input_ends
lassign [path_ends max -to [all_outputs]] count worst total output_starts ends
set port_registers [lsort -unique [concat $input_ends $output_starts]]

# Both ends of every boundary path, sorted by where they sit. Scan chains
# pass from one partition to the next through the top, so a partition
# register can start or end a path in either direction.
set top_boundary {}
set partition_boundary {}
foreach instance [lsort -unique [concat {*}[dict values $boundary_starts] {*}[dict values $boundary_ends]]] {
    if {[regexp $partition_pattern $instance]} {
        lappend partition_boundary $instance
    } else {
        lappend top_boundary $instance
    }
}

# The SDC's reference register, which the port budgets count from. The SDC
# picks it from the mean of every register that it finds, partitions and
# memories included, where sign-off at the top sees only the top's own.
set references {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    dict lappend references $clock [get_full_name [$::clock_arrival::chosen($key) instance]]
}

set offset_limits $::env(FLAT_OFFSET_LIMITS)

# One row: the registers of a set that the clock reaches, against the top's
# mean. A row without a limit is shown for reference.
proc arrival_row {clock label instances {limited 1}} {
    upvar 1 arrivals arrivals top_mean top_mean offset_limits offset_limits memory_arrivals memory_arrivals
    set found [dict merge [dict get $arrivals $clock] $memory_arrivals]
    set mean [dict get $top_mean $clock]
    set times {}
    set worst 0.0
    set where -
    foreach instance $instances {
        if {![dict exists $found $instance]} {
            continue
        }
        set time [dict get $found $instance]
        lappend times $time
        if {abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
            set where $instance
        }
    }
    set limit [expr {$limited ? [dict get $offset_limits $clock] : "-"}]
    if {![llength $times]} {
        note [format "%-10s %-28s %9d" $clock $label 0]
        return 0
    }
    note [format "%-10s %-28s %9d %9s %9s %9s %10s %8s  %s" $clock $label [llength $times] \
        [ps [tcl::mathfunc::min {*}$times]] [ps [mean_of $times]] [ps [tcl::mathfunc::max {*}$times]] \
        [ps $worst] $limit $where]
    figure [string map {" " _} "${clock} ${label}"]_offset_ps [ps $worst]
    if {$limited && abs($worst) * 1e12 > $limit} {
        fail "$clock $label: [ps $worst] ps from the top's mean at $where, limit $limit ps"
    }
    return [llength $times]
}

section 9 {Clock arrival against the top's mean register arrival}
note [format "%-10s %-28s %9s %9s %9s %9s %10s %8s  %s" clock registers count min_ps mean_ps max_ps offset_ps limit_ps "worst register"]
foreach name $clock_names {
    if {![dict exists $top_mean $name]} {
        continue
    }
    note [format "%-10s %-28s %9s %9s %9s" $name "top mean" - - [ps [dict get $top_mean $name]]]
    figure ${name}_top_mean_ps [ps [dict get $top_mean $name]]
    set top_ports {}
    foreach instance $port_registers {
        if {![regexp $partition_pattern $instance]} {
            lappend top_ports $instance
        }
    }
    if {![arrival_row $name "top port registers" $top_ports]} {
        fail "no top port register is clocked by $name"
    }
    if {[dict exists $references $name]} {
        arrival_row $name "SDC reference register" [dict get $references $name] 0
    }
    if {$name ne "clk"} {
        continue
    }
    if {![arrival_row $name "top boundary registers" $top_boundary]} {
        fail "no top boundary register is clocked by $name"
    }
    if {![arrival_row $name "partition port registers" $partition_boundary]} {
        fail "no partition port register is clocked by $name"
    }
    foreach partition $partitions {
        set inside {}
        dict for {instance time} [dict get $arrivals $name] {
            if {[string match $partition/* $instance]} {
                lappend inside $instance
            }
        }
        if {![arrival_row $name "$partition registers" $inside 0]} {
            fail "no register of $partition is clocked by $name"
        }
    }
    arrival_row $name "partition memories" [dict keys $memory_arrivals] 0
}

finish
