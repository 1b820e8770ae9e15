Top placement: the column channel kept for wires and the context ring placed east of the store
===============================================================================================

``top_rebuild_9`` left 16 to 18 overflows at the column channel's north mouth after its first global
route, and its repairs did not end. This run changes the top's placement (``d0aadcb``) and its
global route's congestion iterations, and rebuilds the top from its power grid on the partition of
``pe_signoff_9`` and the RTL of ``1fbfea1`` (both unchanged). Every stage ran on main's scripts at
12 threads unless a line says otherwise.

The channel, read on ``top_rebuild_9``'s tree
----------------------------------------------

Cells with their centre in the upper column channel (between ``u_pe0`` and ``u_pe2``, x 218.97 to
230.69 um, y 111.24 to 199.53 um), taps left out, on the tree databases:

.. list-table::
   :header-rows: 1

   * - database
     - cells in the channel
     - of them ``u_cfg``
     - first global route
   * - ``top_rebuild_8`` (RTL ``0549588``)
     - 495
     - 302
     - no overflow
   * - ``top_rebuild_9`` (RTL ``1fbfea1``)
     - 645
     - 463
     - 16 to 18 overflows at the mouth

The channel held the configuration read path, whose inputs from the top row's north-edge pins came
down into the channel from the band; the band's strip just north of ``u_pe2``'s west end, almost
empty in ``top_rebuild_8``, was filled in ``top_rebuild_9``.

First build: soft blockage over the upper column channel
---------------------------------------------------------

A soft placement blockage over the upper column channel (``flow/mpp_top/blockages.tcl``) kept the
global placer out of it: 123 cells were left there after placement (100 of them long-wire buffers
of the placement's repair, 4 of ``u_cfg``). But the timing-driven placer now left ``u_ring`` west of
the store (the median of its cells at x 146 um; 141 um in ``top_rebuild_8``, 294 um in
``top_rebuild_9``), and the tree stage ended as ``top_rebuild_8`` had, on the tag check::

    placement (1.000 ns, ideal clocks)      -95.7 ps, tns -3,878.7 ps
    after the tree                          -176.5 ps, tns -8,673.2 ps, hold +6.3 ps
    worst path   u_crypto/check_tag[0] (clock 723.7 ps, a leaf of 21 sinks at 98.6 ps of slew)
                 -> u_ring (x 142 um) -> u_crypto (x 310 um) -> u_store (x 292 um) -> u_ring/release_tag_next[7]
                 (clock 606.4 ps); three hops of about 150 um
    99 endpoints below zero (probe, slow corner, placement parasitics)

It was not taken further.

Second build: the ring's region
-------------------------------

The ring's cells were grouped in a region east of the store's centre for both global placement
passes (x 260 to 324 um, y 202 to 236 um), removed once the timing-driven pass ends. A first region
of x 264 to 316 um, y 204 to 228 um stopped the placer (``GPL-0301``, 267.7% utilization): the
placer's region pass counts the channel blockage's whole area (1,034.6 um2) as fixed area inside the
region. The larger region read 50%, and a first pass placed the ring's cells at x 264 to 319 um and
y 204 to 229 um (5th to 95th percentiles), round their ``top_rebuild_9`` area::

    placement (1.000 ns, ideal clocks)      -11.6 ps, tns -12.5 ps
    tree stage repair                       -104.6 ps -> +0.02 ps (before hold repair)
    after the tree                          -41.2 ps, tns -75.6 ps, hold +7.4 ps
    probe (slow corner, placement parasitics, test pins free): 3 endpoints below zero:
        scan_out[18] -39.7 ps and scan_out[17] -26.3 ps (from u_egress/u_queue/out_valid at the east
        edge to the south pins; timed only with the test pins free)
        u_merge/g_hold[1].saved_bits[27] -6.6 ps
    the tag check: u_ring/g_context[102].value[1] +1.4 ps, u_store/g_forward[0].select[2] +2.5 ps

The first global route (15 congestion iterations) moved the overflow rather than clearing it::

    overflow     78 (M2 10, M4 46, M5 1, M6 21) on 73 gcells
    where        the row channel west of the column channel (x 208.6 to 217.7 um, y 99.2 to 111.2 um),
                 over by one or two across the channel's height, and gcells of no capacity in the
                 partitions' corner margins (x 213.2 to 217.7 um, y 98.6 to 99.2 and 112.3 to 118.6 um)
    nets         485 with a guide in those gcells: the configuration block's (u_cfg/u_cfg_access and
                 u_cfg/u_ahb_subordinate), u_pe1's out_data and in_data, buffered placement nets
    wirelength   1,365,385 um

