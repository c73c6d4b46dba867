# ----------------------------------------------------------------------------
# abstract.tcl  hand-off LEF abstract of one level
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
