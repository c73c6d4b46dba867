==============================
Ulexite-PRACH interface
==============================

.. ----------------------------------------------------------------------------
.. interface.rst  ports, registers, stream formats and their rules
.. ----------------------------------------------------------------------------

1 Overview
==========

``prach_top`` takes frequency-domain tones for 32 receive streams on a 64-bit
AXI4-Stream slave, sends window and summary reports on a 64-bit AXI4-Stream
master, is configured over a 32-bit AXI4-Lite slave and passes another
block's 256-bit sample bus through two register stages. This document gives
what is seen at the ports and registers of ``prach_top`` and of the
partition ``prach_corr``. The arithmetic is in the *Ulexite-PRACH
specification*, section 3.

Every input port drives a register near its pin, and every output comes from
a register, through at most one gate that forces a ready or valid low from a
synchronized reset, which is itself a register. In the functional and BIST
modes every output therefore changes only just after an edge of its clock,
whenever a reset pin changes, and the block and its partner see each
transfer alike. No port accepts a transfer while the logic behind it is in
reset or isolated.

2 Top ports
===========

The ports of ``prach_top`` are listed in the next table. The budget is the
outside delay (maximum, minimum 0 ps) in the functional, capture and BIST
modes, against the clock named. In scan shift every port has 2500 ps at
5 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 9 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 941 ps
   * - ``axil_clk``
     - in
     - 1
     -
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - 941 to sync
     - Core reset, active low, asynchronous, synchronized inside
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - 1882 to sync
     - AXI4-Lite reset, active low, asynchronous, synchronized inside
   * - ``prach_pwr_good``
     - in
     - 1
     - async
     - 941 to sync
     - VDD_PRACH regulator output good, synchronized inside
   * - ``s_tone_tdata``
     - in
     - 64
     - clk
     - 470
     - Two tones (section 3.1)
   * - ``s_tone_tuser``
     - in
     - 5
     - clk
     - 470
     - Stream ID 0 to 31
   * - ``s_tone_tlast``
     - in
     - 1
     - clk
     - 470
     - Last beat of the stream's occasion
   * - ``s_tone_tvalid``
     - in
     - 1
     - clk
     - 470
     - Beat valid
   * - ``s_tone_tready``
     - out
     - 1
     - clk
     - 470
     - Beat accepted when high with TVALID
   * - ``m_rpt_tdata``
     - out
     - 64
     - clk
     - 376
     - Report beat (section 4)
   * - ``m_rpt_tlast``
     - out
     - 1
     - clk
     - 376
     - High on the summary beat only
   * - ``m_rpt_tvalid``
     - out
     - 1
     - clk
     - 376
     - Report beat valid
   * - ``m_rpt_tready``
     - in
     - 1
     - clk
     - 376
     - Report beat taken
   * - ``pt_in_data``
     - in
     - 256
     - clk
     - 423
     - Pass-through bus from the west, no reset
   * - ``pt_in_valid``
     - in
     - 1
     - clk
     - 423
     - Pass-through valid
   * - ``pt_out_data``
     - out
     - 256
     - clk
     - 423
     - ``pt_in_data`` delayed by exactly two ``clk`` cycles, to the east
   * - ``pt_out_valid``
     - out
     - 1
     - clk
     - 423
     - ``pt_in_valid`` delayed by exactly two cycles
   * - ``s_axil_awaddr``
     - in
     - 12
     - axil_clk
     - 941
     - Write byte address, bits [1:0] ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - axil_clk
     - 941
     - Write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - axil_clk
     - 941
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - axil_clk
     - 941
     - Byte strobes (section 5.2)
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - axil_clk
     - 941
     - Write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - axil_clk
     - 941
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - axil_clk
     - 941
     - Write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - axil_clk
     - 941
     - Read byte address, bits [1:0] ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - axil_clk
     - 941
     - Read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - axil_clk
     - 941
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - axil_clk
     - 941
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - axil_clk
     - 941
     - Read data handshake
   * - ``scan_en``
     - in
     - 1
     - clk
     - 470
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - clk
     - 470
     - Static, 1 in scan modes, where it bypasses every synchronizer and
       opens the clamps
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2
     - clk
     - 470
     - Chains of ``clk`` registers
   * - ``scan_in[2]``, ``scan_out[2]``
     - in, out
     - 1
     - axil_clk
     - 470
     - Chain of ``axil_clk`` registers
   * - ``scan_in[6:3]``, ``scan_out[6:3]``
     - in, out
     - 4
     - clk
     - 470
     - Partition chains 0 to 3, through all eight partitions

The AXI4-Lite interface has no AWPROT or ARPROT. The resets and
``prach_pwr_good`` have no outside budget. In every mode each path from them
is bounded to one period of its clock from the pin (941 ps, or 1882 ps for
``axil_rst_n``) and has no hold check, because in the functional and BIST
modes each reaches only the data pin of its synchronizer's first stage and in
the test modes the tester changes them only while the clocks are stopped.

In the RTL ``scan_out[2:0]`` are tied low and the flow stitches the top's
three chains. Partition chain i is wired in the RTL from
``scan_in[3 + i]`` through ``u_corr0``, ``u_corr1``, ``u_corr2``,
``u_corr3``, ``u_corr7``, ``u_corr6``, ``u_corr5`` and ``u_corr4`` to
``scan_out[3 + i]``. Every hop leaves its partition through a clamp, which
``test_mode`` opens, and ``scan_out[6:3]`` come straight from the last clamp
with no top register, so in functional mode they follow the last scan
register of ``u_corr4`` while the clamps are open.

