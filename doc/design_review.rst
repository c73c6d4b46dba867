==============================
Ulexite-PRACH design review
==============================

.. ----------------------------------------------------------------------------
.. design_review.rst  plan review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

1 Plan review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. Each finding is a concrete case that fails in the plan as it stood. Every
finding was fixed in the plan except DR-08, whose reason is given. Test names
are runs of ``tb/prach_tb.sv``. Each is one entry of a ``+test=`` list, and
the *Ulexite-PRACH specification*, section 9.2, gives the twelve lists that
``signoff`` simulates. The findings are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - Back to back, the last root of occasion n is combined and
       peak-detected about 300 cycles after occasion n+1 starts, when the
       live roots, shifts, thresholds and windows are already n+1's. A shift
       changing from 40 to 100 moves that root's peak 60 lags, and a smaller
       root count can lose the root and its summary.
     - Each partition latches the occasion's configuration at ``occ_start``
       and each root's index and shift at its slot 0. The top keeps two
       occasion contexts, selected by the parity that travels with the
       profile and freed after the summary beat.
     - ``workload``, ``shift_change``
   * - DR-02
     - high
     - Occasion n+1's tones arrive while occasion n is read. One exponent
       tracker per stream then gives n's readout and power n+1's exponent,
       and one noise sum mixes both occasions.
     - Group counts and stream exponents kept for each tone buffer and
       carried with the samples to ``corr_power``. One noise sum for each
       buffer.
     - ``workload`` (stream levels change every occasion),
       ``enable_change``
   * - DR-03
     - medium
     - One TREADY cannot stall one stream. With interleaved streams a beat
       of a later occasion aimed at a busy buffer blocks the beats that
       would complete the current occasion, and the port deadlocks. A ready
       for each stream would need 470 + 470 + 28 ps pin to pin.
     - TREADY registered with a skid register, stalling the whole bus.
       Buffers freed at the end of the last readout slot by the top's own
       counter. A stream may run at most one occasion ahead of the slowest.
     - ``interleave``
   * - DR-04
     - medium
     - Roots, shifts and enables span several registers, and
       ``occ_start`` follows the tones, so an occasion can start between
       two writes and run new roots with old shifts.
     - Staged registers and COMMIT. The committed set changes at one edge,
       takes effect at the next occasion start, and the summary beat
       carries the generation.
     - ``commit``
   * - DR-05
     - medium
     - From idle, ``occ_start`` can reach readout before the last tone group
       is written. With the last beat on TUSER = 4p, slot 0 reads word 34 of
       local stream 0 while it is being written.
     - ``occ_start`` sent 8 cycles after the buffer is complete, which
       covers the broadcast and the write latency. RTL assertions against
       reading and writing one buffer in one cycle and against writing a
       buffer in use.
     - ``last_stream``, ``interleave``, assertions in every run
   * - DR-06
     - high
     - About 26 mW a partition under three VDD_PRACH bumps, on M8 and M9 at
       0.4 ohm a square with a stock grid, drops about 16.7 mV from bumps to
       partition pins, above the top's share.
     - Split 0.30% partition and 1.87% top (2.10 + 13.09 = 15.19 mV at 1.0x,
       19 mV at 1.25x). M8 and M9 straps of 2 um every 3 um, dense M7 over
       the partitions, nine or more feed points a bump, a static estimate on
       the floorplan grid.
     - ``make ir-top`` estimate (specification, section 8.4), then
       ``signoff`` IR at both levels (run records *prach_corr sign-off* and
       *prach_top sign-off*)
   * - DR-07
     - high
     - A partition's tree adds about 250 ps at SS. Balanced at the clock
       pins, the top's boundary registers see about 120 ps of hold on about
       1,100 paths. Padding only those registers moves the top's port
       registers about 93 ps off the mean, beyond the 47 ps allowed.
     - Partition clock pins reached earlier than the top's registers by the
       partition's insertion delay, at each corner, from its timing view.
     - ``make flat-timing`` at SS and FF (run record *Flat timing of the
       routed top*), the top's clock reports and ``signoff`` clock checks at
       the top
   * - DR-08
     - medium
     - The size limits (52,000 and 28,000 instances) are twice the
       estimates, so a design far larger than planned still passes.
     - None. Synthesis settings alone move the count by half, so the limit
       stays at twice the estimate. IDFT_WIDTH is set at first synthesis to
       come nearest the estimate, and the count is reported against it.
     - first synthesis of each level (``make synth-corr`` at b88af00,
       ``make synth-top`` at 85a6563), counts in the specification, section
       2.1
   * - DR-09
     - high
     - With the core reset alone, writes to core registers held in reset
       are lost with OKAY. With the AXI4-Lite reset alone, the stream enables
       are reset under a running core, so an occasion can start on partly
       written buffers.
       Valid outputs stay high one cycle into reset and tear a packet.
     - Readies low while either synchronized reset is asserted. Valid
       outputs forced low from the asserted reset. Committed set in the core
       domain. RUN, reset to 0, gates ``occ_start`` and the tone port. BIST
       start while isolated or in reset refused with SLVERR. Occasion number
       in every report beat.
     - ``reset_core``, ``reset_axil``, ``reset_min``, and the bench's port
       monitors in every run
   * - DR-10
     - high
     - The rail drops before the clamps close, or isolation comes in
       mid-occasion. Unknown partition outputs then reach the peak loop and
       the FIFO, the summary is never sent, and stale buffer state deadlocks the
       tone port or starts an occasion on power-up contents.
     - Fixed power-down order with SAFE_OFF. Power-good loss without
       SAFE_OFF isolates the partitions and sets a sticky error. Isolation
       clears the top's partition-facing state and closes every open
       occasion with an aborted summary.
     - ``power`` on RTL, ``make power-cycle-sim`` on the final netlists
       (run record *Power cycle and BIST on the netlists*)
   * - DR-11
     - medium
     - With TLAST as the only framing, a missing TLAST shifts a stream one
       occasion late for good, a torn stream is stored at the wrong tone
       index, a disabled stream's beats block the bus, and the unused upper
       tone of beat 70 enters the exponent.
     - A stream's occasion ends at its 70th beat. A missing or misplaced
       TLAST sets a sticky per-stream error and flags the occasion, and an
       early TLAST fills the rest with zeros. Disabled beats accepted,
       dropped and counted. Tone 139 set to zero.
     - ``framing``, ``enable_change``, ``single_stream``, ``interleave``,
       and streams torn by ``reset_core`` and ``power``
   * - DR-12
     - medium
     - With ``m_rpt_tready`` held low, window reports fill the FIFO, and the
       summaries of two occasions find it full, so packets merge.
     - A window report is stored only while three entries stay free, so
       summaries always find room. No occasion starts while two summaries
       are pending, so backpressure reaches the tone port.
     - ``backpressure``
   * - DR-13
     - low
     - The power-good synchronizer and the partitions' reset synchronizers
       have no ``test_mode`` bypass, so their outputs are not controlled in
       capture.
     - The same bypass as the top's reset synchronizers (``prach_sync``).
     - ``signoff`` crossings in capture mode, ``make scan-shift-corr`` and
       ``make scan-shift-top``

