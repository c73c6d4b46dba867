# ----------------------------------------------------------------------------
# pins.tcl  pin order of a final layout as reStructuredText
# ----------------------------------------------------------------------------
# Bits of one bus that follow each other at one pitch on one layer share a
# row; every other pin has its own. A signal pin that is not placed, not on
# the die edge or on two edges stops the script.

read_db $::env(HANDOFF_ODB)
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set errors {}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
# Position is the pin's centre along its edge, from the die's south-west
# corner. Each edge is listed in the order of that coordinate.
set edges    {north south west east}
set supplies {}
foreach edge $edges {
    set pins($edge) {}
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {$type in {POWER GROUND}} {
        set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
        lappend supplies [list $name [string tolower $type] [join $layers ", "] [llength $boxes]]
        continue
    }
    if {[llength $boxes] == 0} {
        lappend errors "$name is not placed"
        continue
    }
    set found {}
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set side {}
        if {[$box yMax] == $die_y1} { lappend side north }
        if {[$box yMin] == $die_y0} { lappend side south }
        if {[$box xMin] == $die_x0} { lappend side west }
        if {[$box xMax] == $die_x1} { lappend side east }
        if {[llength $side] != 1} {
            lappend errors "$name: shape on $layer at ([um [$box xMin]], [um [$box yMin]]) touches [llength $side] die edges"
            continue
        }
        if {$side in {north south}} {
            set position [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set position [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend found [list $side $layer $position]
    }
    set found [lsort -unique $found]
    if {[llength $found] > 1} {
        lappend errors "$name has [llength $found] pin shapes: $found"
    } elseif {[llength $found] == 1} {
        lassign [lindex $found 0] side layer position
        lappend pins($side) [list $position $name [string tolower [$bterm getIoType]] $layer]
    }
}

# Two pins at one place on one layer
foreach edge $edges {
    set pins($edge) [lsort -integer -index 0 $pins($edge)]
    set previous {}
    foreach pin $pins($edge) {
        if {$previous ne "" && [lindex $previous 0] == [lindex $pin 0] && [lindex $previous 3] eq [lindex $pin 3]} {
            lappend errors "[lindex $previous 1] and [lindex $pin 1] share $edge position [um [lindex $pin 0]]"
        }
        set previous $pin
    }
}

if {[llength $errors]} {
    foreach error $errors {
        puts "FAIL  $error"
    }
    puts "FAIL  $design: [llength $errors] pin errors in $::env(HANDOFF_ODB)"
    exit 1
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# A row is {first last count pitch name direction layer}. A pin joins the row
# before it when it is the next bit of the same bus in the same direction
# of counting, on the same layer, at the row's pitch.
proc bus_bit {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        return [list $bus $bit]
    }
    return [list $name ""]
}

proc rows_of {pins} {
    set rows {}
    foreach pin $pins {
        lassign $pin position name direction layer
        lassign [bus_bit $name] bus bit
        if {[llength $rows]} {
            lassign [lindex $rows end] first last count pitch row_bus row_first_bit row_last_bit row_direction row_layer
            set step [expr {$bit eq "" || $row_last_bit eq "" ? "" : $bit - $row_last_bit}]
            set row_step [expr {$count > 1 ? ($row_last_bit - $row_first_bit) / ($count - 1) : $step}]
            set gap [expr {$position - $last}]
            if {$bus eq $row_bus && $step ne "" && abs($step) == 1 && $step == $row_step
                && $direction eq $row_direction && $layer eq $row_layer
                && ($count == 1 || $gap == $pitch)} {
                lset rows end [list $first $position [expr {$count + 1}] $gap $bus $row_first_bit $bit \
                                   $direction $layer]
                continue
            }
        }
        lappend rows [list $position $position 1 0 $bus $bit $bit $direction $layer]
    }
    return $rows
}

proc row_name {row} {
    lassign $row first last count pitch bus first_bit last_bit
    if {$first_bit eq ""} {
        return "``$bus``"
    }
    if {$count == 1} {
        return "``$bus\[$first_bit\]``"
    }
    return "``$bus\[$first_bit\]`` to ``\[$last_bit\]``"
}

# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------
proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines \n]
}

proc table {header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    lappend lines [string trimright [join [lmap column $header width $widths {format %-*s $width $column}] "  "]]
    lappend lines $rule
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

set order {north "west to east" south "west to east" west "south to north" east "south to north"}
set axis  {north x south x west y east y}
set total 0
set summary {}
foreach edge $edges {
    set count [llength $pins($edge)]
    incr total $count
    if {$count == 0} {
        continue
    }
    set layers [lsort -unique [lmap pin $pins($edge) {lindex $pin 3}]]
    lappend summary [list $edge $count [join $layers ", "] \
                         "[dict get $axis $edge] = [um [lindex $pins($edge) 0 0]] to [um [lindex $pins($edge) end 0]]"]
}

set out [open $::env(HANDOFF_OUT) w]
puts $out ".. Generated by scripts/handoff/pins.tcl from the final layout of $design"
puts $out ".. (6_final.odb) with make handoff-pins. Edits are lost when it runs again."
puts $out ""
puts $out [paragraph "The final layout of ``$design`` has $total signal pins on a die of\
           [um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]] um. The\
           next table gives them by edge, with the span of their centres."]
puts $out ""
puts $out [table {Edge Pins Layer Span} [lmap row $summary {
    lreplace $row 3 3 "[lindex $row 3] um"
}]]
puts $out ""
puts $out "The supply pins are given in the next table."
puts $out ""
puts $out [table {Pin Use Layer Shapes} [lsort -index 0 $supplies]]

foreach edge $edges {
    if {[llength $pins($edge)] == 0} {
        continue
    }
    set rows {}
    set index 1
    foreach row [rows_of $pins($edge)] {
        lassign $row first last count pitch bus first_bit last_bit direction layer
        if {$count > 1} {
            lappend rows [list $index [row_name $row] $direction $layer [um $first] [um $last] [um $pitch]]
        } else {
            lappend rows [list $index [row_name $row] $direction $layer [um $first] "" ""]
        }
        incr index $count
    }
    puts $out ""
    puts $out [paragraph "The [llength $pins($edge)] pins of the $edge edge are listed from\
               [dict get $order $edge] in the next table. A bus whose bits follow each other at one\
               pitch takes one row, from its first pin to its last, and [dict get $axis $edge] is the\
               centre of the pin."]
    puts $out ""
    puts $out [table [list Order Pins Direction Layer "[dict get $axis $edge] first (um)" \
                          "[dict get $axis $edge] last (um)" "Pitch (um)"] $rows]
}
close $out
puts "pins  $design: $total signal pins, [join [lmap row $summary {format "%s %d" [lindex $row 0] [lindex $row 1]}] {, }]"