The outputs take the values of the next table while a reset is asserted.
Edges are those of the output's clock, counted from the fall of the reset
pin. The synchronized reset asserts at the second edge, one edge later when
the pin falls within the setup and hold window of an edge (section 6.2).
"From the second edge" means that a gate forces the output just after that
edge, so a transfer at the second edge still takes place. "From the third
edge" means that the output's register is reset at that edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Output
     - Core reset (``rst_n``)
     - AXI4-Lite reset (``axil_rst_n``)
   * - ``s_tone_tready``
     - 0 from the second edge, and 0 after the reset until the partitions are
       on and RUN is written 1
     - unchanged
   * - ``m_rpt_tvalid``
     - 0 from the second edge
     - unchanged
   * - ``m_rpt_tlast``
     - 0 from the third edge
     - unchanged
   * - ``m_rpt_tdata``
     - not reset, carries no beat
     - unchanged
   * - ``pt_out_data``, ``pt_out_valid``
     - not reset, keep following the inputs two cycles later
     - the same
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - 0 from the second edge, until two ``axil_clk`` edges after ``rst_n``
       rises
     - 0 from the second edge, until two ``axil_clk`` edges after
       ``axil_rst_n`` rises
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - unchanged, a pending response completes (section 6.1)
     - 0 from the second edge
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - unchanged
     - OKAY (00) from the third edge
   * - ``s_axil_rdata``
     - unchanged
     - not reset
   * - ``scan_out[6:3]``
     - 0 from the third edge, because the clamps close (``test_mode`` at 0)
     - unchanged
   * - ``scan_out[2:0]``
     - the last register of each top chain
     - the same

``pt_out_data`` and ``pt_out_valid`` have no reset at all, so after VDD
comes up they are unknown until two ``clk`` edges have passed known inputs.

3 Tone stream
=============

3.1 Beat format
---------------

A beat carries two consecutive tones of one stream, as the next table shows.
Beat b (0 to 69) of a stream's occasion holds tones 2b and 2b+1.

==================  ==========================================
Bits                Content
==================  ==========================================
[15:0]              tone 2b, I, signed
[31:16]             tone 2b, Q, signed
[47:32]             tone 2b+1, I, signed
[63:48]             tone 2b+1, Q, signed
``s_tone_tuser``    stream s (partition s / 4, local stream
                    s mod 4)
==================  ==========================================

Tone 139 (the upper half of beat 69) is set to zero before any use, so its
value is free.

3.2 Occasions and framing
-------------------------

Each stream sends 70 beats an occasion, with TLAST on the 70th. A stream's
occasion ends at its 70th beat or at the first beat with TLAST, whichever
comes first, and its next beat begins its next occasion. Beats of different
streams may interleave in any order, beat by beat.

The source sends every occasion of every stream in order from power-up,
disabled streams included, and begins a stream's occasion n + 2 only after
every stream that it sends has ended its occasion n. A stream that the
source stops sending, or never sends, must stay disabled until both resets
are asserted together. The top numbers the occasions of each stream from
the power-up and stores an occasion of one stream only beside the same
occasion of the others. The framing cases are given in the next table.

=======================  ======================================================
Case                     Outcome
=======================  ======================================================
TLAST on the 70th beat   Correct occasion.
TLAST missing            The occasion ends at the 70th beat, with a framing
                         error.
TLAST on beat b < 69     The occasion ends at beat b with a framing error. The
(early)                  stream's later tones are zero. An early end on an even
                         beat writes its group with the upper two tones at
                         zero.
Extra TLAST              Each TLAST ends an occasion. TLAST on beat 30 and again
                         39 beats later gives two short occasions, each with a
                         framing error.
Disabled stream          Beats accepted, dropped and counted in DISABLED_BEATS.
                         Their framing is tracked the same way but never flagged.
=======================  ======================================================

A framing error sets the stream's bit in the summary beat of the occasion
the beat belongs to (bits [31:0] and bit [37]) and the stream's sticky bit
in FRAMING_ERROR.

3.3 Stream enables
------------------

The committed STREAM_ENABLE is latched for a tone buffer at the beat that
opens it, the first beat of an occasion that no buffer holds, of a stream
that the committed set enables. A stream that has already begun or passed
that occasion is left out of the latched set. An occasion is begun at the
edge that takes its first beat, so a first beat that is still held at a core
reset or an isolation begins nothing and is not counted for the drain
(section 6.3). The latched enables decide which streams' beats are stored in
that buffer, when the buffer is complete, which tones enter its noise sum
and the partitions' ``cfg_stream_enable``. Because the occasions of disabled
streams are counted as well, a stream that becomes enabled joins at its next
occasion that no buffer holds yet, beside the same occasion of every other
enabled stream.

3.4 Buffers and flow control
----------------------------

A stream's occasion is written into the open tone buffer that holds the same
occasion. The first beat of a new occasion of an enabled stream opens the
next buffer in turn. If that stream is one occasion ahead of another enabled
stream that has still to begin the older occasion, it opens the second
buffer instead and keeps the first for the older occasion, which is issued
first. The kept buffer is given up, and the issue passes it, once no enabled
stream has still to begin its occasion. A stream that begins an occasion
already opened without it, or already passed, drops it.
``s_tone_tready`` is a register with a one-beat skid register behind the
port, and it stalls the whole bus. It is low while any of these holds:

- the core reset is asserted (low from the second ``clk`` edge after the
  pin falls, section 2),
- the RUN request is 0 or the partitions are not on,
- a BIST start is in progress or BIST is running,
- the skid register is full, because the held beat is stalled.

