# ----------------------------------------------------------------------------
# post_floorplan.tcl  scan flops and pass-through placement regions
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]
outline_compute $::env(CORR_LEF)
global fp
source $::env(COMMON_FLOW)/scan_replace.tcl

set block [ord::get_db_block]
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Isolation clamps
# ----------------------------------------------------------------------------
# Each partition output must reach its clamp gate on a net of its own. An
# always-on repair buffer there would have a floating input while VDD_PRACH
# is off; the final top of d612e7e had 108 such buffers on 83 outputs, so
# these nets are kept from repair. The gates themselves stay free, since a
# dont-touch load stops the buffering of the shared clamp enable
# (RSZ-3006); clamp_cells.tcl sets any resized gate back after each repair.
set kept_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "prach_corr"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads [[$load getInst] getName]
      }
    }
    if {[llength $loads] != 1 || ![string match {u_clamp*.u_gate} [lindex $loads 0]]} {
      error "post_floorplan.tcl: [$net getName] reaches [llength $loads] loads, not one clamp gate"
    }
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "post_floorplan: $kept_nets partition output nets kept from repair"

# ----------------------------------------------------------------------------
# Pass-through stages
# ----------------------------------------------------------------------------
# The registers under u_passthrough are split by connection: stage 1 takes
# the west pins, stage 2 drives the east pins. Each stage gets a 40 um wide
# region of the spine centred on the outer column of its side, half a
# partition width from its pins, which leaves the long run between the
# stages a full period.

# Register behind a pin, through buffers and inverters.
proc passthrough_register {net direction} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set cells {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] == ($direction eq "load") || [$iterm isOutputSignal] == ($direction eq "driver")} {
        lappend cells [$iterm getInst]
      }
    }
    if {[llength $cells] != 1} {
      return ""
    }
    set inst [lindex $cells 0]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && (($direction eq "load" && [$iterm isOutputSignal]) || ($direction eq "driver" && [$iterm isInputSignal]))} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set stages [dict create stage1 {} stage2 {}]
foreach port [concat [get_ports {pt_in_data[*] pt_in_valid}] [get_ports {pt_out_data[*] pt_out_valid}]] {
  set bterm [$block findBTerm [get_name $port]]
  if {[$bterm getIoType] eq "INPUT"} {
    set stage stage1
    set inst [passthrough_register [$bterm getNet] load]
  } else {
    set stage stage2
    set inst [passthrough_register [$bterm getNet] driver]
  }
  if {$inst eq "" || ![string match u_passthrough* [$inst getName]]} {
    error "post_floorplan.tcl: [get_name $port] reaches no register under u_passthrough"
  }
  dict lappend stages $stage $inst
}
set width [llength [get_ports {pt_in_data[*] pt_in_valid}]]
foreach stage {stage1 stage2} {
  if {[llength [lsort -unique [dict get $stages $stage]]] != $width} {
    error "post_floorplan.tcl: $stage has not $width distinct registers"
  }
}

set region_width 40.0
set row_low  $fp(rows_low)
set row_high $fp(rows_high)
set west_center [expr {$fp(x0) + $fp(corr_width) / 2.0}]
set east_center [expr {$fp(die_width) - $west_center}]
foreach {stage center} [list stage1 $west_center stage2 $east_center] {
  set region [odb::dbRegion_create $block passthrough_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [to_dbu [expr {$center - $region_width / 2}]] [to_dbu $row_low] \
    [to_dbu [expr {$center + $region_width / 2}]] [to_dbu $row_high]
  set group [odb::dbGroup_create $region passthrough_$stage]
  foreach inst [dict get $stages $stage] {
    $group addInst $inst
  }
  puts [format "post_floorplan: %s, %d registers, x %.1f to %.1f" $stage [llength [dict get $stages $stage]] \
    [expr {$center - $region_width / 2}] [expr {$center + $region_width / 2}]]
}

# ----------------------------------------------------------------------------
# Placement regions along the spine
# ----------------------------------------------------------------------------
# The spine is a strip 30 um high and 705 um long, and the timing-driven
# placer spreads each block along it toward its many loads. The regions below
# hold the cells of the paths that cannot afford that. They steer the global
# placer only: post_global_place.tcl removes them again, so that repair
# buffers and the legalizer are not kept out of them.

# Region of the given cells, centred on x between two heights, wide enough
# for the cells at the given utilization and never under 20 um.
proc steering_region {name insts center low high utilization} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {![llength $insts]} {
    error "post_floorplan.tcl: region $name has no cells"
  }
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set width [expr {max(20.0, $area / $utilization / ($high - $low))}]
  set left  [expr {$center - $width / 2}]
  set right [expr {$center + $width / 2}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $left] [to_dbu $low] [to_dbu $right] [to_dbu $high]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "post_floorplan: %s, %d cells (%.1f um2), x %.1f to %.1f, y %.1f to %.1f" \
    $name [llength $insts] $area $left $right $low $high]
}

