Top rebuilt with its spread gate-copy leaves split at the tree stage
===================================================================

The build cache was empty, so ``make`` rebuilt both levels from synthesis on main (RTL of
``1fbfea1`` at the top, the partition's of ``0549588``), with two flow changes since
``top_rebuild_12``:

- at the top's tree stage, a leaf that holds clock-gate copies is halved while its sinks spread over
  more than 60 um, each further part on a copy of the leaf buffer fed from the buffer's input
  (``flow/mpp_top/gate_clock.tcl``);
- in the routing round, the clock slew step reads clock gates' clock pins as well as registers', and
  makes a clone of a leaf driver only where both halves' setup room at the slow corner covers the
  stage's delay (``flow/scripts/eco_route.tcl``). The partition's round loads no typical corner, so
  the step does not run there, but the partition's round ran again on the changed script.

Commands and thread counts: ``make THREADS=12 build/parse_engine/views_early.done
build/parse_engine/final.gds`` (01:41 to 03:18 UTC), ``make THREADS=4 b0-parse_engine
build/parse_engine/b0/views.done build/parse_engine/b0/views_early.done``, ``make THREADS=2
signoff-parse_engine`` and ``signoff-parse_engine-b0`` side by side (03:30 to 05:10 UTC), then
``make THREADS=10 build/mpp_top/cts.odb``, ``make THREADS=10 build/mpp_top/grouted.odb
build/mpp_top/reports/grouted_m7.rpt`` and ``make THREADS=14`` for the detailed route and every
later stage.

Partition
---------

The rebuild at 12 threads gave the figures of ``pe_signoff_9`` step for step: routed and ECO'd to
+0.6 ps at SS at 1.000 ns after 11 setup swaps, hold +4.9 ps at FF; the routing round's decision had
no hold endpoint under 0 ps and read no clock slew (``no typical corner loaded``). Both sign-off runs
passed::

    SIGNOFF PASS parse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS parse_engine_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

    A0  setup +34.1 ps SS, hold +4.9 ps FF, clock slew 52.2 ps, port skew 35.6 ps, IR drop 0.65%
    B0  setup +0.03 ps SS at 1.000 ns (2 cells resized, none added, removed or moved), hold +4.9 ps FF

Top: placement to global route
------------------------------

::

    placement                   -16.6 ps at 1.000 ns; design area 88,796 um2 (58%)
    gate copies                 2,069 copies on 173 leaf nets
    leaves split (spread)       clknet_leaf_99_pkt_clk 18 copies over 100.8 um in 6 parts,
                                clknet_leaf_89_pkt_clk 20 over 69.8 um, clknet_leaf_212_pkt_clk 19
                                over 62.5 um and clknet_leaf_104_pkt_clk 16 over 61.0 um in 2 parts
                                each: 8 more leaf buffers
    clock tree                  -18.5 ps, tns -18.5 ps, hold +7.4 ps at 1.000 ns (-42.7 ps in
                                top_rebuild_12); 4,699 hold buffers
    global route                first route 24 min, no overflow after 19 extra iterations,
                                1,212,457 um
    electrical repair           191 buffers on 148 nets, then 1
    setup repair                33 endpoints: 6 buffers, 5 flavour swaps
    hold repair                 225 buffers, -0.4 ps after the route, then +9.9 ps
    end, 1.000 ns, GR parasitics  setup +0.6 ps, tns 0, hold +9.9 ps; design area 90,134 um2 (59%)
    stage time                  04:08 to 05:08 UTC (60 minutes, at 10 threads beside the partition's
                                sign-off runs)
    M7 use outside the partitions  at most 0.96 of the free tracks in any window, none over

A first start of the tree stage halved leaves by load as well (20 register clock pins, a copy
counted as 4) and split 171 of the 173 leaves with copies into 489 more buffers, which the nets above
the leaves would have had to drive; it was stopped before its timing repair, and the rule kept the
spread alone.

Detailed route (14 threads)
---------------------------

The route ended with no violation after 12 iterations in 77 minutes (05:08 to 06:30 UTC; 45 minutes
in ``top_rebuild_12``): 29,908 violations after the 0th, 4,923 after the 1st, 3,759 after the 2nd,
172 after the 3rd, then 50, 46, 42, 42, 7, 3, 3 and 0. The 0th and 1st iterations took 23 minutes
each. Wire 1,080,314 um, 861,375 vias, peak 26.5 GB.

ECO (14 threads)
----------------

At 1.000 ns on the extracted wires (``eco.log``)::

    routed     slow   setup -93.0 ps  tns -4,507.5 ps  hold -18.3 ps
               typ    setup +141.7 ps                  hold -11.5 ps
               fast   setup +202.6 ps                  hold -15.4 ps

The routed slack is 25.7 ps worse than ``top_rebuild_12``'s (-67.3 ps); the worst path was not read
here. The ECO's flavour step took 54 clock net drivers from R to L for slew over 56 ps at the typical
corner, most of them leaves of the context store's forwarding select registers (60.7 to 77.2 ps),
and its clock root steps (285 swaps) took setup to -82.6 ps at the slow corner. The setup swaps
started on 122 short endpoints at 07:02 UTC; they, the routing rounds, the last ECO, the finish and
the sign-off runs had not ended when this record was written, so the run stops here:

- its clock slew after the ECO, the routing rounds' clone decisions and B0 are not read;
- the next run of the top goes on from ``routed.odb`` (``make THREADS=14 build/mpp_top/eco.odb`` and
  on), since the stages are stamped by content.
