Top clock tree, second build
============================

Built from the placed top of ``top_place_2`` (flow of commit ``20a80a1``, stage ``make cts-mpp_top``
at 5 threads), after ``top_cts_1`` left the clock gates' enables up to 380 ps short.

Changes
-------

* Clock gates at the leaves (``flow/mpp_top/clock_gates.tcl``, ``gate_clock.tcl``): each of the 34
  gates is split by location into copies of at most 16 registers, which drive their registers with
  no tree below them. While the tree is built, a placeholder register stands at each copy's place;
  afterwards the copy takes the placeholder's pin on the leaf net.
* Partition branches balanced (``flow/mpp_top/partition_clock.tcl``): each partition's pin aims at
  the top's mean register arrival less the partition's own mean register arrival (403.7 ps at the
  slow corner, from its clock-tree report).

Probes
------

Three probes of the tree alone (``CTS_PROBE=1``, slow corner, placement parasitics), register clock
arrivals before the partition balance::

    copies of at most 32, on the leaf net       min 510.2 mean 604.0 max 712.2 ps
    copies of at most 32, on the leaf's parent  min 522.2 mean 660.9 max 958.9 ps (gated 678.2, free 581.8)
    copies of at most 16, on the leaf net       min 511.1 mean 602.0 max 677.1 ps (gated 614.1, free 546.8)

On the leaf's parent, each such net carried six gate copies a leaf on average besides its leaf
buffers, and everything under it came later. Copies of at most 16 keep the gate's own delay and the
spread of its registers small. The balance's first version overshot (each correction counted 25 ps
a buffer, where a BUFx4 gave 31 to 35), and clocked the top's registers at 906 ps on average; the
stage now measures the delay a buffer gave in the round before and adds no more than the shortfall.

Flow stage
----------

The stage's own lines::

    clock gates: 34 split into 1124 (196 ICGx4_ASAP7_75t_R, 928 ICGx3_ASAP7_75t_R)
    clock gates at the leaves: 1124 copies on 124 leaf nets
    partition clock balance: 5 buffers at the register tree's root; branches: u_pe0 4 u_pe1 6 u_pe2 1 u_pe3 2
    top registers at the slow corner after the balance: min 687.5 mean 778.4 max 853.5 ps over 14023 registers; gated: mean 790.5 over 11502; free: mean 723.2 over 2521

.. list-table::
   :header-rows: 1

   * - step
     - ``top_cts_1`` setup WNS / TNS
     - ``top_cts_2`` setup WNS / TNS
     - ``top_cts_1`` hold WNS
     - ``top_cts_2`` hold WNS
   * - before repair
     - -730.5 ps / -123.4 ns
     - -1,423.1 ps / -250.6 ns
     - -113.2 ps
     - -176.7 ps
   * - after setup repair
     - -120.0 ps / -21.4 ns
     - -127.2 ps / -19.9 ns
     - -156.6 ps
     - -176.7 ps
   * - after hold repair
     - -183.9 ps / -56.8 ns
     - -123.4 ps / -64.7 ns
     - -81.0 ps (119 buffers, RSZ-0064)
     - -3.2 ps (6,077 buffers, RSZ-0064)

The enables' nets now reach up to 35 copies each, so before repair they were slower (-1,423 ps);
repair buffered them. Hold came within 3.2 ps of its margin, against 81 ps short before, at the cost
of 6,077 hold buffers (0.7% of the area).

What fails
----------