2 Second reading
================

A second reading of the plan found six more failing cases. All six are
fixed in the RTL, and each is covered by the bench runs named in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-14
     - high
     - After a core reset or an isolation in mid-occasion, each stream
       resumes where it stopped while the block counts from zero, so the
       streams stay one occasion apart for good.
     - RUN cleared by the core reset and by isolation. Stream positions and
       a held beat survive a core reset alone and are cleared only when both
       resets are asserted together. After a core reset or an isolation each
       stream discards the rest of its torn occasion, and a torn occasion it
       had not yet started, before RUN takes effect, so no occasion starts
       meanwhile. The source continues where it stopped.
     - ``reset_core`` (source continues, interleaved and stream after
       stream), ``power``
   * - DR-15
     - medium
     - Stream enables take effect at ``occ_start``, but they decide which
       beats are stored while the tones arrive, before it. A COMMIT during
       arrival splits an occasion between two enable sets.
     - The committed stream enables are latched for each buffer at the beat
       that opens it and used for dropping, completion, noise and
       ``cfg_stream_enable``. Beats of disabled streams are counted into
       occasions, so a newly enabled stream joins at an occasion boundary.
     - ``enable_change``
   * - DR-16
     - medium
     - A core reset alone can lose an AXI4-Lite response.
     - BVALID and RVALID forced low only by the AXI4-Lite reset. The core
       reset, synchronized into ``axil_clk``, only stops new requests.
       Accepted requests complete, with SLVERR where the core cannot answer.
     - ``reset_core``, ``reset_min``
   * - DR-17
     - high
     - Isolation and power-good loss do not reset the partitions, which
       then come back with stale state.
     - Isolation or power-good loss forces the partition reset in hardware.
       On return, with power good, the reset is held for 32 cycles with the
       clock running, released, and the clamps open 8 cycles later.
     - ``power``
   * - DR-18
     - high
     - A root's shift is overwritten at the next root's slot 0, before its
       combine, one slot later, has used it.
     - The combine copies the shift, root slot, parity and last-root flag
       when the root's last feed slot ends.
     - ``shift_change``
   * - DR-19
     - medium
     - Memory BIST can start during an occasion and corrupt it silently.
     - BIST start refused with SLVERR unless RUN is 0, no occasion, combine
       or summary is outstanding, both tone buffers are empty with no beat
       held or in flight, and the partitions are on. RUN = 1 refused while
       BIST runs.
     - ``bist``

3 Findings from the layout runs
===============================

