prach_top clock tree on the routed partition views
==================================================

1 Run
-----

The top was built again from synthesis on the routed partition's hand-off
views (build/prach_corr/views) in place of the placement abstract, by
``make place-top`` and ``make cts-top`` on six threads. Placement met its
target with WNS -4.5 ps and TNS -9.5 ps at SS (31,646 cells, 4.6% SLVT). The
clock tree stage took 3 minutes 30 seconds, and the three one-corner clock
reports 20 seconds each.

Each partition's registers must be clocked with the top's. Its clock pin
therefore leads the top's mean register arrival by the partition's own
insertion delay, which its Liberty gives as max_clock_tree_path (189.8 ps at
SS, 144.6 ps at TT, 118.8 ps at FF for a rising edge). The figures below come
from flow/common/clock_report.tcl, one corner a session: the mean and spread
of the top's register arrival, the port and boundary registers against that
mean, and each partition clock pin's arrival plus its insertion delay against
it. The window is 47 ps, 5% of the period.

2 Cause and fix
---------------

The tree builder reads the partitions' max_clock_tree_path and builds them a
tree of their own, with the registers on a second tree hung from the first.
It then compares the two trees only on average, the partitions' arrival plus
the mean of the rise and fall insertion delays against the registers' mean
arrival, and adds whole root buffers to one tree. A trial on the abstract's
placement with the views loaded added none::

    [INFO CTS-0011]  Clock net "clk" for macros has 8 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5212 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 0 delay buffers

Its macro tree drove two partitions of each half from one leaf buffer beside
the inner column, so the outer columns came 64 to 67 ps late at SS and 59 to
61 ps late at FF, outside the window. axil_clk, which is timed synchronously
with clk, reached its registers 149 ps before clk.

cts_prepare.tcl therefore takes the partitions' clock pins off the clock net
(flow/common/macro_clock_pins.tcl), and the builder makes one register tree.
clock_balance.tcl then runs a chain of BUFx12 from a buffer beside the tree's
root along the spine to each column, one stage every 90 um, whose last buffer
drives the column's lower and upper partition. Judged at SS on placement
parasitics, the register tree gets buffers behind the port until the latest
column is within 10 ps, each earlier column gets delay buffers at the start
of its chain, and the axil_clk tree gets buffers behind its port up to the
clk mean.

The first run of this tree left setup at -32.3 ps after repair, on 26 paths
from m_rpt_tready to u_report.out_beat. The report FIFO's 880 entry registers
had spread over 220 um of the spine, and the ready path ran out to the read
multiplexer and back. post_floorplan.tcl now holds the FIFO, its read
multiplexer and the report port registers in the north region over the
report pins. Packed to 0.6 over 90 um it met setup, but global route then
overflowed at the spine's centre (runs/prach_top_route.rst), so the
committed region fills 0.4 over 135 um and the lag sum regions keep to the
south half.

The second run met setup, but one register clock pin read 121.9 ps of slew at
TT, against sign-off's 60 ps. The builder's clusters along the 30 um spine
had taken 40 registers from neighbouring clusters, up to 125 um from their
leaf buffer. clock_balance.tcl moves each register more than 40 um from its
leaf buffer to the nearest one before it judges the delays.

3 Results
---------

The clock figures of the run with the region at 0.6 follow, each corner in
a session of its own with placement parasitics and clock wires on M5.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - clk register arrival, mean (min to max) (ps)
     - 501.5 (478.6 to 526.3)
     - 378.8 (358.0 to 402.6)
     - 310.6 (290.3 to 334.3)
   * - axil_clk register arrival, mean (ps)
     - 498.6
     - 370.5
     - 299.8
   * - port registers against the clk mean (ps)
     - -22.9 to +24.0
     - -20.8 to +23.1
     - -20.3 to +23.1
   * - boundary registers against the clk mean (ps)
     - -22.1 to +11.7
     - -19.9 to +10.6
     - -19.1 to +10.2
   * - partition clock pin plus insertion delay against the mean (ps)
     - -7.1 to +22.6
     - -6.9 to +23.8
     - -6.3 to +24.3
   * - worst slew at a register or partition clock pin (ps)
     - 59.2
     - 52.3
     - 49.1

