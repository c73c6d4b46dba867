==============================
Ulexite-PRACH specification
==============================

.. ----------------------------------------------------------------------------
.. specification.rst  block plan, arithmetic, floorplan and clocking
.. ----------------------------------------------------------------------------

1 Design
========

Ulexite-PRACH detects short-format PRACH preambles for 32 receive streams at a
frequency offset of up to one subcarrier. Each occasion brings 139
frequency-domain tones per stream over a 64-bit AXI4-Stream. Eight identical
correlator partitions (``prach_corr``, instances ``u_corr0`` to ``u_corr7``)
each serve four streams. The always-on top (``prach_top``) fans the tones out,
adds the eight combined profiles lag by lag, estimates noise from tone energy
and sends one 64-bit report for each cyclic-shift window whose peak clears
its threshold. The top also carries another block's 256-bit sample bus across
the die in exactly two register stages.

The block is implemented in the ASAP7 kit with OpenROAD-flow-scripts and the
project's own Tcl hooks. The core clock is 1.0625 GHz (941 ps) at the SS
corner, 0.63 V and 100 C. One profile takes 256 cycles, and an occasion of
four roots takes 13,312 cycles in every partition at once.

The ports and registers are specified in the *Ulexite-PRACH interface*
document. Power sequencing, the clock insertion delays, the constraints by
mode, the bump map and the rebuilding of the views are in the
*Ulexite-PRACH integration notes*, and the plan review is kept in the
*Ulexite-PRACH design review*. The pin order tables are generated from the
final layouts by ``make handoff``.

2 Levels, domains and clocks
============================

2.1 Levels
----------

The design is hardened in two levels. One partition layout is built and
placed eight times. The levels are listed in the next table.

=========  ==============  ===================  ===============================
Level      Module          Supply               Routing
=========  ==============  ===================  ===============================
partition  ``prach_corr``  VDD_PRACH, VSS       M1 to M6, supply pins on M6
top        ``prach_top``   VDD, VSS, VDD_PRACH  M1 to M7 signal, M8, M9 supply
=========  ==============  ===================  ===============================

The planned sizes are corrected to the first synthesis, as the next table
shows. The partition was synthesized at ``IDFT_WIDTH`` 12, the bottom of its
range (section 4.4). The top's plan follows its synthesis with the
three-stage tone broadcast (section 5.2). The ``cells`` setting of the limits
stays at twice each estimate, and the size check allows 1.5 times that
setting.

=========  ========  ===============  ==============  ===========  ===========
Level      Estimate  First synthesis  Planned         ``cells``    Size check
=========  ========  ===============  ==============  ===========  ===========
partition  26,000    41,866           42,000          52,000       78,000
top        14,000    28,159           30,300          28,000       42,000
=========  ========  ===============  ==============  ===========  ===========

The third broadcast stage adds 616 flops in the RTL (four column copies of
154 bits), and the second half copy, which synthesis had merged before the
keep attribute, adds 75. Synthesis merges five registers of the noise
estimator into the copy of column 0, so the top gains 686 flops. ``make
synth-top`` at c398db7 gives 30,314 cells, of which 8 are the partition
instances and 6,370 are flops, against 29,279 cells and 5,684 flops in the
synthesis before the change. The design is therefore planned at about
365,000 instances (eight partitions and the top), not the 222,000 of the
estimates. Nothing is padded or cut to meet the estimates.

2.2 Power domains
-----------------

The partitions form the switched domain PD_PRACH on VDD_PRACH, which the
board regulator turns off when no occasions are scheduled. Everything in
``prach_top`` is in the always-on domain PD_TOP on VDD, including the
pass-through registers. The library has no isolation cells, so every
partition output is clamped to zero in the top by one ``AND2x2_ASAP7_75t_R``
a bit (``prach_clamp``), enabled from an always-on register. The scan
registers of a chain are all in one domain. The four partition chains pass
from one partition to the next through the clamps, which ``test_mode``
opens. Section 8 gives the power plan.

2.3 Clocks
----------

The clocks are inputs. The SoC clock controller divides ``axil_clk`` from the
core clock with rising edges aligned, so the two clocks are related and every
path between them is timed as a synchronous path without a synchronizer.
Their periods by mode are given in the next table.

=========  ============  ========  =========  ========  ========
Clock      Port          func      capture    mbist     shift
=========  ============  ========  =========  ========  ========
core       ``clk``       941 ps    941 ps     941 ps    5.0 ns
AXI4-Lite  ``axil_clk``  1882 ps   1882 ps    1882 ps   5.0 ns
=========  ============  ========  =========  ========  ========

Uncertainty is 28 ps for setup and 8 ps for hold on both clocks in every
mode. In ``capture`` the scan flops take one at-speed functional clock. In
``mbist`` the memory wrappers select the BIST controller. ``prach_pwr_good``
is asynchronous and enters through a two-flop synchronizer. The RTL has no
clock gate, because the datapath is busy in every cycle of the sustained
workload. Section 7 gives the clock tree plan.

2.4 Resets
----------

``rst_n`` resets the core (``clk``) domain and ``axil_rst_n`` the AXI4-Lite
domain. Both assert asynchronously and release through two-flop reset
synchronizers (``top_reset_sync``). A third synchronizer gives the AXI4-Lite
side its own copy of the core reset. Functional registers use synchronous
reset from the synchronized reset, because no ASAP7 scan flop has an
asynchronous reset. Only the reset and power-good synchronizers
(``prach_sync``) use asynchronous flops, and they are kept off the scan
chains. Each partition receives its reset from ``top_power_ctrl`` and
synchronizes it again. Every synchronizer is bypassed by ``test_mode``. In
``shift`` and ``capture`` the tester changes ``rst_n``, ``axil_rst_n`` and
``prach_pwr_good`` only while the clocks are stopped, so in every mode the
three are bounded to one period of their clock from the pin, with no hold or
removal check. The behaviour of each reset alone and the minimum reset lengths are given in the
interface document.

3 Data formats and arithmetic
=============================

This section defines every rounding step. The reference model
(``model/prach_model.py``) and the RTL implement exactly these steps, and the
testbench compares them bit for bit. W is the IDFT word width
(``IDFT_WIDTH``). The notation x >>> s is an arithmetic right shift (floor),
and rnd(x, s) = (x + 2^(s-1)) >>> s rounds half up.

3.1 Tone beats
--------------

A beat holds two tones. Tone 2b is in ``s_tone_tdata[31:0]`` and tone 2b+1
in ``[63:32]``, each with a signed 16-bit I in the low half and Q in the high
half. ``s_tone_tuser`` is the stream ID, so partition p serves streams 4p to
4p+3. A stream's occasion takes 70 beats. Tone 139, the upper half of beat
69, is zeroed in the top before any use. Framing rules are given in the
interface document.

3.2 Block floating point
------------------------

``corr_ingest`` stores each group g (tones 4g to 4g+3 of one stream, g = 0 to
34) as one 128-bit tone-buffer word at address 35 s + g, where s is the local
stream. The group exponent e (0 to 4) is the smallest shift for which every
one of the eight components v satisfies -2048 <= v >>> e <= 2047. The
12-bit mantissas are v >>> e. The word layout is given in the next table.

