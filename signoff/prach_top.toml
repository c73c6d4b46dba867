# ------------------------------------------------------------------
# prach_top.toml  top level sign-off configuration
# ------------------------------------------------------------------
include = "signoff/prach_top.limits.toml"
design  = "designs/prach_top.json"

# axil_clk is clk divided by two outside the block with rising edges
# aligned, and the SDC times the two clocks together.
related_clocks = [["clk", "axil_clk"]]

# The partition's views: the routed hand-off views, or the placement
# abstract for an early run before the partition is routed
# (-D corr_views=build/prach_corr/abstract).
[vars]
corr_views = "build/prach_corr/views"

# ------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------
[files]
synth = "build/prach_top/1_2_yosys.v"
odb   = "build/prach_top/eco/6_final.odb"
gds   = "build/prach_top/eco/6_final.gds"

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
# Modes, one SDC selected by SIGNOFF_MODE
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/prach_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/prach_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/prach_top.sdc"]

# ------------------------------------------------------------------
# Hardened partition, views from the partition flow
# ------------------------------------------------------------------
[[macro]]
name = "prach_corr"
lef  = "$corr_views/prach_corr.lef"
gds  = "$corr_views/prach_corr.gds"
lib  = { slow = "$corr_views/prach_corr_slow.lib", typical = "$corr_views/prach_corr_typ.lib", fast = "$corr_views/prach_corr_fast.lib" }

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------
# In the functional and BIST modes each reset and power-good reach only the
# data pin of their synchronizer's first stage.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func", "mbist"]
reason = "core and AXI4-Lite resets from outside, asynchronous in assertion and release, each sampled as data by a two-flop synchronizer in its clock domain that clears no flop, so the logic sees both edges of each reset only at clock edges"

[[crossing]]
scheme = "synchroniser"
from   = ["prach_pwr_good"]
modes  = ["func", "mbist"]
reason = "power-good from the board regulator, sampled by a two-flop synchronizer in the clk domain"

