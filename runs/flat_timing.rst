Flat timing of the routed top
=============================

1 Run
-----

``make flat-timing`` ran at 939d4c9 on the routed 130-row top
(``6_final.v`` and ``6_final.spef`` of runs/prach_top_route.rst) with the
signed-off partition's final netlist and SPEF read under each of the eight
instances, in func, capture, mbist and shift at SS and FF, one sta thread a
run. The top's SDC is that of 5dcc91a.

2 Cause and fix
---------------

The first flat runs put every partition's registers 19 to 37 ps before the
top's mean at FF, while the top's clock report, which adds each view's
insertion delay to the clock pin's arrival, put them within the 47 ps window.
The script read the top's SPEF a second time, on its own, after the SDC. A net
that crosses a partition pin gets one parasitic network from both files, and
the second read replaced it with the top's share alone: 1,098 boundary
drivers were left partly annotated, and the wire from each top clock driver
to the partition's root buffer lost its delay (wire capacitance on
``u_corr0/clk`` fell from 20.2 fF to 7.0 fF). Every read now takes all nine
files, and annotation is checked after the last one. On the routed top the
partition-to-top hold at FF went from -26.4 ps to +6.9 ps.

The -200.6 ps setup of the clock-tree database came from ``prach_pwr_good``,
whose outside delay counted from a register 523 ps into the tree; the top's
SDC now bounds all three asynchronous inputs from the clock edge. The
partition's own bound on ``rst_n`` (one period, no hold, in func and mbist)
is now applied at each instance's pin, and ``test_mode`` and ``scan_en`` are
checked at the 8 and 16 loads inside the partitions against the partition's
values in every mode.

What remains between the views and the flat netlist is real: the top's
clock report places the partitions' registers 4 to 9 ps later than flat
timing, because the view's insertion delay is its latest register, not the
mean.

3 Results
---------

The summary of the eight runs follows (ps). in and out are the paths from
top registers into the partitions and back; the offsets are the largest
clock arrival offsets from the top's mean at the top's port registers, the
top's boundary registers and the partitions' port registers. No run has an
unannotated or partly annotated driver.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, TNS, endpoints
     - hold WNS, TNS, endpoints
     - in setup, hold
     - out setup, hold
     - offsets
     - result
   * - func SS
     - -52.2, -1,166.9, 84
     - +13.0
     - -52.2, +82.8
     - +94.9, +47.5
     - 35.2, -33.3, 22.2
     - fail
   * - func FF
     - +151.8
     - -10.3, -18.7, 5
     - +240.6, +26.7
     - +224.6, +6.9
     - 31.6, 34.6, 21.4
     - fail
   * - capture SS
     - -52.2, -1,166.9, 84
     - +13.0
     - -52.2, +82.8
     - +94.9, +47.5
     - 35.2, -33.3, -24.4
     - fail
   * - capture FF
     - +151.8
     - -10.3, -18.7, 5
     - +240.6, +26.7
     - +224.6, +6.9
     - 36.8, 34.6, 21.4
     - fail
   * - mbist SS
     - -52.2, -1,166.9, 84
     - +13.0
     - -52.2, +82.8
     - +94.9, +47.5
     - 35.2, -33.3, 22.2
     - fail
   * - mbist FF
     - +151.8
     - -10.3, -18.7, 5
     - +240.6, +26.7
     - +224.6, +6.9
     - 31.6, 34.6, 21.4
     - fail
   * - shift SS
     - +1,943.0
     - +13.0
     - +2,101.2, +82.8
     - +2,123.9, +47.5
     - 35.2, -33.3, -24.4
     - pass
   * - shift FF
     - +2,139.6
     - -10.3, -18.7, 5
     - +2,269.6, +26.7
     - +2,253.6, +6.9
     - 36.8, 34.6, 21.4
     - fail

4 What failed or went unchecked
-------------------------------

Setup at SS misses by 52.2 ps on 84 endpoints in func, capture and mbist.
The worst paths run from ``u_tone_fanout.half_data`` to the ``port_tone_data``
registers of ``u_corr7`` and ``u_corr3``: the spine takes about 708 ps from
the register's clock pin to its last buffer, and 131 ps more follow on the
partition's input wire. The top's own sign-off run misses setup by 36.2 ps on
the views. The boundary paths account for -205.2 ps of the -1,166.9 ps TNS;
the rest were not broken down. Hold at FF misses by 10.3 ps on five of the
top's own input ports (``pt_in_data[248]`` and ``[216]`` to
``u_passthrough``, ``s_tone_tdata[33]``), which the sign-off run also shows.
Each check of the script was seen to fail on a bad input: a missing SPEF, a
partition SPEF without its clock net (12 unannotated and 4 partly annotated
drivers), a top SDC holding ``test_mode`` at 1 in func, and a partition SDC
with an exception the script does not know.

5 Build of record
-----------------

``make flat-timing`` ran again from a clone of 50ed3e2 on the top build of
record (flow of 9b711d4, routed, before the ECO) and the partition build of
record, three runs at a time on shared cores. The results are listed
in the next table (ps).

=========  ============  ============  =======================
Mode       Setup at SS   Hold at FF    Across partition pins
=========  ============  ============  =======================
func       -30.0         -1.7          +42.5 setup, +42.1 hold
capture    -30.0         -1.7          passes
mbist      -30.0         -1.7          passes
shift      +1,880.1      -1.7          passes
=========  ============  ============  =======================