The first beat of each stream's occasion takes two cycles instead of one
while its buffer is chosen, so TREADY can drop for a cycle at each stream's
occasion boundary (32 cycles in an occasion of 2,240 beats). The first beat
of an occasion that a stream discards (section 6.3) takes one cycle, since it
chooses no buffer. A first beat held while the port closes takes its extra
cycle again when the port reopens. The held beat stays stalled while it is
the first beat of a new occasion of an enabled stream and the buffer that it
opens is complete or still in use (both buffers, when it keeps the first for
an older occasion). Such a beat is decided again every second cycle, so it
is taken one or two cycles after the first cycle in which its buffer is
free. A buffer is freed at the end of its occasion's last readout slot, so
such a stall lasts at most one occasion length. A stream may therefore run
one occasion ahead of the slowest enabled stream, and the rule of section
3.2 keeps every stream within that distance.

3.5 Occasion start
------------------

The top starts an occasion in all eight partitions at once when RUN is 1,
the tone port is open, the next buffer is complete and its last beat has
been written, the previous occasion ends in that cycle or has ended, and
fewer than two summary beats are pending. OCCASION_COUNT counts the starts.
The occasion takes the committed roots, shifts, windows, thresholds and
generation at that cycle. An occasion of R roots takes R x 3328 cycles, and
back-to-back occasions start at that interval.

4 Report stream
===============

4.1 Beat formats
----------------

A window report is sent for every window whose peak exceeds its root's
threshold. Its format is given in the next table.

=========  ===========================================================
Bits       Window beat
=========  ===========================================================
[63]       0
[62:56]    occasion number (occasion starts since the core reset,
           counted from 0, modulo 128)
[55:54]    root slot 0 to 3
[53:48]    window index
[47:40]    lag of the peak, 0 to 255
[39:37]    0
[36:0]     peak value S, the sum of the eight combined profiles
=========  ===========================================================

Every occasion ends with one summary beat, whose format is given in the next
table.

=========  ===========================================================
Bits       Summary beat
=========  ===========================================================
[63]       1
[62:56]    occasion number
[55:48]    configuration generation of the occasion (GENERATION)
[47:40]    window reports of this occasion dropped, saturating at 255
[39]       aborted by isolation, for any cause
[38]       aborted by loss of power-good
[37]       any framing error in this occasion
[36:32]    0
[31:0]     framing error of each stream in this occasion
=========  ===========================================================

4.2 Order and backpressure
--------------------------

The beats of one occasion form a packet: the window reports of root 0 in
window order, then those of roots 1 to 3, then the summary beat with TLAST.
Packets follow the order of the occasion starts and never interleave. TVALID
stays high and TDATA stable until the beat is taken. While TVALID is low,
``m_rpt_tdata`` may change and carries no beat. ``m_rpt_tlast`` is 0 from
reset and changes only with a beat.

The report FIFO holds 16 beats, counting the one presented on
``m_rpt_tdata``. A window report is stored only while at most 12 entries are
in use, so at least three stay free after it. Otherwise it is dropped and
counted in the summary beat and in DROP_COUNT. A summary beat is always
stored. An occasion is not started while two summary beats are pending, that
is while two started occasions have not had their summary beat taken, so a
low ``m_rpt_tready`` holds the buffers in use and then stalls the tone port.
No report other than a dropped window report is lost.

4.3 Aborted and torn packets
----------------------------

When the partitions are isolated, for any reason, every occasion that has
started and has no summary yet gets a summary beat with bit [39] set, in
start order, with bit [38] also set when power-good was lost. Window reports
already in the FIFO are sent first. A core reset empties the FIFO and forces
TVALID low from the second ``clk`` edge after the pin falls (section 2), so a
packet can be torn. The occasion number
in every beat lets the receiver see it. No summary is sent for an occasion
started before a core reset. The occasion number restarts at 0 after a core
reset, so a packet torn in an occasion whose number is 0 is followed by
beats of the same number. The receiver can then tell the two packets apart
only by the reset itself.

5 Registers
===========

5.1 Register map
----------------

