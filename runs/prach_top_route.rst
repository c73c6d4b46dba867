prach_top global and detailed route
===================================

1 Runs
------

Global route, detailed route, fill, the final report and the GDS of the top
were run on the clock-tree database of the 130-row spine
(runs/prach_top_cts.rst), built with the committed scripts of be647d6 in a
build folder of its own and carried on at d612e7e, whose only flow change is
the clock routing layers of section 2. The threads were pinned at six. The
partition views are those of the signed-off partition. The picture
``runs/prach_top_route.png`` now shows the top build of record of 9b711d4
(run record *Top build of record*), not this layout.

2 Cause and fix
---------------

The first global route of the 130-row spine had no overflow, but its clock
figures were far from those of the tree. The tree builder sizes the tree
against M5's wire resistance (cts_prepare.tcl), while the router was free to
lay clock nets on M2 to M7 and put most of them on M2 and M3, whose
resistance is 2.4 and 1.9 times M5's. The worst clock-pin slew rose from
156.4 ps to 355.5 ps, on the input of a leaf buffer fed by a 114 um trunk
net, the register arrivals at SS spread over 134.2 ps instead of 58.8 ps, and
the port registers left the 47 ps window of DR-07. grt_layers.tcl now routes
clock nets on M4 to M7 (design review LR-04). With that the same database
routed globally in 14 minutes instead of 59, with 2,501 fewer buffers after repair.

Detailed route then ended with no violation after 93 minutes. The final
report's extraction lost 41 ps of setup at SS against global route. The worst
path, u_tone_fanout.hold_stream[29] to beat_data_1[38], ends on a 48.9 fF net
driven by a BUFx5 whose 127 ps of wire and 386 ps of slew global route had
underestimated, and its capture register is clocked 50 ps before the mean.
The 48 slew misses of the sign-off run (worst ``s_axil_rdata[13]``, 421 ps at
SS) have the same cause.

3 ECO
-----

flow/prach_top/eco.tcl repairs the routed database with the final report's
extraction: it found 225 slew misses (182 buffers), 179 setup misses (73 cells
resized) and 200 hold misses (207 buffers), and destroyed the wires of the
1,559 nets whose pins changed or moved. Detailed route then worked across
most of the die: the first run was killed for memory beside the sign-off and
flat timing runs, and the second, on four router threads, had done half of
its first pass after 26 minutes with 6,049 violations and was stopped for
time. The stage (``make eco-top``) stays out of the sign-off chain until it
has run to the end.

4 Results
---------

The figures of each stage follow, from the stage reports of the flow (setup
at SS and hold at FF with the stage's parasitics, clock arrivals against the
mean register arrival).

.. list-table::
   :header-rows: 1

   * - figure
     - global route, clock nets free
     - global route, clock nets on M4 to M7
     - final report
   * - overflow
     - 0
     - 0
     - DRC 0
   * - setup slack at SS
     - +5.2 ps
     - +5.3 ps
     - -36.2 ps, TNS -973.3 ps
   * - hold slack at FF
     - +0.9 ps
     - +8.3 ps
     - -6.5 ps
   * - register arrival spread at SS
     - 134.2 ps
     - 68.2 ps
     - 72.8 ps
   * - port registers against the mean at SS
     - -45.8 to +88.2 ps
     - -30.7 to +37.5 ps
     - -33.4 to +35.2 ps
   * - partition clock pins against the mean
     - -43.7 to -18.3 ps
     - -7.5 to +12.9 ps
     - -4.1 to +17.1 ps
   * - worst clock-pin slew
     - 355.5 ps
     - 180.1 ps
     - 201.4 ps
   * - register clock-pin slew
     - 62.0 ps
     - 61.2 ps
     - 51.8 ps
   * - cells, of them buffers
     - 37,521, 10,441
     - 35,020, 7,940
     - 35,020, 7,940

The router's lines of the global route with clock nets on M4 to M7::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1446707        282297           19.51%             0 /  0 /  0
    M4             1439165        341272           23.71%             0 /  0 /  0
    M6              907142        159644           17.60%             0 /  0 /  0
    M7              894900           657            0.07%             0 /  0 /  0

and of detailed route::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 575985 um.
    Elapsed time: 1:33:02[h:]min:sec.

5 What failed or went unchecked
-------------------------------

The routed top misses setup and slew (sections 2 and 3); the ECO that repairs
them did not finish. A release build of d612e7e from a clean checkout
rebuilt the partition from the RTL with the assertion edits of design review
LR-05, whose synthesis gave a netlist different from the signed-off one, and
placed the top on those views: its global route ended with 66 overflowing
edges (33 on M2, 30 on M4, 3 on M6, wirelength 677,617 um against
634,803 um), so the 130-row spine routes only with little margin.
