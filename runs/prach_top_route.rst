prach_top global route
======================

1 Run
-----

Global route was run on the clock-tree database of runs/prach_top_cts.rst by
``make grt-top``, and as single sessions of the router with fewer rounds to
read where the overflow lies. Routing layers are M2 to M7 (the limits' top
layer), with M8 and M9 for the supplies. With the spine at 112 rows no run
reached zero overflow. outline.tcl now gives the spine 130 rows (35.1 um,
die 715.1 x 270.0 um), and that floorplan, built from synthesis with the
committed scripts in a folder of its own, routed globally with no overflow.

2 Cause
-------

The overflow lies on the horizontal layers (M2, M4 and M6) in the spine's
centre, x 350 to 375 um, over its whole height. The vertical layers are
nearly empty (M5 5.5%, M7 0.3%), since the partitions' pins face the spine
and their outlines block M1 to M6. Across that cut runs every east-west bus of
the top: the pass-through bus from its west to its east stage (257 bits),
the tone broadcast and configuration toward the east partitions, the lag
sums toward the total adder, and the nets of the pins in the centre channel
turning into the spine. The worst gcells sit on the M5 supply straps near
x 370 um, whose via stacks down to the M2 rails take a quarter of the
horizontal tracks every 2.7 um; there a 0.57 um gcell offered 14 to 26
horizontal tracks against a demand of 18 to 29.

The report FIFO region of runs/prach_top_cts.rst (0.6 of 90 um in the north
half) added its own wiring at the centre. Spread to 0.4 over 135 um, with
the lag sum regions moved to the south half, the router still ran out of
rounds. The floorplan's derivation allowed half of the M4 and M6 tracks for
the 490 crossing wires and left M2 to the cells, which the M5 straps' via
stacks and the centre's pin and FIFO wiring do not leave. Eighteen more
spine rows add 16% to every horizontal layer, and bumps-top gave the grid's
bump sources for the taller die.

3 Results
---------

The router's overflow in each trial follows, on the database of the clock
tree stage unless noted. Layer reserve is the global route adjustment.

.. list-table::
   :header-rows: 1

   * - trial
     - layer reserve
     - rounds
     - overflow (M2, M4, M6)
   * - stock
     - 25% on M2 to M7
     - 2
     - 6,745 (2,691, 2,898, 379)
   * - lower reserve
     - 20% on M2, 5% above
     - 2
     - 635 (328, 270, 37)
   * - lower reserve
     - 20% on M2, 10% above
     - 37 of 50, stopped
     - not converged
   * - flow (grt_layers.tcl)
     - 15% on M2, 5% above
     - 30, then a second series without clock NDR
     - not converged
   * - report FIFO at 0.4, lag sums south
     - 15% on M2, 5% above
     - 30, then a second series
     - not converged
   * - same, on the placed database
     - 15% on M2, 5% above
     - 10, congestion allowed
     - 424 (243, 162, 17)
   * - spine of 130 rows, placed database
     - 15% on M2, 5% above
     - 10, congestion allowed
     - 0
   * - spine of 130 rows, clock tree database (flow)
     - 15% on M2, 5% above
     - 9
     - 0

The router's own lines of the stock trial::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1187250        300720           25.33%             8 /  1 / 2691
    M4             1081008        346523           32.06%             7 /  0 / 2898
    M5             1029016         85979            8.36%             1 /  2 / 33
    M7              647287          6974            1.08%             0 /  1 /  4

4 What failed or went unchecked
-------------------------------

Detailed route, fill, the final report with extracted parasitics, the GDS,
the routed picture and the sign-off run of the top were not reached. The
setup and hold figures after global route repair are not measured.
