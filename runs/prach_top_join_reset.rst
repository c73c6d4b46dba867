Stream join by occasion number and reset closing at clock edges
===============================================================

1 Runs
------

Both changes are in the top's RTL and were judged by sign-off's top bench
(Verilator, twelve runs) on release 1.2's RTL (88dd3f9) and on this RTL.
The new runs come from the fault descriptions and the interface document,
not from the changed RTL. No layout was made of either change.

2 Cause and fix
---------------

A stream enabled while it ran one occasion ahead joined the wrong occasion.
``top_tone_fanout`` kept each stream's position within its occasion but no
occasion index, and placed a first beat by the done bits of the buffers
then open. An occasion of a disabled stream that ended while no buffer was
open left no mark, so that stream's later occasions were stored one buffer
early, beside the previous occasion of every other stream, with no error.
The port now numbers each stream's occasions modulo 8 from power-up, tags
each buffer with the occasion that opened it, and keeps a frontier, the
next occasion to open, and the newest occasion that any stream has begun.
A first beat joins the open buffer of its own occasion. A stream enabled
one occasion ahead of another enabled stream that has still to begin the
older occasion opens the second buffer and keeps the first for it, and the
kept buffer is given up once no enabled stream still owes it. A stream that
has begun or passed an occasion is left out of the enables latched for it.
The drain after a core reset or an isolation now counts each stream's
occasions up to the newest begun by any stream. The source must send every
occasion of every stream it carries, within one occasion of each other
(interface, section 3.2), which bounds every compared number to three of
the others.

The core reset reached the handshake outputs between clock edges. The
synchronizers cleared asynchronously and gates behind them pulled ARREADY,
AWREADY, WREADY, ``s_tone_tready`` and ``m_rpt_tvalid`` low at once, so the
block and its partner could see one edge differently, and the block's own
handshake registers sampled the falling reset as data. Each reset pin now
enters its synchronizer as data, so every synchronized copy asserts and
releases at a clock edge, the port gates read registers only, and a
request or beat taken at the closing edge is answered or kept. The
AXI4-Lite copy of the core reset is the ``clk`` copy registered at each
``axil_clk`` edge. The readies, TVALID, BVALID and RVALID fall just after
the second edge of their clock after the pin falls (interface, section 2),
and the minimum-length window of a core-domain write moves by the same two
edges. The four-state reset check now starts its reset window at the third
``axil_clk`` edge.

3 Figures
---------

The new runs on both RTLs are given in the next table.

=====================  ===========================================  =========
Run                    88dd3f9                                      Now
=====================  ===========================================  =========
``join_ahead``         occasion 1 reports stream 0's occasion 1     pass
                       with stream 1's occasion 2, occasion 4
                       never starts (OCCASION_COUNT 4 of 5)
``join_reserve``       wrong peaks from the first joined occasion,  pass
                       one occasion lost
``join_reserve_skip``  wrong peaks from the first joined occasion   pass
``enable_after_idle``  wrong peaks, one occasion lost               pass
``join_reset``         wrong peaks from the first joined occasion   pass
``reset_async``        18 handshake changes between clock edges     pass
                       over eight reset offsets
=====================  ===========================================  =========

On 88dd3f9 the edge monitor, which every run now carries, also fails ten
of the twelve bench runs, since the bench's own reset pulses fall between
edges with the ports open. A bench variant whose master and tone source
sample at the falling edge showed the response and tone checks of
``reset_async`` failing on 88dd3f9 (a write response never came, and the
first occasion after the 938 ps reset was shifted). That variant is not
kept: a cycle-based simulation cannot split a transfer, so the kept run
judges the edges alone.

Before the bench was adapted, the join change alone passed the twelve runs
of release 1.2's bench, its coverage check and its mutant check (survivors
24, 94, 95 and 99, as in release 1.2).

4 Not checked
-------------

No synthesis, layout, timing or gate-level run of either change exists.
Whether DISABLED_BEATS counts the dropped beats of an enabled stream that
joins late is not checked by any run. The read half of the
minimum-length sweep of ``reset_min`` no longer reaches SLVERR, since a
read is answered before the core reset takes effect, so no run checks
SLVERR on a core-domain read at the reset's edge.

5 First partition build of this RTL
-----------------------------------

A clone of the branch that became this commit, with the same partition
inputs, ran ``make views-corr`` on cores 0 to 7 (NUM_CORES 8) from 00:34 to
01:19 in the session of 2026-12-30, then ``signoff run
signoff/prach_corr.toml --record``, whose figures are the partition rows of
``runs/signoff.csv``. Its result lines are the following.

::

    PASS  slack        90 of 90 items passed, 929 s
    PASS  drc          3 of 3 items passed, 1550 s
    FAIL  gatesim      0 of 24 items passed, 1558 s
            fail synth/test=workload: fails from seed1, seed3, ones: BENCH FAIL,
            after: ERROR [workload] cycle 1: report: TLAST 0 on a beat of kind 1
    FAIL  ir           1 of 2 items passed, 1704 s
            fail drop/VSS: 0.34457 % (at most 0.3), 2.41 mV at
            corr_macro_clock_buffer_4 (105.138, 32.94)
    SIGNOFF FAIL prach_corr (not signed off): 25 passed; failed: gatesim, ir

Gate simulation failed because the synchronized core reset now asserts at
the second clock edge, so a netlist started from random register values may
present a report beat before it, and the bench judged the report port from
time zero. The bench now judges it from the first assertion of the
synchronized reset, and ``signoff run --only gatesim`` on the same build
then passed 24 of 24 (408 s). The drop sits on the row-end rail where
``cts_repair.tcl`` puts the two buffers that feed a memory's clock pin, at
x 105.1 um beside the memory, with the next buffer pair at 1.6 mV. Release
1.2's worst net read 0.251%. It needs a placement change of those buffers
or a stronger rail there and a new build, which was not done.

The routed partition and its static VSS drop map, both from the flow's
final report of that build, are ``runs/prach_corr_route_0a2a2be.png`` and
``runs/prach_corr_ir_0a2a2be.png``.

The build's figures against release 1.2's are given in the next table.

======================  ===========  ==========
Figure                  Release 1.2  This RTL
======================  ===========  ==========
Setup slack at SS       +8.9 ps      +12.1 ps
Hold slack at FF        +6.0 ps      +8.0 ps
Cells after synthesis   42,145       42,153
Timed endpoints         39,318       43,881
Power at TT             39.2 mW      39.1 mW
Worst static IR drop    0.251%       0.345%
======================  ===========  ==========

6 First top build of this RTL
-----------------------------

The same clone then ran ``make eco-top`` on cores 9 to 14 from 01:24,
against the partition views of section 5. The top's global route report of
that run is the following.

::

    corner     setup_ps setup_tns_ps    hold_ps  hold_tns_ps
    slow          -31.5       -134.4       24.1          0.0
    fast           82.7          0.0        2.3          0.0
    Total overflow  0 / 0 / 0, wirelength 707786 um, 38510 nets

Detailed routing left 5,141 violations after its third pass at 03:07 and 2
from 03:45, and was still iterating at 03:55 when this record was written,
with 642,289 um of wire. Nothing later of this top, its ECO, GDS or
sign-off, exists in the repository.