=================  ===================================
Bits               Content
=================  ===================================
[24t+11 : 24t]     I mantissa of tone t of the group
[24t+23 : 24t+12]  Q mantissa of tone t of the group
[98 : 96]          group exponent e
[127 : 99]         zero
=================  ===================================

A group whose second beat never arrives (an early end on an even beat) is
written with its upper two tones at zero. For each buffer and local stream
the partition keeps the number of groups written and the stream exponent E,
the largest group exponent written. Both are cleared when the buffer is
freed.

3.3 Readout
-----------

Slot j of a root (0 to 11) serves hypothesis h = j / 4 - 1 and local stream
j mod 4. For input index k from 0 to 138 the readout fetches tone
n = (k + h) mod 139 and aligns its mantissa to the stream exponent as
m >>> (E - e). A group that was never written reads as zero, and
k = 139 to 255 gives zero. Slot 12 feeds zeros. The stream exponent travels
with the samples to ``corr_power``.

3.4 Zadoff-Chu reference
------------------------

For root u (1 to 138) the phase index p(k) = u k (k+1) / 2 mod 139 is formed
by the recursion p(0) = 0, d(0) = u, p(k+1) = (p(k) + d(k)) mod 139,
d(k+1) = (d(k) + u) mod 139. A 139-entry table holds
C[p] = floor(2047 cos(2 pi p / 139) + 0.5) and
S[p] = floor(2047 sin(2 pi p / 139) + 0.5) as signed 12-bit values. The
reference is r[k] = C[p(k)] - j S[p(k)]. A root index of 139 or more is
reduced modulo 139.

3.5 Complex multiply
--------------------

``corr_cmul`` forms y = x conj(r), that is yI = xI C - xQ S and
yQ = xI S + xQ C, exactly in 24 bits, and rounds each component with
rnd(y, 25 - W). Every component then lies within 2^(W-2), so no later stage
can overflow.

3.6 Inverse DFT
---------------

``corr_idft`` is a 256-point radix-2^2 single-path delay-feedback inverse
DFT with decimation in frequency, natural input order and bit-reversed
output order. It computes exactly the in-place algorithm below. For stage
pair t = 0 to 3 with N = 256 / 4^t, every sub-block of N samples and every
n3 from 0 to N/4 - 1, the four samples x0 to x3 at offsets n3, n3 + N/4,
n3 + N/2 and n3 + 3N/4 are replaced as follows.

1. BF2I: u0 = bf(x0 + x2), u2 = bf(x0 - x2), u1 = bf(x1 + x3),
   u3 = bf(x1 - x3).
2. Rotation: u3 = j u3, which is exact.
3. BF2II: v0 = bf(u0 + u1), v1 = bf(u0 - u1), v2 = bf(u2 + u3),
   v3 = bf(u2 - u3).
4. Twiddle, for t < 3 only: v_q is multiplied by exp(+j 2 pi n3 e_q / N)
   with e_0 = 0, e_1 = 2, e_2 = 1 and e_3 = 3.

Here bf(z) = (z + 1) >>> 1 on each component of the W+1-bit sum. A twiddle
for angle a has the W-bit coefficients c = floor(cos(a) 2^(W-2) + 0.5) and
s = floor(sin(a) 2^(W-2) + 0.5), and the product components are rounded with
rnd(., W - 2). Output position p holds lag bitrev8(p), so positions 2i and
2i+1 carry lags a and a + 128 with a = bitrev7(i). The delay lines of spans
128 and 64 are in the two two-port macros, spans 32 to 1 in flops, and the
twiddle multipliers follow stages 2, 4 and 6. The latency from the first
input sample to the first output sample is 276 cycles (``IDFT_LATENCY``).

3.7 Power, accumulate and combine
---------------------------------

``corr_power`` forms P = I^2 + Q^2 and rescales it by the stream exponent to
the shared scale p = (P << 2E) >> (2W - 25), a left shift where 2W < 25. The
result fits 30 bits.

``corr_accum`` keeps one bank for each hypothesis (128 words of 64 bits).
Word a holds lag a in bits [31:0] and lag a + 128 in bits [63:32]. Local
stream 0 of a root writes the word and streams 1 to 3 add to it. A disabled
stream contributes zero, because its readout returns zeros, and the schedule
does not change.

``corr_combine`` forms, after the root's twelve profiles,
c[l] = B-1[(l - d_u) mod 256] + B0[l] + B+1[(l + d_u) mod 256] for
l = 0 to 255, as a 34-bit value, one lag a cycle. d_u is the shift of that
root (0 to 255).

3.8 Sum, noise, threshold and windows
-------------------------------------

The top adds the eight partitions' c[l] into the 37-bit lag sum S[l]. An
isolated partition contributes zero through its clamp.

The noise sum N of a tone buffer is the sum of I^2 + Q^2 over every tone
written into that buffer, that is every tone of the streams enabled for its
occasion, with tone 139 at zero (48 bits). It stops changing when the
buffer's last enabled stream completes and is taken at the occasion start.
The threshold of root slot r is T_r = (N x THRESHOLD_FACTOR_r) >> 24, kept
as 40 bits.

Window w (0 to K-1) of a root covers lags w L to w L + L - 1, where L is
WINDOW_LENGTH and K is WINDOW_COUNT. Only windows that lie wholly within
lags 0 to 255 are evaluated, and L = 0 or K = 0 gives none. The peak is the
largest S in the window, and the lowest lag wins a tie. A window report is
sent when the peak is greater than T_r.

4 Partition
===========

4.1 Units
---------

The units are listed in data-flow order in the next table.

=================  =========================================================
Unit               Function
=================  =========================================================
``corr_ingest``    Block floating point, tone-buffer writes, per-buffer
                   stream exponents and group counts
``corr_readout``   Tone fetch at (k + h) mod 139, alignment, zero fill
``corr_zc_gen``    Zadoff-Chu reference by phase recursion and table
``corr_cmul``      Multiply by the conjugate reference, round to W bits
``corr_idft``      256-point radix-2^2 SDF inverse DFT
``corr_power``     I^2 + Q^2 rescaled by the stream exponent
``corr_accum``     Read-modify-write of the profile bank of hypothesis h
``corr_combine``   Three offset bank reads, one lag a cycle
``corr_ctrl``      Slot counter, loop counters, configuration latches
``corr_mbist``     March C- over the seven macros
=================  =========================================================

4.2 Memories
------------

Every macro sits behind a wrapper that holds its BIST multiplexer and a read
comparator. The kit's two-port models have the wrong ports, so the project
provides its own behavioural models (``rtl/models``) for all three macros.
The macros of one partition are listed in the next table.

========================  ======================  ================  =====  =====================================
Wrapper                   Macro                   Size (um)         Count  Use
========================  ======================  ================  =====  =====================================
``prach_sram_sp256x128``  ``fakeram_256x128``     16.72 x 84.0      2      tone buffers A and B, 140 words used
``prach_rf_128x64``       ``fakeregfile_128x64``  8.36 x 33.6       4      IDFT delay 128, banks h = -1, 0, +1
``prach_rf_64x64``        ``fakeregfile_64x64``   8.36 x 28.0       1      IDFT delay 64
========================  ======================  ================  =====  =====================================

