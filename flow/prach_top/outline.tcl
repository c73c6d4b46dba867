# ----------------------------------------------------------------------------
# outline.tcl  prach_top floorplan dimensions from the partition outline
# ----------------------------------------------------------------------------
# Sourced by the floorplan, power-grid and IR scripts, and run by make through
# tclsh to print DIE_AREA and CORE_AREA. Every figure is in um.

# ----------------------------------------------------------------------------
# Grids and targets
# ----------------------------------------------------------------------------
set ::fp(site_width)     0.054
set ::fp(row_height)     0.270
set ::fp(column_grid)    0.576   ;# common multiple of the M3, M5 and M7 pitches
set ::fp(margin)         5.0
set ::fp(channel_max)    12.0

# The spine was sized for about 490 horizontal wires across a vertical cut:
# the pass-through bus (257), the tone broadcast (80), the configuration
# fan-out (75), the profile sums toward the centre (70) and control. At half
# of the 34 M4 and M6 tracks a micron that needs 28.5 um. The routed top
# holds that count only in the outer columns and has up to 1,224 near the
# centre (design review 3.1, finding 4). With 112 rows (30.24 um)
# global route overflowed 424 edges at the centre, where the report FIFO and
# the centre channel's pins add their own wiring and the M5 straps' via
# stacks take a quarter of M2 and M4 every 2.7 um; 130 rows (35.1 um) routed
# with none. The 257 pass-through pins use every second M4 track (24.7 um).
set ::fp(spine_rows)     130

set ::fp(bump_pitch)     50.0
set ::fp(bump_size)      16.0

# ----------------------------------------------------------------------------
# Partition outline from its abstract
# ----------------------------------------------------------------------------
proc outline_read_lef {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "outline: no SIZE in $path"
  }
  return [list $width $height]
}

proc outline_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc outline_snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc outline_compute {lef} {
  global fp
  lassign [outline_read_lef $lef] fp(corr_width) fp(corr_height)

  # columns
  set fp(column_pitch) [outline_snap_down [expr {$fp(corr_width) + $fp(channel_max)}] $fp(column_grid)]
  set fp(channel)      [expr {$fp(column_pitch) - $fp(corr_width)}]
  set fp(x0)           [outline_snap_up $fp(margin) $fp(column_grid)]
  set fp(die_width)    [expr {2 * $fp(x0) + 4 * $fp(corr_width) + 3 * $fp(channel)}]

  # rows of partitions and the spine
  set fp(y0)           [outline_snap_up $fp(margin) $fp(row_height)]
  set fp(spine_height) [expr {$fp(spine_rows) * $fp(row_height)}]
  set fp(spine_low)    [expr {$fp(y0) + $fp(corr_height)}]
  set fp(spine_high)   [expr {$fp(spine_low) + $fp(spine_height)}]
  set fp(upper_y)      $fp(spine_high)
  set fp(die_height)   [expr {2 * $fp(y0) + 2 * $fp(corr_height) + $fp(spine_height)}]
  set fp(spine_center) [expr {($fp(spine_low) + $fp(spine_high)) / 2.0}]

  # core: die less the margins; rows only in the spine, one row short of each
  # port edge, because the spine's M5 straps keep clear of the partitions'
  # obstructions and cannot reach a rail that lies on the partition's edge
  set fp(core_llx)     $fp(x0)
  set fp(core_lly)     $fp(y0)
  set fp(core_urx)     [expr {$fp(die_width) - $fp(x0)}]
  set fp(core_ury)     [expr {$fp(die_height) - $fp(y0)}]
  set fp(rows_low)     [outline_snap_up [expr {$fp(spine_low) + $fp(row_height)}] $fp(row_height)]
  set fp(rows_high)    [outline_snap_down [expr {$fp(spine_high) - $fp(row_height)}] $fp(row_height)]

  # partition origins, u_corr0..3 in R0 west to east, u_corr4..7 in MX above
  for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index % 4}]
    set x [expr {$fp(x0) + $column * $fp(column_pitch)}]
    if {$index < 4} {
      set fp(corr$index) [list $x $fp(y0) R0]
    } else {
      set fp(corr$index) [list $x $fp(upper_y) MX]
    }
  }

  # channels between columns, west to east
  for {set column 0} {$column < 3} {incr column} {
    set left [expr {$fp(x0) + $column * $fp(column_pitch) + $fp(corr_width)}]
    set fp(channel$column) [list $left [expr {$left + $fp(channel)}]]
  }
  set fp(center_x) [expr {$fp(die_width) / 2.0}]
}

# Bumps on a 50 um grid centred on the middle column and the spine's centre
# line, each {row column net x y}. The spine's row alternates VDD and VSS;
# the rows over the partitions alternate VDD_PRACH and VSS in a checkerboard,
# three of each over every partition.
proc outline_bumps {} {
  global fp
  set half [expr {$fp(bump_size) / 2.0}]
  set bumps {}
  for {set row -4} {$row <= 4} {incr row} {
    set y [expr {$fp(spine_center) + $row * $fp(bump_pitch)}]
    if {$y - $half < 0 || $y + $half > $fp(die_height)} {
      continue
    }
    for {set column -12} {$column <= 12} {incr column} {
      set x [expr {$fp(center_x) + $column * $fp(bump_pitch)}]
      if {$x - $half < 0 || $x + $half > $fp(die_width)} {
        continue
      }
      if {$row == 0} {
        set net [expr {$column % 2 ? "VDD" : "VSS"}]
      } else {
        set net [expr {($column + $row) % 2 ? "VDD_PRACH" : "VSS"}]
      }
      lappend bumps [list $row $column $net $x $y]
    }
  }
  return $bumps
}

proc outline_rect {llx lly urx ury} {
  return [format "%.3f %.3f %.3f %.3f" $llx $lly $urx $ury]
}

# ----------------------------------------------------------------------------
# Stand-alone use from make
# ----------------------------------------------------------------------------
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv what lef
  outline_compute $lef
  switch -- $what {
    die     { puts [outline_rect 0 0 $fp(die_width) $fp(die_height)] }
    core    { puts [outline_rect $fp(core_llx) $fp(core_lly) $fp(core_urx) $fp(core_ury)] }
    report  { foreach key [lsort [array names fp]] { puts [format "%-14s %s" $key $fp($key)] } }
    default { error "outline: die, core or report" }
  }
}
