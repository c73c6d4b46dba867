Slew buffer and incremental route on the routed top
===================================================

1 Miss
------

One pin of the top of 96f8752 after the ECO of 657a9ae misses the 320 ps
slew limit at SS: ``_48838_/A`` at 321.9 ps. Its net ``net9421`` runs from
``place9422`` (BUFx6f, SL) at x = 317 um along the spine to three loads,
and the driver is not the cause. The figures, from a timing session on
sign-off's SS extraction, are listed in the next table.

==========================  ========  ===========  ===========
Pin                         x (um)    Slew (ps)    Pin cap fF
==========================  ========  ===========  ===========
``place9422/A`` (input)     317       97.2
``place9422/Y`` (driver)    317       63.0
``_48936_/A2``              367       187.1        0.33 to 0.38
``place9421/A``             456       313.8        0.92 to 1.20
``_48838_/A``               474       321.9        0.33 to 0.55
==========================  ========  ===========  ===========

The routed wire is 189.8 um long (M2 14.4, M3 23.2, M4 109.0, M5 8.7 and
M6 34.5 um) with 39.8 fF, and the wire alone adds 107.0 ps of delay to the
far pin. The far-end slew is set by the wire's resistance, so a faster
driver gains little: the swaps of 657a9ae took it from 329.2 to 321.9 ps.
The path through the pin has 164.9 ps of setup slack. The flow's extraction
and sign-off's give the same slews on this net.

2 Fix tried
-----------

A third ECO session, kept out of the repository while it does not route,
split the net with a BUFx6f (SL) halfway between the driver and the centre
of the two far loads, at (390.85, 137.09) um, where the detailed placer
legalized it 0.2 um away with every other cell locked. The far loads moved
to the buffer, each half of the wire then keeping about a quarter of the
resistance-capacitance product. The global router ran incrementally on the
two changed nets, and the detailed router was started on the routed
database with the fill taken out.

The detailed router did not route clean in any of the five trials. Each stopped
at 40% of its first round with DRT-1231 on ``u_report.entry[9][24]``'s
scan enable pin, 57 um from the buffer, on a net (``net13404``, 21 pins)
that the ECO did not touch. That net then lost its wire as well and the
route started again, as the tool notes advise. The second start ended its
first round with 122 violations for three rerouted nets. The fifth trial
was judged against the router's own check of the database before the
edits: after two rounds it left 47 violations, and its check found 587
markers, 11 of them not in that baseline. Those 11 lie on or beside the
changed nets: two shorts on M4 at y = 142.03 um, 7 and 15 um from the
driver, five cut spacings on V3, V5 and V6 along the new wires, and
end-of-line keep-outs on M2 at ``_48936_/A2``.

The cause is in the router's view of the routed database, not in the new
nets. A fresh router session reading the flow's own routed database
(``5_2_route.odb``, whose route ended with 0 violations) finds 576 markers
with its own check, the same 576 on the ECO'd database with its fill taken
out::

    read_db 5_2_route.odb
    remove_fillers
    drt::check_drc -output_file check.rpt

    352 Lef58EolKeepOut, 71 Corner Spacing, 71 Metal Spacing,
    63 Lef58SpacingEndOfLine, 19 Min Width
    215 on M2, 229 on M3, 54 on M4, 74 on M5, 4 on M6

Most are notches and end-of-line keep-outs a few nm across on a single
net. Sign-off's ``routing`` and ``drc`` checks pass them (``drc`` finds only
M4.W.3). Any later route in a new session rips up the nets near these
markers wherever its rounds pass, over the whole die however few nets
changed, which is also why the buffering ECOs of 9b711d4 kept 66 to 196
violations (run record *ECO of the routed top*).

3 Figures
---------

The trials are listed in the next table. All ran on the routed top of
96f8752 after the ECO of 657a9ae, with three or four threads beside the
release build of 9de404e.

=============================================  ==================================================
Trial                                          Result
=============================================  ==================================================
buffer, fill beside it out, no retry           stopped at DRT-1231, 40% of the first round
same, with the retry                           second start at 31 violations at 30%, stopped
all fill out, with the retry                   122 violations after the second start's round
all fill out, two rounds, marker baseline      baseline 576, second start stopped at 40%
the same, run again                            587 markers, 11 added, 2 of them M4 shorts
=============================================  ==================================================

The second trial was stopped once the fill was suspected. The third and
fourth were stopped by the kernel's memory limit, in the third trial's
second round and in the fourth trial's second start: a router session on
the top takes 15 GB, beside the release build's own route and checks.
The slew of ``_48838_/A`` therefore stays at 321.9 ps (pending row
``prach_top:electrical``).

4 Not run or not checked
------------------------

- No trial reached a routed database, so no extraction, timing or
  sign-off run judged a buffered top.
- The 576 markers were counted by type and layer; their shapes were not
  traced to the router's patches or vias, and it was not tried whether a
  route in the first session, before the database is written, avoids them.
- The fifth trial's criterion (no marker beyond the session's own baseline)
  was not met; the 11 added markers were not traced further, and more
  rounds were not tried.
- A repair before detailed route (a larger slew margin at global route on
  nets whose wire resistance sets the slew) needs a new top build and was
  not run.
