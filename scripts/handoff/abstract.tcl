# ----------------------------------------------------------------------------
# abstract.tcl  hand-off LEF abstract of one level
# ----------------------------------------------------------------------------
# The obstructions are widened to the outline as in the partition's views,
# so that the hand-off LEF is the one that the top was built on.

source [file join [file dirname [info script]] ../../flow/common/lef_outline.tcl]

read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
lef_obstruct_outline $::env(HANDOFF_OUT)