The registers are 32 bits wide at word addresses. Every field is listed in
the next table with its access and its reset value. Access RW means read and
write, RO read only, WO write only (reads return 0 with OKAY) and W1C write
1 to clear. The staged registers (RW staged) are in the AXI4-Lite domain and
are reset by ``axil_rst_n``. ID is a constant. Every other register is in
the core domain and is reset by ``rst_n``. Unused bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 15 7 15 8 11 36

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Behaviour
   * - 0x000
     - ID
     - [31:0]
     - ID
     - RO
     - 0x50524143
     - Constant
   * - 0x004
     - CONTROL
     - [0]
     - RUN
     - RW
     - 0
     - Reads the RUN request as written. Writing 1 is refused with SLVERR
       while the partitions are not on or BIST is running. Cleared by the
       core reset and by isolation. While it is 1 the tone port is open.
       Occasions start only while it is 1 and no stream is draining
       (section 6.3).
   * - 0x008
     - STATUS
     - [0]
     - SAFE_OFF
     - RO
     - 1
     - ISOLATED and PARTITION_RESET both 1. VDD_PRACH may be turned off
       only while it is 1.
   * -
     -
     - [1]
     - ISOLATED
     - RO
     - 1
     - The clamps are closed. 0 only after the power-up sequence has ended.
   * -
     -
     - [2]
     - PARTITION_RESET
     - RO
     - 1
     - The partitions' reset is asserted.
   * -
     -
     - [3]
     - POWER_ERROR
     - RO
     - 0
     - Sticky. Set when ``prach_pwr_good`` falls while SAFE_OFF is 0.
       Cleared by POWER_STATUS_CLEAR and by the core reset.
   * -
     -
     - [4]
     - BIST_BUSY
     - RO
     - 0
     - From an accepted START until every partition reports done, or until
       isolation.
   * -
     -
     - [5]
     - BIST_DONE
     - RO
     - 0
     - All eight partitions done in the last BIST run. Cleared by the next
       accepted START.
   * -
     -
     - [6]
     - BIST_FAIL
     - RO
     - 0
     - A done partition failed in the last BIST run.
   * -
     -
     - [7]
     - POWER_GOOD
     - RO
     - pin
     - ``prach_pwr_good`` after its two-flop synchronizer, which has no
       reset.
   * - 0x00C
     - POWER_CONTROL
     - [0]
     - ISOLATE
     - RW
     - 1
     - Either bit at 1 isolates the partitions and holds them in reset
       (section 7). Both bits 0, with power good, start the power-up
       sequence. ISOLATE is also set by hardware when power-good is lost
       while SAFE_OFF is 0. Acts only when WSTRB[0] is 1.
   * -
     -
     - [1]
     - PARTITION_RESET
     - RW
     - 1
     - As ISOLATE.
   * - 0x010
     - BIST_CONTROL
     - [0]
     - START
     - WO
     - none
     - Writing 1 starts BIST (section 8). Writing 0 has no effect.
   * - 0x014
     - BIST_RESULT
     - [7:0]
     - FAIL
     - RO
     - 0x00
     - Partition p failed at bit p. Cleared by an accepted START.
   * -
     -
     - [15:8]
     - DONE
     - RO
     - 0x00
     - Partition p done at bit 8 + p. Cleared by an accepted START.
   * - 0x018
     - COMMIT
     - [31:0]
     -
     - WO
     - none
     - Any write loads the committed set from all staged registers at one
       ``clk`` edge and increments GENERATION. Data and strobes are ignored.
   * - 0x01C
     - GENERATION
     - [7:0]
     - GENERATION
     - RO
     - 0x00
     - COMMIT count, modulo 256.
   * - 0x020
     - ROOT_COUNT
     - [1:0]
     - ROOT_COUNT
     - RW staged
     - 0
     - Roots - 1. Acts only when WSTRB[0] is 1.
   * - 0x024
     - ROOT_INDEX
     - [8r+7:8r]
     - ROOT_INDEX_r
     - RW staged
     - 0x04030201
     - Root u of slot r, 1 to 138. A value of 139 or more is taken modulo
       139.
   * - 0x028
     - ROOT_SHIFT
     - [8r+7:8r]
     - ROOT_SHIFT_r
     - RW staged
     - 0x00000000
     - Shift d_u of slot r.
   * - 0x02C
     - STREAM_ENABLE
     - [31:0]
     - STREAM_ENABLE
     - RW staged
     - 0x00000000
     - Stream s enabled at bit s (section 3.3).
   * - 0x030
     - WINDOW
     - [7:0]
     - WINDOW_LENGTH
     - RW staged
     - 0xFF
     - Lags in a window. Only windows that lie wholly within lags 0 to 255
       are evaluated. WINDOW_LENGTH = 0 or WINDOW_COUNT = 0 gives no window.
   * -
     -
     - [13:8]
     - WINDOW_COUNT
     - RW staged
     - 0x01
     - Windows a root.
   * - 0x034
     - THRESHOLD_FACTOR_01
     - [15:0], [31:16]
     - factor of slots 0, 1
     - RW staged
     - 0x0000
     - T_r = (N x factor) >> 24, N the noise sum of the occasion's buffer.
   * - 0x038
     - THRESHOLD_FACTOR_23
     - [15:0], [31:16]
     - factor of slots 2, 3
     - RW staged
     - 0x0000
     - As THRESHOLD_FACTOR_01.
   * - 0x040
     - FRAMING_ERROR
     - [31:0]
     - FRAMING_ERROR
     - W1C
     - 0x00000000
     - Sticky framing error of stream s at bit s (section 3.2).
   * - 0x044
     - DROP_COUNT
     - [15:0]
     - DROP_COUNT
     - RO
     - 0x0000
     - Window reports dropped since the core reset, saturating at 65,535.
   * - 0x048
     - OCCASION_COUNT
     - [15:0]
     - OCCASION_COUNT
     - RO
     - 0x0000
     - Occasions started since the core reset, modulo 65,536.
   * - 0x04C
     - DISABLED_BEATS
     - [15:0]
     - DISABLED_BEATS
     - RO
     - 0x0000
     - Beats of disabled streams dropped, saturating at 65,535. Beats
       discarded while a stream drains (section 6.3) are not counted.
   * - 0x050
     - POWER_STATUS_CLEAR
     - [3]
     - POWER_ERROR
     - WO
     - none
     - Writing 1 clears STATUS.POWER_ERROR. Acts only when WSTRB[0] is 1.

STATUS reads 0x87 after a core reset with ``prach_pwr_good`` high and 0x07
with it low. The staged registers read back the staged value. The committed
copy, used by the datapath, is loaded from all of them at once by COMMIT and
is reset by the core reset to the same reset values, so after a core reset
alone the staged values and the committed set differ until the next COMMIT.

5.2 Access rules
----------------

A read or write of an address that is not in the map gets SLVERR. A write to
a read-only register gets SLVERR and has no effect. Byte lanes whose strobe
is 0 keep their old value in the staged registers and in FRAMING_ERROR (a 1
in a lane with strobe 0 clears nothing). CONTROL, POWER_CONTROL,
BIST_CONTROL, POWER_STATUS_CLEAR and ROOT_COUNT act only when WSTRB[0] is 1,
and WINDOW takes its two low lanes. Such a write with WSTRB[0] at 0 gets OKAY
and has no effect. COMMIT ignores the data and the strobes. Besides these,
SLVERR is returned for a refused RUN or BIST start (sections 5.1 and 8) and
for an access to a core-domain register that meets the core reset (section
6). Every read answered with SLVERR returns 0.

