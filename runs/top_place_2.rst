Top placement, clean rebuild
============================

We rebuilt ``mpp_top`` from its floorplan through placement with the scripts as fixed after the first
placement: ``scan_en`` and ``test_mode`` bounded by the shift period in the flow's branch of the
constraints, and no placement blockages in the short rows between the register files. Synthesis ran
again and gave the same netlist, so the scan netlist was kept. The partitions are the placed
``parse_engine`` abstract and clocks are ideal, so every figure here is an estimate.

One change came from the band's global route (``top_band_cut_1``) and went into this build: the
configuration, clock, reset and test pins now stand at the foot of the column channel instead of
spreading up to 60 um along the south edge.

Placement
---------

Legalization passed this time, with no check failure on the short rows. The placement repair began
from the timing-driven global placement at -135.8 ps on 560 endpoints, all in ``pkt_clk``::

    0* | ... | -135.818 | ... | 560 | u_ring/state\[97\]\[0\]$_SDFFCE_PP0P_/D
    final | 4 | 147 | 8 | 0 | 25 | +0.0% | 0.358 | ... | 0 | u_ring/state\[16\]\[1\]$_SDFFCE_PP0P_/D

The electrical repair before it inserted 218 buffers for 132 slew and one capacitance violation.
The setup repair swapped 95 cells to a faster flavour, sized up 52 and added 8 buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_1
     - this run
   * - WNS at 1.000 ns (ps)
     - -1.9
     - +0.5
   * - TNS at 1.000 ns (ps)
     - -2.4
     - 0.0
   * - WNS at 1.0416 ns (ps)
     - +39.7
     - +30.5
   * - hold, ideal clocks (ps)
     - -6.7
     - -6.7
   * - standard cells
     -
     - 57,678
   * - standard cell area (um2)
     - 9,310
     - 9,019
   * - share of the free core
     - 14%
     - 12.1%

The worst paths at 1.000 ns still start at ``u_crypto/check_tag``. They end in the context states of
``u_ring`` and, worst of all, on a read address of the ninth register file:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - depth (repeaters)
     - startpoint
     - endpoint
   * - 0.5
     - 23 (11)
     - ``u_crypto/check_tag[1]``
     - ``u_store/g_word[8].u_rf/u_macro/raddr_in[5]``
   * - 1.6
     - 25 (10)
     - ``u_crypto/check_tag[1]``
     - ``u_ring/state[16][1]``
   * - 2.8
     - 22 (10)
     - ``u_ring/head_tag[0]``
     - ``u_egress/u_queue/out_data[224]``

The cells gather in the band's southern half and around the register file row, with a thin line
of them in the row channel. The northern part of the band is almost empty
(``build/mpp_top/reports/placed.png``). The stages took 48 minutes with 8 threads, of which global
placement took 34.

Checks
------

The floorplan check passed on the placed top (``check_floorplan mpp_top (placed): 0 failed``), with
all 147 south pins on the south edge.

Not checked
-----------

Hold is still at -6.7 ps, because it waits for the clock tree. The early sign-off run and the scan
shift simulation were not repeated on this placement.
