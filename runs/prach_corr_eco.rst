RR-03 ECO on the routed partition
=================================

1 Runs
------

``make eco-corr`` of 46b751b ran on the routed partition of the hand-off
build of 754a8c5 (run record *Release build from a clean checkout*, section
8), whose final database has release 1.2's figures. The patched copy was
synthesized with the partition's settings on eight threads in 3 minutes 8
seconds. ``cone_plan.py`` compared it with the release's synthesis on one
core in 2 minutes 49 seconds: three of 30 modules differ, the two units
``u_twiddle_16`` and ``u_readout`` only in cell flavours and net numbers,
and ``corr_mbist`` in four register inputs. The plan is given in the next
table.

=====================================  ==========================================
Module                                 Cones
=====================================  ==========================================
``u_idft.u_twiddle_16``                216 of the same structure, 54 proved
                                       equal by ``sat``
``u_readout``                          146 of the same structure
``u_mbist``                            24 of the same structure, 40 proved
                                       equal, 3 differ (``bist_read``,
                                       ``bist_check``, ``mbist_fail``), 1 new
                                       register (``error_valid``)
=====================================  ==========================================

The ECO session ran on eight threads, pinned to cores 10 to 14 beside the
top's detailed route. The session that made the database took 37 minutes
45 seconds; ORFS's final report took 4 minutes 34 seconds and the GDS merge
12 seconds.

2 Cause and fix
---------------

The first sessions stopped before routing, each at a fault of the plan.
The register inputs' cones read ``reset_n`` at ``u_mbist/_208_``, a buffer
of the synthesized netlist that repair had removed, so a module input now
takes any pin that reads it directly or through buffers. Brackets of
escaped register names stand behind a backslash in the database, and a new
gate could take the number of an old one, so new gates are named
``u_mbist/eco_*`` and registers keep their names.

The detailed router then stopped 70% through its first round::

    [ERROR DRT-1231] Pin u_power/real_cross\[2\]$_DFF_P_/SE does not have access point

The pin's net, ``net4018``, is a scan enable branch that the ECO does not
touch. A second route in the same session, with that net's wire destroyed,
ended its first round at 11,506 violations and 410,661 vias against the
release's 400,188: it was routing much of the die again, and was stopped.
The script now writes such a net to ``eco_nets.txt`` and ends, and make
starts a fresh session with that net's wire destroyed too. That session
routed in four rounds, with 98, 19, 18 and 0 violations.

3 Figures
---------

The final report of the ECO against the release's is given in the next
table; ``signoff run --only frozen`` gave the frozen figures.

================================  ==============  ==============
Figure                            Release 1.2     ECO
================================  ==============  ==============
setup slack at SS                 +8.9 ps         +8.6 ps
hold slack at FF                  +6.0 ps         +5.9 ps
clock pins                        5,927           5,928
cells                             42,010          42,027
cell area                         5,578.0 um2     5,579.6 um2
buffers                           2,973           2,978
SLVT share                        0.6%            0.6%
worst clock slew                  49.3 ps         49.3 ps
wire length                       180,147 um      180,276 um
vias                              400,188         400,355
route violations                  0               0
cells added                                       22
cells removed                                     5
cells moved, resized                              0, 0
nets rerouted                                     58
partition LEF                                     equal
================================  ==============  ==============

The script's report of that session read::

    cells added    22
    cells removed  29
    nets rerouted  44
    moved   u_mbist/bist_check$_SDFF_PN0_/D u_mbist/_074_ -> u_mbist/eco__075_
    moved   u_mbist/bist_read$_SDFF_PN0_/D u_mbist/_073_ -> u_mbist/eco__074_
    moved   u_mbist/mbist_fail$_SDFFE_PP0P_/D u_mbist/_076_ -> u_mbist/eco__078_

The 29 removed cells are the five old gates and 24 fillers and decaps, and
28 fillers went back into what the new cells left; sign-off counts neither
kind. The 44 nets are the 43 whose pins changed and ``net4018``. Every new
cell lies within 0.71 um of the centre of the cells that it joins, and
legalization moved none.

4 Seen to fail
--------------

The plan step stops on two equal netlists (``the two netlists are equal;
nothing to change``) and on a copy of the patched netlist with one input
added to ``corr_mbist`` (``the ports differ; a port change is not a cone
ECO``). The LEF comparison of ``eco-views-corr``, run on a copy with the die
width changed, printed ``the ECO's LEF differs from the release's``.

5 Not done or unchecked
-----------------------

- The report ``eco.txt`` of the session above was overwritten by a later
  session that was stopped at once; the lines above were read from it
  before. That later session started because the plan file then held the
  paths of its two netlists, which changed when the release's build was
  linked in place. ``cone_plan.py`` no longer writes them; the database was
  made from the plan's earlier file, whose cells and moves are the same,
  and the ECO's files were touched so that make does not redo them. A
  clean ``make eco-corr`` has therefore not run from start to end in one
  pass.
- The new register ``error_valid`` is a plain flop, on no scan chain, so
  one flop of 4,645 is outside the scan flush and the tester's reach.
- The top's side of the ECO (``signoff/prach_top_eco.toml``) is not written,
  since the top of this build had not ended its flow.
