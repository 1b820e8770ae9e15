Band cut at global route (DR-14)
================================

We measured the band's east-west use on a global route of the legalized top (``make band-cut-mpp_top``),
first on the placement of ``top_place_1`` and then on the clean rebuild of ``top_place_2``. The
partitions are the placed ``parse_engine`` abstract. The cut and its limit are defined in the
floorplan notes, under Band capacity.

First global route
------------------

The global route of the first placement did not converge. With three congestion iterations it ended
with 196,723 overflow, nearly all on M3 and M5::

    M3             2685446        567878           21.15%             0 /  4 / 151938
    M5             2008951        219471           10.92%             0 /  5 / 44165
    M7              825407          6307            0.76%             0 /  2 / 613

The overflowing gcells were over the partitions, where the router has nothing below M7. Of the 1,444
wires that crossed the top row at mid-height, 1,428 were on M3 and M5 and only 16 on M7. The router
blocks its top layer over any macro whose obstruction reaches the layer below, and the partitions
obstruct M6, so M7 was closed over all four partitions. The rest of the overflow was over the bottom
row. The AHB subordinate had been placed in the row channel, and its south pins, spread up to 60 um
from the centre line, sent their wires straight north into the blocked M7.

Fixes
-----

* The band cut's session gives the router M8 under a blockage over the whole die, which exists only
  in that session, so M7 is no longer the top layer and stays open over the top row.
* The router halves M7 over a macro that obstructs M6, so M7 takes no further derating.
* All south pins now stand at the foot of the column channel, the only way north from the south
  edge.
* The report's capacity column was dropped. The gcell grid in the database does not hold the
  router's adjusted capacity (it read 15 M2 tracks per gcell over the partitions), so usage is
  counted against the usable tracks alone.

Each fix was tried on the first placement before the rebuild, each with three congestion iterations:

.. list-table::
   :header-rows: 1

   * - global route
     - M7 resources
     - overflow
   * - as first run
     - 825,407
     - 196,723
   * - M8 added
     - 982,079
     - 57,377
   * - and south pins at the column channel
     - 982,079
     - 42,685
   * - and M7 not derated
     - 1,428,487
     - 9,184
   * - clean rebuild (``top_place_2``)
     - 1,428,487
     - 4,288

Result
------

On the rebuilt placement the cut through the register file row carries 1,584 of 6,765 usable tracks::

    M2         3767     1272     2495      509     20.4%
    M4         3026      702     2324      611     26.3%
    M6         2270      324     1946      464     23.8%
    total      9063     2298     6765     1584     23.4%

    DR-14: 1584 of 6765 usable tracks at the cut (23.4%, limit 70%), overflow 4288: FAIL

The usage meets the limit. The overflow left after three iterations is on about 28 nets, each over
the whole height of one partition. About 23 of them are bottom-row buses over the top row (the
``in_data`` of ``u_pe3`` and ingress's beat bus to ``u_pe1``). The other 5 are nets that repair
buffered in a straight line from the south strip to the row channel, over a bottom-row partition.

Not checked
-----------

The run with the full 50 congestion iterations was still going when this record was written, at
about one iteration a minute, so whether the overflow reaches zero is not known here. The congestion
map was not drawn, because the router's heat map is only filled in a session with the GUI. The cause
was found from the router's congestion report instead.

A second run with 50 congestion iterations, on the same placement, reached
iteration 35 in about 70 minutes without an overflow report and was stopped
there, so the question is still open. The router slows as it iterates
(about two minutes an iteration past the thirtieth), so the next attempt
should change the crossing nets' layers or the pin order rather than wait
on more iterations.
