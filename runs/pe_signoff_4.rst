Partition rebuilt and signed off again: first run
=================================================

The machine that held ``pe_signoff_3``'s databases was replaced. The partition was rebuilt from
the checkout with ``make`` at 7 threads (RTL of ``928e96d``, unchanged; flow of ``d252703`` plus
the global route's second hold read of ``163fc6f``), through its tree, global route, detailed
route, the ECO's swaps, fill, GDS and views, and ``signoff run signoff/parse_engine.toml`` was run
whole (``make signoff-parse_engine``).

Stages
------

::

    tree: setup repair to +0.4 ps; 78 hold buffers; setup +1.8 ps, hold +23.7 ps at 1.000 ns (slow)
    global route: hold after the route, round 1: 10.0 ps (test pins free); setup -0.0 ps
    detailed route: 12,850, 2,348, ..., 30, 5, 5, 0 violations after passes 0 to 6, 1 h 0 min on 7 threads
    ECO (swaps):
    before       slow     setup    -12.7 ps  tns     -39.3 ps  hold     18.3 ps
    before       fast     setup    269.9 ps  tns       0.0 ps  hold     -0.2 ps
    hold round 1: 17 endpoints under 8 ps at the hold corners (fast)
    hold swaps: 0
    worst clock pin slew at the typical corner: 55.2 ps

The swaps could not mend hold: every one of the 17 endpoints under the margin is a scan flop's
``SI`` pin fed straight from the ``QN`` of the flop before it, with no cell between them to swap.

Sign-off
--------

::

    SIGNOFF FAIL parse_engine (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    slack: hold/func/FF: -0.00017 ns (at least 0), u_io/out_state[16]$_DFF_P_/QN to u_loop/stage_offset[5]$_SDFF_PP0_/SI; 1 of 11210 endpoints
           hold/shift/FF: the same endpoint

Figures of the run: setup +28.9 ps (functional, SS, 1.0416 ns), hold -0.17 ps (FF), clock slew
55.2 ps at TT, mean clock arrival 413.7 ps at SS, IR drop 0.62%, power 31.2 mW, utilization
47.8%, 0 DRC markers, 100% of lines and 99.2% of branches, mutants 96.7%.

Fix: a routing round after the swaps puts a delay cell in front of each endpoint still under the
margin (``flow/scripts/eco_route.tcl``, ``eco_route_apply.tcl``; ``doc/floorplan.rst``, "Timing
ECO"). Its run is ``pe_signoff_5``.

The partition's registers are clocked 413.7 ps after its pin at the slow corner in sign-off, 21.5
ps before the 435.2 ps of the abstract after its tree, against which the top's tree was balanced
(``top_cts_4``). The top's registers that take the partitions' outputs then see them 21.5 ps
earlier than the top was built for, which eats into their hold at the top.
