===============================
Ulexite-PRACH integration notes
===============================

.. ----------------------------------------------------------------------------
.. integration.rst  clocks, resets, power sequencing, constraints and views
.. ----------------------------------------------------------------------------

1 Clocks
========

1.1 Periods
-----------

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
through every reset and power-up sequence, because every register has a
synchronous reset and the partition reset is held for a number of ``clk``
cycles. ``prach_pwr_good`` is asynchronous.

1.2 Insertion delays
--------------------

Each partition's clock tree, from its ``clk`` pin to its registers, has the
mean insertion delay of the next table. The top's tree reaches each
partition's ``clk`` pin earlier than the top's own registers by this delay
at every corner (*Ulexite-PRACH specification*, section 7.1). The next
table also gives the mean arrival at the top's registers from the top's
``clk`` pin, which is the latency that the chip's clock tree sees at
``prach_top``. Both columns are the layout figures of release 1.2, from
``make layout-figures`` in its ``make signoff`` run, one corner a session
(run record *Release build from a clean checkout*, section 7), in which
both levels are signed off.

======  ====================================  ==============================
Corner  Partition ``clk`` pin to registers    Top ``clk`` pin to registers
======  ====================================  ==============================
SS      194.6 ps                              508.2 ps
TT      143.9 ps                              388.8 ps
FF      115.8 ps                              322.6 ps
======  ====================================  ==============================

The partition's timing views (section 8) carry its insertion delay as
``max_clock_tree_path``, which is the latest register rather than the mean,
and lies 4 to 9 ps later (run record *Flat timing of the routed top*). The
top's port budgets are counted from the mean clock arrival at its registers
(section 5), so the chip must time the ports of ``prach_top`` with the top's
insertion delay included.

2 Resets
========

``rst_n`` and ``axil_rst_n`` are active low and may assert at any time,
asynchronously. Each enters a two-flop synchronizer (``prach_sync``) as
data, and its copy asserts at the second edge of its clock after the pin
falls and releases at the second edge after the pin rises, so they may also
be released at any time. Every register behind a synchronizer has a
synchronous reset, and no port handshake changes between clock edges. Both
clocks must run while a reset pin is low. The copy resets every register behind
it and aborts the one request that crosses from ``axil_clk`` to ``clk``
within one ``axil_clk`` cycle. The minimum lengths below are those of the
interface, section 6.2, which the testbench's ``reset_min`` run applies, and
keep margin over that need.

- ``rst_n`` low for at least 4 ``clk`` cycles.
- ``axil_rst_n`` low for at least 4 ``axil_clk`` cycles.
- Both clocks running during each reset.
- At power-up of VDD, ``rst_n`` and ``axil_rst_n`` asserted together, with
  their low pulses overlapping.

Each reset may be used alone, and the *Ulexite-PRACH interface*, section 6,
gives what each does. The partitions' pipelines are not cleared through these
pins. The power controller holds the partition reset for 32 ``clk`` cycles at
every power-up (section 3.3). After a core reset the partitions are isolated
and held in reset (POWER_CONTROL = 0x3) until software powers them up. The
tone source need not be reset with ``rst_n``. It continues the torn occasion
where it stopped. Each stream's beat position and a beat held at the tone
port survive a core reset alone, and are cleared only when both resets are
asserted together, which is why power-up must assert them together. Before
RUN takes effect again, each stream discards the rest of its torn occasion,
and also a torn occasion that it had not yet started, so every stream joins
the next occasion at its first beat. With ``test_mode`` at 1 the resets and
``prach_pwr_good`` pass straight through their synchronizers.

3 Power sequencing
==================

3.1 Clamp enable
----------------

The library has no isolation cells. Every partition output is clamped to 0
in PD_TOP by one ``AND2x2_ASAP7_75t_R`` a bit, 368 gates in the
``prach_clamp`` instances ``u_clamp0`` to ``u_clamp7`` (46 bits each, the
four scan outputs included). Their common enable is ``clamp_enable`` of
``top_power_ctrl``, which is 1 while the partitions are on and passes the
outputs, and 0 while they are isolated::

    clamp_enable = ~isolated | test_mode

``isolated`` is an always-on register in the ``clk`` domain. It is set by the
core reset, by either POWER_CONTROL bit and by the synchronized loss of
power-good, and it is cleared only at the end of the power-up sequence
(STATUS.ISOLATED reads it). The UPF names ``clamp_enable`` as the isolation
signal with a low sense, and makes the state with VDD_PRACH off and
``clamp_enable`` at 1 illegal. Because ``test_mode`` opens every clamp,
``test_mode`` must be 0 whenever VDD_PRACH is off.

3.2 Power-down
--------------

VDD_PRACH is turned off only in this order (design review, DR-10).