The configuration block now sat in the lower column channel (529 of its cells) and at the
channels' junction. The six nets in gcells of no capacity all end at ``u_pe1`` (five of its
``in_data`` pins at x 145 to 149 um, and ``scan_out[3]``); their drivers stand in the band directly
above those pins, at x 144 to 148 um, yet their guides come round through the column channel and
west along the row channel. The stage was stopped before its repairs.

The route's iterations
----------------------

The overflow was along a cut through the row channel, not in one gcell: the row channel carries
``u_pe1``'s wires that come round from the band through the column channel. ``net19041`` (driver in
the band at x 148 um, sink ``u_pe1/in_data[227]`` at x 148.7 um) runs east through the band to the
channel, down it, and 66 um back west along the row channel on M4 to its pin, rather than down M7
over ``u_pe0``. Why the router leaves M7 over ``u_pe0`` to so few of these nets was not analysed;
in the routes compared, 343 to 386 nets have a guide on M7 over ``u_pe0``, for about 650 signals of
``u_pe1``.

The same first route with 50 congestion iterations (a probe from this tree, 6 threads) ended with no
overflow after 38, and the stage's route at 8 threads matched it (``6e08dc4``)::

    first route               iterations   overflow   wirelength     runtime
    15 iterations (stopped)   15           78         1,365,385 um   14 min 26 s (12 threads)
    50 iterations             38           0          1,308,924 um   51 min 51 s (8 threads)

The stage's repairs
-------------------

The stage (``make THREADS=8 build/mpp_top/grouted.odb``, from 07:05 UTC) began its electrical
repair at about 08:00 on the route above. With no overflow left, each repeater that the repair puts
in still reroutes its nets before the next is sized: stack samples at 08:27 and 09:29 both showed
``FastRouteCore::run`` (maze routing) under ``GlobalRouter::updateDirtyRoutes``, called from
``RepairDesign::makeRepeater`` through ``EstimateParasitics::ensureWireParasitic``. The repair
printed no progress row after its first (69,460 nets to check) in the 90 minutes read; in
``top_rebuild_9`` the same repair took about 75 minutes for 1,352 buffers on 801 nets, against 208
on 49 in ``top_rebuild_7``. The stage had not ended when the session's records were written, and no
``grouted.odb`` of this run exists.

M7 over the top row
-------------------

On the probe's route, 8 to 51 nets per 10 um of width cross the middle of the top row on M7 (most
bins 11 to 34), where the row has about 90 signal tracks per 10 um between the reserved stripes and
the supply straps (estimated from the 0.064 um pitch, the reservation of 32 tracks in 96 and two
0.544 um straps every 12.288 um). The router's M7 resources over the whole die (1,428,487 gcell
tracks) are about 60% of that estimate over the die's 607 gcell rows, and its routes bring ``u_pe1``'s and ``u_pe3``'s wires round through the channels instead,
which loads the row channel and lengthens those nets (the electrical repair's many nets above may be
these). Why the router prefers the channels was not established in this run.

Not reached
-----------

The global route's repairs, the detailed route, the ECO, both routing rounds, the top's B0, flat
timing and sign-off did not run on this RTL; the top's figures in ``signoff/pending`` and the README
from the route on still come from ``top_rebuild_7``.
