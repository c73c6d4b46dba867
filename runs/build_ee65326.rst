Build of both levels of ee65326
===============================

1 Run
-----

A clone of eee608d under ``/var/cache``, with ``build`` a link to an empty
folder there, ran ``make views-corr NUM_CORES=8`` from 15:34 on
2026-12-31. Once the partition's views were written the clone was moved
to ee65326, which changes only the top's global route hook
(``grt_layers.tcl``), and ``make signoff NUM_CORES=8`` was started at
17:12. The partition's stages and views stood as built, and the top was
built from synthesis by that make.

The partition's figures equal those of the build of 98f1a3b, whose
partition inputs are the same: setup +15.7 ps at SS, hold +7.3 ps at FF,
42,153 cells after synthesis, 39.1 mW at TT. ``signoff-corr`` ended in
``SIGNOFF PASS prach_corr: 28 passed`` in 1,581 s, and the scan flush of
the final partition netlist and the four-state reset check passed.

2 Port wires in the channels
----------------------------

The north and south pins stand at the die's edge at the end of the 11.79
um channels between partitions, which have no rows, so each port net runs
up to 130 um from its driver in the spine. The router laid those runs on
M3, whose resistance is 0.0463 kohm/um in the top's estimate against
0.0171 on M7. On the top of 98f1a3b five such pins ended over the 320 ps
slew limit at SS, and the paths to ``scan_out[6:3]`` (south pins below
the west channel) and to ``s_tone_tready`` (south pins below the centre
channel) end on the same kind of wire. The placed top of this build shows
it: the estimate gives the last wire of ``s_tone_tready`` 81 ps and 245 ps
of slew.

``grt_layers.tcl`` now sets the global router's capacity to zero on M2, M3
and M5 inside the six channel regions, from the die's margin to the spine.
The vertical runs then take M7, which has no supply straps there. The
margin, where the pins stand on M5, and the spine keep every layer.

The change was judged first at global route on a trial top built on the
partition's clock-tree abstract (``make grt-top TOP_CORR_VIEWS=abstract
CORR_ABSTRACT_SOURCE=4_cts``), then in this build. The next table compares
the top's global route stage report, after the resizer's repair, with
earlier tops.

==============================  ===========  ===========  ===========  ===========
Global route, repaired          98f1a3b      3714a03      Trial        ee65326
==============================  ===========  ===========  ===========  ===========
Setup at SS                     -38.8 ps     -51.6 ps     -3.1 ps      -50.9 ps
Worst isolation enable path     -38.6 ps     -44.6 ps     met          -50.9 ps
``s_tone_tready``               not read     -51.6 ps     +5.1 ps      -7.1 ps
Hold at FF                      +4.8 ps      -6.5 ps      -14.4 ps     -6.7 ps
Overflow                        0            0            0            0
==============================  ===========  ===========  ===========  ===========

In the trial the worst setup path ran from ``rst_n`` to
``u_tone_fanout.frontier[2]``, and the isolation enable paths to
``u_corr4`` and the scan outputs were met by 4.4 ps and more. In this
build the channels' M3 was closed as intended, yet the four paths to
``scan_out[6:3]`` missed by 49.1 to 50.9 ps, 113 ps of each on the last
wire with 341.6 ps of slew at the pin. The global route guides show why::

    scan_out[5]      M3 172.14 1.14 172.71 117.99
    m_rpt_tdata[50]  M3 363.66 151.62 364.23 270.0
    s_axil_wready    M5 363.66 0.0 364.23 119.13

Each run lies in the column of 0.57 um gcells just inside a partition's
outline. The partition's view obstructs M1 to M6 only from 1.08 um inside
its west and east edges, so the router took the free strip at the edge of
the partition instead of M7 in the channel. The trial's router had made
other choices on the same layers. ``s_tone_tready`` took M7 (115 um).

Two further trials reran global route on the clock tree database of this
build, with the grid's edge strips closed as well: one closed M2, M3 and
M5 over both partition rows across the whole die, keeping 2 um beside the
spine for the partitions' pins, and one widened each channel's region by
1.2 um on either side. Both routed without overflow, and M7's demand rose
from 21,105 to 53,191 and 52,250, so the port wires took M7. In both,
though, the resizer's timing repair started from -857.2 ps and -936.8 ps at
SS on the tone input paths into ``u_tone_fanout.hold_stream``, after the
slew repair had added 659 and 673 buffers. In this build the same repair
added 499 buffers and the timing repair started from -131.8 ps. Neither trial was carried to its end, and the cause of those
paths was not found in the session. The flow of ee65326 stays as it is.

3 Routed top
------------

Detailed route took 4,863 s with 12 threads and ended with no violation.
The flow's final report, on the extracted parasitics at SS, reads::

    default   -51.1 setup_ps   -116.6 setup_tns_ps
    scan_out[3]     -51.13 ps
    scan_out[5]     -36.23 ps
    scan_out[4]     -15.32 ps
    s_tone_tready    -6.52 ps
    cells 39510  cell_area_um2 6255.8  slvt_pct 8.9  buffers 10280

and -15.5 ps of hold at FF. The flow's picture of the worst path,
``runs/prach_top_worst_path_ee65326.png``, shows the clamp enable running
west from the isolation register along the spine, and the port wire of
``scan_out[3]`` running south along the east edge of ``u_corr0``'s
outline, not in the channel. The threshold voltage ECO cannot shorten that
wire, though it shortens the rest of the path.

The ECO of this commit made 10 setup swaps, 54 late swaps, 52 slew swaps
and one hold swap, and left every wire as routed. Its own report after
``eco_apply.tcl``, on the routed top's extraction, reads::

    slow   -33.2 setup_ps   -51.4 setup_tns_ps   28.6 hold_ps
    fast    68.0 setup_ps     0.0 setup_tns_ps    3.1 hold_ps
    scan_out[3]  -33.17 ps
    scan_out[5]  -18.27 ps

so the top would still fail sign-off's slack on two scan outputs.

4 What failed or went unchecked
-------------------------------

- The top is not signed off. At the time of this record the top's ECO
  was in its scan enable pass; its sign-off run, flat timing, the netlist simulations, the
  scan flush of the top, the IR maps and ``make handoff`` had not run on
  this build, so no figure of theirs is given here.
- The isolation enable paths to ``scan_out[6:3]`` and the port slews stay
  open. Closing the channels alone did not move the port wires to M7, and
  both trials that closed the partitions' edge strips as well broke the
  tone input paths in the resizer's repair for a reason not found.
- The first trial top was built on the partition's clock-tree abstract, not
  on its routed views, and was stopped after global route. The two later
  trials were stopped in the resizer's timing repair at global route.
