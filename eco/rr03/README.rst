==========================================
ECO RR-03, BIST restart of the partition
==========================================

.. ----------------------------------------------------------------------------
.. README.rst  RTL and bench patches of the BIST restart ECO
.. ----------------------------------------------------------------------------

The RTL and the partition bench now hold this change, and the patches,
``flow/eco.mk``, ``scripts/eco``, ``flow/prach_corr/eco_cones.tcl`` and the
ECO's sign-off files stand outside the build and CI and run as described
here at commit 46b751b.

1 Fault
=======

A ``mbist_start`` during BIST must start March C- again at the first macro,
with done and fail cleared (*Ulexite-PRACH interface*, section 10.4). In
release 1.2 a restart inside any of the macros 1 to 6 can end with
``mbist_fail`` at 1 on fault-free memories (*Ulexite-PRACH design review*,
RR-03). A read that ``corr_mbist`` decodes in the cycle that the start takes
effect still reaches its old macro. Its check is registered one edge later,
when ``bist_select`` already names tone buffer A, so buffer A's wrapper
compares its own output, which has read nothing. The error reaches the
controller three cycles after the start has cleared the flag.

Two more reads can be in flight at a start, one at its macro and one being
compared in its wrapper. The right wrapper judges both, but their errors
also arrive after the start, and so does the decoded read's error when
the old macro was buffer A. With a faulty memory the restarted run then
shows ``mbist_fail`` at 1 four to six cycles after the start at the pin,
before it has read anything, so the start has not cleared fail.

2 Change
========

``corr_mbist.patch`` changes ``rtl/corr_mbist.v`` alone. A start drops every
read in flight, at each of the stages listed in the next table.

=================================  ===============  ==========================================
Stage of the read at the start     Register         Change
=================================  ===============  ==========================================
decoded in the start cycle         ``bist_read``    gated with ``~mbist_start``
on the macro                       ``bist_check``   gated with ``~mbist_start``
compared in the wrapper            ``error_valid``  new, ``bist_check & ~mbist_start``, and
                                                    ``mbist_fail`` set only while it is 1
=================================  ===============  ==========================================

An error flagged in the start cycle itself was already ignored, since the
start clears the flags with priority. The sequence, the write path, the
clearing of done and fail and the ports are unchanged. A run started from
idle or by a restart shows ``mbist_done`` at the pins 10,892 cycles after
the start, and an error at ``mbist_fail`` 5 cycles after its read is
decoded, as in release 1.2. The partition gains one register. A write
decoded in the start cycle is not dropped and lands on the old macro one
edge after the start. That is harmless, since the first March element
writes every word of a macro before any read of it, and the first read
comes 256 cycles or more after the start.

3 Choice
========

The interface allows either dropping the reads in flight or holding the
start until they have drained. It fixes only that a restart begins again
at the first macro with done and fail cleared, and gives the run's length
as about 10,890 cycles. Holding the start needs a pending flag and a count
of the reads in flight, and moves a restart's cleared flags and first
operation up to three cycles later than a start from idle, so the
start-to-done count would depend on when the start came. Dropping the
reads needs one register, keeps every run at 10,892 cycles and makes the
restarted run's result depend on its own reads alone.

Each of the three gates is needed. The next table gives the result of
``make eco-bench-corr`` (section 5) on release 1.2 and on two partial fixes.

===================================  ==========================================
RTL                                  Runs that fail
===================================  ==========================================
release 1.2                          ``bist_restart`` (10 of 10 seeds),
                                     ``bist_restart_element``, ``_check``,
                                     ``_twice``, ``_fault`` (both seeds each)
``bist_read`` gated only             ``bist_restart_fault``, 14 errors a seed,
                                     fail rises 4 or 5 cycles after a start
                                     that meets the finding read on the
                                     macro or in the wrapper
``bist_read``, ``bist_check`` gated  ``bist_restart_fault``, 7 errors a seed,
                                     fail rises 4 cycles after a start that
                                     meets the finding read in the wrapper
this patch                           none of the 24 runs
===================================  ==========================================

4 Bench
=======

``bench.patch`` changes ``tb/prach_corr_tb.sv`` and ``tb/prach_tb_memory.sv``.
The runs ``framing``, ``reset``, ``bist`` and ``bist_restart`` keep their
names and code, and nine runs are added. Each places its starts on the
controller's schedule at the pins. A start in cycle S takes effect at the
edge that ends S + 1, and operation k of the run is decoded in S + 2 + k.
Every restarted run is followed to its end. It must show ``mbist_done`` at
0 from S + 3 and at 1 in S + 10,892 exactly, and ``mbist_fail`` at 0 from
S + 3 to the end, or with a fault rising exactly 5 cycles after the
decoding of the read that finds it and at 1 with done. The exact cycles
check the schedule that places the starts. The new runs are listed in the
next table.

==========================  =========  ===============================================
Run                         Restarts   Case
==========================  =========  ===============================================
``bist_restart_element``    42         each macro, each March C- element, at a
                                       random operation
