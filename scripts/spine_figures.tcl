# ----------------------------------------------------------------------------
# spine_figures.tcl  spine cell area and wire crossings of the top
# ----------------------------------------------------------------------------
# openroad -exit -no_init -threads 1 scripts/spine_figures.tcl with SPINE_ODB
# (the routed top) and SPINE_REPORT in the environment. Areas are in um2.

# Every figure is held until the end and the report is written only when all
# of them were measured, so a failed run leaves no report behind.
proc stop {message} {
    puts stderr "spine_figures: $message"
    exit 1
}

foreach name {SPINE_ODB SPINE_REPORT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set odb_path    $::env(SPINE_ODB)
set report_path $::env(SPINE_REPORT)
file delete $report_path
if {![file readable $odb_path]} {
    stop "cannot read $odb_path"
}

read_db $odb_path
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set lines  {}

proc line {args} {
    lappend ::lines [format {*}$args]
}

proc um {dbu} {
    return [format %.3f [expr {$dbu / $::micron}]]
}

# ----------------------------------------------------------------------------
# Windows from the placed partitions
# ----------------------------------------------------------------------------
# Column c holds u_corr c (lower row) and u_corr c+4 (upper row). Its window
# runs between the centres of the channels on either side, the outer windows
# to the core's edges, over the gap between the two rows of partitions.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[[$inst getMaster] getName] ne "prach_corr" || ![regexp {^u_corr([0-7])$} [$inst getName] -> index]} {
            stop "block [$inst getName] of [[$inst getMaster] getName] is no partition"
        }
        set box($index) [$inst getBBox]
        lappend partitions $index
    }
}
if {[lsort -integer $partitions] ne {0 1 2 3 4 5 6 7}} {
    stop "partitions [lsort -integer $partitions], expected 0 to 7"
}
for {set column 0} {$column < 4} {incr column} {
    if {[$box($column) xMin] != [$box([expr {$column + 4}]) xMin]} {
        stop "u_corr$column and u_corr[expr {$column + 4}] are not one column"
    }
}

set core      [$block getCoreArea]
set band_low  [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {$box($index) yMax}]]
set band_high [tcl::mathfunc::min {*}[lmap index {4 5 6 7} {$box($index) yMin}]]
if {$band_high <= $band_low} {
    stop "no spine between the rows of partitions"
}
set edges     [list [$core xMin]]
for {set column 0} {$column < 3} {incr column} {
    lappend edges [expr {([$box($column) xMax] + [$box([expr {$column + 1}]) xMin]) / 2}]
}
lappend edges [$core xMax]
set spine_center [expr {([$core xMin] + [$core xMax]) / 2}]

set columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend columns column$column [lrange $edges $column [expr {$column + 1}]]
}
set windows [concat $columns [list spine [list [$core xMin] [$core xMax]]]]
# pass-through stage regions
foreach region [$block getRegions] {
    if {[string match passthrough_* [$region getName]]} {
        set bound [lindex [$region getBoundaries] 0]
        lappend windows [string map {passthrough_ {}} [$region getName]] [list [$bound xMin] [$bound xMax]]
    }
}

# Free area: rows inside the window and the band, less hard blockages.
proc overlap {low high from to} {
    return [expr {max(0, min($high, $to) - max($low, $from))}]
}

foreach {window span} $windows {
    lassign $span left right
    set free 0.0
    set rows 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] < $band_low || [$rbox yMax] > $band_high} {
            continue
        }
        set width [overlap [$rbox xMin] [$rbox xMax] $left $right]
        foreach blockage [$block getBlockages] {
            set bbox [$blockage getBBox]
            if {[$blockage isSoft] || ![overlap [$bbox yMin] [$bbox yMax] [$rbox yMin] [$rbox yMax]]} {
                continue
            }
            if {[$blockage getMaxDensity] > 0} {
                stop "partial blockage at [um [$bbox xMin]] [um [$bbox yMin]]"
            }
            set width [expr {$width - [overlap [$bbox xMin] [$bbox xMax] \
                [expr {max($left, [$rbox xMin])}] [expr {min($right, [$rbox xMax])}]]}]
        }
        if {$width > 0} {
            incr rows
            set free [expr {$free + double($width) * [$rbox dy]}]
        }
    }
    if {$free <= 0} {
        stop "window $window holds no free row"
    }
    set free_area($window) [expr {$free / $micron / $micron}]
    set row_count($window) $rows
}

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
set kinds {column_copy passthrough port clamp other buffer fill}

