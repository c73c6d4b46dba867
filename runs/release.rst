Release build from a clean checkout
===================================

1 Run
-----

A clean clone of commit fb13838 with an empty build folder ran ``make
views-corr`` on eight threads (CPUs 0 to 7) in 32 minutes: synthesis,
floorplan, placement, clock tree, routing, fill, GDS, final report and the
three timing views. Its final netlist and slow-corner view have the same
checksums as the build of the same commit in the working tree, so the
partition flow repeats exactly at a fixed thread count.

The same clone, pulled to later commits, then ran the steps of ``make
signoff`` that need no top layout, one at a time. The top's steps
(``signoff-top``, ``scan-final-top``, ``flat-timing``, ``power-cycle-sim``,
``bist-final-sim``, ``layout-figures``, ``ir-maps``) were not run there,
because the top's flow was still being written, and ``make signoff`` as a
whole has not run from a clean checkout.

2 Results
---------

The steps run are listed in the next table, from
``build/signoff/summary.txt`` of the clone.

===================  ======  ========  ========
Step                 Result  Time (s)  Commit
===================  ======  ========  ========
``signoff-corr``     PASS    1,509     98cb98e
``scan-final-corr``  PASS    1,030     98cb98e
``check-upf``        PASS    23        dd9b33e
``xcheck``           PASS    3         dd9b33e
===================  ======  ========  ========

``signoff-corr`` ended in ``SIGNOFF PASS prach_corr`` with 28 checks, record
included, so its figures lie within 2% of ``runs/signoff.csv``.

3 Second release build
----------------------

A clean clone of d612e7e, with the assertion edits of design review LR-05
and the clock routing layers of LR-04, ran ``make final-top`` with the
partition on CPUs 0 to 7 and the top on CPUs 0 to 5. The partition was
rebuilt to its views. Its synthesis netlist differs from the signed-off one,
although the edits touch only assertions and registers that drive nothing
else. A likely reading, not tested, is that the assertions Yosys reads keep
other signals named through the early passes, so that mapping takes other
paths. The slow views differ by 0.02% in area and by 1.3% in the first pin
capacitance compared. The top, placed on those views, ended global route
with congestion, and the run stopped there.

The router's lines of that run::

    M2             1446548        313694           21.69%             3 /  0 / 33
    M4             1439165        373532           25.95%             2 /  0 / 30
    M6              907142        138855           15.31%             1 /  0 / 3
    Total          7946696       1054866           13.27%             6 /  0 / 66
    [INFO GRT-0018] Total wirelength: 677617 um

The figures beside the top of runs/prach_top_route.rst follow.

===================  ============  ==============
Figure               Release       Working build
===================  ============  ==============
Overflow             66            0
Wirelength           677,617 um    634,803 um
Setup slack, SS      +5.2 ps       +6.9 ps
Hold slack, FF       +10.0 ps      +9.9 ps
===================  ============  ==============

The setup and hold figures are those of the clock-tree stage. The 130-row
spine therefore routes only with little margin, and a small change in the
partition views moves the top's placement enough to overflow. The top's
steps of ``make signoff`` have not passed from a clean checkout.

4 Third release build
---------------------

A clean clone of 0853c44, in a folder beside the working tree with an
empty build folder, ran ``make signoff`` from 12:07 of the session of
2026-12-27, beside other jobs. The partition's steps are listed in the next
table, from ``build/signoff/summary.txt``.

===================  ======  ========
Step                 Result  Time (s)
===================  ======  ========
``views-corr``       PASS    3,106
``signoff-corr``     PASS    1,353
``scan-final-corr``  PASS    296
``xcheck``           PASS    5
===================  ======  ========

The partition's synthesis netlist, final netlist and slow view have the
same checksums as those of the partition build of record (clean clone of
26416a6), so the partition flow repeats exactly from a clean checkout. The
top's synthesis netlist equals that of the top of 96f8752 but for its
source-path attributes, and its flow repeated that top's figures: global
route 698,481 um with -44.7 ps of setup at SS and no overflow, detailed
route 0 violations and 638,374 um in 1 h 05 min. The ECO of 657a9ae, run on
this routed top in a clone of da3761d, chose the same 11 setup and 49 late
swaps as on the top of 96f8752, with the same report, so the layout that
``runs/prach_top_eco_swaps.rst`` checks is the one that a clean checkout
builds with that ECO.