``bist_restart_check``      126        in each macro a read of 0, a read of 1 and
                                       the last read before the idle cycle, the
                                       start taking effect from 1 cycle before
                                       the read is decoded to 4 after, so from
                                       before the first to after the last cycle
                                       of its check
``bist_restart_twice``      7 pairs    second start 2 to 8 cycles after the first,
                                       which meets a read of 1 in macros 1 to 6
``bist_restart_fault``      49         stuck bit in each macro in turn, 6 starts
                                       over the read that finds it and 1 after
                                       ``mbist_fail`` has reached the pin, then a
                                       clean run
``bist_restart_reset``      6          partition reset 0 to 5 cycles after a
                                       restart, done and fail at 0 for 10,992
                                       cycles without a start, then a clean run
``bist_restart_held``       per seed   start held high 2 to 5 and 40 cycles,
                                       the run counted from its last high cycle
``bist_restart_leak``       294        restart over a read that finds a stuck
                                       bit in March elements 3 to 5, each
                                       macro's last read and the run's last
                                       read, whose error is still in flight
``bist_restart_coupling``   per seed   coupling fault in a macro, restart over
                                       the read that finds it
``bist_restart_done``       12         start from 8 cycles before done rises at
                                       the pin to 3 cycles after
``bist_restart_sweep``      10,894     a restart at every operation and drain
                                       cycle, in three phases, outside the
                                       target's list (about 5 minutes a seed)
==========================  =========  ===============================================

The memory models find their partition from the ``u_corrN`` of their
instance path, which the partition-alone bench does not have, so the
package now counts that bench's ``dut`` as partition 0. Paths in the top's
bench are not affected. ``bist_restart_fault`` checks that all 7 models
are found.

Isolation reaches the partition only as its reset, which the top's power
controller asserts with the clamps, so ``bist_restart_reset`` stands for
both.

5 Make targets
==============

``flow/eco.mk`` adds the targets of the next table.

======================  ======================================================
Target                  Action
======================  ======================================================
``eco-rtl-corr``        Copies ``rtl/``, ``tb/``, ``constraints/`` and ``flow/``
                        to ``$(BUILD)/eco/rr03`` and applies the patches of this
                        folder in name order with ``patch -p1 --fuzz=0``. A
                        rejected hunk, an offset or fuzz, a patch without a
                        hunk or a file left unchanged fails. Only files whose
                        content changed are written into the copy.
``eco-bench-corr``      Builds the partition-alone bench on that copy and runs
                        ``framing`` (seeds 1 and 2), ``reset`` (3), ``bist``
                        (4), ``bist_restart`` (1 to 10) and each new run but
                        the sweep (1 and 2), 32 runs. Each writes
                        ``bench/<run>.seed<n>.log`` and a line of
                        ``bench/summary.txt``. Fails unless all 32 pass.
``eco-synth-corr``      Synthesizes the patched copy with the partition's own
                        settings, eight threads on cores 0 to 7.
``eco-plan-corr``       Compares the patched synthesis with the release's,
                        cone by cone, and writes ``plan.json`` (section 9).
``eco-corr``            Brings the plan into the release's routed partition
                        and writes ``$(BUILD)/prach_corr_eco`` with ORFS's
                        final report and GDS (section 9).
``eco-views-corr``      Writes the ECO's partition views, one session a
                        corner, and fails if its LEF differs from the
                        release's.
``signoff-corr-eco``    Runs ``signoff/prach_corr_eco.toml`` into
                        ``$(BUILD)/signoff/prach_corr_eco``.
======================  ======================================================

The bench is built as sign-off builds its extra bench, Verilator 5.046 with
sign-off's options (``--x-initial unique``, ``--x-assign unique``,
``-DFUNCTIONAL``), the design's files from ``designs/prach_corr.json`` with
the bench memory models ahead of the port stubs, and every run with
``+verilator+seed+1 +period_ns=0.941`` under the same ``prlimit``. Line
coverage is left out. The new runs simulate up to 2,110 us, past the bench's
default watchdog of 200 us, so they get ``+watchdog_us=4000``. ``ECO_CPUS``
(12-14), ``ECO_JOBS`` (3), ``ECO_TIMEOUT`` (600 s a run), ``ECO_PATCHES`` and
``ECO_TREE`` can be set on the command line.

6 Results
=========

``make eco-bench-corr`` on cores 12 to 14 took 48 s, of which about 33 s
build the bench, and 86 s in a later run while other simulations shared
cores 13 and 14. The first run gave the results of the next table, each
run on one core.

==========================  =======  ============  ==========  ======
Run                         Seeds    Simulated     Wall        Result
==========================  =======  ============  ==========  ======
``framing``                 1, 2     61 us         0.3-0.5 s   pass
``reset``                   3        30 us         0.2 s       pass
``bist``                    4        32 us         0.3 s       pass
``bist_restart``            1 to 10  101-104 us    0.4-0.7 s   pass
``bist_restart_element``    1, 2     680-682 us    2.7-3.1 s   pass
``bist_restart_check``      1, 2     2,110 us      8.1-10.6 s  pass
``bist_restart_twice``      1, 2     117-131 us    0.6-0.7 s   pass
``bist_restart_fault``      1, 2     810-811 us    4.0-4.4 s   pass
``bist_restart_reset``      1, 2     169-173 us    0.9 s       pass
==========================  =======  ============  ==========  ======

