Partition clock tree and global route
=====================================

We built the clock tree of ``parse_engine`` on the placed database, repaired setup at the slow
corner against the 1.000 ns clock and hold at the slow and fast corners together, and routed it
globally. Clock wires are estimated on M5 (19 ohm/um instead of the platform's 51). The three SRAM
clock pins are taken off ``pkt_clk`` before the tree and joined afterwards to the register leaf
whose buffer is nearest, 4.6 to 15.6 um away. Timing rests on the typical-only SRAM models and is
an estimate.

Tree
----

The tree builder gives the 92 clock gates a tree of their own and delays the ungated registers by
13 buffers to match the gated branches. The register clock arrivals after the tree are:

.. list-table::
   :header-rows: 1

   * - corner
     - min (ps)
     - mean (ps)
     - max (ps)
   * - slow
     - 364.7
     - 403.7
     - 458.7
   * - typical
     - 257.4
     - 283.4
     - 319.7
   * - fast
     - 195.9
     - 215.0
     - 241.3

The port registers lie between 33 ps before and 41 ps after the mean at the slow corner, inside
the 52 ps that the port budgets allow. The clock gates are clocked about 200 ps ahead of the
registers, so every gate enable loses that much. ``report_clock_skew`` shows it as the largest
skew (304.7 ps, from ``u_loop/next_rules[14]`` to ``u_io/u_beat_gate.u_icg``).

Hold ran out of buffers
-----------------------

The first run stopped in hold repair::

    final |       0 |    6518 |            0 |    +5.6% | -51.423 | -1955.796 | u_cfg/write_value[6]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold paths run from the input ports. An input delay counts from a register near the
mean arrival, taken early (0.95), and the capturing register is taken late (1.05) with no
reconvergence credit, so at the slow corner 10% of the 400 ps insertion adds to the port
register's own offset from the mean::

    374.8  374.8   clock network delay (propagated)
      2.9  377.7 v cfg_wdata[6] (in)
    475.7  475.7   clock network delay (propagated)
     21.2  504.8   library hold time
                  -127.1   slack (VIOLATED)

Before repair, 346 port inputs failed hold at the slow corner (worst -127.1 ps), 280 scan inputs
(-64.4 ps) and 140 SRAM inputs (-17.5 ps). At the fast corner 447 SRAM inputs failed by up to
45.8 ps. Repair had only ``BUFx2`` and larger buffers, because the platform's dont-use list bars
every ``*xp*`` cell, and the HB delay cells with it.

We now free ``HB1xp67`` to ``HB4xp67`` for hold repair alone. HB4xp67 gives 67 ps at the slow
corner against 24 ps for BUFx2, for 40% more area. The hold margin went from 15 to 10 ps, which
still covers the 4 to 6 ps by which flat timing reads hold worse inside a block.

Setup repair after the tree also chased paths from ``test_mode`` into the clock gates' test
enables (-177.6 ps). The flow leaves the test pins free, and at 1.000 ns these paths are not real
(sign-off holds them at 0 in ``func`` and runs shift at 10 ns). Setup repair now runs with both
test pins held at 0, and hold repair with them free, so that scan paths are still repaired.

Results
-------

Slack at 1.000 ns in ``func`` mode, test pins at 0. The global-route figures come from a fresh
global route in the report session. Inside the routing session, with the incremental routes, the
same database read +0.2 ps of setup and +10.0 ps of hold.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ps)
     - setup slow at 1.0416 ns (ps)
     - hold fast (ps)
     - hold slow (ps)
     - hold buffers
     - area (um2)
     - utilization
   * - tree, first run
     - not reached
     - not reached
     - -51.4 (all corners)
     -
     - 6,518
     -
     -
   * - tree
     - +2.6
     - +44.2
     - +6.8
     - +24.7
     - 3,307
     - 8,765
     - 47%
   * - global route
     - -17.0 (TNS -30.6)
     - +24.6
     - +4.3
     - +26.8
     - 3,398
     - 8,779
     - 47%

Global routing ended without overflow (M2 33.7%, M3 32.7%, M4 21.0%, M5 7.2%, M6 3.9%). SLVT
cells are 18.8% of the partition. The tree stage took 13 minutes and global routing 16, of which
pin access was 4.

Not checked
-----------

The hold buffers raise the utilization to 47%, one point over the planned 46%. A shorter tree
would need fewer of them, and the insertion delay (404 ps at the slow corner) is the first thing
to cut. Detailed routing, extraction and sign-off follow in the next record.
