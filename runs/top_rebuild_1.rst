Top rebuilt from synthesis with the first sign-off's fixes
==========================================================

The top rebuilt from its RTL (``fafa3c8``, unchanged) on the routed partition of
``pe_signoff_5``, with the changes that ``top_route_1`` and ``top_eco_2`` called for, each in the
review table (``doc/design_review.rst``). 6 threads to placement and the clock tree, 7 for the
global route, alongside the sign-off run of ``top_eco_2``. The stages are judged one at a time;
this record grows with them.

What changed, and why
---------------------

- Synthesis keeps unpacked arrays as registers (``SYNTH_SLANG_ARGS = --no-implicit-memories``):
  sign-off's ``rtl`` found 2,631 registers different behind arrays that synthesis had mapped as
  memories of another word width. A probe of ``rtl`` on the new synthesized netlist left 68, behind
  32 bits of the ring's state array that it pairs by no name.
- The top is built on the routed partition's views, and its partition branches are balanced
  against their mean register arrival from the views' session (373.1 ps at SS), not the placed
  partition's clock-tree report (435.2 ps).
- Every port but the scan ports gets a ``BUFx4`` of its own after the chains are stitched
  (``port_buffers``: 57 AHB inputs had none).
- Clock-gate copies over at most 8 registers (``ICGx3`` up to 4, ``ICGx5`` up to 8), against 16
  (161 clock pins over 60 ps of slew at TT, up to 95.4 ps).
- Each placement fix round ahead of an incremental global route ends with electrical repair (123
  pins over 320 ps, long wires left by timing repair).
- Power: the register files' M5 straps every 1.08 um, joined to M6; the chip's M8 straps required
  every 6 um, 0.8 um wide (feed points 1,073 on VDD and 1,036 on VSS); the partition's supply pins
  in pieces of the top's M7 pitch, so that the IR analysis spreads a partition's current along its
  straps (``doc/integration.rst``).

Synthesis and placement
-----------------------

::

    synthesized cells 54,391, of which buffers and ties 5,263: 49,128 by sign-off's count (49,100 before)
    [INFO RSZ-0027] Inserted 1253 BUFx4_ASAP7_75t_R input buffers.
    [INFO RSZ-0028] Inserted 625 BUFx4_ASAP7_75t_R output buffers.
    port buffers: 1878 inserted, 40 of them taken out again at scan ports
    placed, 1.0416 ns, ideal clocks, placement parasitics:  worst slack max 32.7   tns 0.0   min 6.6
    placed, 1.000 ns:                                       worst slack max 0.1    tns 0.0   min 6.6
    Design area 88702 um^2 58% utilization.

Clock tree
----------

::

    clock gates: 34 split into 2043 (1543 ICGx5_ASAP7_75t_R, 500 ICGx3_ASAP7_75t_R)
    top registers at the slow corner before the balance: min 505.3 mean 587.5 max 661.7 ps over 14033 registers
    round 1: top registers at 587.5 ps, u_pe2/pkt_clk at 355.6 ps against 214.4 ps
    round 3: top registers at 732.4 ps, u_pe0/pkt_clk at 357.6 ps against 359.3 ps
    round 3: top registers at 732.4 ps, u_pe3/pkt_clk at 347.2 ps against 359.3 ps
    partition clock balance: 4 buffers at the register tree's root; branches: u_pe0 3 u_pe1 5 u_pe3 2
    top registers at the slow corner after the balance: min 650.2 mean 732.4 max 806.6 ps
    after setup and hold repair, 1.000 ns, placement parasitics: setup -150.3 ps (TNS -4702.9), hold -0.9 ps

``u_pe2``'s branch, the longest, set the balance: its pin arrives at 355.6 ps, so the whole
register tree got four buffers at its root and the other branches chains of their own. The
clock-tree stage of the first build read -113.0 ps of setup (TNS -4222.3) against a partition
that its views made 62 ps faster inside.

Global route
------------

::

    [INFO GRT-0303] Global routing runtime = 00:06:30      (0 overflow; 18 min in the first build)
    setup repair at 1.000 ns: final WNS -10.1 ps
    electrical repair in the placement fix rounds: 211, then 936 buffers, 637 nets repaired
    setup repair at 1.000 ns: final WNS -10.1 ps (RSZ-0062: unable to repair all setup violations)
    hold repair: final -18.5 ps at u_crypto/beat_keep[9]/D (a crypto_rsp_tdata port path), after two rounds
    stage end, 1.000 ns, global-route parasitics: setup -67.5 ps (TNS -460.4), hold -18.5 ps
    Design area 90345 um^2 59% utilization.
    Total         11559994       1993640           17.25%             0 /  0 /  0     (overflow)