Read data is used only in the cycle after a read with the enable high. The
design never reads and writes one address of a two-port macro in the same
cycle, and never reads and writes one single-port buffer in the same cycle.
RTL assertions check both, and check that no tone buffer is written while an
occasion reads it.

4.3 Schedule
------------

One profile takes one 256-cycle slot. A root takes 13 slots. Slots 0 to 11
feed the IDFT (h = -1 for streams 0 to 3, then h = 0, then h = +1), and slot
12 feeds zeros. The combine of a root reads the banks for 256 cycles,
starting one cycle after the root's last accumulate write and ending one
cycle before the next root's first write to bank h = -1. The partition
latches the occasion's configuration at ``occ_start`` and each root's index
and shift at the root's slot 0. The combine takes its own copy of the root's
shift, slot, parity and last-root flag when the root's last feed slot ends,
so neither the next root nor the next occasion can change the values it
uses. An occasion of R roots takes R x 13 x 256 cycles, 13,312 for four
roots, and occasions may follow each other at that interval. The last
root's profile leaves the partition 292 cycles into the next occasion. The
partition ignores an ``occ_start`` that arrives before the last cycle of the
running occasion, and an assertion flags it.

4.4 Sizing parameter
--------------------

``IDFT_WIDTH`` is the IDFT word. It is accepted from 12 to 16 and set in
``prach_corr`` to the value whose first synthesis comes nearest 26,000
instances, which is 12. The width sweep of the first synthesis gave the
counts in the next table (instances include the seven macros, buffers and
ties, area includes 4,166.6 um2 of macros). Throughput does not depend on
the width.

==========  =========  ======  ==========
IDFT_WIDTH  Instances  Flops   Area (um2)
==========  =========  ======  ==========
12          41,866     4,642   9,296.1
13          45,303     4,857   9,694.8
14          50,827     5,087   10,357.4
15          54,246     5,305   10,745.9
16          58,212     5,523   11,238.1
==========  =========  ======  ==========

Every width is above the estimate. The three twiddle multipliers are the
largest units (20,400 cells together at W = 14).

5 Top
=====

5.1 Units
---------

The top's units are listed in the next table.

=====================  ====================================================
Unit                   Function
=====================  ====================================================
``top_tone_fanout``    Tone port, framing, broadcast, buffer state,
                       occasion start
``top_noise_est``      Noise sum for each buffer, thresholds
``top_profile_sum``    Port registers, column pairs, halves, total
``top_peak_detect``    Running peak of each window, one-cycle loop
``top_report``         Report FIFO and AXI4-Stream master
``top_context``        Two occasion contexts selected by parity
``top_axil_regs``      AXI4-Lite slave and register file
``top_power_ctrl``     Power-good, isolation, partition reset, BIST
``top_passthrough``    Two register stages on the pass-through bus
``top_reset_sync``     Reset synchronizers with test bypass
=====================  ====================================================

5.2 Occasion flow
-----------------

``top_tone_fanout`` holds a state for each tone buffer (free, filling,
complete, in use). A buffer opens at the first beat of an enabled stream,
latches the committed stream enables at that beat, and is complete when
every stream enabled for it has ended its occasion. The top sends
``occ_start`` to all eight partitions in the same cycle when RUN is 1, the
tone port is open, the next buffer has been complete for 8 cycles, the
previous occasion ends in that cycle or has ended, and fewer than two
summary beats are pending. The rest of the committed set (roots, shifts,
windows, thresholds, generation) is taken at ``occ_start`` into the
occasion context of its parity. The top frees a buffer at cycle 32 of the last root's slot 12 by its
own slot counter, 29 cycles after the partitions free it at the end of the
last readout slot.

Every signal that reaches the partitions (``tone_*``, ``occ_*`` and
``cfg_*``) passes three register stages in the top: the first at the spine
centre, the second as one copy for each half of the die and the third as one
copy for each column c, which drives the pins of partitions c and c + 4. The
beats and ``occ_start`` therefore keep at the partition pins the cycle
spacing they have in the top. The noise estimator takes the beat from the
first stage. The width of each group in one copy is given in the next
table, in bits.

=============  =======  =======  =======  ==============
Group          Stage 1  Stage 2  Stage 3  Partition pins
=============  =======  =======  =======  ==============
tone           84       75 + 8   77       76
occasion       3        3        3        3
configuration  66       98       74       70
copies         1        2 + 1    4        8
flops          153      259      616
=============  =======  =======  =======  ==============

The tone group holds the beat's data (64 bits), local stream (2), beat
index (7), last flag, buffer and valid. Stage 1 holds one valid and an 8-bit
partition select. Stage 2 holds the two half copies of 75 bits and one
8-bit valid, one bit a partition. Each column copy holds two valid bits,
for partitions c and c + 4. The occasion group is start, buffer and parity.
The configuration group is the root count (2), the root indices (32) and the
root shifts (32), with the stream enables from stage 2 on (32 bits, of which
each column copy holds the 8 of its two partitions). Stages 2 and 3 hold 766
copy flops, and ``make broadcast-copies-top`` checks that synthesis keeps
every one of them (section 9.3).

A beat reaches the partition pins 3 cycles after it leaves the port's hold
register, and a beat accepted in cycle A leaves that register in cycle A + 1
unless it is stalled. The first beat of a stream's occasion stays one cycle
more while its buffer is chosen. The beat accepted behind it waits that cycle
in the skid register, and ``s_tone_tready`` is low in the next cycle. Every
further cycle of a stall adds one cycle. A first beat held while the port
closes takes its extra cycle again when the port reopens. At most one beat
reaches the pins in any cycle. The latencies are given in the next table, in
cycles at the pins as the interface document counts them. In the ``workload``
run 8,828 of the 8,960 beats took A + 4.

===================================================  ================
Beat accepted on the tone port in cycle A            At the pins
===================================================  ================
beat not stalled, skid register empty                A + 4
first beat of a stream's occasion                    A + 5
beat accepted in the cycle after such a first beat   A + 5
first beat accepted in the cycle after another one   A + 6
===================================================  ================

The occasion start follows the last beat of its buffer as the next table
shows. H is the cycle in which that beat leaves the hold register and I the
cycle in which the top counts the start.

=================================================  ====================
Event                                              Cycle
=================================================  ====================
last beat leaves the hold register                 H
its stream's done bit set                          H + 1
buffer complete                                    H + 2
last beat at the partition pins                    H + 3
last beat written into the tone buffer             edge that ends H + 6
noise sum final                                    H + 8
earliest start, buffer complete for 8 cycles       I = H + 10
``occ_start`` at the partition pins                I + 3
start taken by the partition's port register       I + 4
partition slot counter at 0                        I + 5
=================================================  ====================