The balance step's own lines::

    clock_balance: 40 registers moved to their nearest leaf buffer
    clock_balance: register tree 5 buffers behind the port, clk mean 500.5 ps, latest column +6.2 ps
    clock_balance: column at x 447 um, 5 delay buffers, offset -7.0 ps
    clock_balance: axil_clk 13 buffers behind the port, offset -4.9 ps

The runs compare as follows. Slack is the clock tree stage's own, with slow
and fast corners in one session; the last column is the committed region,
built in a folder of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - stock split (trial)
     - own chains
     - report region
     - leaf outliers moved
     - region at 0.4
   * - outer partitions against the mean, SS (ps)
     - +63.5 to +66.5
     - +10.9 to +16.2
     - +5.9 to +22.5
     - +6.0 to +22.6
     - +6.8 to +21.5
   * - axil_clk mean against clk, SS (ps)
     - -149.4
     - +5.1
     - -3.0
     - -2.9
     - -6.4
   * - setup WNS at SS after repair (ps)
     - not repaired
     - -32.3
     - +3.7
     - +3.2
     - -17.7
   * - hold WNS at FF after repair (ps)
     - not repaired
     - +9.8
     - +9.8
     - +9.9
     - +10.0
   * - register clock slew at TT (ps)
     - not measured
     - not measured
     - 121.9
     - 52.3
     - 59.1 (SS)
   * - hold buffers
     - not repaired
     - 1,879
     - 1,958
     - 1,908
     - 1,817
   * - cells, SLVT share
     - 37,694, 6.6% (before repair)
     - 34,876, 5.1%
     - 34,343, 4.9%
     - 34,293, 4.9%
     - 34,386, 4.7%

With the spine at 130 rows (runs/prach_top_route.rst), built in a folder of
its own with the committed scripts, the clock tree stage read setup +6.9 ps
at SS and hold +9.9 ps at FF after 2,150 hold buffers. The clk mean was
509.7 ps at SS and 316.6 ps at FF, the partitions lay -3.7 to +18.2 ps (SS)
and -5.6 to +20.9 ps (FF) from it, port and boundary registers -24.9 to
+33.8 ps, and axil_clk +15.7 ps. The worst register or partition clock pin
slew was 61.6 ps at SS; its TT figure was not read in a session of its own.

The clock-tree database of the 130-row spine, rebuilt by ``make final-top``
from the committed scripts, is shown below: the partitions in their two rows,
the top's cells in the spine, and the straps over the channels. Its one-corner
reports read setup -11.3 ps (TNS -121.7 ps) at SS with placement parasitics,
hold +7.9 ps at FF, register spread 58.8 ps at SS, and the partitions within
-3.7 to +18.2 ps of the register mean.

.. image:: prach_top_cts.png
   :width: 700

4 What failed or went unchecked
-------------------------------

The worst slew on the clock network is on the clk port's own net, 149.6 ps
at SS and 120.5 ps at TT: the pin sits on the south edge and the first row
that can hold a buffer is the spine's, 117 um up the centre channel. Sign-off
limits only the registers' clock pins.

The session with both corners reads setup +3.2 ps at SS, the session with SS
alone -5.4 ps, on the same report-pin paths; global route repairs with a 5 ps
margin. With the region at 0.4 the worst path is u_power_ctrl.isolated
through the clamp enable tree to scan_out[6] (-17.7 ps): the enable reaches
all 368 clamps, and the partition scan outputs leave on the south edge below
the west channel, 117 um from the spine. The clock's mean latency is 501 ps at SS, so the 5% derates cost
each port path about 50 ps between the reference register and the capturing
one. The flat timing of the top with the partitions' netlists is in the README's open items.
