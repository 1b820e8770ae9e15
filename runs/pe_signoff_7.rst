Partition rebuilt from synthesis and signed off again
=====================================================

The machine's build cache was lost between sessions, so ``make`` rebuilt the partition from
synthesis under flow ``9730faa`` (RTL ``928e96d``, unchanged), on 14 threads
(``make THREADS=14 build/parse_engine/views_early.done build/parse_engine/final.gds``): 61 min 45 s
from synthesis to the GDS, views and early views included; the detailed route took 31 min.

::

    ECO, after the swaps at 1.000 ns:  slow setup -12.7 ps (TNS -39.3)  hold 18.3 ps
                                       typical setup 200.0 ps            hold 13.3 ps
                                       fast setup 269.9 ps               hold 3.5 ps
    hold at the clock: 1 swap (clkbuf_leaf_116_pkt_clk_regs BUFx8_R to BUFx8_L)
    worst clock pin slew at the typical corner: 55.2 ps
    hold routing round: 0 endpoints under 0 ps at the hold corners, 0 delay cells

``make THREADS=4 signoff-parse_engine`` (24 min 44 s)::

    SIGNOFF PASS parse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

At 1.0416 ns: setup +28.9 ps at SS, hold +3.5 ps at FF; static IR drop 0.62%; 31.2 mW;
utilization 47.8% with fillers counted by sign-off's placement check; mean clock arrival 413.7 ps
at SS, port skew 46.1 ps, clock pin slew 55.2 ps; no router or DRC violation. These are the
figures of ``pe_signoff_5`` on another thread count (7 then, 14 now), and ``record`` passed
against ``runs/signoff.csv``.

The early views (``views_early.tcl``) were written from this database for each corner, one
session each, and feed the top's ECO.
