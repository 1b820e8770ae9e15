Top placement on the placed partition's abstract
================================================

We built ``mpp_top`` from its synthesis through the floorplan, the power grid, timing-driven
global placement and placement repair, on views of the placed ``parse_engine`` (LEF, and Liberty
at slow, typical and fast, each written in a session of its own without the input driver). Clocks
are ideal and the partitions are timed by their placed views, so every figure here is an estimate.

Floorplan
---------

The first floorplan stopped twice:

* ``place_macro`` moved each partition onto the M5 tracks, 0.024 um and 0.042 um off the
  computed places, which put ``u_pe2`` outside the core. The partitions are now placed with
  ``-exact`` at origins that are whole M5 pitches and whole sites, and the column channel is
  217 sites (11.718 um).
* With a 0.216 um gap between the core edge and the partitions, ``pdngen`` stopped with
  ``[ERROR PDN-0179] Unable to repair all channels``. The west and east margins are now 1.296 um,
  so the partitions stand flush with the core.

``pdngen`` leaves no M7 strap where M7 is blocked (``PDN-0232``, no shapes for the grid of
``u_pe1``), so the M7 blockage over the bottom row now goes in after the grid.

Placement
---------

The flow leaves ``scan_en`` free, and the placement repair began at -984.7 ps on 16,162 endpoints,
all on ``SE`` pins::

    0* | ... | -984.716 | -15308.4 | -10687234.0 | 16162 | u_ingress/beat_data\[49\]$_DFF_P_/SE

``scan_en`` carries an ``ahb_clk`` budget besides its ``pkt_clk`` one, so the clock-crossing bound
of one ``pkt_clk`` period started after 1,000 ps of input delay. A multicycle path did not help,
because a maximum delay takes precedence. The flow's branch of the constraints now bounds
``scan_en`` and ``test_mode`` by one shift period (10 ns), which sign-off never reads. The
timing-driven global placement of this run had already been steered by that path.

Legalization then failed its check with ``[WARNING DPL-0004] Placed in rows check failed (2000)``
on the endcaps of the short rows between the register files, which carried placement blockages.
The blockages are removed from the floorplan script. The placement below was repaired and
legalized from this run's global placement with the blockages deleted in the database, so it
is not yet a clean rebuild of the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - placed
   * - WNS at 1.000 ns (ps)
     - -135.4
     - -1.9
   * - TNS at 1.000 ns (ps)
     - -61,542
     - -2.4
   * - WNS at 1.0416 ns (ps)
     -
     - +39.7
   * - hold, ideal clocks (ps)
     - -6.6
     - -6.7
   * - standard cell area (um2)
     - 9,086
     - 9,310

The worst paths at 1.000 ns run from ``u_crypto/check_tag`` through the tag check to the context
states in ``u_ring/state``, 25 cells deep with 12 repeaters:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - depth (repeaters)
     - startpoint
     - endpoint
   * - -1.9
     - 25 (12)
     - ``u_crypto/check_tag[0]``
     - ``u_ring/state[118][1]``
   * - -0.4
     - 25 (12)
     - ``u_crypto/check_tag[0]``
     - ``u_ring/state[118][2]``
   * - 0.9
     - 26 (11)
     - ``u_crypto/check_tag[1]``
     - ``u_ring/state[20][1]``

The top's cells take 14% of the free core. They gather in the band's southern half, near the
partitions' pins and under the register file row, and leave its northern third almost empty
(``build/mpp_top/reports/placed.png``).

Checks
------

* The early sign-off run on the globally placed top passed (SIGNOFF PARTIAL, 5 checks), and also
  with the partition's views named in a scratch copy of the configuration, where ``constrained``
  judged all 19 items.
* The scan shift could not run at first: the partition's SRAM stubs were missing from the top's
  Verilator build (``Cannot find file containing module: 'fakeram7_64x256'``). With them added in a
  scratch copy of the script, all 20 chains and 35,425 flops shifted (``SCAN SHIFT PASS``).
* The floorplan check passed on the placed top (0 failed), with all 20 chains traced. It first
  failed the 16 partition chains, because repair had buffered the nets between the ports and the
  partition pins, and now looks through repeaters there too.

Not checked
-----------

The band's cut at global route (DR-14) was not measured: the global route of the unlegalized
placement was still removing overflow after 15 extra iterations and 26 minutes, and was stopped.
The clock tree, hold repair, routing and the fast corner were not run.
