prach_top sign-off without a layout
===================================

1 Run
-----

``signoff run signoff/prach_top.toml -j 4`` ran at commit b3ec6e8 on the
synthesized top (``build/prach_top/1_2_yosys.v``, on the routed partition's
views), with no final database, so that every check that needs no layout
was judged. It took 15 minutes and ended in SIGNOFF FAIL.

2 Results
---------

The checks that ran on the netlist and the bench are listed in the next
table.

===========  ==============  ============================================
Check        Result          Figure or first failure
===========  ==============  ============================================
lock         pass            2 of 2
design       pass            14 of 14
size         pass            29,271 cells, partitions not counted
bench        pass            16 of 16, occasion interval 13,312 cycles
coverage     pass            138 of 138
mutants      pass            2 of 2
goals        pass            1 of 1
gatesim      fail            0 of 13, every run at time 0
===========  ==============  ============================================

Every gate simulation of the synthesized top stopped at time 0::

    %Error: prach_corr.v:515: Assertion failed in prach_tb.dut.u_u_corr0.buffer_a_read_while_written

In this run the partitions are their RTL inside the top's netlist, and the
simulation starts every register at a random value or at one. The
assertion is gated by the partition's synchronized reset, whose chain starts
at that value too. The failure comes at time 0, before the bench's first
rising edge of ``clk``, so an edge on the partition's clock net at time 0,
before any reset has acted, would explain it. That reading was not tried.
The assertion has no effect on the netlist.

3 What went unchecked
---------------------

Placement, grid, routing, DRC, LVS, macros, parasitics, corners, slack,
clocks, electrical, power, IR, the SDC checks, equivalence, structure,
crossings and levels all stopped with ``files.odb: there is no file
build/prach_top/6_final.odb``, and record found no row for the top.
