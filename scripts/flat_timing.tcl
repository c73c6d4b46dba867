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

# Memories, which sign-off leaves out of the mean register arrival
set memories {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

# ----------------------------------------------------------------------------
# Partition constraints
# ----------------------------------------------------------------------------
# The top's SDC names only the top's ports, so the partition's own SDC is
# read once for each instance, in the run's mode, by a safe interpreter that
# knows only the commands below. Its queries return the instance's objects,
# a port being the instance's pin. A hierarchical pin starts and ends no
# path, so -from or -to a partition pin becomes -through it. Case analysis on
# a partition port is checked at the loads inside the instance rather than
# set, since setting it again would hide a top that drives the pin otherwise.
# The clock, uncertainty, port delays, driver, load and design-wide derates
# are counted and left to the top's SDC. Any other command, option or object
# fails the run.
section 4 {Partition constraints}

set partition_sdc_skipped {
    create_clock set_clock_uncertainty set_input_delay set_output_delay set_driving_cell set_load
}
set partition_sdc_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay}

# Objects handed to the partition's SDC, by kind
set partition_objects {}

proc partition_query {instance kind args} {
    set patterns [lindex $args end]
    if {[llength $args] != 1 || [string match -* $patterns]} {
        error "$kind query with options ($args)"
    }
    set found {}
    foreach pattern $patterns {
        set objects [switch $kind {
            port     { get_pins  -quiet $instance/$pattern }
            pin      { get_pins  -quiet $instance/$pattern }
            cell     { get_cells -quiet $instance/$pattern }
            net      { get_nets  -quiet $instance/$pattern }
            lib_cell { get_lib_cells -quiet $pattern }
        }]
        if {![llength $objects]} {
            error "no $kind $pattern in $instance"
        }
        foreach object $objects {
            dict set ::partition_objects $object $kind
        }
        lappend found {*}$objects
    }
    return $found
}

# Objects that a flat session has no counterpart for: usable only by the
# commands that are counted and skipped.
proc partition_marker {what args} {
    return [list partition_sdc_marker $what {*}$args]
}

proc object_kinds {objects} {
    set kinds {}
    foreach object $objects {
        if {![dict exists $::partition_objects $object]} {
            error "object $object has no flat counterpart"
        }
        dict set kinds [dict get $::partition_objects $object] 1
    }
    return [dict keys $kinds]
}

proc flat_text {command arguments} {
    set words [list $command]
    foreach word $arguments {
        if {[catch {object_kinds $word}]} {
            lappend words $word
        } else {
            lappend words "{[join [lmap object $word {get_full_name $object}]]}"
        }
    }
    return [join $words]
}

# Each flat command once, since a library cell is shared by all instances.
# The command is run as one plain list, since sta looks for the SDC line
# number in the text of every calling frame.
proc carry {text command arguments} {
    if {[dict exists $::carried_flat $text]} {
        return
    }
    dict set ::carried_flat $text 1
    set script [linsert $arguments 0 $command]
    uplevel #0 $script
    dict lappend ::carried_lines $command $text
}

proc partition_skip {command args} {
    dict incr ::partition_skipped $command
}

# Exceptions: flags, options with a value, one number and -from, -through
# and -to in the partition's order.
proc partition_exception {command args} {
    set flags  {-setup -hold -rise -fall -start -end -ignore_clock_latency}
    set before {}
    set from   {}
    set through {}
    set to     {}
    set value  {}
    while {[llength $args]} {
        set args [lassign $args word]
        if {$word in $flags} {
            lappend before $word
        } elseif {$word in {-from -to -through}} {
            if {![llength $args]} {
                error "$command $word without objects"
            }
            set args [lassign $args objects]
            set kinds [object_kinds $objects]
            if {[llength $kinds] != 1 || [lindex $kinds 0] ni {port pin cell net}} {
                error "$command $word on [join $kinds {, }] objects"
            }
            if {$word eq "-through" || $kinds eq "port"} {
                set keyword -through
            } elseif {$kinds eq "net"} {
                error "$command $word on a net"
            } else {
                set keyword $word
            }
            switch -- $word {
                -from    { lappend from    $keyword $objects }
                -through { lappend through $keyword $objects }
                -to      { lappend to      $keyword $objects }
            }
        } elseif {[string is double -strict $word] && $value eq ""} {
            set value $word
        } else {
            error "$command option $word is not carried"
        }
    }
    if {$command ne "set_false_path" && $value eq ""} {
        error "$command without a value"
    }
    set arguments [concat $before $value $from $through $to]
    carry [flat_text $command $arguments] $command $arguments
}

proc partition_case {instance value objects args} {
    if {[llength $args] || $value ni {0 1}} {
        error "set_case_analysis $value $objects $args is not carried"
    }
    foreach kind [object_kinds $objects] {
        if {$kind eq "port"} {
            continue
        }
        if {$kind ne "pin"} {
            error "set_case_analysis on $kind objects"
        }
    }
    foreach object $objects {
        if {[dict get $::partition_objects $object] eq "port"} {
            set port [string range [get_full_name $object] [string length $instance/] end]
            dict set ::partition_cases $port $value
            dict lappend ::carried_lines set_case_analysis "checked at $instance/$port: $value"
        } else {
            carry [flat_text set_case_analysis [list $value $object]] set_case_analysis [list $value $object]
        }
    }
}