The layout and netlist runs gave twelve findings that changed the plan or
remain open. They are listed in the next table. A finding that misses timing
or function is high, a fault of the flow, a check or its accounting is
medium, and one of the documents alone is low.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LR-01
     - high
     - With a 112-row spine (30.24 um), global route of the top overflowed
       424 edges or more at the spine centre, where the report FIFO, the
       centre channel's pins and the via stacks of the M5 straps meet the
       east-west buses. The top could not be routed.
     - The spine has 130 rows (35.1 um) and the die is 715.122 x 270.0 um.
       Global route then has no overflow.
     - ``make grt-top``, run record *prach_top global and detailed route*
   * - LR-02
     - high
     - The tree builder put the eight partition clock pins on a macro tree
       balanced with the register tree only on average, leaving the outer
       columns 59 to 67 ps late against the 47 ps window of DR-07.
     - The partition clock pins are fed by one buffer chain a column, built
       after the register tree and delayed by the partition's insertion
       delay at SS.
     - ``make cts-top`` clock reports, run record *prach_top clock tree on
       the routed partition views*, and the final clock report in *prach_top
       global and detailed route*
   * - LR-03
     - medium
     - In four-state netlist simulation the first occasion after a
       partition power-up gives every profile unknown. The table logic of
       ``u_zc_gen`` reads its unreset recursion registers (phase, step,
       held root) in the start cycle, where the start signal masks them in
       any two-state state but not in four-state models. From nine random
       two-state start states the partition netlist gave profiles equal to
       the RTL's, bit for bit.
     - Closed without a silicon change. The netlist bench starts every
       register at a random known value at time 0 and at each power-up of
       VDD_PRACH, as silicon does, and leaves memory words unknown. The power
       cycle then passed on the routed top.
     - ``make power-cycle-sim``, run record *Power cycle and BIST on the
       netlists*
   * - LR-04
     - high
     - The top's clock tree is built against M5's wire resistance, but
       global route laid the clock nets mostly on M2 and M3, with 2.4 and
       1.9 times that resistance. At global route the worst clock-pin slew
       was 355.5 ps, the register arrivals at SS spread over 134.2 ps, and
       the port registers reached -45.8 to +88.2 ps against the 47 ps
       window of DR-07.
     - Clock nets are routed on M4 to M7. At global route the slew is
       180.1 ps on the same pin, the spread 68.2 ps, and the port registers
       lie within -30.7 to +37.5 ps.
     - ``make grt-top`` and the final clock report, run record *prach_top
       global and detailed route*
   * - LR-05
     - medium
     - Gate simulation of the top starts every register at a random value,
       the partitions' RTL included. Assertions gated by the synchronized
       reset alone fired before any reset had acted, since that reset
       itself starts at a random value.
     - Each assertion block is armed by the first cycle of reset. The
       register files' collision checks moved to the accumulator and IDFT
       units, which hold the reset.
     - ``signoff`` gate simulation of ``prach_top`` (run record *prach_top
       sign-off*) and of ``prach_corr`` (run record *prach_corr sign-off*)
   * - LR-06
     - medium
     - A clean build of d612e7e synthesized a partition netlist other than
       the signed-off one, and the top on its views overflowed global route
       by 66 edges. The same RTL synthesized twice gives byte-identical
       netlists. The assertion edits of LR-05 added arming registers that
       synthesis removes, but their presence renumbered the netlist (1,057
       differing lines, same size), which moved the placement. A shift of
       the RTL's line numbers changes only the netlist's source attributes,
       and the database stays byte-identical.
     - Every assertion section, arming register included, stands under
       ``ifndef SYNTHESIS``. An added assertion and register inside it left
       the netlist and database byte-identical. Only what a clean checkout
       builds is signed off.
     - synthesis probe runs at 89a2972, kept in no run record. The release
       build from a clean checkout (run record *Release build from a clean
       checkout*) has not been repeated since, and stands open in
       ``signoff/pending``.
   * - LR-07
     - high
     - Flat timing of the routed top missed setup by 52.2 ps at SS on 84
       endpoints, from the second broadcast stage (``half_data``) over the
       spine to the ``port_tone_data`` registers of ``u_corr3`` and
       ``u_corr7``, in the 470.5 ps that the partition leaves outside.
       Synthesis had merged the two half copies, which have the same
       inputs, so one register a bit drove the tone pins of all eight
       partitions. The top's own worst path (-36.2 ps, ``hold_stream[29]``
       to ``beat_data_1[38]``, a 48.9 fF last net) ends in the first stage
       of the same broadcast.
     - A third broadcast stage with one copy a column
       (``u_tone_fanout.column_*[c]``) alone drives the tone, occasion and
       configuration pins of partitions c and c + 4, and the half copies
       feed only the column copies. The blocks of copies carry the keep
       attribute, so that synthesis keeps both half copies and all four
       column copies. Every partition input passes the three stages, so the
       partitions see the same timing relative to ``occ_start`` and the
       schedule constants are unchanged. The global placer puts each column
       copy beside its loads. Steering regions for the copies raised the
       placed wire length from 546,890 to 630,084 um, and global route then
       overflowed after repair, so the copies have none (trials 1 and 2 of
       run record *prach_top with the three-stage tone broadcast*).
     - open. ``make flat-timing`` on the top rebuilt at fbb5201, not yet
       run. The miss stands in run record *Flat timing of the routed top*
       and in ``signoff/pending``.
   * - LR-08
     - medium
     - Sign-off's static IR of the top read 2.106% on VDD_PRACH and 1.931%
       on VSS against 1.87%. Each memory was counted twice, once by the
       kit's Liberty power (2.86 or 5.72 mW internal, 0.129 mW leakage)
       and once by ``power.macro_mw``, the specification's whole power of
       the macro. The partition read 74.38 mW, of which 51.29 mW in its
       seven memories. The IR map showed a band of high drop at each
       partition's centre line. The solver joins each partition supply
       terminal to one node at the centre of its pin rectangles, and the
       partition's 41 M6 pin straps all span its width, so every
       partition's current enters the top grid on that one line.
     - Sign-off reads copies of the memory Liberty without power tables
       (``make macro-libs``). The partition then reads 39.15 mW with
       16.06 mW in the memories, and the top 1.108% on VDD_PRACH and
       1.019% on VSS. The band is the solver's model of the partition, not
       a gap in either grid or the bumps. With the pin straps cut into
       pieces that carry equal shares of the partition's power, the
       estimate shows no band, and the as-built model reads about 0.9 mV
       higher.
     - ``signoff run --only power,ir`` at both levels with the partition's
       power given to the top, outside the committed configuration; the
       full runs of the build of record are open
   * - LR-09
     - medium
     - The top's GDS broke M4.W.3 at 14,952 places, which the partition's
       own run did not. Every marker is a lone 0.216 x 0.096 um M4 landing
       pad of the partition's M4-to-M5 via arrays on a memory supply pin,
       inside a memory footprint. The kit memories have no GDS. The
       partition's run fills them with their LEF pins, where the pads merge
       into the supply strips, and the top's run reads them empty.
     - Closed. Writing the memories' LEF pins into the top's stream
       cleared M4.W.3, but sign-off then found the partition cell not drawn
       as in its library, and drawing them into the partition's own GDS
       failed the partition's drc (46 M4.S.2, where the kit LEF puts signal
       pins 24 nm from the supply strips). The rule forbids a vertical M4
       width that is an even multiple of 24 nm, and the pads took the whole
       96 nm height of the bar. ``memory_pads.tcl`` (5967fe2) runs after
       pdngen and gives each of the partition's 8,855 power vias over a
       memory a 72 nm pad inside its bar, one cut on the centre line where
       two no longer fit. The pads are then legal whether the memory is
       read empty or as its LEF pins. The partition's netlists, extraction
       and timing views did not change, and its ``ir`` still reads 0.251%.
       ``make nested-final-top`` keeps checking the partition cell in the
       top's GDS.
     - run record *Memory supply pads without the memories' layout*;
       release 1.2 (run record *Release build from a clean checkout*,
       section 7), whose top ``drc`` passes with no marker on the 389
       windows of 1,944 that the deck ran on
   * - LR-10
     - medium
     - Repair sized clamp gates up or swapped their threshold voltage, and
       ``clamp_cells.tcl`` sets them back to AND2x2_ASAP7_75t_R after each
       repair. After global route that swap changes pin shapes under
       routing guides already laid. Keeping the gates from repair instead
       stops the buffering of ``clamp_enable`` (RSZ-3006), since repair
       does not buffer a net whose loads it may not touch.
     - Open. A tree of one BUFx12f a partition built before placement, on
       leaf nets kept from repair, with the gates kept once the grid had
       joined their supply pins, was tried and withdrawn: each leaf net
       spans its partition's port edge (75 fF), and global route's
       estimate gave the furthest clamp 529 ps of wire delay, -173.1 ps at
       SS. Kept before the grid, the gates lost their supply pins to
       global_connect (ODB-0383), which the placement check found as 736
       open pins. On the top of 9b711d4 the set-back cost the four ports
       ``scan_out[3]`` to ``scan_out[6]``, whose paths run from the
       isolation register through partition 4's clamps, about 40 ps at
       global route (-14.4 ps before it, -56.4 ps after). The UPF now
       names every AND2 of the flow's cell set (x2, x4, x6 in R, L and
       SL) as an isolation cell, ``clamp_cells.tcl`` sets back only a
       clamp outside that list, and ``check-upf`` reads the three
       threshold voltages' Liberty (pass on the synthesized top and on the
       mapped RTL). That change is in no build yet; the build of record
       has the set-back.
     - trials 3 and 4 of run record *prach_top with the three-stage tone
       broadcast*
   * - LR-11
     - high
     - Global route read ``scan_out[0]`` and ``scan_out[1]`` at -336 ps on
       the build of record. The top's chains end 104 um east of their pins
       over the centre channel, and repair left its last buffer there, so
       each port net runs 222 um, 118 um of it across the lower partition
       row, where no row can take a buffer.
     - ``port_anchor.tcl`` moves every north or south port buffer that
       stands more than 40 um along the spine from its pin to the spine
       edge at the pin, and keeps its port net from repair. On trial 3's
       placement that moved 13 buffers (``scan_out[1:0]``, ``scan_in[0]``
       and ten ``m_rpt_tdata`` bits). Moving all 260 north
       and south port buffers there packed the spine's centre, and global
       route overflowed 1,023 edges there.
     - trials 3 and 4 of the same run record: at global route of trial 4
       ``scan_out[0]`` read -5.4 ps and ``scan_out[1]`` +10.3 ps; no
       routed figure yet
   * - LR-12
     - high
     - Global route of the top overflows at one column, x = 367 to 370 um,
       just east of the centre channel: 2 edges on the build of record, and
       hundreds in trials whose placement differs only a little. On the
       build of record 1,402 nets cross the vertical cut at x = 368.8 um
       inside the spine (2,071 guide segments on M2, M4 and M6), against
       667 segments at the median cut; the specification counts about 490
       wires across any cut. The nets join the centre's port registers,
       the AXI4-Lite register file, the report FIFO and the first
       broadcast stage, packed at x = 345 to 400 um, to logic east of it.
     - Closed at 9b711d4. The detailed route of the earlier build did not
       converge, and all 1,168 violations of its eleventh round lay at
       x = 360 to 380 um, y = 117 to 150 um, where the south port region,
       packed to 0.25 over x = 346 to 369 um, ended. That region now fills
       0.1 over x = 328.6 to 386.5 um. The top built so (clean clone of
       c398db7 with that one value, the commit's flow) routed globally
       with no overflow after two extra rounds (40 s, against 2 edges
       after 30 rounds), and the detailed router reached 0 violations in
       its twelfth round (24,500, 5,652, 4,640, 521, 91, 57, 38, 30, 30, 2,
       2, 0), 1 h 22 min on twelve threads. The last 57 lay at x = 360 to
       370 um, y = 110 to 120 um, at the south port pins.
     - run record *Top build of record*
   * - LR-13
     - high
     - The partition output nets are kept from repair (an always-on buffer
       on them would float while VDD_PRACH is off), but the global placer
       put their clamp gates up to 286 um from the pins. On the build of
       record 20 clamp inputs of partition 7 exceeded the slew limit at SS
       (worst 761.1 ps at 272 um); no clamp within 143 um of its pin did.
     - Each clamp now keeps the global placer's spot unless that lies over
       60 um from its pin, and is pulled back along the line to 60 um
       otherwise (be90576, 20 of 368 gates). Placing every clamp on its pin
       (a79e87c) was tried first: it put the clamp enable from the spine
       centre and the wire on to ``scan_out[3]`` to ``scan_out[6]`` on the
       whole way to column 0 and back, -90.9 ps at global route. The
       placement's repair also swapped or cloned a clamp gate and stopped
       on ODB-0373, since the new pin would join a net kept from repair,
       so pin swaps and gate cloning are off at the top (2e80c70). On the
       routed build of 96f8752 sign-off reads 6 pins over the slew limit
       at SS, none a clamp input (worst 329.2 ps, against 761.1 ps), and
       the scan outputs no longer miss setup.
     - run record *Clamp placement of the top*
   * - LR-14
     - high
     - The ECO's detailed route stopped on DRT-1231 at a pin of a net it
       had not touched, and, once that was caught, left 66 to 196
       violations against the wires of untouched nets, at about 40 minutes
       a route.
     - The ECO swaps threshold voltages only, which moves no cell and
       changes no wire. The resizer chooses the swaps, and a second session
       makes them, since the resizer's own updates destroyed the wires of
       the nets on swapped cells; that session checks every wire against
       the routed one. On the build of record it swapped 20 cells and took
       the flow's setup from -30.0 to -23.1 ps in 9 minutes (96f8752).
       Slew and hold must be met before detailed route.
     - run record *ECO of the routed top*
   * - LR-15
     - medium
     - After the ECO of 96f8752 the top of 96f8752 still missed hold by
       6.3 ps on one input, output setup by 6.6 ps on ``s_tone_tready``,
       whose path from the isolation register held only SL cells, and the
       slew limit on 6 pins.
     - The ECO's second session adds swaps of its own, each kept only if
       its check holds: hold-path cells one flavour slower, drivers of slew
       misses one flavour faster, and the launch leaf clock buffer of an
       output setup miss one flavour faster where the leaf's registers keep
       their slack. Sign-off's slack check then passes (setup +2.2 ps, hold
       +3.9 ps) and one slew pin stays at 321.9 ps, on a net that only a
       larger driver would mend (657a9ae).
     - run record *Hold, slew and leaf swaps of the top's ECO*
   * - LR-16
     - medium
     - The last slew pin of the top, ``_48838_/A`` at 321.9 ps, lies at the
       far end of 189.8 um of wire whose resistance sets the slew, so no
       swap mends it. A buffer halfway along the net did not route on the
       routed top: a new router session finds 576 markers of its own check
       on the flow's routed database, which sign-off's routing and DRC
       checks pass, stops on DRT-1231 at an untouched pin and rips up nets
       near the markers, 122 violations after one round for three rerouted
       nets; after two rounds its check found 11 markers beyond the 576,
       two of them M4 shorts beside the driver.
     - Closed. The pin was already 287.8 ps on the global route estimate
       at the end of that stage, over the 256 ps target of its repair:
       timing repair and its incremental routes follow the slew repair and
       nothing repaired slew after them. ``grt_repair.tcl`` runs the slew
       and capacitance repair again after timing repair (b41c87c); it
       repaired 53 nets with 21 buffers, one of them splitting this
       net, and the pin reads 84.3 ps at SS once extracted. The
       buffering ECO stays out of the flow.
     - run records *Slew buffer and incremental route on the routed top*
       and *Second slew pass at the top's global route*

