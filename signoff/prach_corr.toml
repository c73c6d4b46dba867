# ------------------------------------------------------------------
# prach_corr.toml  correlator partition sign-off configuration
# ------------------------------------------------------------------
include = "signoff/prach_corr.limits.toml"
design  = "designs/prach_corr.json"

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
model = ["tb/models/fakeram_256x128.v"]
lib   = { slow = "build/macro_libs/fakeram_256x128.lib", typical = "build/macro_libs/fakeram_256x128.lib", fast = "build/macro_libs/fakeram_256x128.lib" }

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.v"]
lib   = { slow = "build/macro_libs/fakeregfile_128x64.lib", typical = "build/macro_libs/fakeregfile_128x64.lib", fast = "build/macro_libs/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
model = ["tb/models/fakeregfile_64x64.v"]
lib   = { slow = "build/macro_libs/fakeregfile_64x64.lib", typical = "build/macro_libs/fakeregfile_64x64.lib", fast = "build/macro_libs/fakeregfile_64x64.lib" }

# ------------------------------------------------------------------
# Partition-alone bench
# ------------------------------------------------------------------
# The design's bench stands in the top, which reads prof_last, prof_root
# and prof_parity only with prof_first. This bench drives prach_corr at its
# own pins, checks the output stream framing at every lag and restarts
# BIST at chosen operations of March C-. Gate-level simulation and mutants
# repeat every run, so the restart runs are the shorter ones, about 20 s
# at RTL. The later restart runs simulate up to 811 us, past the bench's
# default watchdog of 200 us.
[[extra_bench]]
top       = "prach_corr_tb"
files     = ["tb/prach_tb_memory.sv", "tb/prach_corr_tb.sv"]
inc       = ["tb"]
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
synth = "build/prach_corr/1_2_yosys.v"
odb   = "build/prach_corr/6_final.odb"
gds   = "build/prach_corr/6_final.gds"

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