# Registers whose instance names match, with the logic of their inputs back
# to the previous registers. Cells already in a region are left where they are.
proc stage_cells {patterns} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    # Database names escape the brackets of bus bits.
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend registers $inst
        break
      }
    }
  }
  set cells $registers
  foreach register $registers {
    set data [get_pins -quiet [$register getName]/D]
    if {![llength $data]} {
      continue
    }
    foreach cell [get_fanin -to $data -flat -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend cells $inst
      }
    }
  }
  set free {}
  foreach inst [lsort -unique $cells] {
    if {[$inst getGroup] eq "NULL"} {
      lappend free $inst
    }
  }
  return $free
}

# Registers behind input ports and ahead of output ports.
proc port_registers {patterns} {
  set registers {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    # A path that starts at another port ends at the top cell, which has no
    # database instance.
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend registers $inst
      }
    }
  }
  return [lsort -unique $registers]
}

set spine_middle [expr {round(($row_low + $row_high) / 2.0 / $fp(row_height)) * $fp(row_height)}]

# Port registers
# The tone, report and AXI4-Lite pins sit over the centre channel, and a port
# path has only what the outside delay leaves (about 440 ps), so each side's
# port registers stay in the spine half that faces their pins. Packed to 0.25
# over 23 um, the region's east edge at x = 369 um became the spine's most
# crossed column (1,402 nets) and detailed route did not converge there, so
# the region fills 0.1 over 58 um (LR-12).
steering_region ports_south [port_registers {s_tone_* s_axil_*}] $fp(center_x) $row_low $spine_middle 0.1
# The report pins' registers load from the FIFO entry that m_rpt_tready
# selects, so the sixteen entries and their read multiplexer share the
# north region. Left free, the entries spread over 220 um and the ready path
# ran there and back (-32 ps after the clock tree). Packed to 0.6 over
# 90 um, the spine's centre overflowed in global route, so the region fills
# 0.4 over 135 um and the lag sum regions below keep to the south half.
steering_region ports_north [lsort -unique [concat [port_registers {m_rpt_*}] [stage_cells {u_report.*}]]] \
  $fp(center_x) $spine_middle $row_high 0.4

# Lag sum
# Each column sum is registered once more (hop) on its way to its half's
# adder. The hop registers and the adder sit in the spine's south half
# between the inner column and the centre, so that the hop carries the
# 200 um wire in a cycle of its own and both halves reach the total adder at
# the centre in 50 um.
set sum_offset [expr {$fp(column_pitch) / 3.0}]
steering_region sum_west [stage_cells {u_profile_sum.hop_data?0?* u_profile_sum.hop_data?1?* u_profile_sum.half_data?0?*}] \
  [expr {$fp(center_x) - $sum_offset}] $row_low $spine_middle 0.5
steering_region sum_east [stage_cells {u_profile_sum.hop_data?2?* u_profile_sum.hop_data?3?* u_profile_sum.half_data?1?*}] \
  [expr {$fp(center_x) + $sum_offset}] $row_low $spine_middle 0.5

# Noise estimator
# About 1,000 um2 with no partition pin; left free it spread over 440 um of
# the spine. It takes the tone beat from the port registers at the centre and
# is placed whole just west of the lag sum.
set noise_cells [stage_cells {u_noise_est.*}]
steering_region noise $noise_cells [expr {$fp(center_x) - 2.0 * $sum_offset - 20.0}] $row_low $row_high 0.5