# In the test modes test_mode bypasses all three synchronizers.
[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_rst_n", "prach_pwr_good"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset and power-good synchronizers, and the tester changes these inputs only while the clocks are stopped"

# ------------------------------------------------------------------
# Ports with fixed values or unused bits
# ------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of BRESP and RRESP is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word on a word address, so byte address bits 1 and 0 are not decoded"

# ------------------------------------------------------------------
# Scan inserted by the flow
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after placement"
# Generated by flow/prach_top/bumps.tcl (make bumps-top) from the bump pins
# of the floorplan's power grid: five feed points on each M9 strap of a bump.
[power]
sources.VDD = [
  ["M9", 603.184, 129.000],
  ["M9", 603.184, 132.000],
  ["M9", 603.184, 135.000],
  ["M9", 603.184, 138.000],
  ["M9", 603.184, 141.000],
  ["M9", 609.184, 129.000],
  ["M9", 609.184, 132.000],
  ["M9", 609.184, 135.000],
  ["M9", 609.184, 138.000],
  ["M9", 609.184, 141.000],
  ["M9", 501.184, 129.000],
  ["M9", 501.184, 132.000],
  ["M9", 501.184, 135.000],
  ["M9", 501.184, 138.000],
  ["M9", 501.184, 141.000],
  ["M9", 507.184, 129.000],
  ["M9", 507.184, 132.000],
  ["M9", 507.184, 135.000],
  ["M9", 507.184, 138.000],
  ["M9", 507.184, 141.000],
  ["M9", 513.184, 129.000],
  ["M9", 513.184, 132.000],
  ["M9", 513.184, 135.000],
  ["M9", 513.184, 138.000],
  ["M9", 513.184, 141.000],
  ["M9", 405.184, 129.000],
  ["M9", 405.184, 132.000],
  ["M9", 405.184, 135.000],
  ["M9", 405.184, 138.000],
  ["M9", 405.184, 141.000],
  ["M9", 411.184, 129.000],
  ["M9", 411.184, 132.000],
  ["M9", 411.184, 135.000],
  ["M9", 411.184, 138.000],
  ["M9", 411.184, 141.000],
  ["M9", 303.184, 129.000],
  ["M9", 303.184, 132.000],
  ["M9", 303.184, 135.000],
  ["M9", 303.184, 138.000],
  ["M9", 303.184, 141.000],
  ["M9", 309.184, 129.000],
  ["M9", 309.184, 132.000],
  ["M9", 309.184, 135.000],
  ["M9", 309.184, 138.000],
  ["M9", 309.184, 141.000],
  ["M9", 201.184, 129.000],
  ["M9", 201.184, 132.000],
  ["M9", 201.184, 135.000],
  ["M9", 201.184, 138.000],
  ["M9", 201.184, 141.000],
  ["M9", 207.184, 129.000],
  ["M9", 207.184, 132.000],
  ["M9", 207.184, 135.000],
  ["M9", 207.184, 138.000],
  ["M9", 207.184, 141.000],
  ["M9", 213.184, 129.000],
  ["M9", 213.184, 132.000],
  ["M9", 213.184, 135.000],
  ["M9", 213.184, 138.000],
  ["M9", 213.184, 141.000],
  ["M9", 105.184, 129.000],
  ["M9", 105.184, 132.000],
  ["M9", 105.184, 135.000],
  ["M9", 105.184, 138.000],
  ["M9", 105.184, 141.000],
  ["M9", 111.184, 129.000],
  ["M9", 111.184, 132.000],
  ["M9", 111.184, 135.000],
  ["M9", 111.184, 138.000],
  ["M9", 111.184, 141.000],
]
sources.VDD_PRACH = [
  ["M9", 603.184, 229.000],
  ["M9", 603.184, 232.000],
  ["M9", 603.184, 235.000],
  ["M9", 603.184, 238.000],
  ["M9", 603.184, 241.000],
  ["M9", 609.184, 229.000],
  ["M9", 609.184, 232.000],
  ["M9", 609.184, 235.000],
  ["M9", 609.184, 238.000],
  ["M9", 609.184, 241.000],
  ["M9", 501.184, 229.000],
  ["M9", 501.184, 232.000],
  ["M9", 501.184, 235.000],
  ["M9", 501.184, 238.000],
  ["M9", 501.184, 241.000],
  ["M9", 507.184, 229.000],
  ["M9", 507.184, 232.000],
  ["M9", 507.184, 235.000],
  ["M9", 507.184, 238.000],
  ["M9", 507.184, 241.000],
  ["M9", 513.184, 229.000],
  ["M9", 513.184, 232.000],
  ["M9", 513.184, 235.000],
  ["M9", 513.184, 238.000],
  ["M9", 513.184, 241.000],
  ["M9", 405.184, 229.000],
  ["M9", 405.184, 232.000],
  ["M9", 405.184, 235.000],
  ["M9", 405.184, 238.000],
  ["M9", 405.184, 241.000],
  ["M9", 411.184, 229.000],
  ["M9", 411.184, 232.000],
  ["M9", 411.184, 235.000],
  ["M9", 411.184, 238.000],
  ["M9", 411.184, 241.000],
  ["M9", 303.184, 229.000],
  ["M9", 303.184, 232.000],
  ["M9", 303.184, 235.000],
  ["M9", 303.184, 238.000],
  ["M9", 303.184, 241.000],
  ["M9", 309.184, 229.000],
  ["M9", 309.184, 232.000],
  ["M9", 309.184, 235.000],
  ["M9", 309.184, 238.000],
  ["M9", 309.184, 241.000],
  ["M9", 201.184, 229.000],
  ["M9", 201.184, 232.000],
  ["M9", 201.184, 235.000],
  ["M9", 201.184, 238.000],
  ["M9", 201.184, 241.000],
  ["M9", 207.184, 229.000],
  ["M9", 207.184, 232.000],
  ["M9", 207.184, 235.000],
  ["M9", 207.184, 238.000],
  ["M9", 207.184, 241.000],
  ["M9", 213.184, 229.000],
  ["M9", 213.184, 232.000],
  ["M9", 213.184, 235.000],
  ["M9", 213.184, 238.000],
  ["M9", 213.184, 241.000],
  ["M9", 105.184, 229.000],
  ["M9", 105.184, 232.000],
  ["M9", 105.184, 235.000],
  ["M9", 105.184, 238.000],
  ["M9", 105.184, 241.000],
  ["M9", 111.184, 229.000],
  ["M9", 111.184, 232.000],
  ["M9", 111.184, 235.000],
  ["M9", 111.184, 238.000],
  ["M9", 111.184, 241.000],
  ["M9", 651.184, 179.000],
  ["M9", 651.184, 182.000],
  ["M9", 651.184, 185.000],
  ["M9", 651.184, 188.000],
  ["M9", 651.184, 191.000],
  ["M9", 657.184, 179.000],
  ["M9", 657.184, 182.000],
  ["M9", 657.184, 185.000],
  ["M9", 657.184, 188.000],
  ["M9", 657.184, 191.000],
  ["M9", 663.184, 179.000],
  ["M9", 663.184, 182.000],
  ["M9", 663.184, 185.000],
  ["M9", 663.184, 188.000],
  ["M9", 663.184, 191.000],
  ["M9", 555.184, 179.000],
  ["M9", 555.184, 182.000],
  ["M9", 555.184, 185.000],
  ["M9", 555.184, 188.000],
  ["M9", 555.184, 191.000],
  ["M9", 561.184, 179.000],
  ["M9", 561.184, 182.000],
  ["M9", 561.184, 185.000],
  ["M9", 561.184, 188.000],
  ["M9", 561.184, 191.000],
  ["M9", 453.184, 179.000],
  ["M9", 453.184, 182.000],
  ["M9", 453.184, 185.000],
  ["M9", 453.184, 188.000],
  ["M9", 453.184, 191.000],
  ["M9", 459.184, 179.000],
  ["M9", 459.184, 182.000],
  ["M9", 459.184, 185.000],
  ["M9", 459.184, 188.000],
  ["M9", 459.184, 191.000],
  ["M9", 351.184, 179.000],
  ["M9", 351.184, 182.000],
  ["M9", 351.184, 185.000],
  ["M9", 351.184, 188.000],
  ["M9", 351.184, 191.000],
  ["M9", 357.184, 179.000],
  ["M9", 357.184, 182.000],
  ["M9", 357.184, 185.000],
  ["M9", 357.184, 188.000],
  ["M9", 357.184, 191.000],
  ["M9", 363.184, 179.000],
  ["M9", 363.184, 182.000],
  ["M9", 363.184, 185.000],
  ["M9", 363.184, 188.000],
  ["M9", 363.184, 191.000],
  ["M9", 255.184, 179.000],
  ["M9", 255.184, 182.000],
  ["M9", 255.184, 185.000],
  ["M9", 255.184, 188.000],
  ["M9", 255.184, 191.000],
  ["M9", 261.184, 179.000],
  ["M9", 261.184, 182.000],
  ["M9", 261.184, 185.000],
  ["M9", 261.184, 188.000],
  ["M9", 261.184, 191.000],
  ["M9", 153.184, 179.000],
  ["M9", 153.184, 182.000],
  ["M9", 153.184, 185.000],
  ["M9", 153.184, 188.000],
  ["M9", 153.184, 191.000],
  ["M9", 159.184, 179.000],
  ["M9", 159.184, 182.000],
  ["M9", 159.184, 185.000],
  ["M9", 159.184, 188.000],
  ["M9", 159.184, 191.000],
  ["M9", 51.184, 179.000],
  ["M9", 51.184, 182.000],
  ["M9", 51.184, 185.000],
  ["M9", 51.184, 188.000],
  ["M9", 51.184, 191.000],
  ["M9", 57.184, 179.000],
  ["M9", 57.184, 182.000],
  ["M9", 57.184, 185.000],
  ["M9", 57.184, 188.000],
  ["M9", 57.184, 191.000],
  ["M9", 63.184, 179.000],
  ["M9", 63.184, 182.000],
  ["M9", 63.184, 185.000],
  ["M9", 63.184, 188.000],
  ["M9", 63.184, 191.000],
  ["M9", 651.184, 79.000],
  ["M9", 651.184, 82.000],
  ["M9", 651.184, 85.000],
  ["M9", 651.184, 88.000],
  ["M9", 651.184, 91.000],
  ["M9", 657.184, 79.000],
  ["M9", 657.184, 82.000],
  ["M9", 657.184, 85.000],
  ["M9", 657.184, 88.000],
  ["M9", 657.184, 91.000],
  ["M9", 663.184, 79.000],
  ["M9", 663.184, 82.000],
  ["M9", 663.184, 85.000],
  ["M9", 663.184, 88.000],
  ["M9", 663.184, 91.000],
  ["M9", 555.184, 79.000],
  ["M9", 555.184, 82.000],
  ["M9", 555.184, 85.000],
  ["M9", 555.184, 88.000],
  ["M9", 555.184, 91.000],
  ["M9", 561.184, 79.000],
  ["M9", 561.184, 82.000],
  ["M9", 561.184, 85.000],
  ["M9", 561.184, 88.000],
  ["M9", 561.184, 91.000],
  ["M9", 453.184, 79.000],
  ["M9", 453.184, 82.000],
  ["M9", 453.184, 85.000],
  ["M9", 453.184, 88.000],
  ["M9", 453.184, 91.000],
  ["M9", 459.184, 79.000],
  ["M9", 459.184, 82.000],
  ["M9", 459.184, 85.000],
  ["M9", 459.184, 88.000],
  ["M9", 459.184, 91.000],
  ["M9", 351.184, 79.000],
  ["M9", 351.184, 82.000],
  ["M9", 351.184, 85.000],
  ["M9", 351.184, 88.000],
  ["M9", 351.184, 91.000],
  ["M9", 357.184, 79.000],
  ["M9", 357.184, 82.000],
  ["M9", 357.184, 85.000],
  ["M9", 357.184, 88.000],
  ["M9", 357.184, 91.000],
  ["M9", 363.184, 79.000],
  ["M9", 363.184, 82.000],
  ["M9", 363.184, 85.000],
  ["M9", 363.184, 88.000],
  ["M9", 363.184, 91.000],
  ["M9", 255.184, 79.000],
  ["M9", 255.184, 82.000],
  ["M9", 255.184, 85.000],
  ["M9", 255.184, 88.000],
  ["M9", 255.184, 91.000],
  ["M9", 261.184, 79.000],
  ["M9", 261.184, 82.000],
  ["M9", 261.184, 85.000],
  ["M9", 261.184, 88.000],
  ["M9", 261.184, 91.000],
  ["M9", 153.184, 79.000],
  ["M9", 153.184, 82.000],
  ["M9", 153.184, 85.000],
  ["M9", 153.184, 88.000],
  ["M9", 153.184, 91.000],
  ["M9", 159.184, 79.000],
  ["M9", 159.184, 82.000],
  ["M9", 159.184, 85.000],
  ["M9", 159.184, 88.000],
  ["M9", 159.184, 91.000],
  ["M9", 51.184, 79.000],
  ["M9", 51.184, 82.000],
  ["M9", 51.184, 85.000],
  ["M9", 51.184, 88.000],
  ["M9", 51.184, 91.000],
  ["M9", 57.184, 79.000],
  ["M9", 57.184, 82.000],
  ["M9", 57.184, 85.000],
  ["M9", 57.184, 88.000],
  ["M9", 57.184, 91.000],
  ["M9", 63.184, 79.000],
  ["M9", 63.184, 82.000],
  ["M9", 63.184, 85.000],
  ["M9", 63.184, 88.000],
  ["M9", 63.184, 91.000],
  ["M9", 603.184, 29.000],
  ["M9", 603.184, 32.000],
  ["M9", 603.184, 35.000],
  ["M9", 603.184, 38.000],
  ["M9", 603.184, 41.000],
  ["M9", 609.184, 29.000],
  ["M9", 609.184, 32.000],
  ["M9", 609.184, 35.000],
  ["M9", 609.184, 38.000],
  ["M9", 609.184, 41.000],
  ["M9", 501.184, 29.000],
  ["M9", 501.184, 32.000],
  ["M9", 501.184, 35.000],
  ["M9", 501.184, 38.000],
  ["M9", 501.184, 41.000],
  ["M9", 507.184, 29.000],
  ["M9", 507.184, 32.000],
  ["M9", 507.184, 35.000],
  ["M9", 507.184, 38.000],
  ["M9", 507.184, 41.000],
  ["M9", 513.184, 29.000],
  ["M9", 513.184, 32.000],
  ["M9", 513.184, 35.000],
  ["M9", 513.184, 38.000],
  ["M9", 513.184, 41.000],
  ["M9", 405.184, 29.000],
  ["M9", 405.184, 32.000],
  ["M9", 405.184, 35.000],
  ["M9", 405.184, 38.000],
  ["M9", 405.184, 41.000],
  ["M9", 411.184, 29.000],
  ["M9", 411.184, 32.000],
  ["M9", 411.184, 35.000],
  ["M9", 411.184, 38.000],
  ["M9", 411.184, 41.000],
  ["M9", 303.184, 29.000],
  ["M9", 303.184, 32.000],
  ["M9", 303.184, 35.000],
  ["M9", 303.184, 38.000],
  ["M9", 303.184, 41.000],
  ["M9", 309.184, 29.000],
  ["M9", 309.184, 32.000],
  ["M9", 309.184, 35.000],
  ["M9", 309.184, 38.000],
  ["M9", 309.184, 41.000],
  ["M9", 201.184, 29.000],
  ["M9", 201.184, 32.000],
  ["M9", 201.184, 35.000],
  ["M9", 201.184, 38.000],
  ["M9", 201.184, 41.000],
  ["M9", 207.184, 29.000],
  ["M9", 207.184, 32.000],
  ["M9", 207.184, 35.000],
  ["M9", 207.184, 38.000],
  ["M9", 207.184, 41.000],
  ["M9", 213.184, 29.000],
  ["M9", 213.184, 32.000],
  ["M9", 213.184, 35.000],
  ["M9", 213.184, 38.000],
  ["M9", 213.184, 41.000],
  ["M9", 105.184, 29.000],
  ["M9", 105.184, 32.000],
  ["M9", 105.184, 35.000],
  ["M9", 105.184, 38.000],
  ["M9", 105.184, 41.000],
  ["M9", 111.184, 29.000],
  ["M9", 111.184, 32.000],
  ["M9", 111.184, 35.000],
  ["M9", 111.184, 38.000],
  ["M9", 111.184, 41.000],
]
sources.VSS = [
  ["M9", 654.184, 229.000],
  ["M9", 654.184, 232.000],
  ["M9", 654.184, 235.000],
  ["M9", 654.184, 238.000],
  ["M9", 654.184, 241.000],
  ["M9", 660.184, 229.000],
  ["M9", 660.184, 232.000],
  ["M9", 660.184, 235.000],
  ["M9", 660.184, 238.000],
  ["M9", 660.184, 241.000],
  ["M9", 552.184, 229.000],
  ["M9", 552.184, 232.000],
  ["M9", 552.184, 235.000],
  ["M9", 552.184, 238.000],
  ["M9", 552.184, 241.000],
  ["M9", 558.184, 229.000],
  ["M9", 558.184, 232.000],
  ["M9", 558.184, 235.000],
  ["M9", 558.184, 238.000],
  ["M9", 558.184, 241.000],
  ["M9", 564.184, 229.000],
  ["M9", 564.184, 232.000],
  ["M9", 564.184, 235.000],
  ["M9", 564.184, 238.000],
  ["M9", 564.184, 241.000],
  ["M9", 456.184, 229.000],
  ["M9", 456.184, 232.000],
  ["M9", 456.184, 235.000],
  ["M9", 456.184, 238.000],
  ["M9", 456.184, 241.000],
  ["M9", 462.184, 229.000],
  ["M9", 462.184, 232.000],
  ["M9", 462.184, 235.000],
  ["M9", 462.184, 238.000],
  ["M9", 462.184, 241.000],
  ["M9", 354.184, 229.000],
  ["M9", 354.184, 232.000],
  ["M9", 354.184, 235.000],
  ["M9", 354.184, 238.000],
  ["M9", 354.184, 241.000],
  ["M9", 360.184, 229.000],
  ["M9", 360.184, 232.000],
  ["M9", 360.184, 235.000],
  ["M9", 360.184, 238.000],
  ["M9", 360.184, 241.000],
  ["M9", 252.184, 229.000],
  ["M9", 252.184, 232.000],
  ["M9", 252.184, 235.000],
  ["M9", 252.184, 238.000],
  ["M9", 252.184, 241.000],
  ["M9", 258.184, 229.000],
  ["M9", 258.184, 232.000],
  ["M9", 258.184, 235.000],
  ["M9", 258.184, 238.000],
  ["M9", 258.184, 241.000],
  ["M9", 264.184, 229.000],
  ["M9", 264.184, 232.000],
  ["M9", 264.184, 235.000],
  ["M9", 264.184, 238.000],
  ["M9", 264.184, 241.000],
  ["M9", 156.184, 229.000],
  ["M9", 156.184, 232.000],
  ["M9", 156.184, 235.000],
  ["M9", 156.184, 238.000],
  ["M9", 156.184, 241.000],
  ["M9", 162.184, 229.000],
  ["M9", 162.184, 232.000],
  ["M9", 162.184, 235.000],
  ["M9", 162.184, 238.000],
  ["M9", 162.184, 241.000],
  ["M9", 54.184, 229.000],
  ["M9", 54.184, 232.000],
  ["M9", 54.184, 235.000],
  ["M9", 54.184, 238.000],
  ["M9", 54.184, 241.000],
  ["M9", 60.184, 229.000],
  ["M9", 60.184, 232.000],
  ["M9", 60.184, 235.000],
  ["M9", 60.184, 238.000],
  ["M9", 60.184, 241.000],
  ["M9", 606.184, 179.000],
  ["M9", 606.184, 182.000],
  ["M9", 606.184, 185.000],
  ["M9", 606.184, 188.000],
  ["M9", 606.184, 191.000],
  ["M9", 612.184, 179.000],
  ["M9", 612.184, 182.000],
  ["M9", 612.184, 185.000],
  ["M9", 612.184, 188.000],
  ["M9", 612.184, 191.000],
  ["M9", 504.184, 179.000],
  ["M9", 504.184, 182.000],
  ["M9", 504.184, 185.000],
  ["M9", 504.184, 188.000],
  ["M9", 504.184, 191.000],
  ["M9", 510.184, 179.000],
  ["M9", 510.184, 182.000],
  ["M9", 510.184, 185.000],
  ["M9", 510.184, 188.000],
  ["M9", 510.184, 191.000],
  ["M9", 402.184, 179.000],
  ["M9", 402.184, 182.000],
  ["M9", 402.184, 185.000],
  ["M9", 402.184, 188.000],
  ["M9", 402.184, 191.000],
  ["M9", 408.184, 179.000],
  ["M9", 408.184, 182.000],
  ["M9", 408.184, 185.000],
  ["M9", 408.184, 188.000],
  ["M9", 408.184, 191.000],
  ["M9", 414.184, 179.000],
  ["M9", 414.184, 182.000],
  ["M9", 414.184, 185.000],
  ["M9", 414.184, 188.000],
  ["M9", 414.184, 191.000],
  ["M9", 306.184, 179.000],
  ["M9", 306.184, 182.000],
  ["M9", 306.184, 185.000],
  ["M9", 306.184, 188.000],
  ["M9", 306.184, 191.000],
  ["M9", 312.184, 179.000],
  ["M9", 312.184, 182.000],
  ["M9", 312.184, 185.000],
  ["M9", 312.184, 188.000],
  ["M9", 312.184, 191.000],
  ["M9", 204.184, 179.000],
  ["M9", 204.184, 182.000],
  ["M9", 204.184, 185.000],
  ["M9", 204.184, 188.000],
  ["M9", 204.184, 191.000],
  ["M9", 210.184, 179.000],
  ["M9", 210.184, 182.000],
  ["M9", 210.184, 185.000],
  ["M9", 210.184, 188.000],
  ["M9", 210.184, 191.000],
  ["M9", 102.184, 179.000],
  ["M9", 102.184, 182.000],
  ["M9", 102.184, 185.000],
  ["M9", 102.184, 188.000],
  ["M9", 102.184, 191.000],
  ["M9", 108.184, 179.000],
  ["M9", 108.184, 182.000],
  ["M9", 108.184, 185.000],
  ["M9", 108.184, 188.000],
  ["M9", 108.184, 191.000],
  ["M9", 114.184, 179.000],
  ["M9", 114.184, 182.000],
  ["M9", 114.184, 185.000],
  ["M9", 114.184, 188.000],
  ["M9", 114.184, 191.000],
  ["M9", 654.184, 129.000],
  ["M9", 654.184, 132.000],
  ["M9", 654.184, 135.000],
  ["M9", 654.184, 138.000],
  ["M9", 654.184, 141.000],
  ["M9", 660.184, 129.000],
  ["M9", 660.184, 132.000],
  ["M9", 660.184, 135.000],
  ["M9", 660.184, 138.000],
  ["M9", 660.184, 141.000],
  ["M9", 552.184, 129.000],
  ["M9", 552.184, 132.000],
  ["M9", 552.184, 135.000],
  ["M9", 552.184, 138.000],
  ["M9", 552.184, 141.000],
  ["M9", 558.184, 129.000],
  ["M9", 558.184, 132.000],
  ["M9", 558.184, 135.000],
  ["M9", 558.184, 138.000],
  ["M9", 558.184, 141.000],
  ["M9", 564.184, 129.000],
  ["M9", 564.184, 132.000],
  ["M9", 564.184, 135.000],
  ["M9", 564.184, 138.000],
  ["M9", 564.184, 141.000],
  ["M9", 456.184, 129.000],
  ["M9", 456.184, 132.000],
  ["M9", 456.184, 135.000],
  ["M9", 456.184, 138.000],
  ["M9", 456.184, 141.000],
  ["M9", 462.184, 129.000],
  ["M9", 462.184, 132.000],
  ["M9", 462.184, 135.000],
  ["M9", 462.184, 138.000],
  ["M9", 462.184, 141.000],
  ["M9", 354.184, 129.000],
  ["M9", 354.184, 132.000],
  ["M9", 354.184, 135.000],
  ["M9", 354.184, 138.000],
  ["M9", 354.184, 141.000],
  ["M9", 360.184, 129.000],
  ["M9", 360.184, 132.000],
  ["M9", 360.184, 135.000],
  ["M9", 360.184, 138.000],
  ["M9", 360.184, 141.000],
  ["M9", 252.184, 129.000],
  ["M9", 252.184, 132.000],
  ["M9", 252.184, 135.000],
  ["M9", 252.184, 138.000],
  ["M9", 252.184, 141.000],
  ["M9", 258.184, 129.000],
  ["M9", 258.184, 132.000],
  ["M9", 258.184, 135.000],
  ["M9", 258.184, 138.000],
  ["M9", 258.184, 141.000],
  ["M9", 264.184, 129.000],
  ["M9", 264.184, 132.000],
  ["M9", 264.184, 135.000],
  ["M9", 264.184, 138.000],
  ["M9", 264.184, 141.000],
  ["M9", 156.184, 129.000],
  ["M9", 156.184, 132.000],
  ["M9", 156.184, 135.000],
  ["M9", 156.184, 138.000],
  ["M9", 156.184, 141.000],
  ["M9", 162.184, 129.000],
  ["M9", 162.184, 132.000],
  ["M9", 162.184, 135.000],
  ["M9", 162.184, 138.000],
  ["M9", 162.184, 141.000],
  ["M9", 54.184, 129.000],
  ["M9", 54.184, 132.000],
  ["M9", 54.184, 135.000],
  ["M9", 54.184, 138.000],
  ["M9", 54.184, 141.000],
  ["M9", 60.184, 129.000],
  ["M9", 60.184, 132.000],
  ["M9", 60.184, 135.000],
  ["M9", 60.184, 138.000],
  ["M9", 60.184, 141.000],
  ["M9", 606.184, 79.000],
  ["M9", 606.184, 82.000],
  ["M9", 606.184, 85.000],
  ["M9", 606.184, 88.000],
  ["M9", 606.184, 91.000],
  ["M9", 612.184, 79.000],
  ["M9", 612.184, 82.000],
  ["M9", 612.184, 85.000],
  ["M9", 612.184, 88.000],
  ["M9", 612.184, 91.000],
  ["M9", 504.184, 79.000],
  ["M9", 504.184, 82.000],
  ["M9", 504.184, 85.000],
  ["M9", 504.184, 88.000],
  ["M9", 504.184, 91.000],
  ["M9", 510.184, 79.000],
  ["M9", 510.184, 82.000],
  ["M9", 510.184, 85.000],
  ["M9", 510.184, 88.000],
  ["M9", 510.184, 91.000],
  ["M9", 402.184, 79.000],
  ["M9", 402.184, 82.000],
  ["M9", 402.184, 85.000],
  ["M9", 402.184, 88.000],
  ["M9", 402.184, 91.000],
  ["M9", 408.184, 79.000],
  ["M9", 408.184, 82.000],
  ["M9", 408.184, 85.000],
  ["M9", 408.184, 88.000],
  ["M9", 408.184, 91.000],
  ["M9", 414.184, 79.000],
  ["M9", 414.184, 82.000],
  ["M9", 414.184, 85.000],
  ["M9", 414.184, 88.000],
  ["M9", 414.184, 91.000],
  ["M9", 306.184, 79.000],
  ["M9", 306.184, 82.000],
  ["M9", 306.184, 85.000],
  ["M9", 306.184, 88.000],
  ["M9", 306.184, 91.000],
  ["M9", 312.184, 79.000],
  ["M9", 312.184, 82.000],
  ["M9", 312.184, 85.000],
  ["M9", 312.184, 88.000],
  ["M9", 312.184, 91.000],
  ["M9", 204.184, 79.000],
  ["M9", 204.184, 82.000],
  ["M9", 204.184, 85.000],
  ["M9", 204.184, 88.000],
  ["M9", 204.184, 91.000],
  ["M9", 210.184, 79.000],
  ["M9", 210.184, 82.000],
  ["M9", 210.184, 85.000],
  ["M9", 210.184, 88.000],
  ["M9", 210.184, 91.000],
  ["M9", 102.184, 79.000],
  ["M9", 102.184, 82.000],
  ["M9", 102.184, 85.000],
  ["M9", 102.184, 88.000],
  ["M9", 102.184, 91.000],
  ["M9", 108.184, 79.000],
  ["M9", 108.184, 82.000],
  ["M9", 108.184, 85.000],
  ["M9", 108.184, 88.000],
  ["M9", 108.184, 91.000],
  ["M9", 114.184, 79.000],
  ["M9", 114.184, 82.000],
  ["M9", 114.184, 85.000],
  ["M9", 114.184, 88.000],
  ["M9", 114.184, 91.000],
  ["M9", 654.184, 29.000],
  ["M9", 654.184, 32.000],
  ["M9", 654.184, 35.000],
  ["M9", 654.184, 38.000],
  ["M9", 654.184, 41.000],
  ["M9", 660.184, 29.000],
  ["M9", 660.184, 32.000],
  ["M9", 660.184, 35.000],
  ["M9", 660.184, 38.000],
  ["M9", 660.184, 41.000],
  ["M9", 552.184, 29.000],
  ["M9", 552.184, 32.000],
  ["M9", 552.184, 35.000],
  ["M9", 552.184, 38.000],
  ["M9", 552.184, 41.000],
  ["M9", 558.184, 29.000],
  ["M9", 558.184, 32.000],
  ["M9", 558.184, 35.000],
  ["M9", 558.184, 38.000],
  ["M9", 558.184, 41.000],
  ["M9", 564.184, 29.000],
  ["M9", 564.184, 32.000],
  ["M9", 564.184, 35.000],
  ["M9", 564.184, 38.000],
  ["M9", 564.184, 41.000],
  ["M9", 456.184, 29.000],
  ["M9", 456.184, 32.000],
  ["M9", 456.184, 35.000],
  ["M9", 456.184, 38.000],
  ["M9", 456.184, 41.000],
  ["M9", 462.184, 29.000],
  ["M9", 462.184, 32.000],
  ["M9", 462.184, 35.000],
  ["M9", 462.184, 38.000],
  ["M9", 462.184, 41.000],
  ["M9", 354.184, 29.000],
  ["M9", 354.184, 32.000],
  ["M9", 354.184, 35.000],
  ["M9", 354.184, 38.000],
  ["M9", 354.184, 41.000],
  ["M9", 360.184, 29.000],
  ["M9", 360.184, 32.000],
  ["M9", 360.184, 35.000],
  ["M9", 360.184, 38.000],
  ["M9", 360.184, 41.000],
  ["M9", 252.184, 29.000],
  ["M9", 252.184, 32.000],
  ["M9", 252.184, 35.000],
  ["M9", 252.184, 38.000],
  ["M9", 252.184, 41.000],
  ["M9", 258.184, 29.000],
  ["M9", 258.184, 32.000],
  ["M9", 258.184, 35.000],
  ["M9", 258.184, 38.000],
  ["M9", 258.184, 41.000],
  ["M9", 264.184, 29.000],
  ["M9", 264.184, 32.000],
  ["M9", 264.184, 35.000],
  ["M9", 264.184, 38.000],
  ["M9", 264.184, 41.000],
  ["M9", 156.184, 29.000],
  ["M9", 156.184, 32.000],
  ["M9", 156.184, 35.000],
  ["M9", 156.184, 38.000],
  ["M9", 156.184, 41.000],
  ["M9", 162.184, 29.000],
  ["M9", 162.184, 32.000],
  ["M9", 162.184, 35.000],
  ["M9", 162.184, 38.000],
  ["M9", 162.184, 41.000],
  ["M9", 54.184, 29.000],
  ["M9", 54.184, 32.000],
  ["M9", 54.184, 35.000],
  ["M9", 54.184, 38.000],
  ["M9", 54.184, 41.000],
  ["M9", 60.184, 29.000],
  ["M9", 60.184, 32.000],
  ["M9", 60.184, 35.000],
  ["M9", 60.184, 38.000],
  ["M9", 60.184, 41.000],
]