The top's steps that had ended when this record was written are listed in
the next table, from the same summary.

====================  ======  ========
Step                  Result  Time (s)
====================  ======  ========
``eco-top``           PASS    10,612
``scan-final-top``    PASS    597
``nested-final-top``  PASS    395
``copies-final-top``  PASS    300
``check-upf``         PASS    2
``signoff-top``       FAIL    2,208
``ir-maps``           PASS    901
``flat-timing``       FAIL    2,937
``power-cycle-sim``   PASS    1,720
====================  ======  ========

``eco-top`` includes the top's whole flow from synthesis. Its ECO is that of
0853c44, so the top was judged with the setup swaps alone::

    SIGNOFF FAIL prach_top (not signed off): 26 passed; failed: record;
    open: drc, slack, electrical; not applicable: frozen, antenna, rebuilt,
    faults

Its figures are those of the top of 96f8752 after the same ECO: output
setup -6.6 ps on ``s_tone_tready``, hold -6.3 ps on ``s_tone_tdata[30]``,
6 pins over the slew limit (worst 329.2 ps), 14,366 markers of M4.W.3,
338.46 mW, and ``goals`` passes (die area 193,080 um2). ``record`` failed on
the setup figure, -6.6 ps against the -30.0 ps recorded for the top of
9b711d4. ``ir-maps`` read 5.575, 11.626 and 11.401 mV on VDD, VDD_PRACH and
VSS at 1.25 times peak, against 19.0 mV. ``flat-timing``, with the script of
0853c44, passed one run of eight and missed on the top's own port paths,
setup -5.9 ps at SS and hold -5.3 ps at FF, as on the top of 96f8752 after
the same ECO. ``power-cycle-sim`` passed on the clean build's final
netlists. The BIST simulation, layout figures and mutant proofs were
running or still to run, one after another, and were expected to end
after the session; their results on the same layout
after the ECO of 657a9ae are in ``runs/prach_top_eco_swaps.rst``,
``runs/flat_timing.rst`` and ``runs/netlist_sim.rst``.

No release is declared: the run is of 0853c44, whose ECO leaves the top's
slack open, and it did not end within the session.

5 Release 1.0
-------------

A clean clone of 9de404e, in a folder beside the working tree with an
empty build folder, ran ``make signoff`` from 17:55 of the session of
2026-12-27, with the top's checks in four groups side by side. Its steps
are listed in the next table, from ``build/signoff/summary.txt``, in the
order they ended.

====================  ======  ========
Step                  Result  Time (s)
====================  ======  ========
``views-corr``        PASS    2,068
``signoff-corr``      PASS    1,490
``scan-final-corr``   PASS    114
``xcheck``            PASS    1
``eco-top``           PASS    6,256
``scan-final-top``    PASS    688
``nested-final-top``  PASS    532
``copies-final-top``  PASS    399
``check-upf``         PASS    2
``mutant-proofs``     PASS    248
``flat-timing``       PASS    2,105
``power-cycle-sim``   PASS    2,303
``signoff-top``       FAIL    2,879
``bist-final-sim``    PASS    3,004
``ir-maps``           PASS    365
``layout-figures``    PASS    195
====================  ======  ========

The whole run took 3 h 16 min, to 21:11, against about eight hours for the
steps one after another: the partition's build and views 34 minutes, the top's flow
and ECO 1 h 44 min after them, and the top's checks 57 minutes after the
ECO. The partition's synthesis netlist, final netlist and slow view have
the same checksums as those of the partition build of record, and its
sign-off run ends in SIGNOFF PASS with 29 checks, ``record`` included. The
top's final netlist after the ECO equals that of the top of 96f8752 after
the ECO of 657a9ae byte for byte: the ECO chose the same 11 setup and 49
late swaps, and detailed route gave 638,374 um with no violation.

The top's sign-off run ends::

    SIGNOFF FAIL prach_top (not signed off): 27 passed; failed: record;
    open: drc, electrical; not applicable: frozen, antenna, rebuilt, faults

