Top global route: M7 over the partitions given to the router
============================================================

``top_rebuild_10``'s global-route stage did not end: its electrical repair reroutes the nets of
every repeater that it puts in, and it had not ended after two hours. This run finds why so many
nets needed repair, changes the top's global route (``93fa76e``) and takes the top on from the tree
database of ``top_rebuild_10`` (``d0aadcb``; RTL ``1fbfea1``, partition of ``pe_signoff_9``, both
unchanged). Thread counts are given with each stage.

The first route of ``top_rebuild_10``, read
-------------------------------------------

A probe read the first route's database (written by a copy of the stage that stops after the first
route, 8 threads) at the slow corner with the routes that the database holds, at 1.000 ns with the
test pins in their functional state::

    setup -37.8 ps, tns -379.9 ps, 43 endpoints below zero; hold -5.8 ps (slow corner)
    861 pins over the 320 ps slew limit, the worst u_pe0/scan_in[1] at 5,883 ps, then
    u_pe1/in_data[206] at 1,884 ps and u_pe1/in_data[113] at 1,726 ps

(A first attempt with ``read_guides`` on the guide file read no wires at all: the command does not
allow parasitics from the guide file, ``GRT-0008``, and the figures it gave, +24.2 ps, were
discarded.)

``u_pe1/in_data[206]`` is driven by ``place19025`` at (146.75, 207.93) um, in the band just north of
``u_pe0``; the pin is at (147.41, 99.28) um on ``u_pe1``'s north edge, straight below, so the short
way is 109 um down M7 over ``u_pe0``. The route's guides instead run north from the driver on M2 and
M3 up to y 296 um, east along the band to x 230 um, down the column channel on M3, M5 and M7 and
west along the row channel to the pin: about 410 um.

M7 guide use per gcell column where it crosses y 150 um (over the top row), from the same database:
the columns that the reserved bus stripes and the straps leave have 0 to 4 nets, and many at 4, for
example all of x 144.8 to 147.1 um beside that pin. 4 is the router's capacity there: a gcell has 9
M7 tracks, and the router halves the capacity of a layer over every macro whose obstruction reaches
the layer below, for the wide via down from it (the V6 via here). Over a partition no signal can go
down from M7, since M1 to M6 belong to the partition, so that share is never used by a via. Before
the doubling below, the router's M7 resources over the top row came to about 0.16 million (of
1,428,487 in all), against about 0.63 million gcell edges of tracks free of the stripes and the
straps, so the halving is not the only reduction there; its other cause was not found.

The change (``93fa76e``)
------------------------

