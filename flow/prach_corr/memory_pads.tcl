# ----------------------------------------------------------------------------
# memory_pads.tcl  memory supply vias on legal lone M4 pads
# ----------------------------------------------------------------------------
# pdngen lands the straps on each memory's M4 supply bars with vias whose M4
# pad is as tall as the bar, 96 nm. The kit memories have no layout, so in
# the partition's GDS merged into the top each pad stands alone, and M4.W.3
# forbids an M4 width that is an even multiple of 24 nm. Each such via gets
# a pad 24 nm shorter, which still lies inside the bar, with its cuts kept
# where they fit and otherwise one row of cuts on the pad's centre line.

# Smallest M4 enclosure of V4 on two opposite sides, 11 nm (V4.M4.EN.1).
# ORFS sources this hook inside a procedure, so the value is a global.
set ::memory_pad_enclosure 11

# ----------------------------------------------------------------------------
# Shorter pads
# ----------------------------------------------------------------------------
proc short_pad_via {block via} {
    set name  [$via getName]_pad
    set short [$block findVia $name]
    if {$short ne "NULL"} {
        return $short
    }
    set tech      [ord::get_db_tech]
    set enclosure $::memory_pad_enclosure
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        lappend boxes($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [lindex $boxes(M4) 0] x0 y0 x1 y1
    set centre [expr {($y0 + $y1) / 2}]
    set bottom [expr {$y0 + 12}]
    set top    [expr {$y1 - 12}]
    set cuts {}
    foreach cut $boxes(V4) {
        if {[lindex $cut 1] < $bottom + $enclosure || [lindex $cut 3] > $top - $enclosure} {
            set cuts {}
            break
        }
        lappend cuts $cut
    }
    set m5_box [lindex $boxes(M5) 0]
    if {$cuts eq {}} {
        # One row: each column of cuts keeps its x span on the centre line.
        set spans [lsort -unique -index 0 -integer \
            [lmap cut $boxes(V4) {list [lindex $cut 0] [lindex $cut 2]}]]
        foreach span $spans {
            lappend cuts [list [lindex $span 0] [expr {$centre - 12}] \
                               [lindex $span 1] [expr {$centre + 12}]]
        }
        lset m5_box 1 [expr {$centre - 12 - $enclosure}]
        lset m5_box 3 [expr {$centre + 12 + $enclosure}]
    }
    set short [odb::dbVia_create $block $name]
    odb::dbBox_create $short [$tech findLayer M4] $x0 $bottom $x1 $top
    foreach cut $cuts {
        odb::dbBox_create $short [$tech findLayer V4] {*}$cut
    }
    odb::dbBox_create $short [$tech findLayer M5] {*}$m5_box
    return $short
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Vias on the memories
# ----------------------------------------------------------------------------
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getBBox]
    }
}

set swapped 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
                continue
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            set height 0
            foreach pad [$via getBoxes] {
                if {[[$pad getTechLayer] getName] eq "M4"} {
                    set height [expr {[$pad yMax] - [$pad yMin]}]
                }
            }
            if {$height == 0 || $height % 48 != 0} {
                continue
            }
            lassign [$box getViaXY] x y
            set over 0
            foreach memory $memories {
                if {$x > [$memory xMin] && $x < [$memory xMax] &&
                    $y > [$memory yMin] && $y < [$memory yMax]} {
                    set over 1
                    break
                }
            }
            if {!$over} {
                continue
            }
            set shape [$box getWireShapeType]
            set short [short_pad_via $block $via]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $wire $short $x $y $shape
            incr swapped
        }
    }
}
if {$swapped == 0} {
    error "memory_pads.tcl: no via with an even multiple of 24 nm pad over a memory"
}
puts "memory_pads.tcl: $swapped vias on memory supply bars given shorter pads"