5.3 Channel timing
------------------

The slave holds one write and one read. AWREADY and WREADY are each high
while their holding register is empty, so address and data may come in
either order or together. Once a half is held its ready stays low until the
write's BVALID rises. A write is carried out once both halves are held
and the previous write response has been taken. Its BVALID then rises at the
next ``axil_clk`` edge for a staged register, a read-only or unmapped
address, or a core-domain register during the core reset, and at the edge
after that for any other core-domain register. A read samples its register
at the edge that raises its RVALID, one edge after its address is accepted
when the previous read response has been taken, and later otherwise. ARREADY
is high while the read holding register is empty, so a second address may be
taken while a response waits.

A write changes its register at the ``clk`` edges given in the next table,
counted from the edge that raises its BVALID (edge 0). Both clocks share
that edge, because their rising edges are aligned.

=================================================  ============================
Write                                              Takes effect at
=================================================  ============================
staged register                                    edge 0
CONTROL, COMMIT (committed set and GENERATION),    edge -1
FRAMING_ERROR clear
POWER_CONTROL bits, POWER_STATUS_CLEAR, BIST       edge 0
START (BIST_BUSY, BIST_RESULT cleared, start
pulse to the partitions)
STATUS after POWER_CONTROL                         edge 1 or later (section 7)
=================================================  ============================

A read returns the new value when its RVALID rises at a later edge than the
one at which the write takes effect, and the old value otherwise. Every
field of one read is sampled at one edge.

6 Resets
========

6.1 Each reset alone
--------------------

