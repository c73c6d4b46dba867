prach_corr timing views from the routed database
=================================================

1 Run
-----

The partition's Liberty views for the top were written from the routed
database of the first back-end run in two ways, one corner a session and the
SDC read without a driving cell in both: by flow/common/write_abstract.tcl,
which estimates parasitics from placement, and by
flow/prach_corr/views_write.tcl, which reads the extracted SPEF. The arcs of
the two were compared pin by pin (360 arcs each).

2 Results
---------

The placement estimate gives the clock wires the platform's 51 ohm/um, so
every arc that holds the partition's clock insertion delay came out later.
The differences below are the first view's value less the second's.

.. list-table::
   :header-rows: 1

   * - arc
     - FF (ps)
     - SS (ps)
   * - prof_data[0] clock to output
     - +43
     - +58
   * - prof_root[1] clock to output
     - +52
     - +73
   * - scan_out[2] clock to output
     - +75
     - +121
   * - tone_data[0] hold
     - +28
     - +32
   * - tone_data[0] setup
     - -26
     - -31

3 Decision
----------

views-corr writes the views with views_write.tcl. A top balanced against the
estimated views would reach the partition clock pins 40 to 60 ps too early
and read hold at the boundary that the routed partition does not have.

4 Not checked
-------------

The views were not compared with flat timing of the top; that waits for the
top's routed netlist.