- M7 doubled for the router (a negative layer adjustment raises a layer's capacity).
- Outside the partitions, where the doubling would count twice the real tracks, every other M7
  track is obstructed for the stage (10,761 one-track obstructions), and the obstructions are
  removed once the stage has written its database (``flow/mpp_top/route_release.tcl``).
- A check (``flow/scripts/m7_use.tcl``) holds the route's M7 use outside the partitions to the
  free tracks, summed over windows of 11 gcell columns (6.3 um) in each row, before the detailed
  route starts. It fails on a case that obstructs the upper column channel's M7
  (``make check-m7-use-bad``: 4,179 windows over, up to 44 nets on 1 free track).

Region adjustments were tried first to keep M7 outside the partitions at its capacity, and
stopped: the router's derated M7 resources read 117,841,897 against 1,428,487. On a region's edge
rows the router takes a share of tracks off each gcell, and a gcell over a reserved stripe, which
has none, goes below zero. That start was stopped after its first route.

First routes of the same tree
-----------------------------

.. list-table::
   :header-rows: 1

   * - M7 for the router
     - threads
     - time
     - overflow
     - wire (um)
     - slew pins at GR parasitics
     - setup before repair (1.000 ns)
     - M7 use outside the partitions (window, of free tracks)
   * - halved over the partitions (``top_rebuild_10``)
     - 8
     - 51 min 51 s (38 extra iterations)
     - 0
     - 1,308,924
     - 861, up to 5,883 ps
     - -37.8 ps, 43 endpoints
     - 1.00
   * - doubled everywhere
     - 8
     - 15 min 40 s (20)
     - 0
     - 1,207,852
     - not read
     - not read
     - 1.23 (1.87 after the stage's repairs)
   * - doubled, every other track outside obstructed (``93fa76e``)
     - 7
     - 19 min 46 s (20)
     - 0
     - 1,208,197
     - 219, up to 503 ps
     - -37.1 ps, 44 endpoints
     - 0.76

The middle row is a whole stage (8 threads, 44 minutes): its electrical repair put 206 buffers on
147 nets, setup repair 7 buffers and 8 resizes, hold repair 2 rounds, and it ended at setup +1.5 ps,
tns 0, hold +10.0 ps at 1.000 ns (design area 90,109 um2, 59%). Its M7 use in the band reached 1.87
times the free tracks of a window (86 nets on 46 tracks at x 0 to 6.3 um, y 222 um), so it was not
taken on.

Global-route stage (``93fa76e``, 7 threads, 11:55 to 12:41 UTC)
----------------------------------------------------------------

::

    first route                           15 min 33 s, no overflow after 20 extra iterations, 1,208,197 um
    electrical repair                     208 buffers on 145 nets (then 1 in the placement fix)
    setup repair                          42 endpoints: 10 buffers, 8 resizes, 2 pin swaps
    hold repair                           235 endpoints: 232 buffers; after the route -5.3 ps, round 1:
                                          15 buffers, -2.1 ps; round 2: 3 buffers
    end, 1.000 ns, global-route parasitics setup -4.0 ps, tns -4.5 ps, hold -0.6 ps (test pins free)
    design area                           90,108 um2, 59%
    release                               10,761 one-track M7 obstructions removed, 76 M7 obstructions left
    M7 use outside the partitions         at most 0.96 of the free tracks in any window; 898 single
                                          gcell edges over, none of the 120,714 windows

Detailed route (14 threads, 12:44 to 13:51 UTC)
-----------------------------------------------

The route took 65 min 54 s (peak 26.6 GB) and ended with no violation after 29 iterations:
31,066 violations after the 0th, 57 after the 4th, and 11 or 12 from the 15th to the 28th. The 15th
iteration's report lists 8 M6 shorts against the top's M6 obstruction over ``u_pe0`` at x 218.5 to 218.9 um (y 156 to 195 um),
where wires of the configuration read path came down from M7 in the gcell column just inside the
partition's east edge, and 4 M5 spacing markers at the die's south edge between the clock pins
(``pkt_clk``, ``ahb_clk``) and their neighbours (``scan_en``, ``ahb_htrans[0]``, ``ahb_hwdata[18]``,
``ahb_haddr[0]``), whose wires carry the tree's double-spacing rule next to pins at the minimum
distance. Wire 1,076,030 um, 863,434 vias.

A detailed route of the stage without the obstructions outside the partitions (M7 doubled
everywhere), started at 8 threads beside the stage above, read 38,345 violations after its 0th
iteration and 5,800 after its 1st, and was stopped.

Timing after the detailed route and the ECO
-------------------------------------------

At 1.000 ns on the extracted wires (the ECO stage's own reading, ``eco.log``)::

    routed     slow   setup -71.9 ps  tns -11,682.4 ps  hold -10.1 ps
               typ    setup +136.7 ps                   hold  -5.4 ps
               fast   setup +211.6 ps                   hold  -6.5 ps
    after ECO  slow   setup -68.8 ps  tns  -7,318.0 ps  hold  +4.2 ps
               typ    setup +136.5 ps                   hold  +3.4 ps
               fast   setup +209.9 ps                   hold  -0.7 ps

The ECO made the clock root's swaps (the root chain and upper levels, the partitions' branches), 51
hold swaps and one clock-gate swap for hold, and no setup swap: its setup step stops when more than
300 endpoints are short at the slow corner. ``top_rebuild_7`` went from -4.9 ps at the global route
to -14.5 ps routed; this run went from -4.0 ps to -71.9 ps.

The worst paths, read on both databases at the slow corner (global-route parasitics of the stage's
own routes, loaded from the database, against the routed report ``reports/routed_timing_1000.rpt``):

- ``u_store/g_save[1].u_buffer/read_pointer[0]`` through the store's select buffers
  (``place17257``, ``place17252``, ``place17251``, fanouts 4, 28 and 43) to the register files' write
  data: +11.5 ps at the global route (to ``wdata_in[60]``), -71.9 ps routed (to ``wdata_in[4]``).
  From the launch clock to the macro pin the data took 884 ps at the global route and 955 ps routed;
  the clocks came out about 30 to 40 ps earlier routed, at both ends.
- ``u_ring`` through ``u_merge`` and the egress queue's select buffers (``place17193``, fanout 74) to
  ``u_egress/u_queue/out_data[473]``: +40.0 ps at the global route, -69.5 ps routed. The last net
  (``u_egress/u_queue/_5055_``) reads 14.1 fF at the global route and 20.5 fF extracted, and the
  flop's setup time rises from 32.8 to 58.4 ps with the slew (69.2 to 130.9 ps).

Over the whole design the wires do not read much heavier extracted. The global-route parasitics of
the stage's routes were written as SPEF (``estimate_parasitics -global_routing -spef_file``) and
compared net by net with the routed SPEF at the slow corner, on the 47,846 nets whose names match in
both files: total capacitance 173.5 pF estimated against 177.9 pF extracted (+2.6%; +3 to +7% for
nets over 2 fF, and less for the smallest nets), and total wire resistance 34.5 Mohm against
30.4 Mohm (-12%). The largest differences are long nets of about 20 to 30 fF that read 14 to 17 fF
more extracted (``net20177``: 29.5 against 46.1 fF). So the 68 ps between the two readings sit on
particular paths, not on every wire.

The worst routed path, read stage by stage on both databases (same start, same end, slow corner,
``full_clock_expanded``): +29.1 ps at the global route, -71.9 ps routed, 101 ps apart.

- The data took 88.6 ps longer routed (866.8 to 955.4 ps from the launch clock pin to the macro
  pin). Its high-fanout nets read 10 to 20% more capacitance extracted: the launch register's QN
  (15.3 to 18.1 fF, +12.9 ps), ``_4233_`` (fanout 30, 42.1 to 47.3 fF, +8.0 ps), ``_10654_``
  (fanout 11, 26.9 to 33.0 fF, +5.4 ps), ``rebuffer23213`` to ``place17257`` (24.4 to 28.0 fF,
  +13.9 ps), ``place17251`` (fanout 43, 45.3 to 50.3 fF). The largest single step is the wire from
  ``place17251`` to ``_12677_``, one of its 43 sinks: +27.8 ps (60.9 to 88.7 ps for the sink's stage),
  where the routed tree reaches that sink over a longer path than the global route's.
- The clocks took 12.3 ps from the slack: the capture clock at the register file came 40.7 ps
  earlier routed and the launch clock 31.2 ps earlier, and the reconvergence credit fell by 2.8 ps.
  Both trees' wires read lighter extracted (for example ``pkt_clk`` at the port, 18.7 to 11.5 fF).

So on these paths the global route's estimate of the select trees' nets is 10 to 20% light, and the
routed tree of the widest one reaches a far sink late; the tree's own latency comes out shorter
routed, more at the register files' clock buffers than at the flops'.

Routing round 1 (14 threads, from 14:20 UTC)
--------------------------------------------

The round's decision, on the ECO's routed wires at 1.000 ns: 3 early port-register groups (of 1,859
port registers' clock pins), none late; 144 pins on 23 signal nets over its 288 ps slew target, for
which 15 drivers were resized and 8 nets split; 25 endpoints under 6 ps of hold at the three
corners, 117 delay cells, and one endpoint left without one (``u_store/g_word[1].u_rf/u_macro``
``wdata_in[9]``: hold 5.8 ps, setup -35.8 ps). Its apply stopped twice with ``DRT-1231`` on a scan
enable pin that the reroute could not reach (``u_store/g_save[1].u_buffer/g_entry[2].low_bits[270]``
and ``u_crypto/beat_data[241]``, both ``SE``); the third attempt, which reroutes every signal net,
was still running when these records were written, and the second round, the finish stage, the GDS
and the views had not run.
