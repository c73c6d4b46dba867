Build of both levels of 8b9becf
===============================

1 Runs
------

A clean clone of fb1094a under ``/var/cache``, with ``build`` a link to an
empty folder there, ran the partition's flow and views (``make
step-views-corr``) from 18:52 on 2027-01-01, 4,104 s. The clone was then
moved to ecf328e and ran ``make signoff NUM_CORES=8`` from 20:01, which
found the views up to date and started the top's flow beside the
partition's checks. It was moved to 8b9becf at 21:01, during the top's
global route; that commit changes only the bench, its run list and its
cases, which the top's flow does not read. The partition's flow reads none
of the files that ecf328e and 8b9becf change.

The causes below are those of the top sign-off misses of a build of
fb1094a from a clean checkout on two machines. The figures of that build
are quoted from its reported sign-off output; its reports were not read
here.

2 Shift mode, ``scan_en`` to the partitions
--------------------------------------------

The build of fb1094a missed setup in the shift mode from ``scan_en`` to
``u_corr4/scan_en`` by 1,033 ps at SS and 277 ps at TT, six and two
endpoints. The partition's slow view of this build gives its ``scan_en``
pin a setup of 1,261.8 ps to ``clk``: the partition's own flow gives the
enable five clock periods as well, and its tree runs about 1.5 ns inside.
With the tester's 2,500 ps outside the top and 28 ps of uncertainty, the
top's wire from the pin to a partition then has about 1.2 ns at SS. In the
top's flow mode ``scan_en`` took the 470 ps outside delay of the other
test inputs and the five-period multicycle, 4,207 ps in all, so the
resizer met it with one long series of buffers, which the ECO's scan
enable swaps could not bring back by a nanosecond.

Commit ecf328e gives ``scan_en`` an outside delay of 2,205 ps in the flow
mode, so that the multicycle leaves it the shift mode's 2,472 ps. The
top's timing repair after the clock tree then took the path from -74.6 ps
in its own session to its margin. A timing session on the clock tree
database of this build (``4_cts.odb``), with the shift mode's constraints
alone, both corners' views and parasitics estimated from placement, the
steps that ``make probe-shift-top`` now runs, reads the partition pins as
follows.

========================  =============  ===============
Endpoint                  Slack at SS    Note
========================  =============  ===============
``u_corr1/scan_en``       -8.4 ps        17 buffers
``u_corr5/scan_en``       -8.1 ps
``u_corr4/scan_en``       +17.0 ps
``u_corr3/scan_en``       +27.3 ps
``u_corr0/scan_en``       +28.0 ps
``u_corr7/scan_en``       +30.6 ps
``u_corr6/scan_en``       +294.1 ps
``u_corr2/scan_en``       +410.3 ps
========================  =============  ===============

The path to ``u_corr1`` takes 949 ps from the pin through a series of 17
buffers, which drive up to 102 scan enables of the top each on the way:
the tree is still a series, now sized to the budget. The top's global route
began its repair at -238.8 ps on ``u_corr3/scan_en`` in the flow mode and
had left the partition pins within ten iterations. ``make
probe-shift-top`` on the repaired global route database, with the nets
routed again globally and parasitics from that route, reads every partition pin met at SS, the
worst ``u_corr4/scan_en`` at +49.9 ps and ``u_corr5/scan_en`` at +50.5 ps,
and the top's own scan enables at +598.6 ps or more. Its hold slacks at FF
are +313.9 ps at the partition pins and +20.5 ps at the top's scan
enables.

3 Stage 2 of the tone fanout
----------------------------

In the build of 1b8bae3 the paths from ``u_tone_fanout.start_1`` to the
stage 2 enable mask missed setup by up to 22.6 ps at SS after the ECO:
``start_1`` loaded about 100 stage 2 registers across the spine through an
enable mux. Stage 1 changes only at an issue, so commit ecf328e lets stage
2 load every cycle and adds a stage 1 copy of the issued buffer's enable
mask, taken at the issue. The values at the partition pins are the same
in every cycle: the issued buffer is complete, so its mask, latched when
it opened, holds from the issue until the buffer is freed.

