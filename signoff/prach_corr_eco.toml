# ------------------------------------------------------------------
# prach_corr_eco.toml  partition sign-off after the RR-03 ECO
# ------------------------------------------------------------------
include = "signoff/prach_corr.limits.toml"
design  = "designs/prach_corr_eco.json"

# The RTL and bench are release 1.2's with eco/rr03 applied, in the copy
# that make eco-rtl-corr writes; the layout is release 1.2's routed
# partition changed by make eco-corr.

# ------------------------------------------------------------------
# Macros, bench models of the project
# ------------------------------------------------------------------
# The RTL holds port stubs of the memories (rtl/macros), and every
# simulation takes the models below, which carry the memory faults of
# the bench (tb/prach_tb_memory.sv).
#
# The memories' Liberty is the kit's without power tables (make macro-libs),
# so that each memory's power is counted once, as power.macro_mw.
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
model = ["build/eco/rr03/tb/models/fakeram_256x128.v"]
lib   = { slow = "build/macro_libs/fakeram_256x128.lib", typical = "build/macro_libs/fakeram_256x128.lib", fast = "build/macro_libs/fakeram_256x128.lib" }

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
model = ["build/eco/rr03/tb/models/fakeregfile_128x64.v"]
lib   = { slow = "build/macro_libs/fakeregfile_128x64.lib", typical = "build/macro_libs/fakeregfile_128x64.lib", fast = "build/macro_libs/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
model = ["build/eco/rr03/tb/models/fakeregfile_64x64.v"]
lib   = { slow = "build/macro_libs/fakeregfile_64x64.lib", typical = "build/macro_libs/fakeregfile_64x64.lib", fast = "build/macro_libs/fakeregfile_64x64.lib" }

# ------------------------------------------------------------------
# Partition-alone bench
# ------------------------------------------------------------------
# The design's bench stands in the top, which reads prof_last, prof_root
# and prof_parity only with prof_first. This bench drives prach_corr at its
# own pins and checks the output stream framing at every lag. Gate-level
# simulation and mutants repeat every run, so the ECO's restart runs here
# are the short ones, about 20 s at RTL; make eco-bench-corr runs all 32.
# The fault run simulates 811 us, past the bench's default watchdog of
# 200 us.
[[extra_bench]]
top       = "prach_corr_tb"
files     = ["build/eco/rr03/tb/prach_tb_memory.sv", "build/eco/rr03/tb/prach_corr_tb.sv"]
inc       = ["build/eco/rr03/tb"]
timescale = "1ns/1ps"
plusargs  = [
    "+test=framing +seed=1",
    "+test=framing +seed=2",
    "+test=reset +seed=3",
    "+test=bist +seed=4",
    "+test=bist_restart +seed=1",
    "+test=bist_restart +seed=2",
    "+test=bist_restart +seed=3",
    "+test=bist_restart_twice +seed=1 +watchdog_us=4000",
    "+test=bist_restart_reset +seed=1 +watchdog_us=4000",
    "+test=bist_restart_done +seed=1 +watchdog_us=4000",
    "+test=bist_restart_held +seed=1 +watchdog_us=4000",
    "+test=bist_restart_fault +seed=1 +watchdog_us=4000",
]

# ------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------
[files]
synth = "build/eco/rr03/prach_corr/1_2_yosys.v"
odb   = "build/prach_corr_eco/6_final.odb"
gds   = "build/prach_corr_eco/6_final.gds"

# ------------------------------------------------------------------
# Modes, one SDC selected by SIGNOFF_MODE
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/prach_corr.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_corr.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/prach_corr.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/prach_corr.sdc"]

# ------------------------------------------------------------------
# Partition port budgets
# ------------------------------------------------------------------
# Half the period on each side of the partition pin, as derived in the SDC.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.4705]
output_ns = [0.0, 0.4705]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ------------------------------------------------------------------
# Scan inserted by the flow
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.chain"]
modes  = ["func", "mbist"]
reason = "the partition reset from the top's power controller is asserted at once and released through u_reset_sync, two flops"

# test_mode selects the synchronizer's bypass in both scan modes, so rst_n
# reaches the registers directly, driven by the tester on the scan clock.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses u_reset_sync and the tester drives rst_n in step with the scan clock"

# ------------------------------------------------------------------
# Frozen against release 1.2's routed partition
# ------------------------------------------------------------------
# make eco-corr removes the five gates of the old cones, which then drive
# nothing, and hangs the new register error_valid on the clock leaf of
# mbist_fail. The new cones' gates (u_mbist/eco_*) take the places of
# fillers and decaps and move no cell of the start.
[frozen]
start  = "build/prach_corr/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_mbist/error_valid*",
    "u_mbist/_326_",
    "u_mbist/_327_",
    "u_mbist/_328_",
    "u_mbist/_331_",
    "u_mbist/_332_",
]
reason = "the RR-03 ECO replaces the cones of bist_read, bist_check and mbist_fail and adds error_valid"

# ------------------------------------------------------------------
# Size of the ECO
# ------------------------------------------------------------------
# The patched cones of the three changed registers and the new one hold
# 22 cells. 44 nets change pins; the detailed router rerouted 14 more
# around them, the scan enable net whose pin lost its access among them.
[[goal]]
figure = "cells_added"
max    = 22

[[goal]]
figure = "cells_removed"
max    = 5

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 58
