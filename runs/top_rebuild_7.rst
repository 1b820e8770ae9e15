Top rebuilt from synthesis on a new machine, with the M6 obstruction over the partitions and the routing round's clock-keeping reroute
=====================================================================================================================================

The build cache was lost with the machine between sessions. ``make`` rebuilt the partition first
(``pe_signoff_8``) and then the top from synthesis on main at ``e9148d7`` (top RTL ``79da68a``,
unchanged since ``top_rebuild_6``): ``make THREADS=12 build/mpp_top/cts.odb`` and
``build/mpp_top/grouted.odb`` (from 23:25), then ``make THREADS=14 gds-mpp_top`` from the detailed
route on (from 01:09, ended 03:04). The flow's changes since ``top_rebuild_6`` (``e9148d7``):

- an M6 obstruction over each partition's whole outline from the global route on
  (``flow/mpp_top/route_layers.tcl``), against the M6 shorts in the partitions' die margins;
- the routing round's full reroute (its third apply attempt) keeps the clock nets' wires, and a
  fourth attempt reroutes them too;
- long split paths of the routing round's slew step get a chain of buffers, one a 150 um part.

Synthesis to global route
-------------------------

Synthesis, scan, floorplan, power grid, placement and the clock tree at 12 threads reproduced
``top_rebuild_6`` (after the tree -23.1 ps setup and -2.8 ps hold at 1.000 ns). The global-route
stage (63 minutes) then differs by the M6 obstruction::

    M6 resources after derating:                          1,240,328 (31.8% reduction, the margins' tracks)
    electrical repair at the global route:                208 buffers on 49 nets, then 665 on 432
    repair_timing -setup at its start:                    -5.7 ps, 61 endpoints (-14.7 ps, 66 in top_rebuild_6)
    hold after the route, round 1:                        +7.2 ps (test pins free)
    global route, 1.000 ns, global-route parasitics:      setup -4.9 ps, tns -14.4 ps, hold +7.2 ps, no overflow
    design area 90,217 um2, 59%

The router disabled the non-default rule of ``clknet_0_ahb_clk`` and ``ahb_clk`` during its
congestion iterations (GRT-0273); the final congestion report shows no overflow on any layer.

Detailed route and ECO
----------------------

The detailed route (14 threads) took 48 min 40 s (882,931 vias) and ended with no violation: the
M6 short at the column channel's edge of ``top_rebuild_5`` and ``top_rebuild_6`` is gone.

.. list-table::
   :header-rows: 1

   * - Database, 1.000 ns
     - Setup SS (ps)
     - TNS SS (ps)
     - Setup TT (ps)
     - Hold SS / TT / FF (ps)
   * - Routed, ``top_rebuild_6``
     - -39.1
     - -820
     - +115.7
     - -40.8 / -29.6 / -24.6
   * - Routed, ``top_rebuild_7``
     - -14.5
     - -68.2
     - +123.4
     - -28.7 / -19.1 / -16.2
   * - After the ECO, ``top_rebuild_6``
     - -9.9
     - -40
     - +115.8
     - -4.7 / -1.6 / -1.8
   * - After the ECO, ``top_rebuild_7``
     - +0.1
     - 0.0
     - +125.7
     - -1.3 / -1.5 / -6.3

The ECO made 5 clock root swaps, 30 setup swaps (SLVT 21.4% to 21.5%), 38 hold swaps and 50 clock
driver flavour swaps for clock slew.

Routing round
-------------

The decision read 221 pins on 68 signal nets over 288 ps, resized 45 drivers and split 23 nets
(71 buffers; no path was long enough for a chain, the longest 202.7 um), gave delay cells to 94 endpoints under 6 ps of
hold at the three corners, put delay cells at the clock pins of 6 early port-register groups, and
put 25 clock drivers one size up: 243 changes. Two early groups were left, since every delay cell
that brought them within the limit lowered the worst setup slack at SS below zero at 1.000 ns
(``clknet_leaf_180_pkt_clk``, 2 registers, 61.6 ps; ``clknet_leaf_182_pkt_clk``, 3 registers,
70.1 ps; an ``HB3xp67`` would have brought them to 3.7 and 3.3 ps). Legalizing moved no cell more
than 3.4 um. The apply step's first attempt rerouted 759 nets (131 neighbour cells) and its
detailed route ended with no violation in 24 min 47 s (885,096 vias): no DRT-1231 this time, so
neither the third nor the fourth attempt ran. The finish stage and the GDS followed (design area
90,237 um2, 59%).

Sign-off
--------

Sign-off ran in parts side by side (``--only``, at 1.0416 ns) from 03:05, with the pending rows of
``top_rebuild_6``::

    timing    OPEN  setup/func/SS  +12.9 ps: met (TT +109.1, FF +165.3)
                    hold/func/FF   -4.4 ps (u_egress/u_queue/g_entry[1].entry_bits[28] -> u_egress/vector_event SI), 9 endpoints
                                   (SS +6.7 ps, TT +2.7 ps)
                    slew/func/SS   18 pins over 320 ps, worst 714.3 ps at u_crypto/g_sender[1].u_sender/in_data[54] D
                    clocks         port skew 69.7 ps (limit 52.1) on 5 port registers (u_ring/freed at 590.7 ps, mean 660.4);
                                   slew 70.8 ps at TT on 1 pin (u_egress/u_queue/out_valid)
                    sdc, corners, parasitics, constrained, exceptions: pass
    layout    FAIL  routing: no marker, no open, no short; fails only because its pending row has nothing
                    under it any more (the row is removed at this commit)
                    ir, placement, grid, power, macros: pass
    rtl       PASS
    gatesim   PASS  (24 of 24 items)
    lvs       PASS  (7 of 7 items)
    drc       PASS  (a part of its own on 4 cores, 73 minutes; 315 of the die's 1,575 windows)
    levels    PASS  on the partition's whole run of this session (pe_signoff_8, SIGNOFF PASS)
    goals, bench, design, equiv, structure, crossings: pass; size open (49,302 cells against 48,000)

.. list-table::
   :header-rows: 1

   * - Sign-off item, 1.0416 ns
     - ``top_rebuild_6``
     - ``top_rebuild_7``
   * - Setup SS (ps), endpoints short
     - +3.4, 0
     - +12.9, 0
   * - Hold, worst (ps), endpoints short
     - -10.4 FF, 57
     - -4.4 FF, 9
   * - Pins over the slew limit at SS
     - 21 (569 ps)
     - 18 (714 ps)
   * - Port skew SS (ps), registers over
     - 67.2, 3
     - 69.7, 5
   * - Clock slew TT (ps)
     - 70.6
     - 70.8
   * - Routing markers
     - 1
     - 0

What the figures say:

- The M6 obstruction removed the short: the detailed route and the round's reroute ended with no
  marker, and sign-off's routing check found nothing.
- Hold: the round's apply rerouted only the 759 nets that it touched (its first attempt
  succeeded), so no clock wire moved; 9 endpoints miss by up to 4.4 ps at FF, in the egress queue's
  scan paths, which the decision had read above its 6 ps margin on the first route's wires.
- Slew: the pins left are on nets whose wires the apply rerouted. The AHB subordinate's
  ``net20884`` read 303.7 ps in the decision and 280.2 ps with its driver one size up on the same
  wires, and 590.4 ps at sign-off once the resized cell had been legalized and its nets routed
  again; four of the pins are inputs of the round's own hold cells (408 to 545 ps), on nets that
  the decision read under the target. The decision reads the first route's wires, and nothing reads
  the apply's wires before sign-off.
- Port skew: the two groups that the decision left (5 registers) are the ones over the limit.
- Clock slew: ``clkbuf_leaf_94_pkt_clk`` went from ``BUFx8_R`` (86.8 ps at TT) to ``BUFx8_L`` in
  the ECO and to ``BUFx10_L`` in the round (78.5 ps read there); ``out_valid`` stands far from the
  rest of that leaf's 21 sinks, and the wire, not the driver, holds its slew at 70.8 ps.

Own checks on the same databases, after ``make views-mpp_top`` wrote the top's views and SPEF for
this layout: ``make check-floorplan-final-mpp_top`` 0 failed (M7 reservation 2,342 of 7,026 tracks,
33.3%); SLVT 21.4% of the top's cells (``make vt-share-mpp_top VT_STAGE=final``);
``make scan-data-paths`` passed; ``make flat-timing`` at 1.0416 ns:

::

    slow func    setup +5.6 ps                  hold +8.6 ps
    slow shift   setup +3,938.6 ps              hold +8.6 ps
    fast func    setup +173.3 ps                hold -6.2 ps (TNS -48.4 ps; u_ingress/g_sender[0].u_sender/in_data[40] -> u_pe0/u_io/beat_data[40])
    fast shift   setup +4,220.5 ps              hold -6.2 ps

Flat timing reads setup met at both corners, and hold at FF 6.2 ps short on an input of
``u_pe0``, a path that sign-off times on the partition's views and reads better than its worst
(-4.4 ps, the egress path above): the views read that input's hold more kindly than flat timing.

``make scan-shift-final-mpp_top`` passed: 20 chains through the four partitions, 35,484 flops
shifted in the final netlists (389 s). ``make latency`` passed on the RTL (3 cycles, limit 5).