``record`` fails on one figure: the setup slack, +2.2 ps, lies further
than 2% of the period from the -30.0 ps recorded for the top of 9b711d4
before any ECO. ``electrical`` is open on one pin, ``_48838_/A`` at
321.9 ps against 320 ps, and ``drc`` on 14,366 markers of M4.W.3 (pending
rows ``prach_top:electrical`` and ``prach_top:drc``). ``goals`` and
``levels`` pass in this whole run, so the die area (193,083 um2) is judged
against its goal for the first time.

The README's figures for the top of 96f8752 after the ECO of 657a9ae,
measured in split runs and the project's own targets, are compared with
this run in the next table.

==================================  ==========================  ==========================
Figure                              Top of 96f8752, split runs  Release 1.0
==================================  ==========================  ==========================
Partition sign-off                  SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
Top setup slack, SS                 +2.2 ps                     +2.2 ps
Top hold slack, FF                  +3.9 ps                     +3.9 ps
Top slew at SS                      321.9 ps, 1 pin             321.9 ps, 1 pin
Top DRC                             14,366 M4.W.3               14,366 M4.W.3
Top power at TT                     338.5 mW                    338.5 mW
Top IR, worst of three rails        1.11%                       1.11%
Top mutants, all / control          29 of 30, 17 of 20          29 of 30, 17 of 20
Top coverage, lines / branches      99.66% / 99.51%             99.66% / 99.51%
Top cell area                       5,691.8 um2                 5,691.8 um2
Top wire                            638,374 um                  638,374 um
Flat timing, setup / hold           +3.7 / +3.9 ps, 8 of 8      +3.7 / +3.9 ps, 8 of 8
Flat, top to partition, SS          +28.5 ps                    +28.5 ps
Scan flush of 7 top chains          42,794 stages, 0 wrong      42,794 stages, 0 wrong
Power cycle, final netlist          7,992 cycles, 0 errors      7,992 cycles, 0 errors
BIST over AXI4-Lite                 11,220 cycles, 0 errors     11,220 cycles, 0 errors
Broadcast copy flops                766 of 766                  766 of 766
IR maps at 1.25x, VDD_PRACH         11.6 mV                     11.6 mV
SLVT share of the top               6.68%                       6.68%
==================================  ==========================  ==========================

After the run, ``signoff run --record`` on the same top, with size,
exceptions, power, routing, slack, parasitics, placement, constrained and
bench (594 s), wrote its figures into ``runs/signoff.csv``: setup +2.2 ps,
hold +3.9 ps, 338.466 mW, 5,691.8 um2 of cells and 638,374 um of wire in
place of the figures of the top of 9b711d4. A run of the same checks with
``record`` then passed it, 15 of 15 items (770 s). That run reads the
figures that it compares from the same layout, so it shows only that the
file holds them.

Every figure is the same. Release 1.0 is this build of 9de404e. It is not
signed off: the top keeps the slew pin, the DRC row of ``signoff`` and the
stale recorded setup figure open, and the open items of the README stand.
``signoff run --release`` was not run, since those items are open.

6 Release 1.1
-------------