# Derates: on library cells or cells of the instance they are carried; the
# design-wide ones are the top's.
proc partition_derate {args} {
    set flags {-early -late -rise -fall -clock -data -cell_delay -cell_check -net_delay}
    set arguments {}
    set objects {}
    foreach word $args {
        if {$word in $flags || ([string is double -strict $word] && ![llength $objects])} {
            lappend arguments $word
        } elseif {[catch {object_kinds $word} kinds] || [lsort -unique $kinds] ni {lib_cell cell}} {
            error "set_timing_derate option or object $word is not carried"
        } else {
            lappend objects $word
        }
    }
    if {![llength $objects]} {
        dict incr ::partition_skipped "set_timing_derate, design-wide"
        return
    }
    set arguments [concat $arguments $objects]
    carry [flat_text set_timing_derate $arguments] set_timing_derate $arguments
}

# The sign-off's helpers, whose commands the markers above stand for, are
# not read; any other file sourced is read as part of the SDC.
proc partition_source {interpreter file} {
    if {[file normalize $file] ne "/opt/signoff/sdc.tcl"} {
        interp invokehidden $interpreter source $file
    }
}

# The SDC's own text of the command that failed, the first one in the error
# trace that is not this script's, and the line that the trace gives.
proc partition_failure {errorinfo} {
    set text ""
    set next 0
    foreach line [split $errorinfo \n] {
        if {$next && $text eq "" && ![regexp {^"(error|partition_)} $line]} {
            set text [string trimright [string range $line 1 end] {"}]
        }
        set next [regexp {^\s*(while executing|invoked from within)$} $line]
    }
    set number ?
    regexp {\(file "[^"]*" line (\d+)\)} $errorinfo -> number
    return "line $number, $text"
}

set partition_cases   {}
set partition_skipped {}
set carried_lines     {}
set carried_flat      {}
foreach name $partitions {
    set child [interp create -safe]
    interp eval $child [list set ::SIGNOFF_MODE $mode]
    interp alias $child source {} partition_source $child
    foreach {command kind} {get_ports port get_pins pin get_cells cell get_nets net get_lib_cells lib_cell} {
        interp alias $child $command {} partition_query $name $kind
    }
    foreach command {get_clocks all_inputs all_outputs at_mean_arrival} {
        interp alias $child $command {} partition_marker $command
    }
    foreach command $partition_sdc_skipped {
        interp alias $child $command {} partition_skip $command
    }
    foreach command $partition_sdc_exceptions {
        interp alias $child $command {} partition_exception $command
    }
    interp alias $child set_case_analysis {} partition_case $name
    interp alias $child set_timing_derate {} partition_derate
    if {[catch {interp invokehidden $child source $partition_sdc} message options]} {
        fail "$name: the partition's SDC cannot be carried at\
              [partition_failure [dict get $options -errorinfo]]: $message"
    }
    interp delete $child
}

note [format "%-28s %s" "partition SDC" $partition_sdc]
note [format "%-28s %s" "instances" [llength $partitions]]
note ""
note "carried, as applied to the first instance"
dict for {command lines} $carried_lines {
    note [format "  %-32s %3d  %s" $command [llength $lines] [lindex $lines 0]]
}
note ""
note "not carried, with the top's SDC in their place"
dict for {command count} $partition_skipped {
    note [format "  %-32s %3d" $command $count]
}
if {[llength $failures]} {
    finish
}

# The top's case analysis on its own ports must reach every partition pin
# with the value that the partition's SDC gives it.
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

# Leaf cells on each side of the boundary
set top_cells       {}
set partition_cells {}
foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf]} {
        continue
    }
    if {[regexp $partition_pattern [get_full_name $instance]]} {
        lappend partition_cells $instance
    } else {
        lappend top_cells $instance
    }
}
set top_starts [concat [all_inputs -no_clocks] $top_cells]
set top_ends   [concat [all_outputs] $top_cells]

# Each path is counted in one row, chosen by where it starts and ends. A scan
# hop leaves one partition through a clamp and enters the next, so a row
# chosen by the pin crossed alone would count it twice. The rows out of a
# partition are chosen by their ends, because a -from query takes half a
# minute where -to takes seconds. That holds only while no path runs through
# a partition from an input to an output, which is checked below the table.
set boundary_rows [list \
    "top to partition"       [list -from $top_starts -through $partition_inputs] \
    "partition to top"       [list -through $partition_outputs -to $top_ends] \
    "partition to partition" [list -through $partition_outputs -to $partition_cells]]

note [format "%-28s %8s %8s %12s %14s" direction check endpoints WNS_ps TNS_ps]
set boundary_starts {}
set boundary_ends   {}
foreach {direction selection} $boundary_rows {
    foreach {check side} {setup max hold min} {
        lassign [path_ends $side {*}$selection] count worst total starts ends
        set key [string map {" " _} $direction]_$check
        figure ${key}_endpoints $count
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

# Paths through a partition
foreach {check side} {setup max hold min} {
    lassign [path_ends $side -through $partition_inputs -through $partition_outputs] count
    note [format "%-28s %8s %8d" "through a partition" $check $count]
    if {$count} {
        fail "$count $check endpoints are reached through a partition from an input pin to an output pin"
    }
}

# The partitions' reset pins alone, whose paths the exceptions of section 4
# govern. They are part of the top to partition row and are not counted
# again.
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
foreach {direction selection} $boundary_rows {
    foreach {check side} {setup max hold min} {
        note ""
        note "$check, $direction"
        note [paths_text -path_delay $side {*}$selection -group_path_count 1]
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at port and boundary registers
# ----------------------------------------------------------------------------
lassign [path_ends max -from [all_inputs -no_clocks]] count worst total starts input_ends
lassign [path_ends max -to [all_outputs]] count worst total output_starts ends
set port_registers [lsort -unique [concat $input_ends $output_starts]]

# Both ends of every boundary path, sorted by where they sit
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