proc register {inst} {
    if {![[$inst getMaster] isSequential]} {
        stop "[$inst getName] is named as a register but is [[$inst getMaster] getName]"
    }
}

proc cell_kind {inst name} {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        return fill
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        stop "$name is of master type $type"
    }
    switch -regexp -- $name {
        {^u_tone_fanout\.column_[a-z_]+\[[0-3]\]} { register $inst; return column_copy }
        {^u_passthrough\.stage[12]_}              { register $inst; return passthrough }
        {^u_profile_sum\.port_[a-z]+\[[0-7]\]}    { register $inst; return port }
        {^u_clamp[0-7]\.g_bit\[[0-9]+\]\.u_gate$} {
            if {![string match AND2x* [$master getName]]} {
                stop "clamp $name is [$master getName]"
            }
            return clamp
        }
    }
    if {[regexp {^(BUF|HB)} [$master getName]] || [string match clkload* $name]} {
        return buffer
    }
    return other
}

foreach {window span} $windows {
    foreach kind $kinds {
        set area($window,$kind) 0.0
    }
}
foreach kind $kinds {
    set total($kind) 0
}
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set kind [cell_kind $inst $name]
    incr total($kind)
    if {![$inst isPlaced]} {
        stop "$name is not placed"
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < $band_low || [$cell yMax] > $band_high || [$cell xMin] < [$core xMin] || [$cell xMax] > [$core xMax]} {
        stop "$name at [um [$cell xMin]] [um [$cell yMin]] lies outside the spine"
    }
    foreach {window span} $windows {
        set width [overlap [$cell xMin] [$cell xMax] {*}$span]
        set area($window,$kind) [expr {$area($window,$kind) + double($width) * [$cell getDY] / $micron / $micron}]
    }

    # cells that belong to one column, and the half copies
    set group ""
    if {[regexp {^u_tone_fanout\.column_[a-z_]+\[([0-3])\]} $name -> column]} {
        set group "copy $column"
    } elseif {[regexp {^u_tone_fanout\.half_[a-z_]+\[([01])\]} $name -> half]} {
        register $inst
        set group "half $half"
    } elseif {[regexp {^u_profile_sum\.port_[a-z]+\[([0-7])\]} $name -> partition]} {
        set group "port [expr {$partition % 4}]"
    } elseif {[regexp {^u_clamp([0-7])\.} $name -> partition] && $kind eq "clamp"} {
        set group "clamp [expr {$partition % 4}]"
    }
    if {$group ne ""} {
        lappend placed [list $group [expr {([$cell xMin] + [$cell xMax]) / 2}] [expr {([$cell yMin] + [$cell yMax]) / 2}]]
    }
}
foreach kind [lrange $kinds 0 3] {
    if {$total($kind) == 0} {
        stop "no $kind cell found"
    }
}

# ----------------------------------------------------------------------------
# Routed wires across vertical cuts
# ----------------------------------------------------------------------------
# A net crosses the line x = X when the centre line of one of its horizontal
# routed segments runs from one side of X to the other. A segment's box
# reaches half its width past each end, so a wire that stops at a via just
# short of the line would count by its box. Only segments whose centre line
# lies in the spine band count; the others are counted apart.
set cuts {}
for {set column 0} {$column < 4} {incr column} {
    lappend cuts "column$column middle" [expr {([$box($column) xMin] + [$box($column) xMax]) / 2}]
    if {$column < 3} {
        set edge [lindex $edges [expr {$column + 1}]]
        set label "column$column|[expr {$column + 1}]"
        if {$edge == $spine_center} {
            append label " centre"
        }
        lappend cuts $label $edge
    }
}
if {$spine_center ni $edges} {
    lappend cuts centre $spine_center
}

# Net origin: the register, clamp, port or partition behind its buffers and
# inverters. The scan flops have only QN, so most register outputs pass an
# inverter first.
proc origin {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getSigType] eq "CLOCK"} {
            return clock
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            stop "net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock]} {
            return partition
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            if {[regexp {^(u_[a-z_]+)[0-9]*\.} $name -> unit] && ([[$inst getMaster] isSequential] || $unit eq "u_clamp")} {
                return $unit
            }
            return logic
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    stop "net [$net getName] passes more than 64 buffers and inverters"
}

