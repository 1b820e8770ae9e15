Partition rebuilt from synthesis on a new machine and signed off again at A0 and B0
===================================================================================

The build cache was lost with the machine between sessions, so ``make`` rebuilt the partition from
synthesis under the flow of ``e9148d7`` (RTL ``928e96d``, unchanged), on 14 threads
(``make THREADS=14 build/parse_engine/views_early.done build/parse_engine/final.gds``): about 58
minutes from synthesis to the GDS, views and early views included. The flow's edits since
``pe_signoff_7`` (the routing round's slew step, chains and full-reroute attempts) are off in the
partition or unused there; its routing round read no endpoint to mend and wrote the database
unchanged, as before.

::

    ECO, after the swaps at 1.000 ns:  slow setup -12.7 ps (TNS -39.3)  hold 18.3 ps
                                       typical setup 200.0 ps            hold 13.3 ps
                                       fast setup 269.9 ps               hold 3.5 ps
    hold at the clock: 1 swap (clkbuf_leaf_116_pkt_clk_regs BUFx8_R to BUFx8_L)
    worst clock pin slew at the typical corner: 55.2 ps

``make THREADS=3 signoff-parse_engine``::

    SIGNOFF PASS parse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

At 1.0416 ns: setup +28.9 ps at SS, hold +3.5 ps at FF, 31.2 mW: the figures of ``pe_signoff_7``,
and ``record`` passed against ``runs/signoff.csv``.

B0: ``make THREADS=2 build/parse_engine/b0/final.gds build/parse_engine/b0/views.done
build/parse_engine/b0/views_early.done``, then ``make THREADS=3 signoff-parse_engine-b0``::

    after        slow     setup      0.7 ps  tns       0.0 ps  hold     17.8 ps
    after        typical  setup    200.2 ps  tns       0.0 ps  hold     13.3 ps
    after        fast     setup    270.0 ps  tns       0.0 ps  hold      3.5 ps
    setup swaps: 10 (as in pe_b0_1 to pe_b0_3)
    SIGNOFF PASS parse_engine_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

At 1.000 ns: setup +0.7 ps at SS, hold +3.5 ps at FF.

Own checks on the A0 database: ``make scan-shift-final-parse_engine`` passed (4 chains, 5,325 flops,
71 s); ``make check-floorplan-final-parse_engine`` passed; SLVT 18.4% of the cells
(``make vt-share-parse_engine VT_STAGE=final``); the failing cases ``scan-shift-bad``,
``check-floorplan-final-bad-utilization``, ``vt-share-bad``, ``scan-data-paths-cases`` and
``check-views-bad`` each failed their bad input as they should. ``make latency`` passed (at most 3
cycles from the last transition, limit 5) and ``make latency-bad`` failed its tight limit.