A clean clone of b41c87c, which adds the second slew pass at the top's
global route (run record *Second slew pass at the top's global route*),
ran ``make signoff`` in a folder beside the working tree with an empty
build folder, from 23:32 of the session of 2026-12-27 to 03:30 of the next
day. A trial of the same top flow (from the clock tree of the top of
96f8752) and the CI of the same commit ran beside it in its first hours. Its steps are listed in the next table, from
``build/signoff/summary.txt``, in the order they ended.

====================  ======  ========
Step                  Result  Time (s)
====================  ======  ========
``views-corr``        PASS    2,342
``signoff-corr``      PASS    2,035
``scan-final-corr``   PASS    230
``xcheck``            PASS    3
``eco-top``           PASS    7,841
``scan-final-top``    PASS    700
``nested-final-top``  PASS    515
``copies-final-top``  PASS    399
``check-upf``         PASS    1
``mutant-proofs``     PASS    321
``flat-timing``       PASS    2,023
``power-cycle-sim``   PASS    2,284
``signoff-top``       PASS    3,370
``bist-final-sim``    PASS    3,375
``ir-maps``           PASS    462
``layout-figures``    PASS    246
====================  ======  ========

The whole run took 3 h 58 min, and all 16 steps pass. The partition's
synthesis netlist, final netlist and slow view again equal those of the
partition build of record byte for byte, and its sign-off run ends in
SIGNOFF PASS with 29 checks. The top's final netlist before the ECO and
after it, and both swap lists, equal those of the trial byte for byte.
Detailed route gave 638,388 um with no violation, and the ECO chose 9
setup and 39 late swaps.

The top's sign-off run ends::

    SIGNOFF OPEN prach_top (not signed off): 29 passed; open: drc;
    not applicable: frozen, antenna, rebuilt, faults

``signoff-top`` counts as passed in the summary because an open verdict
exits with 0; the top is not signed off. ``drc`` is the one open check,
on 14,366 markers of M4.W.3 (pending row ``prach_top:drc``, reason
``tool:``), read in 3,064 s on 389 of the die's 1,944 windows. The slew
pin of release 1.0 is gone: ``electrical`` passes 25 of 25 items, the
worst slew at SS being 309.1 ps at ``m_rpt_tdata[52]``. ``record`` passes
16 of 16 items against the figures of release 1.0 in ``runs/signoff.csv``,
so a whole run has now judged them.

The figures of release 1.0 and release 1.1 are compared in the next
table.

==================================  ==========================  ==========================
Figure                              Release 1.0                 Release 1.1
==================================  ==========================  ==========================
Partition sign-off                  SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
Top sign-off                        FAIL, 27 passed             OPEN, 29 passed, ``drc``
Top setup slack, SS                 +2.2 ps                     +2.5 ps
Top hold slack, FF                  +3.9 ps                     +3.0 ps
Top slew at SS                      321.9 ps, 1 pin over        309.1 ps, 0 pins over
Top DRC                             14,366 M4.W.3               14,366 M4.W.3
Top power at TT                     338.5 mW                    338.5 mW
Top IR, worst of three rails        1.11%                       1.11%
Top mutants, all / control          29 of 30, 17 of 20          29 of 30, 17 of 20
Top coverage, lines / branches      99.66% / 99.51%             99.66% / 99.51%
Top cell area                       5,691.8 um2                 5,697.3 um2
Top wire                            638,374 um                  638,388 um
Flat timing, setup / hold           +3.7 / +3.9 ps, 8 of 8      +1.6 / +3.0 ps, 8 of 8
Flat, top to partition, SS          +28.5 ps                    +28.3 ps
Scan flush of 7 top chains          42,794 stages, 0 wrong      42,794 stages, 0 wrong
Power cycle, final netlist          7,992 cycles, 0 errors      7,992 cycles, 0 errors
BIST over AXI4-Lite                 11,220 cycles, 0 errors     11,220 cycles, 0 errors
Broadcast copy flops                766 of 766                  766 of 766
IR maps at 1.25x, VDD_PRACH         11.6 mV                     11.6 mV
SLVT share of the top               6.68%                       6.65%
==================================  ==========================  ==========================

Its layout figures, one corner a session, put the mean clock arrival at
the partition's registers 194.6, 143.9 and 115.8 ps after its ``clk`` pin
at SS, TT and FF, and at the top's registers 508.2, 388.8 and 322.6 ps
after the top's.

Release 1.1 is this build of b41c87c. It is not signed off: ``drc`` of
the top stays open on its ``tool:`` row, and ``signoff run --release``
was not run, since that item is open.

7 Release 1.2
-------------

A clean clone of 5967fe2, which gives the partition's memory supply vias
M4 pads of 72 nm (run record *Memory supply pads without the memories'
layout*), ran ``make signoff`` in a folder beside the working tree with an
empty build folder, from 05:33 to 10:16 of the session of 2026-12-28. The
CI of 5967fe2 and of 14d2241, an M4 rule run of the kit's deck and two
proof runs shared the machine with it in its first three hours, and a
``signoff run --release`` of the partition ran beside the top's flow. Its
steps are listed in the next table, from ``build/signoff/summary.txt``,
in the order they ended.

====================  ======  ========
Step                  Result  Time (s)
====================  ======  ========
``views-corr``        PASS    3,179
``signoff-corr``      PASS    1,371
``scan-final-corr``   PASS    213
``xcheck``            PASS    2
``eco-top``           PASS    9,525
``scan-final-top``    PASS    782
``nested-final-top``  PASS    644
``copies-final-top``  PASS    441
``check-upf``         PASS    2
``flat-timing``       PASS    2,158
``mutant-proofs``     PASS    294
``power-cycle-sim``   PASS    2,517
``signoff-top``       PASS    3,590
``bist-final-sim``    PASS    3,762
``ir-maps``           PASS    488
``layout-figures``    PASS    218
====================  ======  ========

The whole run took 4 h 43 min, and all 16 steps pass. The partition's
memory pad hook reported 8,855 vias changed. Its synthesis netlist, final
netlist, LEF and three Liberty views equal release 1.1's byte for byte;
its extraction differs only in the date of its header, and its GDS in the
two via cells. The top's final netlists before and after the ECO and both
swap lists equal release 1.1's byte for byte.

Both sign-off runs end in a pass::

    SIGNOFF PASS prach_corr: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The top's ``drc`` passed its three items in 3,257 s::

    deck    ran 258 rules; markers in .../prach_top/drc/violations.txt
    note: the deck ran on 389 of the die's 1944 windows; --seed draws others
    note: 1031913 markers lie in 19 rules that stock blocks break too, and
          are not judged

``signoff run signoff/prach_corr.toml --release`` on the same partition
build, with its own output folder, ended in SIGNOFF PASS with 29 checks in
1,774 s. At a release the partition-alone bench does not count, and
``mutants`` read 30 of 30 and 18 of 20 control mutants (survivors 96 and
102). ``signoff run --release`` of the top was not run.

The figures of release 1.1 and release 1.2 are compared in the next
table.

==================================  ==========================  ==========================
Figure                              Release 1.1                 Release 1.2
==================================  ==========================  ==========================
Partition sign-off                  SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
Partition ``--release``             not run                     SIGNOFF PASS, 29 checks
Partition static IR                 0.251%                      0.251%
Top sign-off                        OPEN, 29 passed, ``drc``    SIGNOFF PASS, 30 checks
Top DRC                             14,366 M4.W.3               none
Top setup slack, SS                 +2.5 ps                     +2.5 ps
Top hold slack, FF                  +3.0 ps                     +3.0 ps
Top slew at SS                      309.1 ps, 0 pins over       309.1 ps, 0 pins over
Top power at TT                     338.5 mW                    338.5 mW
Top IR, worst of three rails        1.11%                       1.11%
Top mutants, all / control          29 of 30, 17 of 20          29 of 30, 17 of 20
Top cell area                       5,697.3 um2                 5,697.3 um2
Top wire                            638,388 um                  638,388 um
Flat timing, setup / hold           +1.6 / +3.0 ps, 8 of 8      +1.6 / +3.0 ps, 8 of 8
Flat, top to partition, SS          +28.3 ps                    +28.3 ps
Scan flush of 7 top chains          42,794 stages, 0 wrong      42,794 stages, 0 wrong
Power cycle, final netlist          7,992 cycles, 0 errors      7,992 cycles, 0 errors
BIST over AXI4-Lite                 11,220 cycles, 0 errors     11,220 cycles, 0 errors
Broadcast copy flops                766 of 766                  766 of 766
IR maps at 1.25x, VDD_PRACH         11.6 mV                     11.6 mV
SLVT share of the top               6.65%                       6.65%
==================================  ==========================  ==========================

The layout figures put the mean clock arrival at the partition's
registers at 194.6, 143.9 and 115.8 ps and at the top's at 508.2, 388.8
and 322.6 ps, at SS, TT and FF, as in release 1.1.

Release 1.2 is this build of 5967fe2, and both levels are signed off.
Not run on it: ``make handoff``, the netlist simulation variants of
``runs/netlist_sim.rst`` section 9, ``signoff run --release`` of the top,
and ``drc`` on the 1,555 windows that its deck did not draw.
