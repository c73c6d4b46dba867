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
