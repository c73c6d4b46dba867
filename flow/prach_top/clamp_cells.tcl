# ----------------------------------------------------------------------------
# clamp_cells.tcl  clamp gates kept to the isolation cells
# ----------------------------------------------------------------------------
# The UPF names the two-input ANDs that may clamp a partition output. A
# clamp that is any other cell is set back to AND2x2_ASAP7_75t_R. Repair
# swaps a clamp only within the AND2 family, all of it listed, so nothing is
# set back and no legalization follows.
set clamp_master  [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
# As listed by use_interface_cell in upf/prach_top.upf
set clamp_masters {
  AND2x2_ASAP7_75t_R  AND2x4_ASAP7_75t_R  AND2x6_ASAP7_75t_R
  AND2x2_ASAP7_75t_L  AND2x4_ASAP7_75t_L  AND2x6_ASAP7_75t_L
  AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL
}
set restored 0
set clamps 0
set outputs 0
foreach inst [[ord::get_db_block] getInsts] {
  # One clamp for each connected output of each partition
  if {[[$inst getMaster] getName] eq "prach_corr"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr outputs
      }
    }
    continue
  }
  if {![string match {u_clamp*.u_gate} [$inst getName]]} {
    continue
  }
  incr clamps
  if {[[$inst getMaster] getName] ni $clamp_masters} {
    $inst swapMaster $clamp_master
    incr restored
  }
}
if {$outputs == 0 || $clamps != $outputs} {
  error "clamp_cells: $clamps clamp gates, expected one for each of $outputs partition outputs"
}
puts "clamp_cells: $restored of $clamps clamp gates set back to AND2x2_ASAP7_75t_R"