The effect of each reset on its own is given in the next table. Both resets
together have the effects of both.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` (core)
     - The AXI4-Lite master, the tone source and the report sink are not
       reset with ``rst_n``. Every core-domain register takes its reset
       value at the third ``clk`` edge (section 2): RUN 0, POWER_CONTROL
       0x3, committed set, GENERATION, BIST result, FRAMING_ERROR and the
       counters. The partitions are isolated and held in reset from that
       edge. ``s_tone_tready`` and ``m_rpt_tvalid`` fall from the second
       edge, so a tone beat or a report beat taken at that edge is taken on
       both sides. The report FIFO is lost. Each stream's beat position, and
       a beat held in the skid register, are kept through a core reset
       alone. They are cleared only while both resets are asserted together.
       The tone source continues where it stopped. Once the port reopens,
       each stream discards the rest of its torn occasion, and also a torn
       occasion that it had not yet started, before RUN takes effect
       (section 6.3). The AXI4-Lite slave accepts no new request from the
       second ``axil_clk`` edge, when the core reset is asserted in its
       ``axil_clk`` copy. A request accepted earlier and not yet answered
       completes. A request to a core-domain register gets SLVERR and leaves
       no effect when the ``clk`` copy of the core reset has asserted before
       the edge that raises its BVALID or RVALID. Answered earlier, it gets
       OKAY, and the reset then clears what it wrote. A request to ID or a
       staged register completes normally. BVALID and RVALID are not
       touched, and the staged registers keep their values. The
       pass-through bus runs on.
   * - ``axil_rst_n`` (AXI4-Lite)
     - ``axil_rst_n`` is the reset of the AXI4-Lite interface, and the
       master is reset with it. BVALID, RVALID and the readies fall from the
       second ``axil_clk`` edge. The staged registers take their reset
       values and both channels are emptied at the third. A core-domain
       write has reached the core when the synchronized copy of
       ``axil_rst_n``, which falls at the second ``axil_clk`` edge, is still
       high at its edge -2 (section 5.3), the ``axil_clk`` edge that passes
       it to ``clk``. It then takes effect at its edge of section 5.3 and its
       response is lost. A write that has not reached the core is dropped.
       The core runs on with its committed set, RUN, power state, counters,
       tone port and reports.

6.2 Minimum length and release
------------------------------

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``axil_rst_n``
for at least 4 ``axil_clk`` cycles, with both clocks running. Either pin may
fall and rise at any time. A two-flop synchronizer of its clock samples each
pin as data, so its synchronized copy asserts at the second edge after the
pin falls and releases at the second edge after the pin rises, one edge
later when the pin changes within the setup and hold window of an edge. The
``axil_clk`` copy of the core reset is the ``clk`` copy registered at each
``axil_clk`` edge, so it asserts at the second ``axil_clk`` edge after
``rst_n`` falls. Every register behind a copy is reset at the edges that
follow its assertion, and a request waiting between the clocks is aborted.
The two resets are together when both pins are low at once for at least 4
``clk`` cycles. Their synchronized copies then overlap at one ``clk`` edge
at least, which clears the stream positions. A shorter overlap may leave
them. The partitions' own reset is held by the power controller for 32
cycles at every power-up (section 7), so no reset pin needs to cover the
partition pipelines.

The core domain leaves reset two ``clk`` edges after ``rst_n`` rises. The
AXI4-Lite readies return two ``axil_clk`` edges after the later of
``rst_n`` and ``axil_rst_n`` rises, and a request may be accepted in that
cycle. After a core reset the tone port stays closed until RUN is written 1,
which needs the partitions on. With ``test_mode`` at 1 the resets pass
straight through their synchronizers.

6.3 Draining after a core reset or isolation
--------------------------------------------

A core reset, or an isolation by POWER_CONTROL or by loss of power-good,
clears RUN and frees both tone buffers. In that cycle each stream counts the
torn occasions it has not finished. These are its current occasion and every
later occasion up to the newest that any stream has begun, including one
whose first beat it had not yet sent. When the port reopens, the stream's
beats are taken and discarded until it has ended each counted occasion (70th
beat or TLAST). Discarded beats set no framing error, neither in
FRAMING_ERROR nor in a summary beat. RUN reads back 1 once written, but it
takes effect, and occasions start, only when no stream enabled in the
committed set is still discarding. The start sees this state two edges late:
RUN takes effect at the second edge after the one at which the last of them
ends its discarding or a COMMIT disables it, and stops at the second edge
after a COMMIT that enables a stream still discarding. Every stream therefore joins at the first
occasion that no stream had begun. Software writes RUN = 1 after the power-up
or the reset as usual. A beat accepted just before a core reset stays held
and is taken when the port reopens.

7 Power control
===============

The partitions are powered down and up in the order given in the
*Ulexite-PRACH integration notes*. The timing of the power controller is
given in the next table in ``clk`` edges. For a POWER_CONTROL write, edge 0
is the edge that raises its BVALID. For ``prach_pwr_good``, edge 1 is the
first ``clk`` edge after the pin changes. When the change falls in the setup
window of edge 1, the two-flop synchronizer may take it one edge later, and
every later edge of that row moves by one. A field that changes at edge N
is returned by a read whose RVALID rises after edge N (section 5.3).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Outcome
   * - POWER_CONTROL with a bit at 1, partitions on
     - The POWER_CONTROL bits change at edge 0. At edge 1 the clamps close,
       the partition reset asserts, and ISOLATED, PARTITION_RESET and
       SAFE_OFF change to 1. RUN changes to 0 at edge 2. Open occasions get
       aborted summaries.
   * - POWER_CONTROL = 0 with power good, partitions off
     - At edge 1 the sequence starts with the partition reset held. At
       edge 33, after 32 cycles of reset with the clock running, the reset
       is released and PARTITION_RESET and SAFE_OFF change to 0. At edge 41
       the clamps open and ISOLATED changes to 0.
   * - A bit written to 1 during that sequence
     - The sequence stops at edge 1, the clamps stay closed and the reset is
       asserted again.
   * - ``prach_pwr_good`` falls, SAFE_OFF = 0
     - POWER_GOOD changes to 0 at edge 2. At edge 3 the clamps close, the
       partition reset asserts, and POWER_ERROR and ISOLATE are set. RUN
       changes to 0 at edge 4, and open occasions get summaries with bits
       [39] and [38].
   * - ``prach_pwr_good`` falls, SAFE_OFF = 1
     - Only POWER_GOOD changes, at edge 2. A fall during the first 32
       cycles of the power-up sequence, while PARTITION_RESET is 1, is of
       this kind. The sequence then waits and starts again at edge 3 after
       power-good returns.
   * - ``prach_pwr_good`` returns after a loss
     - Nothing changes until software writes POWER_CONTROL = 0, since the
       loss set ISOLATE. POWER_ERROR stays set until 1 is written to
       POWER_STATUS_CLEAR bit 3. Clearing it is not needed for the power-up.
   * - ``prach_pwr_good`` rises with both POWER_CONTROL bits at 0
     - POWER_GOOD changes to 1 at edge 2. The sequence starts at edge 3, the
       partition reset is released at edge 35, and the clamps open at
       edge 43.

8 Memory BIST
=============

A write of 1 to BIST_CONTROL.START is accepted (OKAY) only while the
partitions are on, the RUN request and RUN are 0, no BIST runs, no occasion,
combine output or summary is outstanding, and both tone buffers are free with
no beat held or in flight. Otherwise it gets SLVERR and has no effect. The
START samples isolation, the POWER_CONTROL bits, POWER_GOOD and BIST at its
edge -2 (section 5.3), the occasion, summary and tone-buffer state at its
edge -3, and RUN and the RUN request at its edge -1. A change made at the
sampling edge itself is not seen. A beat held through a core reset or an
isolation counts, so START is then refused until RUN has let that beat
through.

An accepted start clears BIST_RESULT, sets BIST_BUSY and starts March C- in
all eight partitions, one macro after another (tone buffers A and B, IDFT
delay lines 128 and 64, banks -1, 0 and +1). The tone port stays closed and
no occasion starts while BIST runs, and a RUN = 1 write gets SLVERR. A
partition's done and fail are ignored for 15 cycles after the start, then
collected. BIST_BUSY falls when all eight partitions are done, about 10,900
cycles after the start. Isolation or loss of power-good ends a running BIST
one edge after the clamps close, leaving BIST_DONE at 0 and BIST_RESULT
partial.

9 Partition ports
=================

9.1 Port list
-------------

The ports of ``prach_corr`` are listed in the next table, all on ``clk``.
The budget is the outside delay (maximum, minimum 0 ps), half the period:
470.5 ps at 941 ps, which leaves 442.5 ps inside the partition after the
setup uncertainty, and 2500 ps in shift, which leaves 2472 ps. Each input is
registered at the port inside the partition and each output leaves a
register at the port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 56

   * - Port
     - Dir
     - Width
     - Budget (ps)
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - 470.5
     - Reset from the top's power controller, synchronized inside. In the
       functional and BIST modes it is bounded to 941 ps from the pin, with
       no hold check
   * - ``tone_data``
     - in
     - 64
     - 470.5
     - Beat, tone 139 already zero
   * - ``tone_stream``
     - in
     - 2
     - 470.5
     - Local stream
   * - ``tone_beat``
     - in
     - 7
     - 470.5
     - Beat index 0 to 69
   * - ``tone_last``
     - in
     - 1
     - 470.5
     - Last beat of the stream's occasion
   * - ``tone_valid``
     - in
     - 1
     - 470.5
     - Beat for this partition
   * - ``tone_buffer``
     - in
     - 1
     - 470.5
     - Target buffer, 0 for A, 1 for B
   * - ``occ_start``
     - in
     - 1
     - 470.5
     - Start an occasion, one-cycle pulse
   * - ``occ_buffer``
     - in
     - 1
     - 470.5
     - Buffer to process
   * - ``occ_parity``
     - in
     - 1
     - 470.5
     - Occasion number bit 0
   * - ``cfg_root_count``
     - in
     - 2
     - 470.5
     - Roots - 1
   * - ``cfg_root_index``
     - in
     - 32
     - 470.5
     - Root u of slot r at [8r+7:8r]
   * - ``cfg_root_shift``
     - in
     - 32
     - 470.5
     - Shift d_u of slot r at [8r+7:8r]
   * - ``cfg_stream_enable``
     - in
     - 4
     - 470.5
     - This partition's four stream enables
   * - ``prof_data``
     - out
     - 34
     - 470.5
     - Combined lag c[l], 0 while ``prof_valid`` is low
   * - ``prof_valid``
     - out
     - 1
     - 470.5
     - High for 256 consecutive cycles a root
   * - ``prof_first``
     - out
     - 1
     - 470.5
     - Lag 0
   * - ``prof_last``
     - out
     - 1
     - 470.5
     - Last root of its occasion
   * - ``prof_root``
     - out
     - 2
     - 470.5
     - Root slot
   * - ``prof_parity``
     - out
     - 1
     - 470.5
     - Occasion parity
   * - ``mbist_start``
     - in
     - 1
     - 470.5
     - BIST start, one-cycle pulse
   * - ``mbist_done``
     - out
     - 1
     - 470.5
     - Level, cleared by the next start
   * - ``mbist_fail``
     - out
     - 1
     - 470.5
     - Level, valid with ``mbist_done``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 470.5
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - 470.5
     - Four chains, ``scan_out`` tied low in the RTL

``prof_root``, ``prof_parity`` and ``prof_last`` are constant over a root's
256 lags. ``occ_start`` and ``cfg_*`` arrive in the same cycle, and the top
holds ``cfg_*`` until the next ``occ_start``. In ``prach_top`` the
partitions c and c + 4 of one column share the column's ``tone_*`` (except
``tone_valid``), ``occ_*`` and root configuration nets.

9.2 Timing at the pins
----------------------

The fixed latencies of the partition are given in the next table. A value
is at a pin in cycle T when the port register samples it at the edge that
ends cycle T (inputs) or holds it during cycle T (outputs). T is the cycle
of ``occ_start`` and B that of a beat.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Value
   * - Beat to buffer write
     - Written at the edge that ends cycle B + 3
   * - Earliest ``occ_start`` after the last beat
     - Cycle B + 2 (the top waits longer, section 3.5)
   * - ``prof_first`` of root r
     - Cycle T + 3365 + 3328 r (3365 = 3089 + the IDFT latency of 276)
   * - Next ``occ_start``
     - Cycle T + 3328 R or later for R roots, an earlier one is ignored
   * - Buffer freed
     - Edge that ends cycle T + 1 + ((R - 1) 13 + 12) 256
   * - Last profile lag
     - Cycle T + 3365 + 3328 (R - 1) + 255, 292 cycles into the next
       occasion when back to back
   * - ``mbist_done`` and ``mbist_fail`` after ``mbist_start`` in cycle S
     - Both 0 from cycle S + 3, from idle or during a run. ``mbist_done``
       rises in cycle S + 10,892, and ``mbist_fail`` is then 1 only if a
       read of that run found a mismatch, 5 cycles after the read was
       decoded

10 Requests that meet
=====================

10.1 Register interface
-----------------------

The outcomes where two requests meet on the register interface are given in
the next table. Edges are counted as in section 5.3.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Read and write of one register, the read address and the write's
       last half accepted at one edge
     - The read returns the old value. Its RVALID rises at the next edge,
       when the previous read response has been taken, which is no later
       than the edge at which the write takes effect. If the previous read
       response is still waiting, the read returns the value at the edge
       that raises its RVALID.
   * - Read accepted at the edge that raises the write's BVALID, or later
     - Returns the new value.
   * - Read accepted after the write's last half and before its BVALID
       (core-domain registers only)
     - Returns the whole old or the whole new value, by the rule of section
       5.3.
   * - AW before W, W before AW, or both at one edge
     - The same outcome. Each half is taken while its holding register is
       empty, and the write is carried out at the first edge at which both
       are held and no write response is waiting. A second AW or W waits
       with its ready low until the first write's BVALID rises.
   * - Two writes
     - Carried out one at a time, in the order in which they are held.
   * - Two reads
     - Answered one at a time, in order. The second address is held while
       the first response waits.
   * - A write and a read of different registers
     - Independent. The order between them is free.
   * - COMMIT in the cycle of an occasion start
     - The committed set and GENERATION change at edge -1 of the COMMIT. An
       occasion whose start is registered at that edge takes the old set and
       old generation, and the new set applies from the next start.
   * - COMMIT in the cycle a buffer opens
     - The buffer latches the old stream enables.
   * - Write to a staged register while a COMMIT is outstanding
     - AWREADY and WREADY stay low until the COMMIT's BVALID rises, and
       the staged write is carried out only after the COMMIT's BVALID has
       been taken. It never enters the set that this COMMIT copies, and the
       next COMMIT takes it.
   * - Staged write during an occasion
     - No effect on any occasion until COMMIT.
   * - RUN = 0 in the cycle of an occasion start
     - An occasion whose start is registered at edge -1 of the write starts
       and runs to its summary. No later occasion starts.
   * - Framing error and its W1C clear in one cycle
     - The bit stays set.
   * - Power-good loss and POWER_STATUS_CLEAR in one cycle
     - POWER_ERROR stays set.
   * - POWER_CONTROL write and power-good loss in one cycle, SAFE_OFF at 0
     - The loss wins. ISOLATE and POWER_ERROR are set whatever was written,
       PARTITION_RESET takes the written bit, and the partitions go off.
   * - A request and a core reset or an AXI4-Lite reset
     - Section 6.1.

10.2 Tone and report streams
----------------------------

The outcomes where requests meet on the two streams are given in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - TLAST on a beat of a disabled stream
     - The beat is taken, dropped and counted in DISABLED_BEATS. It ends
       that stream's occasion as it would for an enabled stream (section
       3.2), with no framing error, and the stream's next beat begins its
       next occasion.
   * - Beats of a disabled stream while every buffer is in use
     - Taken and dropped. They stall the port only for the one cycle of
       their occasion's first beat (section 3.4).
   * - Beat that needs a buffer in use
     - The port stalls until the buffer is freed (section 3.4).
   * - Stream enabled while it runs one occasion ahead
     - Its occasion in progress and any occasion that a buffer already
       holds without it are dropped. It joins at its next occasion beside
       the same occasion of every other enabled stream, and that first beat
       stalls until a buffer is free (section 3.4).
   * - RUN = 0 during an occasion
     - The tone port closes one cycle after RUN changes (a beat taken in
       that cycle is held) and no occasion starts. The running occasion
       finishes with its summary. RUN = 1 resumes where the streams stopped.
   * - RUN = 1 while streams drain
     - OKAY. The tone port opens and discards the draining beats, and
       occasions start only after every enabled stream has drained.
   * - Report FIFO full
     - Window reports dropped and counted, summaries stored (section 4.2).
   * - ``m_rpt_tready`` low
     - After two pending summaries no occasion starts, then the tone port
       stalls when a beat needs a busy buffer.
   * - ``m_rpt_tready`` low during a core reset
     - TVALID falls just after the second ``clk`` edge after the pin falls,
       whatever TREADY does. A beat taken at that edge counts as sent. The
       presented beat and the FIFO are lost, and TREADY is ignored until the next
       beat, which needs a new occasion. The packet is torn (section 4.3).
   * - ``m_rpt_tready`` low during an AXI4-Lite reset
     - No effect on the report stream.
   * - Isolation while ``m_rpt_tready`` is low
     - The aborted summaries are stored, since room for two is kept, and
       are sent in start order after the window reports already stored.
   * - Pass-through bus and any other request
     - Independent. The bus has no handshake and never stalls, and its order
       against every other port is free.
   * - Window report and summary beat in one cycle
     - Cannot occur. An occasion's summary follows its last window report by
       at least one cycle, and an aborted summary waits while a report is on
       its way to the FIFO.

10.3 Power control and BIST
---------------------------

The outcomes where requests meet on the power controller and BIST are given
in the next table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - BIST START while RUN or the RUN request is 1
     - SLVERR, no effect.
   * - BIST START while isolated, in partition reset or with power-good low
     - SLVERR, no effect.
   * - BIST START during an occasion, combine or pending summary, with tones
       received, or during BIST
     - SLVERR, no effect.
   * - RUN = 1 while BIST runs or the partitions are not on
     - SLVERR, RUN stays 0.
   * - RUN = 1 in the cycle isolation begins
     - OKAY, but the request is cleared one cycle later and no occasion
       starts.
   * - BIST START whose edge -1 closes the clamps after a power-good loss
     - OKAY, since POWER_GOOD falls one edge before the clamps close, and
       the isolation then ends the BIST at once, with BIST_DONE at 0. A
       START whose edge -2 closes the clamps gets SLVERR.
   * - Isolation during an occasion
     - Open occasions get aborted summaries, buffers are freed, streams
       drain (section 6.3).
   * - Power-good loss during an occasion
     - As isolation, with POWER_ERROR, ISOLATE and summary bit [38] set.
   * - Isolation or power-good loss during BIST
     - BIST ends, BIST_DONE stays 0 and BIST_RESULT holds what was collected
       (section 8).
   * - Power-good loss during the power-up sequence
     - An error only after the partition reset has been released (section
       7).

10.4 Partition ports
--------------------

The outcomes where requests meet at the partition's ports are given in the
next table. The top never sends the cases marked as not allowed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ``occ_start`` before the last cycle of the running occasion
     - Ignored. Not allowed, and an RTL assertion flags it.
   * - ``occ_start`` in the last cycle of the running occasion
     - Taken, back to back.
   * - Beat and ``occ_start`` in one cycle, to different buffers
     - Both taken. The beat is written into the other buffer.
   * - Beat to the buffer that the running occasion reads
     - Not allowed. The write would change the occasion's tones, and an RTL
       assertion flags it.
   * - ``mbist_start`` during BIST
     - BIST starts again at the first macro, with done and fail cleared.
   * - ``mbist_start`` during an occasion
     - Not allowed. BIST takes the macros from the datapath, and that
       occasion's profiles are undefined. The top refuses such a start
       (section 8), and no assertion checks it in the partition.