# Runs of one net joined where they meet or overlap, so that a layer change
# at a via on the line still counts as a crossing.
proc merge {runs} {
    set merged {}
    foreach run [lsort -integer -index 0 $runs] {
        lassign $run start end
        if {[llength $merged] && $start <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($end, [lindex $merged end 1])}]
        } else {
            lappend merged $run
        }
    }
    return $merged
}

proc spans {runs x} {
    foreach run $runs {
        if {[lindex $run 0] < $x && [lindex $run 1] > $x} {
            return 1
        }
    }
    return 0
}

set iterator [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set shape    [odb::dbWirePathShape]
set routed   0
set crossing [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            stop "net [$net getName] is not routed"
        }
        continue
    }
    if {[$wire isGlobalWire]} {
        stop "net [$net getName] holds only a global route"
    }
    incr routed

    # horizontal runs by layer, those outside the band apart
    set runs [dict create]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set segment [$shape cget -shape]
            if {[$segment isVia] || [$segment getDX] <= [$segment getDY]} {
                continue
            }
            set center [expr {([$segment yMin] + [$segment yMax]) / 2}]
            set key    [[$segment getTechLayer] getName]
            if {$center < $band_low || $center > $band_high} {
                set key outside
            }
            dict lappend runs $key [list [expr {[$segment xMin] + [$segment getDY] / 2}] \
                [expr {[$segment xMax] - [$segment getDY] / 2}]]
        }
    }
    set band {}
    dict for {key list} [dict remove $runs outside] {
        lappend band {*}$list
    }
    set band [merge $band]

    set from ""
    foreach {cut x} $cuts {
        if {[spans $band $x]} {
            if {$from eq ""} {
                set from [origin $net]
                set origins($from) 1
            }
            dict incr crossing $cut,nets
            dict incr crossing $cut,$from
            dict for {key list} [dict remove $runs outside] {
                if {[spans [merge $list] $x]} {
                    dict incr crossing $cut,$key
                }
            }
        } elseif {[dict exists $runs outside] && [spans [merge [dict get $runs outside]] $x]} {
            dict incr crossing $cut,outside
        }
    }

    # Profile along the spine: nets in the band at every 1 um position (k + 0.5).
    foreach run $band {
        lassign $run low high
        set first [expr {int(floor(($low - $micron / 2) / $micron)) + 1}]
        set last  [expr {int(ceil(($high - $micron / 2) / $micron)) - 1}]
        if {$last >= $first} {
            incr profile($first)
            incr profile([expr {$last + 1}]) -1
        }
    }
}
if {!$routed} {
    stop "no routed signal net"
}
foreach {cut x} $cuts {
    if {![dict exists $crossing $cut,nets]} {
        stop "no net measured across $cut"
    }
}

