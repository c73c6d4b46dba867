BIST restart in the RTL and the scan enable timed in shift
===========================================================

1 Runs
------

The RR-03 change of ``corr_mbist`` and its partition bench were brought
from the ECO copy into ``rtl/`` and ``tb/``, and sign-off's partition-alone
bench gained eight restart runs. The runs were made by sign-off's coverage
check, once on this tree and once on a copy with ``rtl/corr_mbist.v`` of
88dd3f9, on two cores each. ``make step-bench-corr`` of CI then ran on
cores 0 to 3 with ``BENCH_CORES=4``.

The scan enable was checked with OpenSTA on the placed partition of CI's
build of 88dd3f9 (``3_place.odb``, parasitics estimated from placement, SS
and FF, ideal clocks), with the shift mode of the new and of the old SDC,
and on CI's synthesized top with the partition's placement views. The
early sign-off checks ran on both.

2 Cause and fix
---------------

A start of BIST during a run let a read in flight report its error into
the new run (design review RR-03). The start now drops the read at each of
its three stages, with the new register ``error_valid`` at the last.

Both SDCs held ``scan_en`` at 1 by case analysis in the shift mode, so no
sign-off mode timed a path from it, and only the flow mode's multicycle
reached it, on estimated parasitics. The shift mode now holds
``test_mode`` alone, and ``scan_en`` is timed with the 2500 ps shift
budget as every other port. The flow mode keeps the multicycle of 5 for
the 5000 ps shift clock that it lacks. The hand-off SDCs are written from
these files by the timer and follow them.

3 Figures
---------

The partition-alone runs on the two RTLs are given in the next table.

==========================  =================  =========
Run                         88dd3f9            Now
==========================  =================  =========
``framing`` seeds 1, 2      pass               pass
``reset`` seed 3            pass               pass
``bist`` seed 4             pass               pass
``bist_restart`` seed 1     fail, 4 errors     pass
``bist_restart`` seed 2     fail, 4 errors     pass
``bist_restart`` seed 3     fail, 1 error      pass
``bist_restart_twice``      fail, 4 errors     pass
``bist_restart_reset``      pass               pass
``bist_restart_done``       fail, 6 errors     pass
``bist_restart_held``       fail, 16 errors    pass
``bist_restart_fault``      fail, 29 errors    pass
==========================  =================  =========

Paths from ``scan_en`` in the shift mode are given in the next table.

=====================================  ========  ========================
Case                                   Old SDC   New SDC
=====================================  ========  ========================
partition, paths (SE pins)             0         4,554
partition, setup slack SS, FF          none      +1,300.5, +1,788.9 ps
partition, hold slack SS, FF           none      +8.6, -0.8 ps
top, paths (partition pins)            0         8
top, setup slack SS, FF                none      +1,255.3, +1,767.3 ps
top, hold slack SS, FF                 none      +101.3, +52.4 ps
=====================================  ========  ========================

The partition's hold miss of 0.8 ps at FF is on ``port_root_index[4]``
before the clock tree, with ideal clocks. The flow mode's SDC times the
same check with the same figure, so hold repair after the tree takes it.
The early checks pass in every mode at both levels. The partition's counts
43,872 timed endpoints (39,318 in CI's run of 88dd3f9) and 7 exceptions
(8), the top's 31,934 (31,926) and 9 (10).

``make step-bench-corr`` passed in 450 s on four contended cores (CI's run
of 88dd3f9, 234 s on seven): design 14 of 14, bench 15 of 15, coverage 3 of
3, mutants 2 of 2, with survivor 102 as before.

4 Not checked
-------------

The scan enable after the tree and routing at either level, and the top's
own scan flops, which the synthesized top does not have yet, wait for the
new build. So does sign-off's clock check, which now counts every scan flop
as a port register in the shift mode, with a window of 250 ps.