1. Write CONTROL = 0. To keep the reports of the last occasion, wait for
   its summary beat (TLAST). Otherwise that occasion ends with an aborted
   summary.
2. Write POWER_CONTROL = 0x3 (ISOLATE and PARTITION_RESET). One ``clk``
   edge after the edge that raises the write's BVALID, the clamps close and
   the partition reset asserts.
3. Read STATUS until SAFE_OFF (bit 0) is 1.
4. Only then turn the VDD_PRACH regulator off. ``prach_pwr_good`` may fall
   from then on without an error.

3.3 Power-up
------------

The partitions are brought back in this order (design review, DR-17).

1. Leave POWER_CONTROL at 0x3, turn the regulator on and read STATUS until
   POWER_GOOD (bit 7) is 1.
2. If POWER_ERROR (bit 3) is 1, write 0x8 to POWER_STATUS_CLEAR.
3. Write POWER_CONTROL = 0. The block holds the partition reset for 32
   ``clk`` cycles with the clock running, releases it and opens the clamps 8
   cycles later, 41 ``clk`` edges after the edge that raises the write's
   BVALID. Read STATUS until ISOLATED (bit 1) is 0.
4. Write the configuration and COMMIT, then CONTROL = 1.
5. Start the tone streams at an occasion boundary. A stream torn by the
   power-down is drained by the block (interface, section 6.3). The source
   sends every occasion of every stream it carries, disabled ones included,
   with no stream two occasions ahead of another (interface, section 3.2).

POWER_CONTROL may also be written 0 while power-good is still low. The
sequence then starts by itself 3 ``clk`` edges after ``prach_pwr_good``
rises. The interface, section 7, gives the controller's timing edge by edge.

3.4 Loss of power-good
----------------------

If ``prach_pwr_good`` falls while SAFE_OFF is 0, the block isolates the
partitions and holds them in reset three ``clk`` edges later, sets
POWER_ERROR and ISOLATE, clears RUN and closes every open occasion with a
summary beat whose bits [39] and [38] are set. The partitions stay off when
power-good returns, until software follows section 3.3 from step 2. The top,
its outputs and the pass-through bus stay known and correct throughout.

4 UPF summary
=============

The power intent is in ``upf/prach_top.upf`` (domains, isolation and level
shifting, read by OpenROAD) and ``upf/prach_top_supply.upf`` (supply
network, supply sets and power states, IEEE 1801-2015, read after the first
file). The design has two power domains, given in the next table.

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
       status is ``prach_pwr_good``. VDD_PRACH feeds each partition's VDD
       pin.

The power states of the UPF are given in the next table.

==================  =========  =========  ================  ====================
State               VDD        VDD_PRACH  ``clamp_enable``  Use
==================  =========  =========  ================  ====================
PD_TOP RUN          on         on         any               occasions, BIST
PD_TOP SLEEP        on         off        0                 energy saving,
                                                            SAFE_OFF = 1
==================  =========  =========  ================  ====================

The isolation strategy ISO_PRACH applies to every PD_PRACH output, clamps to
0, is placed in the parent domain and is supplied by PD_TOP. Its cells are
the clamp gates of the RTL, gate i of ``u_clamp<p>`` for output bit i of
``u_corr<p>``. Partition inputs are driven from PD_TOP and need no
isolation. Both supplies are 0.70 V at TT (0.63 V at SS, 0.77 V at FF), so
the level-shifter strategy is ``-no_shift``. There is no on-chip power switch
and no retention. VDD and VDD_PRACH stay separate nets in the layout and in
LVS, and VSS is shared.

5 Constraints by mode
=====================

``constraints/prach_top.sdc`` serves every mode. The mode is named by
``SIGNOFF_MODE`` (a Tcl variable or an environment variable) before the file
is read. Without it the file gives the flow mode, which the implementation
flow uses. What each mode holds by case analysis is given in the next table.
A free ``scan_en`` is timed as a data input to every scan flop.

=======  =============  ===========  ===================  ===========================
Mode     ``test_mode``  ``scan_en``  Periods (clk, axil)  Other
=======  =============  ===========  ===================  ===========================
func     0              0            941, 1882 ps         none
mbist    0              0            941, 1882 ps         the same constraints as
                                                          func
capture  1              0            941, 1882 ps         synchronizers bypassed,
                                                          clamps open
shift    1              free         5000, 5000 ps        every port 2500 ps,
                                                          ``scan_en`` included
flow     free           free         941, 1882 ps         see below
=======  =============  ===========  ===================  ===========================

The memory BIST multiplexers are selected by the partitions' own BIST
controller registers, not by a port, so mbist holds nothing beyond func and
its paths are timed in func as well. Every mode has the following in common.

- Uncertainty of 28 ps for setup and 8 ps for hold on both clocks.
- The port budgets of the interface, section 2, with a minimum of 0 ps,
  counted from the mean clock arrival at the block's registers.