The 8-cycle wait covers the noise sum, which the threshold multiplier reads
in cycle I and which is final 2 cycles earlier. The partition needs
``occ_start`` at its pins no earlier than 2 cycles after the last beat
(interface document, section 9.2), and it arrives 10 cycles after. The noise
estimator reads the first stage, and the beats and ``occ_start`` pass the
same three stages, so neither margin depends on the number of stages.

The top's slot counter is at 0 in cycle I + 1, so the partitions run 4
cycles behind it, 3 for the broadcast stages and 1 for the partition's port
register. The top-side figures that depend on this lag are given in the next
table, for back-to-back four-root occasions where the row needs it.

=============================================  ===============================
Figure                                         Value
=============================================  ===============================
top's buffer release after the partitions'     29 cycles
``occ_start`` of the next occasion             taken in the partition's last
                                               cycle of the running occasion
last lag of an occasion at the partition pins  292 cycles after the next
                                               ``occ_start`` at the pins
last threshold written                         I + 129
first lag of root 0 at the partition pins      I + 3,368
summary beat pushed into the report FIFO       8 cycles after the last lag
                                               leaves the partition
summary beat raising ``m_rpt_tvalid``          3 cycles after its push into an
                                               empty report FIFO
first write into a freed buffer                at least 37 cycles after the
                                               partitions free it
=============================================  ===============================

The top frees a buffer at cycle 32 of slot 12 by its own counter, and the
partitions free it at the edge that ends cycle 255 of slot 11 by theirs,
which the top counts as cycle 3 of slot 12. A stalled first beat is decided
again every second cycle, so it is decided for the freed buffer one or two
cycles after the top frees it and taken in the next cycle, and its write
lands at least 8 cycles after the release. The thresholds are ready 3,239
cycles before the first lag reaches the partition pins.

The valid and start registers of the three stages are reset by the
synchronized core reset, and the valids are also cleared in the cycle after
isolation begins. The data, occasion and configuration copies have no reset
and load in every cycle. The first edge of the core reset therefore clears
all three stages at once, and a beat or start still in them is dropped with
the torn occasion. The stages add nothing to the minimum reset lengths of
the interface document, since no stage has to be flushed, and the
partitions behind them are held in reset for 32 cycles at every power-up.

Each partition's profile is registered beside its port, then added in column
pairs, registered once more on the hop between columns, and added in halves
and the total, one register level each. A lag therefore reaches the running
peak register six cycles after it leaves the partition's port register,
which is the limit. The tone energy is formed in four register stages (the
component squares in two, then the sum for each tone and the sum for each
beat), and the noise sums are kept in 24-bit halves with the carry taken one
cycle later. A buffer's noise sum is therefore final 8 cycles after its last
beat is taken, and ``occ_start`` is sent no earlier than 10 cycles after
it. Thresholds are formed by one shared pair of 24-bit adders, one factor bit
every two cycles, in the 128 cycles after ``occ_start``. The report FIFO
holds 16 entries of 55 bits. An entry stores the occasion parity in place of
the 7-bit occasion number, together with the bits that are not constant
zero, and a two-entry table indexed by parity restores the number as the
beat leaves.

6 Floorplan
===========

6.1 Partition
-------------

The partition outline follows from the synthesized area at IDFT_WIDTH 12
at 53% utilization, macros included and the scan flop swap counted. The sum
is given in the next table.

===============================================================  ==========
Item                                                             Area (um2)
===============================================================  ==========
standard cells after synthesis                                   5,136.8
scan swap, 4,644 flops x 0.0729 um2 (SDFH against DFFHQN)        338.5
macros, 2 x 16.72 x 84.0 + 4 x 8.36 x 33.6 + 8.36 x 28.0         4,166.6
total                                                            9,641.9
core at 53%                                                      18,192
===============================================================  ==========

The two flops of the reset synchronizer keep no scan twin. At 1.5:1 the core
is 165.19 x 110.13 um. On the site grid that is 3,059 sites (165.186 um) by
408 rows (110.16 um), 18,197 um2 and 53.0% utilization, with a margin of
1.08 um to the die edge on every side. The die is 167.346 x 112.32 um, an
aspect ratio of 1.49.

The kit's memories have every pin on one vertical edge on M4, so they stand
upright and are only mirrored (R0 puts the pins west, MY east). Tone buffer
A stands at the west edge (MY) and tone buffer B at the east edge (R0), both
on the south edge and 84 um tall, with ingest and readout between them. The
IDFT delay lines and the three banks stand along the south edge between the
tone buffers in the order of the next table, with a channel in front of
every pin edge.

===================  ===========  ===============================
Item (west to east)  Orientation  Width (um)
===================  ===========  ===============================
channel                           12.54 (one pin edge)
IDFT delay 128       MY           8.36
channel                           25.08 (two facing pin edges)
IDFT delay 64        R0           8.36
back to back gap                  2.16
bank h = -1          MY           8.36
channel                           25.08 (two facing pin edges)
bank h = 0           R0           8.36
channel                           12.54 (one pin edge)
bank h = +1          R0           8.36
channel                           12.54 (one pin edge)
===================  ===========  ===============================

The channel unit is the free width between the tone buffers
(149.526 - 17.8 = 131.726 um) less the macros and the gap (43.96 um),
divided by the seven pin edges it serves, 12.54 um. Macros keep a 2 um halo.

Every signal pin is on the north edge on M5, one pin every eight tracks
(0.384 um). The 204 pins span x = 52.57 to 130.52 um. From west to east they
are the scan inputs and test controls, the reset and BIST pins, the
configuration inputs, the clock (x = 83.29 um, at the middle of the edge),
the tone and occasion inputs, the profile outputs and the scan outputs. The
full order is in the pin table that ``make handoff`` generates from the
final layout (integration notes, section 7).

The partition grid has M1 and M2 rails, M5 straps (0.12 um) and M6 straps
(0.288 um) at a 2.7 um pitch, twice the stock density, for the partition's
0.30% share of the drop. The M6 straps are the supply pins.

6.2 Top
-------

The die holds two rows of four partitions with a horizontal spine between
them that runs the full width. The lower row (``u_corr0`` to ``u_corr3``,
west to east) is R0 and the upper row (``u_corr4`` to ``u_corr7``) is MX, so
every partition's port edge faces the spine. ``flow/prach_top/outline.tcl``
derives every dimension from the partition's LEF outline, as the next table
shows for the 167.346 x 112.32 um partition.

==================  ==================================================  =============
Dimension           Rule                                                Value (um)
==================  ==================================================  =============
column pitch        partition width + 12, down to the 0.576 um grid     179.136
channel             column pitch - partition width (at most 12)         11.79
west margin         5 um, up to the 0.576 um grid                       5.184
south margin        5 um, up to the 0.27 um row                         5.13
spine               130 rows of 0.27 um                                 35.1
die width           2 x 5.184 + 4 x 167.346 + 3 x 11.79                 715.122
die height          2 x 5.13 + 2 x 112.32 + 35.1                        270.0
==================  ==================================================  =============

