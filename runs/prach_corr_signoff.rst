prach_corr sign-off
===================

1 Run
-----

``signoff run signoff/prach_corr.toml -j 8 --record`` ran on the partition
built by ``make views-corr`` at commit fb13838 (layout) with the bench and
configuration of commit 1216a50. A second build of the same commit from a
clean checkout, pinned to the same eight threads, gave a bit-identical final
netlist and slow-corner view. The run took 23 minutes and ended in
``SIGNOFF PASS prach_corr``, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable.

The run was repeated with ``--record -j 2`` on the same layout with the RTL
of afb405b, whose only changes arm the assertions by the first reset
(design review LR-05). It ended in ``SIGNOFF PASS prach_corr`` with the same
28 checks, equivalence between that RTL and the final netlist included, and
the same recorded figures. The top's levels check reads this run.

2 Changes since the last failing run
------------------------------------

The run of ``runs/prach_corr_final.rst`` failed on two pending rows that
passed, on crossings and on gatesim. The rows for ``ir`` and
``electrical:port_buffers`` were removed. The reset input now has a
``reset`` entry in func and mbist and an ``other`` entry in shift and
capture, where ``test_mode`` bypasses the synchronizer.

Every gate simulation had failed at cycle 0::

    ERROR [workload] cycle 0: report: TVALID high while rst_n is asserted

The bench drove ``rst_n`` low from time zero and set ``clk`` low at time
zero. From a random or all-ones start the falling edge came first, so the
report check ran before the first rising edge had cleared the top's reset
synchronizer. Both clocks now start low in their declarations, and all 24
gate simulations pass on the synthesized and the final netlist.

3 Results
---------

The main figures of the run are given in the next table.

==============================  ======================================
Figure                          Value
==============================  ======================================
setup slack, SS                 +15.6 ps (every mode)
hold slack, FF / TT / SS        +7.9 / +14.5 / +27.4 ps (every mode)
clock arrival, SS / TT / FF     193.8 / 143.3 / 115.4 ps
clock skew, port skew           26.9 ps, 13.9 ps
static IR                       0.216% (1.51 mV), limit 0.30%
DRC, router violations          0, 0
power at TT                     74.4 mW, of which macros 51.3 mW
cells synthesized, placed       41,919, 42,139
cell area, utilization          5,570.9 um2, 53.9%
coverage, lines / branches      99.84% / 99.76%
mutants, all / control          86.7% / 85.0%
occasion interval               13,312 cycles
==============================  ======================================

The figures are in ``runs/signoff.csv``.

4 What went unchecked
---------------------

The memories have a typical timing view only, so paths that touch them are
estimates. The kit has no LVS deck: sign-off traced metal and vias to the
cells' pins and extracted no devices. The macro power adds the configured
per-macro figures to the Liberty power of the same macros.