- ``rst_n`` and ``prach_pwr_good`` bounded to 941 ps from the pin and
  ``axil_rst_n`` to 1882 ps, with no hold or removal check.
- A ``BUFx4_ASAP7_75t_R`` driving every input, 10 fF on every output and a
  320 ps transition limit on the whole design.
- Derates of 5% early and late on cells and nets.

In capture and shift the path from ``rst_n`` and ``axil_rst_n`` to the reset
gated outputs (``s_tone_tready``, ``m_rpt_tvalid``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``,
``s_axil_rvalid``) is a false path, since the assertion passes the
synchronizers' bypass and is asynchronous to both clocks. The flow mode adds
that path as well, takes ``test_mode`` as a false path start, gives
``scan_en`` an outside delay of 2205 ps with a multicycle of 5 for setup and
4 for hold, which leaves it the shift mode's 2472 ps, and sets the input
minimum delay to -25 ps for hold margin. The multicycle stands for the
5000 ps shift clock on which the tester drives ``scan_en``, which the flow
mode does not have; the shift mode times ``scan_en`` against that clock.

``constraints/prach_corr.sdc`` has the same four modes on ``clk`` alone, with
``scan_en`` held or free as in the table. Its port budgets are half the
period (470.5 ps, 2500 ps in shift) from the mean clock arrival, its
``rst_n`` is bounded to one period with no hold check in func and mbist, and
its macros carry a 10% derate, because they have a typical timing view only.

6 Bump map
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

7 Pin order
===========