3.1 Review of the tone broadcast change
---------------------------------------

The change of LR-07 was reviewed by a reviewer who read only the
requirements, the specification and the LR-07 entry. The review found the
three stages consistent with throughput, the alignment of tones and
occasions across the eight partitions, buffer reuse, configuration timing,
the pass-through and lag-sum latencies, the power intent and scan domains,
the budget arithmetic and the floorplan dimensions. It gave 14 findings,
listed in the next table with their state. Findings 5 to 8 and 10 to 14 are
closed by derivation from the RTL, by traced bench runs and by checks on the
synthesized top. Findings 1, 3, 4 and 9 are closed on the routed top, and 2
in part. The traced
runs below were read through a bench probe that printed the stage signals
and asserted nothing; it is not in the repository, so no bench check guards
the cycle figures of section 5.2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 45 42

   * - No.
     - Severity
     - Finding
     - State
   * - 1
     - high
     - The top's own worst path of LR-07 (``hold_stream[29]`` to
       ``beat_data_1[38]``, -36.2 ps) ends in the first stage, which the
       change does not touch.
     - Closed. On the top of 96f8752 after the ECO of 657a9ae sign-off's
       setup passes in every mode; the first stage's worst path,
       ``hold_stream[30]`` to ``g_stream[23].discard[0]``, reads +7.0 ps
       at SS, and flat timing +3.7 ps over the whole top (run record
       *Flat timing of the routed top*, section 7).
   * - 2
     - medium
     - The fix is unproven: no routed top, no flat timing, no constraint
       places the column copies beside their partitions, and hold at FF on
       the short wires is not shown.
     - Partly closed. Flat timing of the top of 96f8752 after the ECO of
       657a9ae passes all eight runs, and reads every path from the top
       into a partition at +28.5 ps of setup at SS and +18.2 ps of hold at
       FF, against -52.2 ps of setup on the top of d612e7e. No constraint
       places the column copies.
   * - 3
     - medium
     - At columns 0 and 3 the column copy, the pass-through stage regions,
       two partitions' port registers and 92 clamps share about 60 um of
       spine; the fit is not shown.
     - Closed. On the routed top of 96f8752 after the ECO of 657a9ae,
       ``scripts/spine_figures.tcl`` divides the spine into one window a
       column, bounded by the centres of the channels beside it. Cells use
       12.6% of the 5,987.2 um2 of rows at column 0 and 4.8% at column 3,
       against 45.3% and 29.8% at columns 1 and 2 and 23.4% over the whole
       spine. At column 0 the column copy takes 35.8 um2, the pass-through
       stage 93.7 um2, the port registers 29.2 um2 and the clamps 8.0 um2,
       and at column 3 15.3, 93.7, 29.3 and 8.5 um2. Each 40 um pass-through
       region holds only its 257 registers, at 6.8%. The port registers and
       clamps lie in their own column's window, 89 of the 92 clamps at
       column 0. Of the column copies, 112 of column 3's 154 registers and 58
       of column 0's lie in the next column toward the centre, since no
       constraint places them (finding 2).
   * - 4
     - medium
     - The spine's wire count (about 490 across a cut) was not redone for
       the tree, and the place of the half copies is not stated.
     - Closed, the count redone. On the same routed top,
       ``scripts/spine_figures.tcl`` counts the routed signal nets whose
       wires in the spine cross a vertical line. The middles of columns 0
       to 3 are crossed by 400, 1,037, 867 and 400 nets, and the channel
       centres by 679, 1,158 (the spine centre) and 499; no line is crossed
       by more than 1,224 nets (x = 364.5 um). The plan's 490 holds only in
       the outer columns. At the centre 494 of the nets use M4, which has
       731 tracks in the spine, 372 use M2 of 911 and 301 use M6 of 549. The
       pass-through bus gives up to 257 nets at every line and the tone
       broadcast 76 to 294. The half copies lie beside the spine centre:
       ``u_tone_fanout.half_*[0]`` (75 registers) at x = 168.6 to 490.9 um,
       mean 260.2 um, and ``u_tone_fanout.half_*[1]`` at x = 391.9 to
       501.4 um, mean 445.5 um.
   * - 5
     - medium
     - The latency table gives A + 4 for a beat and A + 5 for the first
       beat of a stream's occasion at a port that does not stall, which
       would put two beats in one cycle.
     - Closed, the finding wrong in part. The beat behind a first beat
       waits one cycle in the skid register and ``s_tone_tready`` falls for
       a cycle, so no two beats meet at the pins, but a first beat always
       stalls the hold register, so the table's condition could not hold.
       Section 5.2 now derives every beat's latency from the hold register
       (3 cycles) with four cases. In the traced ``workload``,
       ``last_stream``, ``interleave`` and ``backpressure`` runs no cycle
       held two beats at the pins, every beat came 3 cycles after the hold
       register, and 8,828 of 8,960 workload beats took A + 4.
   * - 6
     - medium
     - The top-side figures that depend on the partition's lag behind the
       top (4 cycles) are not derived again.
     - Closed. Section 5.2 derives the lag (three stages and the
       partition's port register) and the figures that depend on it: the
       top frees a buffer 29 cycles after the partitions, a back-to-back
       ``occ_start`` is taken in the partition's last cycle, the last lag
       leaves 292 cycles into the next occasion, the thresholds are written
       by I + 129 against the first lag at I + 3,368, the summary follows
       the last lag by 8 cycles, and a freed buffer is written no earlier
       than 37 cycles after the partitions free it. The traced
       ``workload`` and ``last_stream`` runs gave each figure (the first
       writes into freed buffers came 397 and 399 cycles after).
   * - 7
     - medium
     - The reset of each broadcast stage and its effect on the minimum
       reset lengths are not stated.
     - Closed. Section 5.2 states that the synchronized core reset clears
       every valid and start of the three stages at its first edge, that
       isolation clears the valids, and that the copies have no reset, so
       the minimum reset lengths are unchanged. In the traced
       ``reset_core``, ``reset_min`` (seed 7) and ``power`` runs every
       stage valid read 0 in each of the 434 cycles that followed an edge
       with the synchronized core reset asserted, and the three runs
       pass.
   * - 8
     - medium
     - No check guards the half and column copies against another merge
       in synthesis.
     - Closed by ``make broadcast-copies-top`` (``flow/checks.mk``,
       ``scripts/broadcast_copies_check.py``): 766 copy flops expected from
       the RTL's arrays, 766 found in the synthesized top of c398db7. It
       failed with ``column_data[1][5]`` merged into ``column_data[0][5]``
       (765 found), with the half copies merged (691) and on the synthesis
       before the change (74). It is not yet a CI or ``make signoff``
       step. The check does not see the reverse merge: synthesis still
       merges the noise estimator's buffer tag and the low bit of each tone
       component into the copies of the west half and of column 0, which
       then also drive logic at the spine centre.
   * - 9
     - medium
     - The power-cycle, BIST and flat-timing results of section 9 are for
       the top before the change.
     - Closed. On the top of 96f8752 after the ECO of 657a9ae the power
       cycle (7,992 cycles, 82,505 checks) and BIST (11,220 cycles,
       112,098 checks) netlist simulations pass, and flat timing passes
       all eight runs (run records *Power cycle and BIST on the
       netlists*, section 7, and *Flat timing of the routed top*,
       section 7).
   * - 10
     - low
     - The planned top size does not count the added copies.
     - Closed. Section 2.1 counts 616 column copy flops and the second half
       copy's 75, less 5 noise estimator registers that synthesis merges
       into column 0's copy: 686 flops. ``make synth-top`` at c398db7 gives
       30,314 cells and 6,370 flops against 29,279 and 5,684 before the
       change, and the top is planned at 30,300.
   * - 11
     - low
     - The 15 mW top power estimate leaves out the added registers.
     - Closed. Section 8.2 estimates the added flops and their clock pins
       at 1.11 mW at TT (OpenSTA on the synthesized top, beat copies at
       0.084 toggles a cycle, configuration copies still), about 16 mW for
       the top before the added clock tree. The first sign-off run on the
       top before the change recorded 22.0 mW, so the estimate itself is
       low.
   * - 12
     - low
     - The widths of the tone, occasion and configuration groups are not
       given.
     - Closed. Section 5.2 gives each group's width in every stage and at
       the partition pins, read from ``top_tone_fanout`` and
       ``prach_corr``.
   * - 13
     - low
     - Two cycle figures of ``occ_start`` are not derived.
     - Closed. Section 5.2 derives the start from its buffer's last beat:
       complete 2 cycles after the beat leaves the hold register, started 8
       cycles later (I = H + 10) with the noise sum final at H + 8, and at
       the pins in I + 3, 10 cycles after the last beat. In the traced
       runs every start that waited for its buffer came exactly 10 cycles
       after the last beat left the hold register.
   * - 14
     - low
     - Section 10 contradicts the steering-region trial of LR-07, which
       cites no run record.
     - Closed, the finding right. Section 10 said that the third stage had
       not been through the top's layout, but two trials and the build of
       record placed and globally routed it. Section 10 now says so, and
       LR-07 names the run record *prach_top with the three-stage tone
       broadcast*.


4 RTL review
============

The generated ROM includes of the partition held two faults, both fixed in
``scripts/gen_tables.py``. The partition-alone bench found a third, in the
BIST restart, which is open. Each is listed with its runs in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-01
     - low
     - One include, ``corr_tables.vh``, gave ``corr_idft_twiddle`` the
       Zadoff-Chu functions and ``corr_zc_gen`` the twiddle functions,
       which neither module calls. Two coverage exclusions matched by text
       then left out 798 of the partition's 2,009 coverage points, and a
       later line in either module that contained one of the function names
       or ``12: begin`` would have been left out with them.
     - Two includes, ``corr_zc_table.vh`` for ``corr_zc_gen`` and
       ``corr_twiddle_table.vh`` for ``corr_idft_twiddle``, each with only
       the functions that its module calls. Both exclusions removed at both
       levels.
     - ``signoff`` coverage of ``prach_corr`` and ``prach_top``, all twelve
       runs
   * - RR-02
     - low
     - Each twiddle ROM function held all 256 entries, of which the stages
       address 127: index (n3 e) << 2t for stage pair t, n3 below 64 / 4^t
       and e in {0, 2, 1, 3}. The other 129 were excluded from coverage by a
       written list of indices. A change to the index logic that moved the
       addressed set would have left that list stale, hiding addressed
       entries that no run reaches.
     - The script derives the addressed set from the model's IDFT structure
       (``POINTS`` and ``TWIDDLE_EXPONENTS``) and writes only those entries,
       with 0 as the default. The list of 129 exclusions is removed. A
       listed entry that no run reaches now shows as uncovered, and an
       addressed entry left out fails the bench. The two default arms are
       reached by no input and stay listed as uncovered. Synthesis gives
       41,963 instances against 41,926, so the change saves no area.
     - all twelve runs, bit-exact against the model, and ``signoff``
       coverage of ``prach_corr`` and ``prach_top``
   * - RR-03
     - medium
     - A BIST start while BIST runs restarts it in ``prach_corr``, and the
       interface document (section 10.4) says the restart clears done and
       fail. Restarted inside any of the macros 1 to 6, the run ends with
       ``mbist_fail`` at 1 on fault-free memories: a read check still in
       flight at the restart is judged by tone buffer A's wrapper against
       its unread output once the select has moved, and the error reaches
       ``corr_mbist`` after the start has cleared the fail flag.
     - Mended in the RTL: a start drops the reads in flight at each stage
       of the read check, with one register added in ``corr_mbist``. The
       restart runs of ``tb/prach_corr_tb.sv`` are in the partition's
       sign-off bench and fail on release 1.2's RTL. The top refuses a
       start while BIST runs (interface document, section 8), so no pin of
       ``prach_top`` shows it. Open until a build of both levels with the
       change signs off. The earlier ECO of this patch on release 1.2's
       routed partition (``eco/rr03``) is kept outside the build, and
       section 5 lists the review of the patch.
     - ``bist_restart`` and ``bist_restart_*`` runs of
       ``tb/prach_corr_tb.sv`` in sign-off's partition bench

5 Review of the BIST restart patch
==================================

The patch of RR-03 was read against the interface document, sections 8,
9.1 and 10.4, and this review alone, before its bench was opened. Each
suspect case was then run on the patched RTL. No case fails, so no row
asks for an RTL change; severity none means that the patch handles the
case, and low a gap in the patch's bench or notes, since closed. S is the
start's cycle at the pin and R the cycle in which the read is decoded.
The cases are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Finding
     - Resolution
     - Covered by
   * - RR-03a
     - none
     - A restart in each of the seven macros and in each March C- element,
       on fault-free memories, ends with ``mbist_done`` at 1 in S + 10,892
       and ``mbist_fail`` at 0 from S + 3 on. A restart at every one of the
       10,894 operation and drain cycles of the run gives the same result.
       Release 1.2 fails 5 of the 11 restarts of a sweep at stride 1,000,
       the first ``restart as operation 3007 is decoded``, ``mbist_fail at
       1 from cycle 38738, 6 cycles after the start``.
     - Handled by the patch. No change.
     - ``bist_restart_element`` (seeds 1 and 2, 84 restarts),
       ``bist_restart`` (seeds 1 to 10), ``bist_restart_sweep`` (seeds 1 to
       3, stride 3)
   * - RR-03b
     - none
     - A restart taking effect from the cycle before a read is decoded to 4
       cycles after, so from before the first to after the last cycle of its
       check. Reads of 0, reads of 1 and each macro's last read, which the
       idle cycle between macros follows.
     - Handled by the patch. No change.
     - ``bist_restart_check`` (seeds 1 and 2, 252 restarts)
   * - RR-03c
     - low
     - The ECO's bench meets a failing read with a restart only at the
       element 1 or 2 read of a permanent stuck bit. It never restarts over
       a failing read in elements 3 to 5, over a macro's last read or over
       the run's last read, whose error is still on its way in the drain
       cycles. The patch handles all of them: with a stuck bit switched on
       for that read alone and off 8 cycles after it, no restarted run shows
       ``mbist_fail``, and without a restart the read raises it in R + 5.
       On release 1.2 the run gives 162 errors (seed 1), the first
       ``stuck 1 at macro 0 word 50 for read 1690, restart 0 cycles after
       it``, ``mbist_fail at 1 from cycle 14303, 6 cycles after the start``.
       Without ``error_valid`` it gives 42, every read with the restart 2
       cycles after it, the run's last read (macro 6, word 127, read 10,885)
       included.
     - No RTL change. Add ``bist_restart_leak`` to the ECO's bench and to
       ``ECO_RESTART_TESTS``.
     - ``bist_restart_leak`` (seeds 1 and 2, 294 restarts and 42 runs
       without a restart)
   * - RR-03d
     - low
     - Coupling faults were not combined with restarts. With a coupling
       fault in each macro, restarts from 1 cycle before to 4 cycles after
       the finding read and one after ``mbist_fail`` has reached the pin
       each end with ``mbist_fail`` rising exactly in R + 5 of the restarted
       run. Release 1.2 gives 32 errors (seed 1), the first ``coupling 27 to
       183 in macro 0, restart 0 cycles after its read``, ``mbist_fail rose 6
       cycles after the start, expected 1943``. Without ``error_valid`` it
       gives 7, one a macro with the restart 2 cycles after the read.
     - Handled by the patch. Add ``bist_restart_coupling`` to the bench.
     - ``bist_restart_coupling`` (seeds 1 and 2)
   * - RR-03e
     - low
     - Two starts one cycle apart, which the bench's pairs (2 to 8 cycles
       apart) leave out, are a start held for two cycles. The interface
       gives ``mbist_start`` as a one-cycle pulse. The partition takes
       every cycle of a held start as a start during BIST: a start held 2
       to 5 or 40 cycles over a read of 1 in each macro gives
       ``mbist_done`` 10,892 cycles after its last cycle and no
       ``mbist_fail``. Release 1.2 gives 16 errors (seed 1), the first
       ``start held 2 cycles, last 3 cycles after read 4399 of macro 1``,
       ``mbist_fail at 1 from cycle 66428, 5 cycles after the start``.
     - Handled by the patch. Add ``bist_restart_held`` to the bench and
       strike the held start from section 8 of the ECO's description.
     - ``bist_restart_held`` (seeds 1 and 2, 35 held starts each)
   * - RR-03f
     - none
     - A start from 8 cycles before ``mbist_done`` rises at the pin to 3
       cycles after it, so over the run's last reads, the three drain
       cycles, the cycle in which done is set and an idle controller with
       done at 1. Each new run ends clean in S + 10,892. Release 1.2 fails
       the starts 8 to 6 cycles before done, which meet the last reads,
       ``mbist_fail at 1 from cycle 10914, 6 cycles after the start``.
     - Handled by the patch. Add ``bist_restart_done`` to the bench.
     - ``bist_restart_done`` (seeds 1 and 2, 12 starts each)
   * - RR-03g
     - none
     - A restart with a stuck bit present, swept over its finding read and
       once after ``mbist_fail`` has reached the pin. The restarted run
       clears ``mbist_fail`` by S + 3, raises it in R + 5 of its own
       finding read and ends with it at 1.
     - Handled by the patch. No change.
     - ``bist_restart_fault`` (seeds 1 and 2, 49 restarts each)
   * - RR-03h
     - none
     - A partition reset, the form in which isolation reaches the
       partition, in the cycle of a restart and up to 5 cycles after it.
       ``mbist_done`` and ``mbist_fail`` stay 0 until the next start, which
       runs clean.
     - Handled by the patch. No change.
     - ``bist_restart_reset`` (seeds 1 and 2)
   * - RR-03i
     - low
     - The patch drops the reads in flight but not the write decoded in the
       start cycle. That write reaches the old macro at the edge after the
       start, with the aborted run's address and pattern. It has no effect,
       because the new run's element 0 writes every word of that macro
       before any read of it, and the new run's first read comes 256 or
       more cycles after the start. The ECO's description says that the
       write path is unchanged but not that this write still lands.
     - No RTL change. One sentence in section 2 of the ECO's description.
     - ``bist_restart_element``, ``bist_restart_sweep`` (restarts on every
       write of the run)