The spine lies at y = 117.45 to 152.55 um with its centre line at
135.0 um. The 0.576 um column grid is a common multiple of the M3, M5 and M7 pitches,
so the pins of every partition fall on the top's tracks in both
orientations. The partitions sit at x = 5.184, 184.32, 363.456 and 542.592
um, the lower row at y = 5.13 and the upper row at y = 152.55.

The spine height is set by wires. About 490 horizontal wires cross any
vertical cut of the spine: the pass-through bus (257), the tone broadcast
(80), the configuration fan-out (75), the profile sums toward the centre
(70) and control. At half of the 34 M4 and M6 tracks a micron they need
28.5 um, and the 257 pass-through pins use every second M4 track (24.7 um).
The first layout had 112 rows (30.24 um), and global route overflowed 424
edges or more at the spine centre, where the report FIFO and the centre
channel's pins add their own wiring and the via stacks of the M5 straps take
a quarter of the M2 and M4 tracks. With 130 rows (35.1 um) it routed with no
overflow (run record *prach_top global route*), so the spine has 130 rows.
The count holds only in the outer columns. On the routed top of 96f8752
after the ECO of 657a9ae, 400 routed nets cross the middle of column 0 and
of column 3, 1,037 and 867 the middles of columns 1 and 2, and 1,158 the
spine centre, where the port registers, the AXI4-Lite register file, the
report FIFO and the first broadcast stage meet; no vertical line is crossed
by more than 1,224 (``scripts/spine_figures.tcl``, design review 3.1
finding 4). On the build of record before the south port region was spread,
1,402 nets crossed x = 368.8 um and global route overflowed there (design
review LR-12). Rows fill the spine, y = 117.45 to 152.55 um, and exist nowhere else, so the
column channels and die margins hold only routing and supply straps.

All top logic is in the spine. The tone broadcast has its first stage at the
spine centre, its second stage as one copy for each half of the die and its
third stage as one copy beside each column, which alone drives the tone,
occasion and configuration pins of the partitions above and below it. Only
the third stage works within the 470.5 ps left outside the partition
(section 7.2). The paths from the first and second stages have a full cycle
less the setup uncertainty (913 ps) for their wires along the spine. The
profile port registers sit beside each partition's port edge. Tones,
AXI4-Lite, clocks, resets and test pins enter on the south edge over the
centre channel (x = 351.67 to 363.46 um), and reports leave on the north
edge over the same channel.

The pass-through bus enters on the west edge and leaves on the east edge at
the spine's height. Its first stage is held in a 40 um wide region centred
on column 0 (x = 68.9 to 108.9 um) and its second in the mirror region over
column 3 (x = 606.3 to 646.3 um). The budgets of the next table follow.

======================  =============  ==================================
Path                    Distance (um)  Budget (ps)
======================  =============  ==================================
west pins to stage 1    about 89       941 - 423 - 28 = 490
stage 1 to stage 2      about 537      941 - 28 = 913
stage 2 to east pins    about 89       941 - 423 - 28 = 490
======================  =============  ==================================

7 Clocking
==========

7.1 Clock tree
--------------

The clock pins enter on the south edge over the centre channel. The core
clock runs up the centre channel to the spine centre and then along the
spine to every partition's clock pin, at the middle of its port edge, and to
the top's registers. ``axil_clk`` is balanced to ``clk`` at the top's
registers, since the paths between them are timed as synchronous paths.

Each partition's own tree was planned at an insertion delay of about 250 ps
at SS. The routed partition has less, and its figures at each corner are
given in the integration notes, section 1.2. The top's tree reaches each
partition's clock pin earlier than the top's registers by that delay, at
every corner, so that the partition's port registers and the top's boundary
registers share one edge. The delay is taken per corner from the partition's
timing view. Balancing at the pins instead would leave about 120 ps of hold
to fix on about 1,100 boundary paths, and padding only the boundary
registers would move the top's port registers about 93 ps off the mean
arrival. The target is that flat timing shows every boundary and port
register within 47 ps (5% of the period) of the top's mean arrival at SS and
FF. The routed top meets this window at the partition clock pins and at its
port and boundary registers (run records *prach_top global and detailed
route* and *Layout figures and static IR maps*), and so does its flat timing
with the partitions' netlists (run record *Flat timing of the routed top*).

The isolation register is the one register clocked ahead of the mean on
purpose. Its clamp enable reaches all eight partitions' clamps, and its
paths to ``scan_out[6:3]``, to the partition scan inputs and to
``s_tone_tready`` span half the die within a port budget. The clock tree
stage hangs its clock pin from a tree net up to three buffers nearer the
root, with one pad buffer at most, and keeps the earliest edge that stays
within 36 ps before the mean at SS and FF, 11 ps inside the window.

7.2 Port budgets
----------------

The top's port budgets are those of the requirements, given per port in the
interface document. The partition's budgets are derived from the top's. Both
ends of a top to partition path are registers at the ports, and both see one
edge at the mean arrival (section 7.1), so the register to register cycle is
split at the partition pin. On the top's side of an input the register is the
column copy of the tone broadcast (section 6.2). The 28 ps setup uncertainty
is charged once, inside the partition. The split is given in the next table,
with the inputs' delays as measured by flat timing in the functional mode at
SS on the top of 96f8752 after its first ECO, with the partition build of
record (run record *Flat timing of the routed top*, section 6).

=================================  ======  ========  ========  ======
Segment                            941 ps  Shift     Measured  Margin
=================================  ======  ========  ========  ======
top register to partition pin      470.5   2500      448.4     22.1
partition pin to port register     442.5   2472      185.9     256.6
port register to partition pin     442.5   2472
partition pin to top register      470.5   2500
=================================  ======  ========  ========  ======

The top side covers the clock to output, the spine wire with its repeaters
and, for outputs, the clamp gate beside the pin. It is measured from the clock
pin of the launching register to the first partition cell beyond the pin, so
it includes the whole wire that crosses the pin. The worst top side is the
valid bit from ``column_valid[0][0]`` to the ``tone_valid`` pin of
``u_corr0``, through an inverter and five buffers. The partition side is the
delay from the pin to the port register with that register's setup time. It
takes at most 185.9 ps, so the 442.5 ps left inside stays as planned. The
output segments were not measured. The minimum delays are 0 ps, so the far
register's clock to output is left as hold margin.

The measured inputs are listed by group in the next table, in ps.

=================================  =====  =========  ========  =========  =====
Inputs                             Paths  Top worst  Top mean  Partition  Slack
=================================  =====  =========  ========  =========  =====
tone, occasion and configuration   1,192  448.4      177.6     167.6      310.0
BIST start                         8      436.5      348.3     107.0      262.2
scan inputs                        32     682.1      564.9     146.7      18.8
=================================  =====  =========  ========  =========  =====

Every tone, occasion and configuration path starts at a column copy of the
third broadcast stage. The scan inputs exceed the top's 470.5 ps because their
worst path starts at the isolation register and passes the clamp enable and
the clamp of the previous partition's scan output. That path is timed at
941 ps in the functional and BIST modes, where ``scan_en`` is 0 and the scan
input is not selected, and its budget in the shift mode is 2500 ps. The BIST
start register is clocked late, so its pin is reached 496.2 ps after the
top's mean register arrival, beyond the partition's input delay, with 262.2 ps
of slack. In the functional and BIST modes ``rst_n`` of the partition reaches
only the asynchronous pins of its reset synchronizer and is bounded to one
period.