On release 1.2 with the same bench, every ``bist_restart`` seed fails with
1 to 4 errors, ``bist_restart_check`` with 96 a seed, ``_element`` with 34
and 36, ``_twice`` with 4 and ``_fault`` with 29 and 31. In ``_fault``
every restarted run still ends with ``mbist_fail`` at 1, and its errors are
early rises only. ``framing``, ``reset``, ``bist`` and
``bist_restart_reset`` pass on both. The bench of release 1.2 itself fails
``bist_restart`` on all 10 seeds with the same error counts.

The top's bench, runs ``bist`` and ``power``, also passes on the patched
RTL (133,940 and 31,481 checks).

The four runs ``held``, ``leak``, ``coupling`` and ``done`` came from a
reading of the patch against the interface document alone (design review
RR-03a to RR-03i). With them the target passed all 32 runs on cores 12 to
14, and each of the four fails on release 1.2 (16, 162, 32 errors and the
starts 8 to 6 cycles before done). ``bist_restart_sweep`` passed seeds 1
to 3 with about 59.4 million checks each and no error.

7 Seen to fail
==============

The checks were run once on the bad inputs of the next table.

=============================================  ======================================
Input                                          Result
=============================================  ======================================
``corr_mbist.patch`` with hunk lines moved 3   ``offset -3 lines``, ``does not
                                               apply cleanly``, exit 2
a context line of ``corr_mbist.patch``         ``Hunk #1 FAILED``, exit 2
changed
``corr_mbist.patch`` with its hunks removed    ``holds no hunk``, exit 2
release 1.2 RTL                                18 of 24 runs fail, exit 2
bench without the fault hook of the package    ``0 memory models found``, ``never
                                               rose``, fail 0 with done, exit 2
patched RTL, but reset leaves the sequence     ``bist_restart_reset`` fails,
running                                        ``mbist_done 1 ... without a
                                               start``, ``reset`` passes
=============================================  ======================================

8 Not covered
=============

The rail going off under a restart is not modelled in the partition-alone
bench. The top's side of the ECO is not written: ``signoff/prach_top_eco.toml``,
the top's GDS with the ECO's partition, and the netlist simulations, flat
timing, scan flush and IR maps on the ECO's netlists. The *Ulexite-PRACH
specification*, section 9.2, and RR-03 of the *Ulexite-PRACH design review*
still describe release 1.2, in which ``bist_restart`` fails.

9 ECO stage
===========

The stage changes the routed partition of release 1.2 and leaves every
other cell where it was. ``make eco-corr`` runs four steps.

1. ``eco-synth-corr`` synthesizes the patched copy with the release's
   settings, so that every unit keeps its hierarchy and its register names.
2. ``eco-plan-corr`` runs ``scripts/eco/cone_plan.py`` on the release's
   synthesis netlist and the patched one. Attributes aside, a module whose
   text differs is read by Yosys and every register input and output port
   of it is traced back to registers and ports. A cone of the same cells on
   the same leaves is taken as equal; any other pair of cones is proved
   equal or not by ``sat`` on a miter. The cones that differ, and the cones
   of registers that are new, are the plan: their cells, the nets that join
   them to registers and ports, and the register inputs to move. A module
   input is taken from a pin of the release's netlist that reads it,
   directly or through buffers, since repair may have removed the first
   reader. A removed register, a changed port or output, a constant in a
   cone and a change in the partition's own module stop the step.
3. ``eco_cones.tcl`` reads the release's ``6_final.odb`` with both corners,
   creates the plan's cells and nets, moves the register inputs and removes
   the logic that then drives nothing. Each new cell goes to the centre of
   the cells that it joins, then into the nearest run of filler and decap
   sites wide enough for it within 8 um. Those fillers are removed, every
   other instance is locked while ``detailed_placement`` legalizes the new
   cells, and the start's placement status comes back afterwards. The wires
   of every net whose pins changed are destroyed and routed again by the
   global and detailed routers. Fillers go back into what the new cells
   left of each run.
4. ORFS's final report and GDS steps run on that database as in the
   release, and ``eco-views-corr`` writes the views.

The detailed router can stop with DRT-1231, a pin without an access point,
on a net that the ECO did not touch. A second route in the same session
ripped up much of the die (11,506 violations after its first round, against
50 where the first route stopped, 70% through that round), so the script writes the net to ``eco_nets.txt``
and stops, and make starts the session again with that net's wire
destroyed as well, at most four times.

10 Results
==========

The stage ran on the routed partition of the hand-off build of 754a8c5,
whose figures are release 1.2's; the run record *RR-03 ECO on the routed
partition* gives the run. The ECO adds 22 cells, the 21 gates of the
patched cones and the register ``error_valid``, removes five gates of the old cones,
moves and resizes no cell, and reroutes 58 nets. Setup slack at SS is
+8.6 ps (release +8.9 ps) and hold slack at FF +5.9 ps (release +6.0 ps),
with no route violation, and the partition's LEF equals the release's.
