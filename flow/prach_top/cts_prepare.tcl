# ----------------------------------------------------------------------------
# cts_prepare.tcl  clock wire model and partition clock pins
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and
# M6, which have 19 and 12, so the stock figure builds a deeper tree and
# misjudges the delay that the partitions' clock pins must lead by.
set_wire_rc -clock -layer M5

# The tree builder would give the partitions a tree of their own and match
# it to the registers only on average, which left the outer columns 64 ps
# late at SS. Their clock pins are taken off the net here and driven by
# clock_balance.tcl, each column at its own delay.
source $::env(COMMON_FLOW)/macro_clock_pins.tcl
