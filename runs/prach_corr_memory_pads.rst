Memory supply pads without the memories' layout
================================================

1 Cause
-------

Every ``drc`` run of the top since d612e7e found markers of M4.W.3 and of
no other rule, 14,366 of them in releases 1.0 and 1.1, while the
partition's own runs found none (design review LR-09). The rule forbids a
vertical M4 width that is an even multiple of the 24 nm minimum. pdngen
lands the partition's memory straps on the memories' M4 supply bars with
vias whose M4 pad takes the whole crossing of strap and bar, 96 nm tall.
The kit memories have no layout. The partition's run fills them with their
LEF pins, so each pad merges into its bar, and the top's run reads them
empty inside the partition cell, so each pad stands alone.

The kit's deck (the platform's ``asap7.lydrc``, its M4, V4 and M5 rules
alone, in KLayout's hierarchical mode) was run on the partition GDS of
release 1.1 and on its top GDS, both with the memories empty. It marks
M4.W.3 in two via cells and in no other place::

    M4.W.3  VIA_via4_5_216_96_2_1_250_58  edge: (-0.108,-0.048;-0.108,0.048)
    M4.W.3  VIA_VIA45_1_3_58_58           edge: (-0.086,-0.048;-0.086,0.048)

The first is the via of the memory grid's own straps, 8,837 a partition.
The second, 18 a partition, joins a core strap to the bars of the 64 x 64
register file.

2 Fix
-----

``flow/prach_corr/memory_pads.tcl`` runs after pdngen (``POST_PDN_TCL``).
Each power or ground via over a memory whose M4 pad is an even multiple of
24 nm tall gets a pad 24 nm shorter, 72 nm, centred on the bar and so
still inside it. The three cuts of the second via keep 24 nm of M4 above and
below them on the shorter pad and stay. The two cut rows of the first do
not, and one row on the pad's centre line takes their place, 216 x 24 nm
under a strap of the same width. The hook fails when it finds no via to
change. In the release build it reported::

    memory_pads.tcl: 8855 vias on memory supply bars given shorter pads

Drawn with the memories' metal, the partition is unchanged, since each pad
lies inside its bar. The partition's global route used the same 308,790
resources, and its final netlist, extraction and timing views came out
equal to release 1.1's; only the GDS changed.

The memory grid's straps now land on each bar with one cut where there
were two. The project's IR estimate (``make ir-corr`` on the final
partition database) gives the worst memory 0.376 mV on VSS against
0.337 mV before, and leaves every standard cell's figure as it was.

3 Results
---------

The figures before and after the change are compared in the next table.
Deck counts are those of the hierarchical run above, one marker for each
cell and placement variant. The top's deck run after the change read
release 1.1's top GDS with the two via cells of the partition cell
replaced by those of the new partition GDS, a copy made for the run
only; it found the same 7,584 markers of other rules as before (M4.S.3
to M4.S.5, M5.S.5, V4.M5.AUX.2 inside via cells), which sign-off's own
``drc`` does not report, and no M4.W.3.

======================================  ===================  ===================
Figure                                  Release 1.1          5967fe2
======================================  ===================  ===================
M4.W.3 in the partition GDS, deck       2 cells              none
M4.W.3 in the top GDS, deck             4 cell variants      none
Top ``drc``, sign-off                   14,366 M4.W.3        none
Partition ``drc``, sign-off             pass                 pass
Worst memory drop, own estimate, VSS    0.337 mV             0.376 mV
======================================  ===================  ===================

4 Not checked
-------------

The deck was run with its M4, V4 and M5 rules only, ahead of the release
build. Sign-off's own ``drc`` of both levels comes from the release build
of 5967fe2 (``runs/release.rst`` section 7); at the top its deck ran on 389
of the die's 1,944 windows, as in every earlier run, and the others were
not judged. The partition's sign-off ``ir`` read 0.251% as before, its
worst point being a clock buffer, not a memory; the via resistance that it
uses was not read for the single cut. A first attempt to check the top
ahead of the release streamed its own top GDS from the DEF and placed the
mirrored partitions 112.32 um too low, so that they overlapped; its
markers were dropped and are not counted above.