The top bench passed on ecf328e, and sign-off's mutant run left a new
survivor, 107, with the load condition of the new mask register inverted.
A proof attempt found it to be a real fault: after a kept buffer is given
up, the other, complete buffer issues in the next cycle, and the mutant
sends the kept buffer's mask with that ``occ_start``. Commit 8b9becf adds
the bench run ``join_skip_issue``, which builds that sequence at the
ports and checks its reports. It fails on a copy of the RTL with the
mutant (19 errors, the first on occasion 3's first report beat) and
passes on this RTL; the mutant run then catches 107.

4 Figures
---------

The partition's figures are given in the next table with those of the
build of 1b8bae3.

================================  ==================  ==================
Partition                         1b8bae3             This build
================================  ==================  ==================
Verdict                           SIGNOFF PASS        SIGNOFF PASS
Checks passed                     28                  28
Setup at SS, hold at FF           +15.7, +7.3 ps      +15.7, +7.3 ps
Setup in shift at SS              not read            +935.0 ps
Cells, cell area                  42,153, 5588.6 um2  42,153, 5588.6 um2
``scan-final-corr``, ``xcheck``   pass, pass          pass, pass
================================  ==================  ==================

The top's stage reports (flow mode, ``scan_en`` and ``test_mode`` held,
worst over SS and FF) read as follows.

================================  ==================  ==================
Top                               1b8bae3             This build
================================  ==================  ==================
Clock tree, setup and hold        not read            +4.9, +8.0 ps
Clock tree, cells and area        not read            38,154, 6073.7 um2
Global route, setup and hold      -20.5, -2.6 ps      -22.9, -5.7 ps
Global route, setup TNS at SS     -25.7 ps            -795.2 ps
Global route, overflow            0                   0
================================  ==================  ==================

Global route ended with no overflow (M7 demand 15,653). Its worst setup
path at SS, -22.9 ps, runs from ``u_tone_fanout.hold_stream[25]`` to
``u_tone_fanout.framing_stretch[28]``, whose launch clock arrives 688.9 ps
after the edge against 534.8 ps at the capture register; the next three
are the same start to other ``framing_stretch`` bits. The hold misses are
inputs with the flow's 25 ps input margin, which the ECO takes off:
``scan_en`` to AXI4-Lite registers at -3.9 ps and tone inputs at -5.7 ps,
both at FF.

Detailed route ran from 22:06 with 12 threads and ended with no violation
after 4,769 s. The flow's final report and the ECO's report after its
swaps (21 setup, 8 late, 2 hold and 6 slew swaps, 40,699 wires unchanged)
read as follows.

================================  ==================  ==================
Top, extracted                    Final report        After the ECO
================================  ==================  ==================
Setup at SS, TNS                  -16.3, -222.6 ps    -4.5, -9.0 ps
Hold at SS, at FF                 -6.8, -15.3 ps      +7.3, -1.8 ps
Cells, cell area                  not read            40,286, 6308.2 um2
================================  ==================  ==================

After the ECO the setup misses at SS are ``s_tone_tvalid`` to
``u_tone_fanout.skid_data[35]`` (-4.5 ps), three paths from
``u_tone_fanout.hold_stream[25]`` to ``framing_stretch`` bits (up to
-1.8 ps) and one AXI4-Lite register path (-0.5 ps); the hold miss at FF
is ``s_tone_tdata[48]`` to ``u_tone_fanout.skid_data[48]``. No stage 2
enable path is among them. The ECO's scan enable pass read +47.8 ps in
the shift mode on the routed top and made no swap.

CI (``.ci/run`` with an empty home folder, clean clone, lowest priority
beside this build) passed on 8b9becf in 949 s and on 7a52f61, beside
detailed route, in 3,804 s.