Setup endpoints short at 1.000 ns after the stage, read again at the slow corner with placement
parasitics and the test pins held at 0 (a probe session, not the flow's report):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst
   * - clock gates' enables
     - 489
     - -115.8 ps
   * - registers
     - 1,299
     - -82.3 ps
   * - partition pins (``scan_in``)
     - 14
     - -126.2 ps
   * - register files
     - 8
     - -28.7 ps

The worst enable (``u_store/u_writeback_gate/u_icg_split16/ENA``) starts at
``u_crypto/check_tag[1]``, whose clock comes through a leaf buffer with 21 sinks (106.7 ps) and its
gate copy (62.3 ps) at 854.8 ps, and runs through 870 ps of logic in ``u_ring``, ``u_crypto`` and
``u_store``. The copy is clocked at 673.2 ps through another leaf, and the gate's setup is 76.5 ps.
The two leaves lie 125 ps apart, of which the clock derates (5% early and late) and the CRPR of
43.3 ps leave some 60 ps; the rest is the tree builder's balance after the placeholders gave way to
gates. The enable's logic alone is 87% of the period, so the clock tree cannot close it: the enables
need to come from registers, computed a cycle earlier, which is an RTL change.

The ``scan_in`` misses are the scan ports' paths into the partitions. In the partition, each
``scan_in`` reaches its first flop through two HB4 hold buffers (228 ps at the slow corner), which its
hold repair put there because that flop is clocked 54 ps before the mean arrival that the input
budget counts from. With the port's input budget of half the period, the top has no time left for
its wire from the port to the partition's pin. The path carries data only in shift, where it has
10 ns.

With the scan exception
-----------------------

Read again with the functional SDC of ``1f434bc``, whose setup paths from ``scan_in[15:0]`` are
false (slow corner, placement parasitics, test pins at 0, a probe session on the stage's database):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst
   * - clock gates' enables
     - 489
     - -115.8 ps
   * - registers
     - 1,299
     - -82.3 ps
   * - register files
     - 8
     - -28.7 ps

Twenty of the 34 gates have copies short; the ten worst, by their worst copy::

    u_store/u_writeback_gate                              -115.8 ps   64 copies short
    u_crypto/u_beat_gate                                  -101.1 ps   63 copies short
    u_store/g_save[0].u_buffer/g_entry[2].u_low_gate       -83.3 ps   22 copies short
    u_egress/u_queue/g_entry[1].u_entry_gate               -82.7 ps   64 copies short
    u_store/g_save[0].u_buffer/g_entry[0].u_low_gate       -80.0 ps   21 copies short
    u_egress/u_queue/u_out_gate                            -71.5 ps   46 copies short
    u_store/g_save[1].u_buffer/g_entry[2].u_high_gate      -66.7 ps   19 copies short
    u_egress/u_queue/g_entry[0].u_entry_gate               -66.5 ps   56 copies short
    u_crypto/g_sender[1].u_sender/u_low_gate               -59.0 ps   24 copies short
    u_store/g_save[1].u_buffer/g_entry[1].u_low_gate       -56.1 ps   20 copies short

These are the enables to take from registers in the RTL.

Probe after: placeholders that match the gate's clock pin
---------------------------------------------------------

A gate copy's clock pin takes 2.06 fF and the placeholder flop's 0.45 fF, so in this build the tree
builder sized the leaves with gates for a quarter of their final load: the leaf of the worst enable's
launch drove 21 sinks and 41.4 fF in 106.7 ps, against 71.6 ps for a leaf of 20 sinks and 34.9 fF.
A probe gave each copy four placeholders, 0.54 um apart (at one place, the tree builder left some of
them off the tree, and the probe stopped on a placeholder without a clock net). Of the tree alone
(``CTS_PROBE=1``, flow of ``c6b4ba3``, 4 threads) it gave::

    placeholders: 4496 for 1124 gate copies
    clock gates at the leaves: 1124 copies on 289 leaf nets
    top registers at the slow corner before the balance: min 542.0 mean 607.7 max 690.9 ps over 14023 registers; gated: mean 616.0 over 11502; free: mean 569.8 over 2521
    top registers at the slow corner after the balance: min 718.4 mean 784.1 max 867.3 ps over 14023 registers; gated: mean 792.4 over 11502; free: mean 746.2 over 2521
    worst slack max -1341.6
    worst slack min -199.9

Against this build the spread of the registers' arrivals fell from 166 to 149 ps, and the gated
registers' delay behind the free ones from 67 to 46 ps; the worst setup before repair rose from -1,423
to -1,342 ps and the worst hold fell from -177 to -200 ps.

The whole stage was then run with it (5 threads, in a folder of its own, with the functional SDC of
``1f434bc``, so the scan ports' setup paths were already false)::

    final |       3 |     707 |      112 |     18 |    44 |    +0.0% | -219.054 |   -17884.2 |   -97777.9 |   1651 | u_crypto/u_beat_gate/u_icg_split63/ENA
    [INFO RSZ-0032] Inserted 4939 hold buffers.
    worst slack max -228.5
    tns max -101588.6
    worst slack min 1.9

Hold was met with 4,939 hold buffers (6,077 with one placeholder), but setup came out at -228.5 ps
and -101.6 ns against -123.4 ps and -64.7 ns, the worst on a copy of ``u_crypto/u_beat_gate``, whose
copies stood on 289 leaf nets instead of 124. The flow keeps one placeholder a copy; why the better
balance before repair ends worse after it has not been traced.