set positions [lsort -integer [array names profile]]
set level 0
for {set position [lindex $positions 0]} {$position <= [lindex $positions end]} {incr position} {
    if {[info exists profile($position)]} {
        incr level $profile($position)
    }
    set count($position) $level
}
foreach {window span} $columns {
    lassign $span left right
    set peak($window) {0 0}
    for {set position [expr {int(ceil($left / $micron - 0.5))}]} {($position + 0.5) * $micron < $right} {incr position} {
        if {[info exists count($position)] && $count($position) > [lindex $peak($window) 0]} {
            set peak($window) [list $count($position) [expr {$position + 0.5}]]
        }
    }
    if {[lindex $peak($window) 0] == 0} {
        stop "no net measured along $window"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
line "Spine figures of prach_top"
line "Database %s, %d bytes, %s" $odb_path [file size $odb_path] \
    [clock format [file mtime $odb_path] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]

line ""
line "1  Windows"
line ""
line "Spine band y = %s to %s um, spine centre x = %s um. Column c holds" [um $band_low] [um $band_high] [um $spine_center]
line "u_corr c and u_corr c+4 and ends at the centres of the channels beside it,"
line "the outer columns at the core's edges. Spine is the whole band, stage1 and"
line "stage2 are the pass-through stage regions. Free area counts the rows less"
line "hard blockages."
line ""
line "%-12s %10s %10s %9s %5s %10s" window "x from" "x to" width rows "free"
foreach {window span} $windows {
    lassign $span left right
    line "%-12s %10s %10s %9s %5d %10.1f" $window [um $left] [um $right] [um [expr {$right - $left}]] \
        $row_count($window) $free_area($window)
}

line ""
line "2  Cell area by window"
line ""
line "Cells are split at the window edges. The kinds are the column copies"
line "(u_tone_fanout.column_*), the pass-through stage registers (u_passthrough),"
line "the port registers (u_profile_sum.port_*), the clamps (u_clamp*), other"
line "logic, buffers and fill (fill, decap and tap cells). Used is every kind but"
line "fill over the free area, filled includes fill."
line ""
line "%-12s %9s %9s %9s %9s %9s %9s %9s %7s %7s" window copy pass port clamp other buffer fill used filled
foreach {window span} $windows {
    set used 0.0
    set values {}
    foreach kind $kinds {
        lappend values $area($window,$kind)
        if {$kind ne "fill"} {
            set used [expr {$used + $area($window,$kind)}]
        }
    }
    line "%-12s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %6.1f%% %6.1f%%" $window {*}$values \
        [expr {100 * $used / $free_area($window)}] [expr {100 * ($used + $area($window,fill)) / $free_area($window)}]
}
line ""
line "%-12s %s" cells [join [lmap kind $kinds {format "%s %d" $kind $total($kind)}] ", "]

line ""
line "3  Placement of the column cells and the half copies"
line ""
line "Copy c is u_tone_fanout.column_*\[c\], port c the port registers and clamp c"
line "the clamps of partitions c and c+4. Half h is u_tone_fanout.half_*\[h\], half 0"
line "feeding copies 0 and 1. Cell centres in um, windows as in section 1."
line ""
line "%-10s %9s %9s %9s %9s %9s %9s  %s" cells count "x from" "x to" "mean x" "y from" "y to" "by window"
foreach group [lsort -dictionary -unique [lmap entry $placed {lindex $entry 0}]] {
    set xs {}
    set ys {}
    foreach entry $placed {
        if {[lindex $entry 0] eq $group} {
            lappend xs [lindex $entry 1]
            lappend ys [lindex $entry 2]
        }
    }
    set share {}
    foreach {window span} $columns {
        set inside 0
        foreach x $xs {
            if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
                incr inside
            }
        }
        if {$inside} {
            lappend share "$window $inside"
        }
    }
    line "%-10s %9d %9s %9s %9s %9s %9s  %s" $group [llength $xs] [um [tcl::mathfunc::min {*}$xs]] \
        [um [tcl::mathfunc::max {*}$xs]] [um [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]] \
        [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]] [join $share ", "]
}

line ""
line "4  Routed signal nets across vertical cuts"
line ""
line "A net counts at a cut when the centre lines of its routed segments in the"
line "band run across the line, once in the total and once for each layer that"
line "does. Outside counts the nets that cross only outside the band. A signal"
line "that passes the line inside a cell is not counted. $routed routed signal"
line "and clock nets were read."
line ""
set layers {}
foreach key [dict keys $crossing] {
    if {[regexp {,(M[0-9]+)$} $key -> layer]} {
        lappend layers $layer
    }
}
set layers [lsort -dictionary -unique $layers]
line "%-20s %9s %6s %s %8s" cut x nets [join [lmap layer $layers {format %5s $layer}] " "] outside
set tracks {}
foreach layer $layers {
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
    if {$grid eq "NULL"} {
        stop "no track grid on $layer"
    }
    set inside 0
    foreach y [$grid getGridY] {
        if {$y >= $band_low && $y <= $band_high} {
            incr inside
        }
    }
    lappend tracks [format %5d $inside]
}
line "%-20s %9s %6s %s %8s" "tracks in the band" - - [join $tracks " "] -
foreach {cut x} $cuts {
    set values [lmap layer $layers {format %5d [expr {[dict exists $crossing $cut,$layer] ? [dict get $crossing $cut,$layer] : 0}]}]
    line "%-20s %9s %6d %s %8d" $cut [um $x] [dict get $crossing $cut,nets] [join $values " "] \
        [expr {[dict exists $crossing $cut,outside] ? [dict get $crossing $cut,outside] : 0}]
}
line ""
line "Nets in the band by origin behind their buffers and inverters."
line ""
line "%-14s %s" "origin at x" [join [lmap {cut x} $cuts {format %7.1f [expr {$x / $micron}]}] " "]
foreach source [lsort [array names origins]] {
    set values [lmap {cut x} $cuts {format %7d [expr {[dict exists $crossing $cut,$source] ? [dict get $crossing $cut,$source] : 0}]}]
    line "%-14s %s" $source [join $values " "]
}
line ""
line "Most nets in the band across one line, at 1 um steps."
line ""
line "%-12s %6s %10s" window nets "at x"
foreach {window span} $columns {
    line "%-12s %6d %10.1f" $window {*}$peak($window)
}

set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