8 Power
=======

8.1 Domains and clamps
----------------------

PD_TOP (VDD, VSS) holds every cell of ``prach_top``, including the clamps,
the isolation register and the pass-through stages. PD_PRACH (VDD_PRACH,
VSS) holds the eight partitions. Each partition has 46 output bits (profile
data and tags, BIST done and fail, four scan outputs), so the top holds 368
clamp gates. Their enable is 1 while the partitions are on and is forced to
1 by ``test_mode``, which lets the partition scan chains through. Partition
inputs come from always-on registers and need no clamp.

The net from a partition output to its clamp may carry no buffer, since an
always-on buffer there would float while VDD_PRACH is off, so each clamp
stands within 60 um of its partition pin. On the routed top no clamp within
143 um of its pin exceeded the 320 ps slew limit, and one at 272 um reached
761 ps. The clamp enable and the clamp's output net are buffered like any
other net. Both
supplies are 0.70 V at TT, so no level shifter is needed. The UPF summary is
in the integration notes.

8.2 Power estimate
------------------

The peak draw is the testbench's sustained run. The plan counts about 26 mW
a partition, of which the macros take 16 mW (3 mW for each
``fakeram_256x128`` and 2 mW for each two-port macro, all active), and about
15 mW for the top. ``signoff`` measures power at TT with the workload's
activity (section 9.8).

The third broadcast stage adds 686 flops to the top (section 2.1). Their
power is estimated with OpenSTA at TT on the synthesized top, with the clock
at 941 ps, the beat copies toggling 0.084 times a cycle and the occasion and
configuration copies still. The workload brings a beat every 5.9 cycles, and
half the bits of a copy change with each beat. The estimate is given in the
next table.

====================================================  ==========
Item                                                  Power (mW)
====================================================  ==========
766 copy flops of stages 2 and 3, 1.35 uW each        1.03
686 flops added by the change                         0.93
their clock pins, 0.49 fF each                        0.18
added to the top's estimate                           1.11
====================================================  ==========

The clock tree's buffers and wire for the added sinks are not counted. The
broadcast's data wire is not counted again, because each bit still runs
once along the spine. The top is therefore estimated at about 16 mW. The
first sign-off run on the routed top before the change recorded 22.0 mW at
TT without the partitions (``runs/signoff.csv``), and the static IR estimate
of section 8.4 still shares 15 mW over the top's cells.

8.3 Power grid and bumps
------------------------

The top grid has M8 horizontal and M9 vertical straps of 2.0 um with 1.0 um
spacing, one strap every 3 um with the nets alternating, near the widest the
rules allow, because M8 and M9 count 0.4 ohm a square. Straps over a
partition carry VDD_PRACH and VSS and straps over the spine carry VDD and
VSS. M7 straps of 0.544 um at a 2.16 um pitch over each partition reach the
partition's M6 supply pins, with V6 and V7 cuts at 0.08 um pitch. The spine
has its own M1 to M7 grid on VDD. In each column channel the spine's VDD
straps on M9 give way to VDD_PRACH straps that join the two partition rows,
and every VSS track is bridged across the spine, so each net is one piece.

Bumps lie on a 50 um grid centred on the die's middle column and on the
spine's centre line. The spine row alternates VDD and VSS. The four rows over
the partitions alternate VDD_PRACH and VSS, about three bumps of each net over
every partition. Each bump feeds its net's M9 straps at nine or
more points under its 16 um footprint. The bump map is in the integration notes.

8.4 IR-drop budget
------------------

The limit is 19 mV at 1.25 times peak power on each net, which is 15.2 mV at
the workload's power. The drops of the two levels add, so the limit is
shared between them, expressed against the 0.70 V of the TT corner at which
``signoff`` measures power. The split is given in the next table.

============================================  ===============  ===================
Level                                         Share at 1.0x    ``ir_drop_pct``
============================================  ===============  ===================
partition, M6 pins to cells                   2.10 mV          0.30
top, bumps to partition pins and top cells    13.09 mV         1.87
sum                                           15.19 mV         2.17
============================================  ===============  ===================

At 1.25 times the power the sum is 18.99 mV, within 19 mV.

A static estimate on the floorplan grid (``scripts/ir_estimate.tcl``) loads
each partition with 26 mW at its pins and shares 15 mW over the top's cells.
On the current outline (167.346 x 112.32 um partitions, 65 bumps) it gave
the results of the next table against the top's 13.09 mV.

=========  ==========  ===================  ==================
Net        Power (mW)  Worst at 1.0x (mV)   At 1.25x (mV)
=========  ==========  ===================  ==================
VDD        15.0        9.49                 11.86
VDD_PRACH  208.0       5.19                 6.49
VSS        223.0       5.34                 6.67
=========  ==========  ===================  ==================

9 Test and verification
=======================

9.1 Reference model
-------------------

``model/prach_model.py`` is the bit-exact model of section 3, in Python with
the standard library only. ``model/check_model.py`` checks it against an
exact inverse DFT (within 4 LSB at every width), checks the generated ROM
tables and the Zadoff-Chu recursion, and finds planted preambles at the right
window and lag. Each of its five planted faults (``--inject``) makes it
fail. ``model/gen_cases.py`` writes the vectors in
``tests/cases`` (tones, configuration records, expected report beats and
register values) for the IDFT_WIDTH set in ``prach_corr``.

9.2 Testbench
-------------

``tb/prach_tb.sv`` is the self-checking testbench of ``prach_top``. It drives
``clk`` at 941 ps and ``axil_clk`` at 1882 ps from one process with rising
edges aligned, checks every report beat (64 bits and TLAST) in order, checks
the pass-through bus in every cycle, and prints ``BENCH PASS`` only when it
has made checks and found no error. In every run it also checks that the
handshake outputs (AWREADY, WREADY, ARREADY, BVALID, RVALID,
``s_tone_tready`` and ``m_rpt_tvalid``) change only in the time step of a
rising edge of their own clock. The AXI4-Lite outputs are exempt while
``axil_rst_n`` is asserted, and all of them while ``test_mode`` is 1. Its runs are selected with ``+test=`` as
listed in the next table.

====================  ===========================================================
Run                   Checks
====================  ===========================================================
``workload``          Four back-to-back four-root occasions in all eight
                      partitions, tones and pass-through at full rate, context
                      changing every occasion. Prints ``FIGURE occasion_cycles``,
                      the largest interval between summary beats (limit 13,312).
``shift_change``      The last root's combine uses its own shift.
``enable_change``     Enables changing per occasion, DISABLED_BEATS, noise over
                      enabled streams only.
``last_stream``       Last beat of an occasion on TUSER = 4p.
``framing``           Missing, early and extra TLAST, error bits, zero fill.
``single_stream``     One stream enabled, a record without COMMIT, peak ties.
``multi_window``      Several windows of two roots at planted lags.
``backpressure``      ``m_rpt_tready`` low for two occasions, drops, withheld
                      occasion, summaries in order.