The tone broadcast now reaches every partition pin with +42.5 ps at SS,
against -52.2 ps on the top of d612e7e. The setup misses are the top's own
(the lag sum's final adder, -30.0 ps on 19 endpoints in func, and the first
stage's group counters), as in the top's sign-off run. The hold misses are
two tone input registers, ``s_tone_tdata[32]`` to ``skid_data[32]``, which
sign-off of the top reads at +0.7 ps. The func run at SS was repeated after
an interrupted run had emptied its report, with the same figures. No run was
made on an ECO'd top.

6 Boundary rows and the partition's input budget
------------------------------------------------

Section 8 of the script chose the top to partition row by every partition
input pin and the partition to top row by every partition output pin. A scan
hop leaves one partition at ``scan_out``, passes its clamp and the top's
wiring and enters the next at ``scan_in``, so it was counted in both rows;
the +42.5 ps above was such a hop. Each path is now counted once, by where it
starts and ends: top to partition (from a top port or cell), partition to
top (to a top port or cell) and partition to partition (from one partition
into another). The last two are chosen by their ends, since a query by start
points took 22 to 38 s against 3 to 4 s; that holds only while no path runs
through a partition from an input to an output, which a fourth row checks
and fails on. The summary gains the hop columns.

The single-run targets ran two at a time on cores 13 and 14, with the script
of 50eded6, on the top of 96f8752 after its first ECO (11 swaps) and the
partition build of record, each in 520 to 597 s. The boundary rows at SS
and FF in func are listed in the next table (ps, endpoints in brackets).

=========================  ================  ================
Row                        func, SS, setup   func, FF, hold
=========================  ================  ================
top to partition           +18.8 (1,256)     +18.2 (1,232)
partition to top           +115.5 (340)      +17.8 (340)
partition to partition     +349.3 (28)       +75.4 (28)
through a partition        0 paths           0 paths
=========================  ================  ================

Every boundary row passes in all eight runs. The old script counted 368
partition to top endpoints where the new one has 340 and 28 hops. The worst
top to partition path starts in the top: the isolation register, the clamp
enable, partition 6's scan output clamp and ``u_corr5/scan_in``. Seven runs
fail on the top's own port paths, as sign-off did on that layout: setup
-5.9 ps at SS on ``s_tone_tready`` and ``scan_out[5]`` from
``u_power_ctrl.isolated`` (func, capture, mbist) and hold -5.3 ps at FF on
``s_tone_tdata[30]`` (every mode); shift at SS passes.

A scratch SDC with two tight maximum delays and a false path on the scan
outputs made the func FF run fail its rows (top to partition -324.4 ps,
partition to top -168.5 ps, no partition to partition paths). The through a
partition row was seen to fail only in a session without parasitics, on a
scratch partition netlist with ``mbist_start`` wired to ``mbist_done``
(8 endpoints for setup and for hold).

For the budget of the specification (section 7.2), a query outside the
repository in the func session at SS ran ``report_checks -from`` the top
start points ``-through`` each partition input bus and parsed the paths.
The top side is the arrival at the first partition cell beyond the pin less
the launch register's clock arrival, so it includes the whole crossing wire
(on the worst path the pin lies between 447.9 and 448.4 ps). The figures are
listed in the next table (ps).

=================================  =====  =========  ========  =========  =====
Inputs                             Paths  Top worst  Top mean  Partition  Slack
=================================  =====  =========  ========  =========  =====
tone, occasion and configuration   1,192  448.4      177.6     167.6      310.0
BIST start                         8      436.5      348.3     107.0      262.2
scan inputs                        32     682.1      564.9     146.7      18.8
=================================  =====  =========  ========  =========  =====

The worst tone path runs from ``u_tone_fanout.column_valid[0][0]`` to
``u_corr0`` ``tone_valid`` through an inverter and five buffers, 22.1 ps
inside the 470.5 ps budget; with the port register's setup the partition
side takes at most 185.9 ps of its 442.5 ps. Outputs, hold, FF and the other
modes were not measured this way, and the query's own summary step stopped
on the ``rst_n`` paths (a maximum delay has no capture clock), so the saved
path reports were parsed instead.

7 Top after the ECO of 657a9ae
------------------------------

The eight runs were repeated with the script of 50eded6, two at a time on
cores 13 and 14, on the same top after the ECO of 657a9ae
(``runs/prach_top_eco_swaps.rst``) and the partition build of record. All
eight pass, the first flat run to do so. The figures are listed in the next
table (ps).

=========  ============  ============  =========================  ===============
Mode       Setup at SS   Hold at FF    Top to partition, SS, FF   Hops, SS, FF
=========  ============  ============  =========================  ===============
func       +3.7          +3.9          +28.5, +18.2               +349.3, +75.4
capture    +3.7          +3.9          +35.4, +18.2               +349.3, +75.4
mbist      +3.7          +3.9          +28.5, +18.2               +349.3, +75.4
shift      +1,893.6      +3.9          +2,081.2, +18.2            +4,408.3, +75.4
=========  ============  ============  =========================  ===============

Partition to top reads +115.4 ps at SS and +17.8 ps at FF in every mode
but shift. No driver is unannotated or partly annotated, and the largest
clock arrival offsets are 32.4 ps at the top's port registers, 30.3 ps at
its boundary registers and 31.4 ps at the partitions' port registers,
within 47 ps. The worst top to partition path gained 9.7 ps, since the
isolation register's leaf now switches earlier. Each run took 546 to
596 s. The runs were made from the single-run targets and the summary step
of ``make flat-timing``, not from the target as one command.
