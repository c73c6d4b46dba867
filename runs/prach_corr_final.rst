prach_corr final layout on the macro grids
==========================================

1 Runs
------

The partition was built again from the floorplan after pdn.tcl gave every
memory its own M5 straps: ``make views-corr`` ran the partition flow's
floorplan and placement (39,925 cells, placed WNS +14.6 ps), then the clock
tree, routing, final report and views. The back end was then run twice more
from the clock tree stage, each time for a fault that sign-off or the final
report showed. The last run took 56 seconds for the clock tree, 2 minutes 56
seconds for global route, 18 minutes 44 seconds for detailed route, 2 minutes
52 seconds for the final report and 30 minutes from the clock tree to the
views, on 8 threads.

2 Cause and fix
---------------

Run A moved each unbuffered output port to a new net behind a BUFx4. The net
that stayed behind kept the port's name (scan_out[0], scan_out[1]), and the
written netlist joined it to the port::

    FAIL  structure    4 of 6 items passed
            fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (corr_port_buffer_0), (corr_port_buffer_1)
            fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

From run B on, the port keeps its net, driven by the new buffer alone, and the
logic moves to a new net (corr_port_logic_N).

Run B had hold +0.01 ps at FF after extraction, at a memory input::

    106.92 ^ u_readout/read_enable_a$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    187.44 ^ u_tone_buffer_a/u_macro/ce_in (fakeram_256x128)
    137.44 ^ u_tone_buffer_a/u_macro/clk (fakeram_256x128)
     50.00   library hold time
      0.01   slack (MET)

The memory's clock buffer, fed at the leaf buffer's input, drives 25 fF and
clocked the memory 29 ps after the register that drives it, while the memory
asks 50 ps of hold. Setup into the memories had 253 ps to spare at SS, and the
worst setup path of the partition started at a memory, so in run C each
memory clock buffer is fed one tree level higher. Sign-off of run B also
failed the Liberty slew limit on one net::

    fail slew/func/SS: 48 pins over; worst u_ingest/_4092_/B 0.3731 ns (at most 0.32)

That net is a BUFx10 from placement with 95 loads. Global route's repair had
judged it on its own estimate, so in run C it repairs with 20% slew and
capacitance margin (SLEW_MARGIN, CAP_MARGIN), which split three nets.

3 Results
---------

The flow's figures after extraction follow, each corner's clock figures from a
session with that corner alone.

.. list-table::
   :header-rows: 1

   * - figure
     - run B
     - run C
   * - setup WNS at SS (ps)
     - +21.2
     - +15.6
   * - hold WNS at FF, TT, SS (ps)
     - +0.01, +14.4, +27.5
     - +7.9, +14.5, +27.4
   * - overflow, router violations
     - 0, 0
     - 0, 0
   * - register insertion delay at SS, TT, FF (ps, mean)
     - 191.7, 141.7, 114.1
     - 193.8, 143.3, 115.4
   * - register spread at SS (ps)
     - 179.2 to 201.0
     - 178.8 to 205.7
   * - memory clock pins at SS, FF (ps)
     - 200.2 to 209.9, 119.0 to 126.5
     - 161.0 to 168.3, 95.0 to 100.6
   * - worst clock slew at SS, TT, FF (ps)
     - 50.8, 40.9, 37.3
     - 51.9, 42.0, 38.3
   * - cells, cell area (um2), SLVT share
     - 41,898, 5,564.9, 0.5%
     - 41,708, 5,552.1, 0.6%
   * - sign-off electrical
     - slew over on 48 pins
     - passes

The worst setup path of run C is inside u_idft/u_twiddle_256 (cosine[5] to
real_cosine_low[16]), the worst hold path inside u_idft/u_stage_16.

4 Sign-off
----------

``signoff run signoff/prach_corr.toml --out build/signoff/corr_full`` on run
C took 20 minutes 38 seconds and ended in SIGNOFF FAIL with 24 checks passed.
Every check of the layout passed: placement, grid, LVS, DRC, routing, macros,
parasitics, corners, slack (setup +15.6 ps at SS, hold +7.9 ps at FF in every
mode), clocks (latency 193.8 ps, skew 26.9 ps, port skew 13.9 ps), sdc,
constrained, exceptions, electrical and power (74.4 mW, of which 51.3 mW is
the memories), and IR at 0.216% (1.51 mV, limit 0.30%). The checks that
failed::

    FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row prach_corr:electrical:port_buffers: remove the row
    FAIL  ir           fail pending/*: nothing fails under the pending row prach_corr:ir: remove the row
    FAIL  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.chain[1] (clk)
    FAIL  gatesim      0 of 24 items passed: ERROR [workload] cycle 0: report: TVALID high while rst_n is asserted
    ERROR record       runs/signoff.csv has no row for prach_corr

The first two are pending rows that now pass, the crossing needs its entry in
the configuration, and the gate simulations fail at cycle 0 of the bench on
the synthesized netlist as on the final one.

5 What failed or went unchecked
-------------------------------

A hold ECO on the extracted database of the first layout was tried and
stopped: after 42 hold buffers the detailed router ran full-chip iterations on
the routed block (38, 19, 19 violations, 5 minutes each). The memories' timing
rests on their typical view.