The pin order of both levels is read from their final layouts
(``6_final.odb``, the top's from its ECO) by ``scripts/handoff/pins.tcl``.
``make handoff-pins`` writes the tables to
``build/handoff/prach_top/pins.rst`` and ``build/handoff/prach_corr/pins.rst``
and prints them, ``make handoff`` writes them with the other hand-off views
(section 9), and they are included below from there. Positions are pin
centres in um from the die's south-west corner, along the pin's edge. A bus
whose bits follow each other at one pitch on one layer takes one row, from
its first pin to its last. The edges and layers that the pin placement
follows are given in the *Ulexite-PRACH specification*, section 6. In the
upper row the partitions are mirrored about the x axis (MX), so their port
edge faces the spine with the same west to east order.

7.1 Top
-------

.. include:: ../build/handoff/prach_top/pins.rst

7.2 Partition
-------------

.. include:: ../build/handoff/prach_corr/pins.rst

8 Rebuilding the views
======================

The views are rebuilt from a checkout by the make targets of the next
table. Each target runs the stages before it that are out of date. The
partition flow runs on CPUs 0 to 7 and the top flow on CPUs 9 to 14
(``CORR_CPUS`` and ``TOP_CPUS`` move them), each with a fixed thread count.
At a fixed thread count the partition's rebuild repeats its netlist and
views exactly (run record *Release build from a clean checkout*).

=====================  =========================================================
Target                 Views written
=====================  =========================================================
``make views-corr``    ``prach_corr.lef`` in ``build/prach_corr/views``, the
                       Liberty and SPEF of each corner
                       (``prach_corr_slow``, ``_typ`` and ``_fast``),
                       ``prach_corr.sdc``, ``prach_corr.gds`` and
                       ``prach_corr.v``, one corner a session, from the final
                       database and its extracted SPEF
``make final-top``     database, GDS, netlist, SPEF and SDC of the routed top
                       (``build/prach_top/6_final.*``), built on the
                       partition views above
``make eco-top``       the same after the ECO on the routed top
                       (``build/prach_top/eco/6_final.*``), which sign-off
                       reads. The ECO swaps cells between threshold-voltage
                       flavours for setup, hold, slew and output setup and
                       changes no wire.
``make handoff``       the hand-off views of both levels (section 9) and the
                       pin tables of section 7, from the final layouts
``make signoff``       every level from RTL to GDS, the sign-off runs and the
                       project's own checks, with each step's result in
                       ``build/signoff/summary.txt``
=====================  =========================================================

The UPF is kept as source in ``upf/`` and is not generated. Both levels are
signed off in release 1.2, and ``signoff/pending`` is empty.

9 Hand-off views
================

``make handoff`` writes the views of both levels from their final files
into ``build/handoff/prach_corr`` and ``build/handoff/prach_top``, and checks
them. It reads the partition's ``build/prach_corr/6_final.*`` and the top's
``build/prach_top/eco/6_final.*`` (``.odb``, ``.gds``, ``.v`` and
``.spef``) and never starts a flow stage. A missing file stops it with the
name of the target that builds it. The files of each level are given in the
next table, where LEVEL is ``prach_corr`` or ``prach_top``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``LEVEL.gds``
     - Final layout. The top's holds the partition's layout, placed eight
       times.
   * - ``LEVEL.lef``
     - Abstract with the outline, the pins and the obstructions of every
       layer used.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C).
   * - ``LEVEL.v``
     - Final netlist.
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Extracted parasitics of each corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``,
       ``LEVEL_mbist.sdc``
     - Constraints of each mode (section 5).
   * - ``pins.rst``
     - Pin order (section 7).
   * - ``prach_top.upf``, ``prach_top_supply.upf``
     - Power intent (section 4), with the top only.
   * - ``ir/*.png``, ``ir/*.txt``
     - Static IR maps and reports of VDD, VDD_PRACH and VSS at 1.25 times
       the sign-off power, of each level and of both composed (section 10),
       with the top only.

Each timing model is written in a session that holds its corner alone,
because with several corners loaded every model gets the slow clock to
output delays. It is written from the constraints without their driving
cell, which would otherwise be counted into every arc, and with no source
latency on the clocks. The level's insertion delay is given as the clock
pin's ``min_clock_tree_path`` and ``max_clock_tree_path``. The top's models
read the partition's model of the same corner, and the partition's models
must equal the views that the top was built on. The memories ship a typical
view only, which the constraints derate by 10% at every corner, so every
partition figure at SS and FF rests on that view and is an estimate. The
kit has one set of extraction rules, so the three SPEF files of a level
hold one extraction. The memory macros (``fakeram_256x128``,
``fakeregfile_128x64``, ``fakeregfile_64x64``) are empty cells in both GDS
files, because the kit ships no layout for them, and their kit LEF stands
for them.

Each mode's constraints are written by OpenSTA's ``write_sdc`` after the
project's SDC was read in that mode on the final database, with the three
corners loaded and the clocks propagated. The file stands alone. It sources
nothing, and each port delay refers to the clock pin of the register nearest
the mean clock arrival at every corner (``-reference_pin``), so the port
budgets count from the mean arrival as in section 5.

The checks of ``make handoff`` are given in the next table. A check that
cannot run fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Condition
   * - SDC read-back
     - Each mode's SDC holds only constraint commands, reads without a
       message on the hand-off netlist, LEF, Liberty and SPEF, and gives the
       writing session's clocks, worst and total slack at each corner, and
       slack summed over every endpoint. Every driver with a load has
       parasitics.
   * - Views
     - The LEF's outline and pins, the Liberty's pins and nominal corner,
       and the netlist's ports and cells match the final database. Every
       delay arc of the models falls from SS to TT to FF. The partition's
       views equal those that the top was built on.
   * - GDS
     - One top cell with the LEF's outline. In the top, the partition cell
       is placed eight times and holds the shapes and instances of the
       partition's hand-off GDS.
   * - Power intent (``make handoff-upf``)
     - OpenROAD's ``read_upf`` takes ``prach_top.upf`` on the final top
       without a message. Every supply port, net and pin that
       ``prach_top_supply.upf`` names exists in the final top and is
       connected as stated, every cell is on its domain's supplies, and the
       partition's supply pins and ports are those of the block that the top
       places. Every partition output drives exactly one clamp of the
       strategy's cell, whose enable comes from ``clamp_enable`` through
       buffers only.

10 Static IR maps
=================

``make ir-maps`` solves the static drop of VDD, VDD_PRACH and VSS at 1.25
times the sign-off power, first in the partition alone, fed at its M6
supply pins, and then in the top, fed at the bumps of section 6. The top's
solver joins all pin straps of a partition into one node at the
partition's centre, so the top's own maps draw each partition as one load
and show a band at its centre that is the solver's joint, not a drop in
the partition.

``make ir-maps-composed``, the last part of ``make ir-maps``, draws one map
a rail over the whole die on a common scale in mV. Inside each of the
eight partitions the drop is the partition's own solution, placed in the
instance's position and orientation and raised by the top's drop at that
instance's joined node. That node is the worst of the instance's feed
points in the top's solution, so each partition figure is an upper bound.
The top's cells take their drop from the top's solution, and VDD has no
partition share. Each memory footprint takes the drop of its supply pin,
and areas without cell rows are white. ``prach_top_ir_composed.txt`` gives
the worst drop of each rail, the instance where it occurs and the verdict
against 19.0 mV; fill and tap cells are drawn but not counted.

The maps do not show how the top's drop spreads over a partition's feed
vias, nor how the partition's own current distribution would change the
top's drop. Both are inside the upper bound, which design review LR-08
puts about 0.9 mV above a model with the partition's power spread over its
pin straps. The maps are static and give no dynamic drop. The composed
maps have not yet been drawn on a routed top: on release 1.2 the worst
figures of the top's report are 5.576, 11.626 and 11.401 mV, which the
composition gives again by construction.
