Power cycle and BIST on the netlists
====================================

1 Setup
-------

``make power-cycle-sim`` and ``make bist-final-sim`` (``flow/netlist_sim.mk``)
write the simulation netlists from the databases with ``write_verilog``,
leaving out fillers, taps and decaps, and rename LVT and SLVT cells to their
RVT models. The bench ``scripts/netlist_sim/netlist_sim_tb.sv`` runs in Icarus
Verilog 13.0, four-state, on one core. The kit's cell models are used with
their timing sections removed (``scripts/netlist_sim/cell_functions.py``),
which reads the pins directly and cuts the memory of the run by a quarter.

The final top database did not exist during these runs, so the top was taken
from earlier databases of the same RTL, as the next table shows. The
partitions are ``build/prach_corr/6_final.odb`` in every run.

====================  ==========================================  ==============
Run                   Top database                                Cells
====================  ==========================================  ==============
power cycle           placed top (``3_place.odb``)                374,176
power cycle, fault    top after clock tree (``4_cts.odb``)        372,055
BIST, BIST fault      top after clock tree (``4_cts.odb``)        372,055
====================  ==========================================  ==============

The clock-tree database is that of the 112-row spine, the last one before
the spine was widened.

2 Results
---------

Both power-downs behaved as documented, and the occasion after the second
power-up failed. The report beats and the first errors are given below.

.. code-block:: text

   report cycle 1139: 8001008000000000
   NOTE [power-good lost: occasion] cycle 2702: 22 of 560 beats of the next occasion sent at the loss
   report cycle 2709: 810300c000000000
   ERROR [occasion after power-up] cycle 7608: partition output u_corr0.prof_data[3] is x after power-up

The first beat is the aborted summary of occasion 0 (bit 39, generation 1)
after the orderly power-down, the second the aborted summary of occasion 1
(bits 39 and 38, generation 3) after the loss of power-good. The partition
reset and the clamps followed the loss by exactly 3 cycles. Every top output
stayed known while the rail was off, the pass-through bus matched its input
of two cycles before in every cycle, and every partition output at the clamps
was unknown while the rail was off and known after each power-up until the
first profile.

The first occasion after the power-up gave ``prof_data`` unknown in every
partition for all 256 lags (from cycle 7608, 3365 cycles after its start),
and no report beat followed. On the partition netlist alone, started from
unknown state, only the read data of bank h = -1 (``u_combine/select_minus``)
is unknown at the combine, so the unknown enters in the first four slots of
the first root. The first register to go unknown is the Zadoff-Chu
reference of slot 0: the table logic of ``u_zc_gen`` reads its 45 unreset
recursion registers in the start cycle, where the start signal masks them
for every two-state value but not in four-state models. From nine random
two-state start states the partition netlist gave the RTL's profiles bit for
bit. The finding is LR-03 of the design review document.

========================================  ===========  ===========
Check                                     Orderly      Power-good
========================================  ===========  ===========
aborted summary as documented             pass         pass
top outputs known, rail off               pass         pass
pass-through two cycles, every cycle      pass         pass
partition outputs unknown at the clamps   pass         pass
STATUS sequence                           pass         pass
occasion after power-up as the model      not run      fail
========================================  ===========  ===========

3 Seen to fail
--------------

The checks were run once on bad inputs, with the results of the next table.

==========================================  ====================================
Input                                       Result
==========================================  ====================================
``NETSIM_TOP_ODB`` missing                  ``no database``, exit 2
``NETSIM_CASE=no_such_case``                ``no tests/cases/.../counts.hex``,
                                            exit 2
``NETSIM_PLUSARGS=+rail_off_early``         at cycle 1118 ``m_rpt_tdata``,
                                            ``scan_out`` unknown and
                                            ``s_tone_tready`` high with the rail
                                            off, exit 2
==========================================  ====================================

4 Speed
-------

The run took 2,520 s of processor time for 8,100 cycles, 3.2 cycles a
second, and 7,600 s on the shared core. The netlist loads in about 40 s
and the simulator holds 1.6 GB.

5 BIST
------

``make bist-final-sim`` started BIST over AXI4-Lite on the same netlists and
passed in 57 minutes on one core::

    NOTE [bist] cycle 11196: BIST done after about 10920 cycles
    cycles 11220, checks 112098, errors 0
    NETLIST SIM PASS

With the two-port 64 x 64 model's read data bit 17 stuck at one, in a copy of
the models (``NETSIM_MODELS``), the same run failed::

    ERROR [bist] cycle 11196: STATUS after BIST: expected a0, got e0
    ERROR [bist] cycle 11204: register 014: expected 0000ff00 (mask ffffffff), got 0000ffff
    NETLIST SIM FAIL

6 Not checked
-------------

Neither simulation has run on a routed top, and the power cycle has not run
on the 130-row top.