``registers``         Reset values, unmapped and read-only addresses, byte
                      strobes, channel order, COMMIT, clears, BIST refusal.
                      AXI4-Lite readies at each reset's release, and low
                      while the reset is held with ``test_mode`` at 1.
``bist``              BIST on an idle block, refused during an occasion and
                      with tones received, then eight runs with memory faults
                      and a clean run.
``commit``            Staged writes across ``occ_start``, COMMIT swept across it.
``reset_core``        Core reset in mid-traffic, write in flight, access in the
                      first cycle after the reset. The tone source continues
                      the torn occasion, interleaved and stream after stream.
``reset_axil``        AXI4-Lite reset in mid-traffic, core keeps running.
``reset_min``         Each reset and both at minimum length from random states
                      and in each cycle of a request crossing into clk.
``power``             Isolation and power-good loss in mid-occasion, aborted
                      summaries, orderly power-down, occasion after power-up.
``threshold_edge``    Three-root occasions, each threshold equal to a window
                      peak or one below it.
``interleave``        Streams skewed by one occasion, port stalls, no deadlock.
``threshold``         Noise sum formed by the bench, factors that put the
                      threshold at a window peak, one new factor an occasion.
``join_ahead``        Stream 1 sends its occasion 0 and the start of occasion 1
                      while disabled, is enabled while stream 0 sends its
                      occasion 0 and then runs one occasion ahead. Occasions 0
                      and 1 must report stream 0 alone, each later occasion n
                      stream 0's and stream 1's occasion n (model case
                      ``join_ahead``).
``reset_async``       ``rst_n`` alone at eight offsets between clock edges, 3 ps
                      to 1.88 ns after an ``axil_clk`` edge, with a read and a
                      write in flight, tones sent and report beats waiting.
                      One response for each request whose handshakes the
                      master saw at the edge, none for another. The first
                      occasion after each reset is exact.
====================  ===========================================================

``signoff`` runs them as 12 simulations, listed in the next table. A
simulation with several runs starts each from both resets.

===  ==========================================================
Sim  ``+test=``
===  ==========================================================
1    ``workload``
2    ``registers,reset_axil``
3    ``shift_change,enable_change,single_stream``
4    ``framing,last_stream,multi_window``
5    ``backpressure,threshold_edge``
6    ``bist``
7    ``commit,power``
8    ``reset_core``
9    ``reset_min`` with ``+seed=7``
10   ``interleave,threshold``
11   ``join_ahead``
12   ``reset_async``
===  ==========================================================

The ``workload`` run gives the activity for power and the throughput figure
at both levels.

``tb/prach_corr_tb.sv`` drives ``prach_corr`` alone at its pins, since the
top reads ``prof_last``, ``prof_root`` and ``prof_parity`` only with
``prof_first``. It checks in every cycle that ``prof_valid`` is high exactly
for the 256 lags of each root from cycle T + 3,365 + 3,328 r, that
``prof_first`` marks lag 0, that ``prof_root``, ``prof_parity`` and
``prof_last`` hold the root slot, the occasion parity and the last-root flag
over all 256 lags, and that ``prof_data`` is 0 outside them. Profiles of
equal tones, root and shift must be equal whatever the buffer, parity, root
slot, beat order or way a stream ends, and a disabled stream must read as
zero. Its runs ``framing`` (seeds 1 and 2), ``reset`` and ``bist`` are an
extra bench of the partition's sign-off. A fifth run, ``bist_restart``,
restarts BIST inside each of the macros 1 to 6 and fails on the RTL: the
restarted run ends with ``mbist_fail`` at 1 on fault-free memories (design
review RR-03). It is not among the sign-off runs, since a failing run stops
the mutant check.

9.3 Sign-off checks
-------------------

``signoff`` is configured in ``signoff/`` for the partition and the top. It
runs the testbench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, setup and hold in every mode at SS and FF with
extracted parasitics and 5% OCV, port budgets and skew at port registers,
slew, capacitance and fanout, placement, routing, antennas, the power grid,
static IR and DRC and LVS. The project adds its own scripts for what the
command does not measure, in ``flow/checks.mk``. ``make xcheck`` is a short
four-state simulation (Icarus) in which no control output may be unknown
after both resets at minimum length. ``make scan-shift-corr`` and ``make
scan-shift-top`` shift patterns through every chain of a placed database at
5 ns. ``make check-upf`` checks the power intent against the synthesized top.
``make flat-timing`` times the routed top with all eight partitions' final
netlists and SPEF, flat, in every mode at SS and FF (run record *Flat timing
of the routed top*). ``make broadcast-copies-top`` counts the half and column
copies of the tone broadcast in the top's synthesized netlist
(``COPIES_NETLIST``) by name against the arrays that ``top_tone_fanout``
declares, and fails when any copy bit has no flop of its own. ``make
mutant-proofs`` proves, each on its own module and beside a variant that
must fail, the mutant survivors that no input sequence shows
(``scripts/mutant_proofs``).

9.4 Scan
--------

The registers of each chain share one supply domain and one clock. Each
partition has four
chains, and the top has two chains of ``clk`` registers and one of
``axil_clk`` registers. ``flow/common/scan_replace.tcl`` swaps every
``DFFHQNx`` for its ``SDFHx`` twin after the floorplan, leaving the
synchronizers out, and ``flow/common/scan_stitch.tcl`` stitches the chains by
location after global placement and writes their order for the shift
simulation. ``prach_top`` brings the four partition chains to the pins
``scan_in[6:3]`` and ``scan_out[6:3]``. Chain i runs in the RTL from
``scan_in[3 + i]`` through ``u_corr0``, ``u_corr1``, ``u_corr2``,
``u_corr3``, ``u_corr7``, ``u_corr6``, ``u_corr5`` and ``u_corr4`` to
``scan_out[3 + i]``, through a clamp at every partition output. The top's own
chains use ``scan_in[2:0]`` and ``scan_out[2:0]``. The scan shift simulation
runs at 5 ns through every chain of both levels in Verilator, with the cells
rebuilt from their Liberty functions. At the top the final partition netlist
stands under each of the eight instances, so the four partition chains are
flushed end to end. Verilator has two states, so an open link reads 0 and
shows as mismatches of the random streams, not as an unknown value.

9.5 Memory BIST
---------------

BIST is started over AXI4-Lite and runs March C- over the seven macros of
every partition at once, in about 10,900 cycles. The ``bist`` run checks it on
RTL. In sign-off's simulations the memories are black boxes (port stubs in
``rtl/macros``) with the bench models of ``tb/models``, which take one fault a
partition from the bench package ``tb/prach_tb_memory.sv``. After two clean
runs the ``bist`` run starts eight more. In run r, partition p holds a fault
in its macro (p + r) mod 8 in the controller's order, or none where that is
7, so every macro of every partition fails alone once and one partition
passes in each run. The faults are stuck-at bits and coupling faults that
only the descending March C- elements find. Each run must end with
STATUS[7:0] = 0xE0 and BIST_RESULT = 0x0000FF00 plus the failing
partitions' bits, and a last clean run with 0xA0 and 0x0000FF00.
``make bist-final-sim`` repeats the start on the final netlists of both
levels, with the memories as ``rtl/models``. A start while the partitions are
isolated must get SLVERR. After power-up the start must get OKAY, BIST_BUSY
must read 1 at least once, and the run ends with STATUS[7:0] = 0xA0 and
BIST_RESULT = 0x0000FF00. On the routed top with the final partitions it
passed, and it failed with a stuck read bit in a copy of the
two-port 64 x 64 model (run record *Power cycle and BIST on the netlists*).

