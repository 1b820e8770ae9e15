Partition detailed route, first attempts
========================================

We ran the detailed router of ``parse_engine`` on the globally routed database twice. Neither run
reached a routed database, because each session ended while the router was still working, and the
router keeps no checkpoint. Both started from the same database, with 34,310 nets and no global
overflow (M2 33.7%, M3 32.7%, M4 21.0% of the derated tracks).

Where the markers were
----------------------

The first run stopped in the router's first pass at 90%, with 10,174 markers counted so far. Before
the second run, a cheap cause was looked for near the SRAMs, whose pins all sit on one M4 edge, but
the global route has no overflow there. The second run writes the router's markers after every pass
(``-drc_report_iter_step 1``). Of the 3,336 markers after the second pass, 14 lie within 3 um of a
macro's pin edge, in strips that hold about 3% of the core. The rest are spread over the standard
cell area, most of them end-of-line keep-out and spacing on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0   1540     57    324     10    265     13    144      6     10
    eolKeepOut           0   6159      0    634      0    309      0    171      0     12

So no guide or macro setting was changed. The only change to the routing script is the marker
report after each pass.

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - time (min)
     - peak memory (GB)
   * - 0
     - 16,575
     - 23.4
     - 14.6
   * - 1
     - 3,336
     - 29.5
     - 16.0
   * - 2
     - 2,983
     - 24.3
     - 16.0

Not finished
------------

The second run was in its fourth pass, about 85 minutes after it started, when its session ended. The
closing notes for ASAP7 give about 20 minutes of detailed routing for a block of this size, so this
partition routes about four times slower than expected, and the passes after the first barely
reduce the count. The routed figures, fill, GDS, views and the sign-off run all wait for a routed
database. The next run needs about two hours without interruption.
