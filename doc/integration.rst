===============================
Ulexite-PRACH integration notes
===============================

.. ----------------------------------------------------------------------------
.. integration.rst  clocks, power sequencing, UPF, bumps and pin order
.. ----------------------------------------------------------------------------

1 Clocks
========

``prach_top`` takes two clocks from the SoC clock controller. ``axil_clk``
is ``clk`` divided by two, from the same source, with rising edges aligned.
The block's constraints define both clocks at their pins with aligned
rising edges and time every path between them as a synchronous path, so the
block has no synchronizer between them. Any skew between the two pins at
chip level must be covered by the chip's own timing. The periods by mode are
given in the next table.

=========  ============  ==========================  ========
Clock      Port          func, capture, mbist        shift
=========  ============  ==========================  ========
core       ``clk``       941 ps (1.0625 GHz)         5.0 ns
AXI4-Lite  ``axil_clk``  1882 ps (531.25 MHz)        5.0 ns
=========  ============  ==========================  ========

The AXI4-Lite ports and the ``axil_clk`` scan chain are timed against
``axil_clk``, every other synchronous port against ``clk``. Both clocks must
run whenever the block is in use, including while VDD_PRACH is off and
through every power-up sequence, because the partition reset is held for a
number of ``clk`` cycles. ``prach_pwr_good`` is asynchronous.

2 Resets
========

``rst_n`` and ``axil_rst_n`` are active low and may assert at any time,
asynchronously. They release through synchronizers, so they may also be
released at any time. ``rst_n`` must be held for at least 4 ``clk`` cycles
and ``axil_rst_n`` for at least 4 ``axil_clk`` cycles, with the clocks
running. Each may be used alone, and the *Ulexite-PRACH interface*,
section 6, gives what each does. After a core reset the partitions are
isolated and held in reset (POWER_CONTROL = 0x3) until software powers them
up. The tone source need not be reset with ``rst_n``. It continues the torn
occasion where it stopped. Each stream's beat position and a beat held at the
tone port survive a core reset alone, and are cleared only when both resets
are asserted together, so power-up must assert ``rst_n`` and ``axil_rst_n``
together. Before RUN takes effect again, each stream discards the rest of its
torn occasion, and also a torn occasion that it had not yet started, so every
stream joins the next occasion at its first beat.

3 Power sequencing
==================

3.1 Power-down
--------------

VDD_PRACH is turned off only in this order.

1. Write CONTROL = 0. To keep the reports of the last occasion, wait for
   its summary beat (TLAST). Otherwise that occasion ends with an aborted
   summary.
2. Write POWER_CONTROL = 0x3 (ISOLATE and PARTITION_RESET). Two ``clk``
   cycles after the write reaches the core domain the clamps close and the
   partition reset asserts.
3. Read STATUS until SAFE_OFF (bit 0) is 1.
4. Only then turn the VDD_PRACH regulator off. ``prach_pwr_good`` may fall
   from then on without an error.

3.2 Power-up
------------

The partitions are brought back in this order.

1. Leave POWER_CONTROL at 0x3, turn the regulator on and read STATUS until
   POWER_GOOD (bit 7) is 1.
2. If POWER_ERROR (bit 3) is 1, write 0x8 to POWER_STATUS_CLEAR.
3. Write POWER_CONTROL = 0. The block holds the partition reset for 32
   ``clk`` cycles with the clock running, releases it and opens the clamps 8
   cycles later, 42 cycles after the write reaches the core domain. Read
   STATUS until ISOLATED (bit 1) is 0.
4. Write the configuration and COMMIT, then CONTROL = 1.
5. Start the tone streams at an occasion boundary. A stream torn by the
   power-down is drained by the block (interface, section 6.3).

3.3 Loss of power-good
----------------------

If ``prach_pwr_good`` falls while SAFE_OFF is 0, the block isolates the
partitions and holds them in reset three ``clk`` cycles later, sets
POWER_ERROR and ISOLATE, clears RUN and closes every open occasion with a
summary beat whose bits [39] and [38] are set. The partitions stay off when
power-good returns, until software follows section 3.2 from step 2. The top,
its outputs and the pass-through bus stay known and correct throughout.

4 UPF summary
=============

The design has two power domains, given in the next table. The UPF file
itself is kept with the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Domain
     - Supplies
     - Contents
   * - PD_TOP
     - VDD, VSS
     - Every cell of ``prach_top`` outside the partitions: the spine logic,
       the pass-through stages, the power controller with its isolation
       register and the 368 clamp gates. Always on.
   * - PD_PRACH
     - VDD_PRACH, VSS
     - ``u_corr0`` to ``u_corr7``. Switched off by the board regulator, whose
       status is ``prach_pwr_good``.

The power states are given in the next table.

===========  =====  =========  =========================================
State        VDD    VDD_PRACH  Use
===========  =====  =========  =========================================
ON           on     on         occasions, BIST
PRACH_OFF    on     off        energy saving, SAFE_OFF = 1 required
OFF          off    off        chip off
===========  =====  =========  =========================================

The library has no isolation cells. Every partition output is clamped to 0
in PD_TOP by one ``AND2x2_ASAP7_75t_R`` a bit (``prach_clamp`` instances
``u_clamp0`` to ``u_clamp7``, 46 bits each, the four scan outputs
included), enabled by the always-on
isolation register in ``top_power_ctrl`` (1 passes, forced to 1 by
``test_mode``). Partition inputs are driven from PD_TOP and need no
isolation. Both supplies are 0.70 V at TT, so there is no level shifter.
There is no on-chip power switch and no retention. VDD and VDD_PRACH stay
separate nets in the layout and in LVS, and VSS is shared.

