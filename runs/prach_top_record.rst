Top build of record
===================

1 Runs
------

The top was built from a clean clone of c398db7 with the south port region
of ``post_floorplan.tcl`` filled to 0.1 in place of 0.25 and the route
threads of ``rules.mk``, which is the flow of 9b711d4, on the partition
views of the partition's build of record (``runs/prach_corr_record.rst``).
Synthesis to global route ran on six threads, detailed route on twelve. The
ECO stage stopped in its detailed route, so ``signoff run`` and the
final-netlist checks read the routed database before the ECO, through a
folder whose ``eco`` files are links to the main flow's ``6_final`` files,
from a clone of 50ed3e2 (sign-off configuration, constraints and bench as
at 50ed3e2; no file that the top's layout reads differs).

2 Cause and fix
---------------

The earlier build of record did not converge in detailed route, and its
violations lay in one column of the spine at x = 360 to 380 um (design
review LR-12). That column was the east edge of the south port region,
which held the registers of the tone and AXI4-Lite pins at 0.25 over
x = 346 to 369 um, and 1,402 nets crossed it. With the region at 0.1 over
x = 328.6 to 386.5 um global route ended with no overflow after two extra
rounds (40 s), and detailed route reached no violation in its twelfth
round. Its last violations lay at the south port pins, x = 360 to 370 um,
y = 110 to 120 um::

    24500  5652  4640  521  91  57  38  30  30  2  2  0

The wider region cost the port paths at placement: ``s_tone_tready`` read
-41.0 ps against the flow's output budget, and the clock tree -32.7 ps
there. Repair at global route left -14.4 ps (WNS -39.4 ps against its
25 ps margin, at ``scan_out[6]``). Hold repair then inserted 732 buffers,
against 20 on the earlier build, one a pass for about 700 passes, and the
clamp set-back of ``clamp_cells.tcl`` turned 4 sized clamps back, after
which the stage report read -56.4 ps on ``scan_out[3]`` to ``scan_out[6]``:
paths from the isolation register through partition 4's clamps (LR-10).
The UPF now lists the AND2 cells that repair may size a clamp to
(41c34d2); no build has that change yet.

The ECO stage (``eco.tcl``) inserted 45 buffers for 59 slew misses,
resized 22 cells for setup and inserted 289 hold buffers, then its
detailed route stopped with DRT-1231: the scan enable pin of
``u_axil_regs.r_data[28]`` had no access point. Rerouting every net of the
cells within 1 um of a changed cell as well (981 changed nets, 2,735 more)
ended the same way on the same pin, and one site of padding around each
new or resized cell crashed the detailed placer (signal 11 in
``checkPadding``). Neither change was kept. The ECO has not run to its end
on any top.

3 Figures
---------

The figures of the earlier build and of this one are listed in the next
table. Timing is at SS with the flow's constraints up to the final report,
and sign-off's from there on.

==========================================  =================  =================
Figure                                      56f8deb            9b711d4
==========================================  =================  =================
placed setup WNS (ps)                       -1.8               -41.0
clock tree setup WNS (ps)                   -6.5               -32.7
global route overflow, extra rounds         2 edges, 30        0, 2
global route stage setup WNS / hold (ps)    -336.8 / +29.0     -56.4 / +26.2
hold buffers at global route                20                 732
detailed route violations, rounds           841 after 14       0 after 12
detailed route time, threads                stopped, 6         1 h 22 min, 12
routed wire length (um)                     none               638,770
final report setup WNS / TNS (ps)           none               -30.0 / -147.0
==========================================  =================  =================

4 Sign-off of the routed top
----------------------------

``signoff run`` of the top in a clone of 50ed3e2 read the routed database
before the ECO with 12 jobs. It ended in SIGNOFF FAIL with 25 checks passed.
Hold, LVS, IR, gate simulations, equivalence, mutants (29 of 30, 17 of 20),
clocks, crossings and routing passed. Its misses are listed in the next
table. ``ir`` failed only on the pending row of the top of d612e7e, which
the passing check made stale, and ``record`` on figures recorded for that
top; the row was removed and the figures were renewed with ``--record``
after the run.

===========  ==================================================================
Check        Result
===========  ==================================================================
slack        setup -30.0 ps at SS in func, capture and mbist (14 endpoints,
             ``half_data[1][3]`` to ``total_data[36]``); output setup
             -10.0 ps on ``scan_out[3]`` to ``scan_out[6]`` through partition
             4's clamps; ``s_tone_tready`` -3.6 ps in capture
electrical   20 pins over 320 ps at SS (16 at TT and FF), all inputs of
             partition 7's clamps, worst 761.1 ps
drc          14,366 markers of M4.W.3 in 389 of 1,944 windows (``tool:`` row)
ir           VDD 0.64%, VDD_PRACH 1.11%, VSS 1.02% against 1.87%, passed
record       six figures moved from the top of d612e7e
===========  ==================================================================

The final-netlist checks of ``make signoff`` ran on the same layouts from
the same clone, each on one core, and are listed in the next table.

=====================  ========  ===========================================
Step                   Result    Figure
=====================  ========  ===========================================
``scan-shift-top``     pass      7 chains, 42,794 stages, 0 wrong
``nested-black-box``   pass      partition cell as signed off, memories empty
``broadcast-copies``   pass      766 of 766 copy flops in the final netlist
``check-upf``          pass      368 clamps on ``clamp_enable``
``layout-figures``     pass      SLVT 0.55% / 6.54% of cells
``ir-maps``            pass      VDD_PRACH 11.626 mV, VSS 11.401 mV of 19.0
``power-cycle-sim``    pass      7,992 cycles, 82,505 checks, 4,049 s
``bist-final-sim``     pass      11,220 cycles, 112,098 checks, 5,224 s
``flat-timing``        fail      7 of 8 runs, setup -30.0 ps, hold -1.7 ps
=====================  ========  ===========================================


5 Not run or not checked
------------------------

The ECO did not run to its end, so no figure here is after an ECO. The top
was not built from a clean checkout of one commit by ``make signoff``: the
partition comes from the clean clone of 26416a6 and the top from a clone of
c398db7 with the flow of 9b711d4 copied in before the stage that reads it.
The clamp list of 41c34d2 and the sign-off branches of 50ed3e2 have not run
in any build.