The first build's global route ended at -79.2 ps (TNS -1071.3) and -13.0 ps of hold on the
partition views of that time, after 2 h 31 min; this one took 1 h 21 min on 7 threads. With no
overflow and setup within the ECO's reach (``top_eco_2`` took -92.3 ps to -1.1 ps by flavour
swaps alone), the detailed route was started (6 threads, 03:27).

Detailed route
--------------

Started on 6 threads at 03:27, it was stopped at 03:53 in its first pass when the machine's
memory ran short beside the sign-off run of ``top_eco_2`` (a watchdog stops the rebuild's route
below 2.5 GB free, so that the sign-off run is kept). Started again on 8 threads at 04:20::

    [INFO DRT-0199]   Number of violations = 28516.      (pass 0)
    [INFO DRT-0199]   Number of violations = 4581.
    [INFO DRT-0199]   Number of violations = 3095.
    [INFO DRT-0199]   Number of violations = 71.
    ... 27 passes in all ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1153827 um.
    Total number of vias = 841915.
    [INFO DRT-0267] cpu time = 06:46:31, elapsed time = 00:57:39, memory = 20886.14 (MB), peak = 25059.20 (MB)

No marker is left (the first build kept one short after 1 h 33 min), and the wire is 3.5% shorter
(1,195,620 um before). The ECO, the hold routing round, fill, GDS and the sign-off are the next
steps (``make final-mpp_top``, then ``make signoff-mpp_top``).

Timing ECO and hold routing round (flow ``9ccb79c``)
----------------------------------------------------

The ECO of ``9ccb79c`` (flavour swaps, partitions read through their late views only) ran on this
routed database::

    after the swaps, 1.000 ns, detailed-route parasitics: setup -2.9 ps at SS, hold +7.7 ps at TT,
    hold -3.0 ps at FF (against the 8 ps margin); 556 swaps

The hold routing round then chose one delay cell and six leaf clock drivers one size up (``BUFx8``
to ``BUFx10``). Its detailed route stopped five times with DRT-1231 (a pin with no access point in
the worker's route box) on registers whose nets it had not touched, although each retry named
those registers' nets for rerouting. The cause was in ``eco_route_apply.tcl``: the loop that
destroys the wires of the listed nets ran before the list from the previous attempt's DRT-1231
lines was read, so every retry routed exactly what the first had. With the list read first, the
sixth attempt finished (rc 0, 28 minutes on 8 threads); its marker count was not read before the
session ended.
Fill, GDS and the sign-off of this database were not reached before the session ended, and the
machine's build cache was lost with it; the databases above are gone, and the rebuild is made again
from synthesis by ``make`` under the flow below.

Early partition views and port skew (flow ``9730faa``)
------------------------------------------------------

Two findings from the same database went into the flow before the next build:

- ``write_timing_model`` gives each partition output one arc, the late one, so the top's hold on
  partition outputs read optimistic by the difference between a path's latest and earliest
  arrival at the output (up to 24.0 ps at SS, 16.3 at TT, 11.9 at FF; 706 arcs moved). The new
  early views (``views_early.tcl``, ``doc/integration.rst``) are read as the ``-min`` Liberty by
  the top's ECO and routing round. On them the same ECO read hold -7.2 ps at FF (margin included)
  and setup -3.0 ps at SS.
- Port skew: a probe of the ECO database at SS read the top's registers at 674.2 ps mean over
  14,033 registers; 38 of 1,881 port registers lay more than 52.1 ps from the mean, the worst
  87.9 ps early (``u_ingress`` beat registers on leaf net 7) and 76.5 ps early
  (``pkt_in_tready``, leaf net 19), and up to 69 ps late behind clock-gate copies on
  ``u_queue``'s output data. The routing round now groups the port registers by clock net: an
  early group gets a delay cell on its clock pins, tried in its place and kept only if the worst
  offset improves and setup does not get worse; a late group gets a faster driver (the SL flavour,
  or one size up). A decision-only trial on the database of the early-view ECO brought 8 early
  groups within the limit (leaf net 7 from 87.9 to 7.9 ps with ``HB4xp67``, leaf net 19 from 76.5
  to 6.3 ps) and 7 late groups (``out_clk_split51`` from 68.9 to 39.1 ps with an SL clock gate),
  with 20 hold endpoints given delay cells and none left: 49 changes. That trial was not applied
  or signed off.
