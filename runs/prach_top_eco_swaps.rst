Hold, slew and leaf swaps of the top's ECO
==========================================

1 Runs
------

The ECO of 657a9ae ran on the routed top of 96f8752 (clean clone of 2e80c70
brought to 96f8752, ``runs/prach_top_clamps.rst``), from its
``6_final.odb`` and the final report's extraction, in two trial folders
beside the ECO of 96f8752. The first trial made the hold and slew swaps
only; the second, the committed script, added the leaf swaps. ``signoff
run --only parasitics,slack,electrical,clocks`` of a clone of 0853c44 read
each trial's final files, on four jobs.

2 Cause and fix
---------------

After the ECO of 96f8752 sign-off still failed three items on this top.
Hold missed by 6.3 ps at FF on ``s_tone_tdata[30]`` to
``u_tone_fanout.skid_data[30]``, a path of three cells from the input
buffer. Six pins broke the 320 ps slew limit at SS, all on two nets driven
by BUFx6f cells of the L flavour. Output setup missed by 6.6 ps on
``s_tone_tready`` and by 5.4 ps on ``scan_out[5]``, both from
``u_power_ctrl.isolated``, whose path holds only SL cells, so no data-path
swap could speed it.

``eco_apply.tcl`` now chooses swaps of its own once the resizer's setup
swaps are made, with the extraction read and no resizer loaded, and keeps
each only if its check holds. On a hold miss, each data cell from the
endpoint back goes one flavour slower while the setup slack through it
stays at 15 ps or more and no slew miss is added. A pin within 15 ps of the
slew limit gets its driver one flavour faster while the driver's hold
slack stays at 3 ps and no hold or slew miss is added. An output that still
misses setup gets its launch register's leaf clock buffer one flavour
faster, kept only if the output gains and every register on that leaf
keeps its worst hold slack out and setup slack in, or the targets. The
ECO times input hold to sign-off's bound: the SDC's flow mode keeps 25 ps
more only when ``::input_hold_margin`` is unset.

The ECO session holds both corners, so the SDC's reference register is one
for both, while sign-off picks one a corner. Port slacks in the ECO
therefore read up to 18 ps away from sign-off's (``s_tone_tready`` -24.8 ps
against -6.6 ps before the swaps), and sign-off judges the result.

3 Figures
---------

The ECO's log lines of the committed script::

    eco: 11 threshold-voltage swaps chosen
    eco_apply: hold round 0, 32 swaps
    eco_apply: hold round 1, 5 swaps
    eco_apply: hold round 2, 0 swaps
    eco_apply: slew, 10 swaps of 39 pins within 15.0 ps of the limit
    eco_apply: output setup, 2 leaf swaps
    eco_apply: 11 setup and 49 late swaps, 38862 wires unchanged

The two leaves are ``clkbuf_leaf_344_clk`` (``u_power_ctrl.isolated``) and
``clkbuf_leaf_249_clk``, both BUFx12 from L to SL. Sign-off's figures of
each ECO on the same layout are listed in the next table; setup and hold
are the worst over all modes, at SS and FF.

===============================  ===========  ==========  =================  ========
ECO                              Setup ps     Hold ps     Slew pins over     Slack
===============================  ===========  ==========  =================  ========
96f8752, setup swaps only        -6.6         -6.3        6, worst 329.2     fail
hold and slew swaps added        -6.6         +4.0        1, 321.9           fail
657a9ae, leaf swaps added        +2.2         +3.9        1, 321.9           pass
===============================  ===========  ==========  =================  ========

With the leaf swaps the worst setup paths are ``s_tone_tready`` (+2.2 ps),
``scan_out[5]`` (+3.5 ps) and ``u_tone_fanout.hold_stream[30]`` to
``g_stream[23].discard[0]`` (+7.0 ps). The slack check reports only that
the pending row of the top's slack no longer fails. Parasitics passed in
both runs.

The slew pin left is ``_48838_/A`` at 321.9 ps, at the far end of a 41.9 fF
net from ``place9422``, a BUFx6f already of the SL flavour. In a session on
the ECO's database, swapping the driver's own driver ``_37935_`` from R to
SL left the pin at 321.86 ps, and both loads two flavours slower at
320.94 ps: the wire sets the slew, and only a larger driver or a buffer,
which changes the layout, would meet the limit.

4 Not run or not checked
------------------------

Beyond the checks above, the second run passed ``clocks`` (32 of 32
items), and ``make scan-shift-top`` on its final netlist flushed all seven
chains (42,794 stages, none wrong). No other check of sign-off, and no
other final-netlist check of the project, ran on the layout after these
swaps. The slew report parser in
``eco_apply.tcl`` stops on a line it cannot read; it was seen to fail once
on a copy of its loop fed a line with a trailing word. The swaps were made
on a top built before 657a9ae, whose flow stages read the same settings.

5 Later runs on the same layout
-------------------------------

Two more ``signoff run --only`` runs from the same clone read the same
final files, on six jobs each. The first passed ``placement``, ``grid``,
``macros``, ``corners``, ``power`` (338.47 mW at TT), ``lvs``, ``ir``
(1.11% at worst) and ``routing`` (638,374 um). The second passed ``lock``,
``design``, ``size``, ``structure``, ``crossings``, ``equiv``,
``coverage``, ``bench``, ``gatesim``, ``exceptions``, ``constrained``,
``sdc``, ``mutants`` (29 of 30, survivors 24, 94, 95 and 99) and ``rtl``,
and ``levels``. Its ``drc`` found 14,366 markers of M4.W.3, the ``tool:``
row's kind, in 4,932 s, and ``goals`` stopped because the die area is
measured in the first run (193,080 um2 against 193,083 um2). ``record``
ran in none of the three. Flat timing, the netlist simulations and the
hand-off on these files are recorded in their own run records.

``make ir-maps`` on the same files, with the top's power from the first of
these runs and the partition's from the release build's sign-off (section
4 of *Release build from a clean checkout*), passed at 1.25 times peak::

    net           top_cells     top_pins    partition        total  verdict
    VDD               5.575        0.000        0.000        5.575  pass
    VDD_PRACH         0.000        9.913        1.713       11.626  pass
    VSS               4.786        9.206        2.195       11.401  pass

``make layout-figures`` passed, with 6.68% of the top's cells and 0.55% of
the partition's of the SL flavour, against 25%, and every partition's
registers within 47 ps of the top's mean clock arrival.