5 Routed ECO trial
------------------

The top's sign-off run of this build (section 6) found 69 input ports that
meet logic or a flop with no buffer between. The flow buffers the output
ports alone (``port_buffers.tcl`` after the clock tree); timing repair at
the clock tree left buffers on most inputs, and 70 inputs still reach
logic, a flop or hold buffers beside logic in the routed top. A buffer
needs new cells and new wires, which the threshold-voltage ECO cannot
give, so ``flow/prach_top/eco_route.tcl`` (commit 4019ff6, now ``make
eco-route-top`` outside the build) was run on a copy of the ECO's
database with 12 threads. It makes, in order:

- leaf clock buffer swaps to the SL flavour for port and boundary
  registers more than 40 ps after the clk mean, 27 swaps in three rounds,
  after which none was later than 40 ps and the earliest was -33.1 ps;
- setup repair to a 25 ps margin (27 cells resized, one buffer, ten pin
  swaps) and hold repair to 4 ps (two hold buffers, one of them on the
  scan hop to ``u_passthrough.stage2_data[62]``), both on the extraction;
- a BUFx6f on each of the 70 inputs, near its loads;
- the five output port buffers within 40 ps of the slew limit moved to the
  spine row nearest their pins.

The 85 new, resized and moved cells were legalised with every other cell
locked (largest move 3.8 um), and 169 nets lost their wires. The detailed
router stopped with DRT-1231 at the scan enable pin of
``u_axil_regs.r_data[13]``, a net that the ECO did not touch; its four
nets lost their wires too and the router ran again. After 64 rounds it
kept 1,849 violations, unchanged from the fourth round on, as the next
table shows.

=====================  ===============
Router check           Violations
=====================  ===============
Short                  959
Lef58EolKeepOut        450
Lef58CutSpacingTable   167
Metal Spacing          166
Lef58SpacingEndOfLine  58
Cut Short              49
=====================  ===============

The shorts lie on M2 to M7 around the input port nets, whose wires run
from the south edge up the 11.8 um channel between ``u_corr1`` and
``u_corr2``, which their new routes had to share with the nets that kept
theirs. A database with shorts cannot pass sign-off's ``routing`` check,
so it was not taken further, and the build keeps the ECO of section 4.
The run took 56 minutes, 20 of them for the skew swaps and repairs.

6 Sign-off of the top
---------------------

The sign-off run started at 23:54 in ``make signoff`` stopped with the
session during its ``drc`` check. A second, complete run of the same ECO
database, ``signoff run signoff/prach_top.toml --record`` with 10 jobs, was
made from a checkout of 7542b38, whose flow and sign-off files are those
of 8b9becf. Both read the same figures for every check that the first
reached. The failing items are given in the next table.

========================================  ===========================  ==============================================
Item                                      Figure                       Worst
========================================  ===========================  ==============================================
``electrical`` port_buffers               69 inputs                    ``axil_rst_n``, ``m_rpt_tready`` and 67 more
``electrical`` slew, SS, four modes       338.4 ps, 2 pins             ``s_axil_rdata[2]``, ``[1]`` at 327.0 ps
``electrical`` slew, TT, four modes       331.0 ps, 1 pin              ``s_axil_rdata[2]``
``electrical`` slew, FF, four modes       326.9 ps, 1 pin              ``s_axil_rdata[2]``
``slack`` setup, SS, func capture mbist   -21.4 ps, 50 endpoints       ``s_tone_tvalid`` to ``skid_data[35]``
``slack`` hold, FF, four modes            -1.8 ps, 1 endpoint          ``column_data[3][34]`` to ``stage2_data[62]``
``clocks`` port_skew, SS, three modes     50.7 ps, 15 of 775           ``u_report.out_beat[3]``
========================================  ===========================  ==============================================

