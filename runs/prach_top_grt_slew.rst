Second slew pass at the top's global route
==========================================

1 Cause
-------

The last electrical miss of the top, ``_48838_/A`` at 321.9 ps against the
320 ps limit at SS (``runs/prach_top_eco_route.rst``), was already over the
repair's target when the detailed router received the net. Read on the
global route estimate of the top of 96f8752 at the end of its global route
stage (``5_1_grt.odb``), the pin stood at 287.8 ps, while the stage's first
repair pass runs with a 20% slew margin, a target of 256 ps. The stage runs
``repair_design`` first and ``repair_timing`` after it, each followed by
legalization and an incremental global route. Timing repair resizes loads
and cells and the incremental routes move wires, and nothing repairs slew
after them, so the nets that they push over the margin stay there.

2 Fix
-----

``flow/prach_top/grt_repair.tcl`` runs ``repair_design`` a second time
after timing repair, with the same margins, and legalizes and routes the
changed nets again. Tried first on the stage's own database in a session
of its own, the pass found 53 nets over the margin, inserted 20 buffers,
took the pin to 137.9 ps on the estimate and left setup and hold on the
estimate as they were (-44.67 ps and -0.89 ps, both on ports that the
extraction clears).

The flow of b41c87c was then run in the working tree from the clock-tree
database of the top of 96f8752, through global route, detailed route, fill,
the final report and the ECO, on the same thread counts as ``make signoff``.
In the stage the pass reported::

    [INFO RSZ-0034] Found 53 slew violations.
    [INFO RSZ-0038] Inserted 21 buffers in 53 nets.
    Took 17 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20

One of the 21 buffers, ``wire17918`` (BUFx16f, R) at x = 373 um, now
drives ``_48838_/A`` and ``place9421/A``, so the 189.8 um net of the miss
is split near its first load. Detailed route ended with no violation, and
the ECO chose 9 setup swaps and 39 late swaps (34 hold, 3 slew, 2 leaf).

3 Results
---------

``signoff run --only electrical,slack`` on the trial's final database
passed both checks::

    PASS  electrical   25 of 25 items passed, 223 s
    PASS  slack        72 of 72 items passed, 225 s
    figures: period_ns=0.941 setup_slack_ns=0.002533 hold_slack_ns=0.003021

The figures before and after the pass are compared in the next table.
Slews at the end of global route are read on the flow's estimate, those
after routing on sign-off's SS extraction.

======================================  ==========================  ==========================
Figure                                  Top of 96f8752              Flow of b41c87c
======================================  ==========================  ==========================
Cells after global route                38,439, 5,691.3 um2         38,460, 5,696.8 um2
``_48838_/A``, end of global route      287.8 ps                    88.0 ps
``_48838_/A``, extracted, SS            321.9 ps                    84.3 ps
Detailed route                          638,374 um, 0 violations    638,388 um, 0 violations
ECO swaps, setup and late               11 and 49                   9 and 39
Pins over the slew limit, SS            1                           0
Worst slew, SS                          321.9 ps, ``_48838_/A``     309.1 ps, ``m_rpt_tdata[52]``
Setup slack, SS                         +2.2 ps                     +2.5 ps
Hold slack, FF                          +3.9 ps                     +3.0 ps
======================================  ==========================  ==========================

4 Not checked
-------------

The count of nets over the margin after the second pass was not read, and
the pass does not look at timing, so the 0.9 ps of hold lost at FF was
found only by sign-off after the ECO. The trial's other checks were left to
the release build of the same commit: release 1.1, a clean checkout of
b41c87c, gave the trial's final netlists before and after the ECO and its
two swap lists byte for byte, and its whole run passed ``electrical`` and
``slack`` with the same figures (``runs/release.rst`` section 6).