9.6 Power cycle
---------------

``make power-cycle-sim`` runs the power cycle on the final netlists: the
top's netlist with all eight partitions as the partition's final netlist and
the memories as ``rtl/models``. The switched rail is modelled by the bench.
While it is off, every output of every partition instance is forced unknown,
and every register and memory word of the partitions is made unknown through
the cell's notifier, so that no state survives. When the rail comes back
every partition register takes a random known value, as silicon registers
do, and memory words stay unknown. The steps and their expected results are given in the
next table, for the case ``shift_change``.

==================================  =============================================
Step                                Expected
==================================  =============================================
occasion 0 started, occasion 1's    none
tones half received
CONTROL = 0, POWER_CONTROL = 0x3,   STATUS = 0x87, then the rail is off and
STATUS polled to SAFE_OFF           ``prach_pwr_good`` falls
rail off, 200 cycles                STATUS = 0x07, aborted summary of
                                    occasion 0 with bit 39 and generation 1
rail on, power-good, POWER_CONTROL  STATUS = 0x87, then 0x80 no earlier than 40
= 0                                 cycles after the write
occasion 1 started, occasion 2's    none
tones partly received
``prach_pwr_good`` falls            partition reset and clamps 3 cycles later,
                                    then the rail is off
rail off, 200 cycles                STATUS = 0x0F, POWER_CONTROL[0] = 1,
                                    RUN = 0, aborted summary with bits 39 and 38
rail on, power-good,                STATUS = 0x8F, then 0x87, then 0x80
POWER_STATUS_CLEAR = 0x8,
POWER_CONTROL = 0
torn tones drained, one occasion    report beats equal to the reference model's
                                    group 2, renumbered to occasion 2 and
                                    generation 5
==================================  =============================================

In every cycle ``pt_out_data`` and ``pt_out_valid`` must equal the inputs of
two cycles before, and every control output must be known. While the rail is
off every top output must be known, ``s_tone_tready`` must be 0 and every
partition output must be unknown at its clamp. After each power-up every
functional partition output must be known once the clamps open.

The simulator is Icarus Verilog, four-state, with the kit's cell models
reduced to their function sections. The run takes about 8,000 ``clk``
cycles, and the full netlist (372,143 cells with the routed top) simulates
at 3.2 to 3.5 cycles a second on one core. The plusargument
``+rail_off_early`` turns the rail off before isolation, against the order
of the integration notes, and must make the run fail.

Every register model starts at a random known value at time 0, and the
partitions' registers take new ones at each power-up of VDD_PRACH, from the
seed ``NETSIM_SEED`` (``+power_up_seed``, default 1). A register left unknown
would make the table logic of ``u_zc_gen`` unknown in four-state simulation
although every two-state start gives the model's result (LR-03 in the
design review document).

On the routed top with the final partitions the power cycle passed with seed
1: both power-downs gave the expected STATUS sequence and aborted summaries,
and the occasion after the second power-up gave the model's four report
beats. With a stuck read bit in a copy of the two-port 64 x 64 model the
same run failed on three of the four beats.

9.7 Static IR
-------------

``signoff`` measures static IR on every net at each level, with the bump
feed points as sources at the top, against the limits of section 8.4. The
floorplan estimate of section 8.4 comes first.

9.8 Routed partition
--------------------

The partition is signed off. ``signoff run`` on the layout of commit fb13838
ended in SIGNOFF PASS with 28 checks, and its figures stand in
``runs/signoff.csv``. The main ones are given in the next table, from the run
record *prach_corr sign-off*.

=================================  ======================
Figure                             Result
=================================  ======================
setup slack at SS                  +15.6 ps
hold slack at FF                   +7.9 ps
clock skew                         26.9 ps
static IR                          0.216%
cells placed, cell area            42,139, 5,570.9 um2
utilization                        53.9%
power at TT, macros counted twice  74.4 mW
=================================  ======================

The power figure counts the macros both by their Liberty power and by the
configured macro figures, 51.3 mW in all, so it is not comparable with the
estimate of section 8.2. The run's clock insertion delays at each corner are
given in the integration notes, section 1.2.

10 RTL freeze
=============

The RTL was frozen at commit a0e5f0c. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, and is entered in
the design review document with that reason. The signed-off partition layout
was built from the RTL before afb405b, and sign-off's equivalence check holds
it to the current RTL. The routed top and the figures of section 9 were made
before fbb5201. The third broadcast stage has been placed and globally
routed in two trials and in the top's build of record, whose detailed route
has not converged (run record *prach_top with the three-stage tone
broadcast*), so no routed top holds it yet.

The changes made since are listed in the next table. Each names its
reason and its entry in the design review document.

=======  ================================================  ========
Commit   Change and reason                                 Entry
=======  ================================================  ========
afb405b  Assertions of ``prach_corr``, ``corr_accum``,     LR-05
         ``corr_ctrl`` and ``corr_idft`` armed by the
         first reset, and the register files' collision
         checks moved into the accumulator and IDFT
         units, because every gate simulation of the top
         failed at time 0 on an assertion that judged the
         random start. The logic is unchanged.
89a2972  Each assertion section, arming register           LR-06
         included, kept out of synthesis, because the
         arming registers renumbered the synthesized
         partition netlist and so moved its placement.
         The logic is unchanged.
26416a6  The table include split by module and the         RR-01,
         twiddle ROMs reduced to the 127 entries that the  RR-02
         IDFT stages address, because each module carried
         functions it never calls and 129 entries of each
         ROM were unreachable.
fbb5201  A third stage of the tone broadcast (sections     LR-07
         5.2 and 6.2), because flat timing of the routed
         top missed setup by 52.2 ps at SS from the
         second stage over the spine to the partitions'
         port registers. Synthesis had merged the two
         half copies of the second stage, so the blocks
         of copies carry the keep attribute. The
         partition's inputs keep their timing relative to
         ``occ_start``.
=======  ================================================  ========

The outlines that the 53% utilization of section 6.1 gives are listed in the
next table.

=========  ==================  ==========================================
Level      Outline (um)        Basis
=========  ==================  ==========================================
partition  167.346 x 112.32    core 165.186 x 110.16 at 53.0%, section 6.1
top        715.122 x 270.0     eight partitions, spine and channels, 6.2
=========  ==================  ==========================================

Line and branch coverage of the RTL is measured by ``signoff run --only
coverage`` in every CI run, against the sign-off bar of 90% of lines and 90%
of branches.