The limits are 320 ps of slew, 0 ps of slack and 47.05 ps (5% of the
period) for port registers about the clk mean. In sign-off the shift mode
meets setup at every corner (+28.2 ps at SS), where the build of fb1094a
missed by 1,033 ps; flat timing still misses it (section 7). The setup
path has a port wire of 36.5 fF before its first gate and its capture leaf
43 ps before the mean, and the ECO's two-corner session read it at
-4.5 ps, 17 ps better than sign-off, which picks the port reference
register one corner at a time. The hold hop is a plain wire from QN to SI.

With the pending list of 56c644f, which names each of these items with
its figure, and the figures that ``--record`` wrote, a third complete run
of the same database from a checkout of 56c644f read the same figures and
ended as follows::

    SIGNOFF OPEN prach_top (not signed off): 27 passed; open: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

7 Project checks on the final databases
---------------------------------------

The project's own checks ran from the same checkout on the same databases
after the session that built them had stopped. Their results are given
in the next table.

==============================  ======  ==============================================
Check                           Result  Figures
==============================  ======  ==============================================
``scan-final-corr``             pass    4 chains, 4,555 stages, 0 wrong
``scan-final-top``              pass    7 chains, 42,945 stages, 0 wrong
``xcheck``                      pass    four-state reset check
``power-cycle-sim``             pass    7,992 cycles, 82,505 checks, 0 errors, 1,869 s
``bist-final-sim``              pass    11,220 cycles, 112,098 checks, 0 errors, 2,831 s
``ir-maps``                     pass    VDD 5.215, VDD_PRACH 11.447, VSS 10.750 mV
``flat-timing``                 fail    0 of 8 runs; -61.6 ps setup in shift at SS
``handoff``                     pass    views, four modes and GDS of both levels
==============================  ======  ==============================================

Flat timing misses setup at SS by 15.9 ps in func, capture and mbist (36
endpoints, the paths of sign-off's setup miss) and by 61.6 ps in shift
(192 endpoints), hold at FF by 1.8 ps in every mode (the scan hop), and
the clock window of the port and boundary registers (53.4 and 48.7 ps
against 47 ps). The shift misses run from ``scan_en`` through the top's
series of SL buffers and the partition's own series of R buffers into
``u_corr4``; sign-off, which times the partition by its view, reads the
shift mode at +28.2 ps. The first hand-off run failed its view check: the
hand-off LEF of the partition obstructed the core area only, while the
views that the top was built on obstruct the whole outline. With
``scripts/handoff/abstract.tcl`` widening them too (commit 56c644f) the
hand-off passed every check. The IR maps read the power of the sign-off
run of section 6. ``nested-final-top``, ``copies-final-top``,
``check-upf`` and ``mutant-proofs`` on these databases were stopped with
the session and not run again; CI ran ``check-upf`` and ``mutant-proofs``
on the RTL and the placed top.

8 What failed or went unchecked
-------------------------------

- The top is not signed off. Its failing items stand in
  ``signoff/pending`` one by one with the figures of section 6. The input
  buffers, the two port slews and the setup miss need cells and wires that
  the threshold-voltage ECO cannot give, and the routed ECO trial of
  section 5 left shorts. The leaf swaps that bring the port registers
  within the window need no new wire but are made only in that trial.
- The ``--record`` run of section 6 used the pending list of 7542b38,
  whose three record rows no longer failed once ``--record`` renewed the
  figures; that was the ``record`` check's only failure there.
- The partition's ``--record`` was not run: its ``--release`` run passed
  the record check with the recorded figures. ``--release`` was not run at
  the top, which fails.
- ``make layout-figures``, ``nested-final-top``, ``copies-final-top``, the
  netlist simulation variants and ``drc`` under other seeds were not run on
  these databases.
- The routed ECO trial's shorts were counted by net and layer, not traced
  to single routes, and no trial kept the port nets' wires.
- The partition's ``scan_en`` tree is a long series too (a setup arc of
  1,261.8 ps at SS), since its flow mode gives the enable five periods;
  it was left as built, since the partition passes its own shift mode by
  935 ps and its views are what the top times.
