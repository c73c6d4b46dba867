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
