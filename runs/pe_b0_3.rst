Partition B0 rebuilt and signed off again
=========================================

On the rebuilt A0 partition of ``pe_signoff_7`` (flow ``9730faa``), ``make THREADS=2
b0-parse_engine build/parse_engine/b0/views_early.done`` ran the B0 ECO, the GDS and the B0 views
(late and early, one corner a session) in 10 min 5 s::

    after        slow     setup      0.7 ps  tns       0.0 ps  hold     17.8 ps
    after        typical  setup    200.2 ps  tns       0.0 ps  hold     13.3 ps
    after        fast     setup    270.0 ps  tns       0.0 ps  hold      3.5 ps
    setup swaps: 10 (as in pe_b0_1 and pe_b0_2)

``make THREADS=3 signoff-parse_engine-b0`` (27 min 25 s)::

    SIGNOFF PASS parse_engine_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

At 1.000 ns: setup +0.7 ps at SS, hold +3.5 ps at FF, 10 cells resized and none added, static IR
drop 0.65%: the figures of ``pe_b0_2``.