5 Bump map
==========

Bumps lie on a 50 um grid with a 16 um footprint, centred on the die's
middle column (x = 357.561 um) and on the spine's centre line
(y = 135.0 um), and only where the whole footprint is on the die.
``flow/prach_top/bumps.tcl`` places them by this rule on the floorplan's
grid and writes the bump list and the supply sources for ``signoff``
(``flow/prach_top/power_sources.toml``). For the 715.122 x 270.0 um die
there are 13 columns at x = 57.561 + 50 i um (i = 0 to 12) and the five rows
of the next table. Nets alternate along every row, and the partition rows
form a checkerboard.

=====  ==========  ================  ==================  ==============================
Row    y (um)      Over              First bump (west)   Bumps
=====  ==========  ================  ==================  ==============================
+2     235.0       upper partitions  VSS                 6 VDD_PRACH, 7 VSS
+1     185.0       upper partitions  VDD_PRACH           7 VDD_PRACH, 6 VSS
0      135.0       spine             VSS                 6 VDD, 7 VSS
-1     85.0        lower partitions  VDD_PRACH           7 VDD_PRACH, 6 VSS
-2     35.0        lower partitions  VSS                 6 VDD_PRACH, 7 VSS
=====  ==========  ================  ==================  ==============================

That gives 65 bumps: 6 VDD, 26 VDD_PRACH and 33 VSS. VDD and its VSS reach
the spine only from the spine row. Each bump feeds the M9 straps of its net
under its footprint at five heights (-6, -3, 0, +3 and +6 um from its
centre), at least nine points a bump.

6 Pin order
===========

6.1 Top
-------

The top's pins are placed by ``flow/prach_top/floorplan.tcl``, one pin on
every second track (0.096 um), bus bits in index order. The sides are given
in the next table, each list running from south to north or from west to
east.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Order
     - Position (um)
   * - west
     - M4
     - ``pt_in_data[0]`` to ``pt_in_data[255]``, ``pt_in_valid``
     - y = 120.30 to 144.88, centred on the spine
   * - east
     - M4
     - ``pt_out_data[0]`` to ``pt_out_data[255]``, ``pt_out_valid``, each
       bit at the height of its input
     - y = 120.30 to 144.88
   * - north
     - M5
     - ``m_rpt_tdata[0]`` to ``[63]``, ``m_rpt_tlast``, ``m_rpt_tready``,
       ``m_rpt_tvalid``
     - x = 354.40 to 360.73, over the centre channel
   * - south
     - M5
     - ``s_tone_tdata[0]`` to ``[63]``, ``s_tone_tlast``, ``s_tone_tready``,
       ``s_tone_tuser[0]`` to ``[4]``, ``s_tone_tvalid``, then ``axil_clk``,
       ``axil_rst_n``, ``clk``, ``prach_pwr_good``, ``rst_n``, ``scan_en``,
       ``scan_in[0]`` to ``[2]``, ``scan_out[0]`` to ``[2]``, ``test_mode``,
       then the AXI4-Lite ports in name order: ``s_axil_araddr[0]`` to
       ``[11]``, ``arready``, ``arvalid``, ``awaddr[0]`` to ``[11]``,
       ``awready``, ``awvalid``, ``bready``, ``bresp[0]`` to ``[1]``,
       ``bvalid``, ``rdata[0]`` to ``[31]``, ``rready``, ``rresp[0]`` to
       ``[1]``, ``rvalid``, ``wdata[0]`` to ``[31]``, ``wready``,
       ``wstrb[0]`` to ``[3]``, ``wvalid``
     - x = 350.46 to 368.70, ``clk`` at 357.56 (die centre)
   * - south
     - M5
     - ``scan_in[3]`` to ``[6]``, ``scan_out[3]`` to ``[6]``, the partition
       chains, which enter at ``u_corr0`` and leave at ``u_corr4``
     - x = 178.09 to 178.76, below the west column channel

The top has 780 pins: 257 west, 257 east, 67 north and 199 south.

6.2 Partition
-------------

Every signal pin of ``prach_corr`` is on its north edge (the port edge) on
M5, one pin every eight tracks (0.384 um), placed by
``flow/prach_corr/pins.tcl``. From west to east the order is:

1. ``scan_in[0]`` to ``[3]``, ``scan_en``, ``test_mode``
2. ``rst_n``, ``mbist_start``, ``mbist_done``, ``mbist_fail``
3. ``cfg_root_count[0]`` to ``[1]``, ``cfg_root_index[0]`` to ``[31]``,
   ``cfg_root_shift[0]`` to ``[31]``, ``cfg_stream_enable[0]`` to ``[3]``
4. ``clk``
5. ``tone_beat[0]`` to ``[6]``, ``tone_buffer``, ``tone_data[0]`` to
   ``[63]``, ``tone_last``, ``tone_stream[0]`` to ``[1]``, ``tone_valid``
6. ``occ_buffer``, ``occ_parity``, ``occ_start``
7. ``prof_data[0]`` to ``[33]``, ``prof_first``, ``prof_last``,
   ``prof_parity``, ``prof_root[0]`` to ``[1]``, ``prof_valid``
8. ``scan_out[0]`` to ``[3]``

The 204 pins span x = 52.57 to 130.52 um of the 167.346 um edge, with
``clk`` at 83.29 um. The supply pins are the M6 straps (VDD and VSS, 2.7 um
pitch). In the upper row the partitions are mirrored about the x axis (MX),
so their port edge faces the spine with the same west to east order.
