Integration notes
=================

Petrolina-MPP is delivered as a hard block for one 200G port. The chip
carries two copies. These notes give what chip integration needs beyond the
interface specification.

Hand-off views
--------------

``make handoff`` writes, for each level, the routed database, the GDS, the
LEF abstract, Liberty at the slow, typical and fast corners, the final
netlist, the SPEF of each corner and the SDC of each mode under
``build/handoff/``. The Liberty views are written one corner per session and
from an SDC without a driving cell, so that a clock-to-output is never taken
from the wrong corner.

Clocks and resets
-----------------

- ``pkt_clk`` is shared with the match-action pipeline. Its period is
  1.0416 ns for A0 and 1.000 ns for B0.
- ``ahb_clk`` is the fabric clock, 2.0 ns, asynchronous to ``pkt_clk``.
- ``pkt_rst_n`` must reach the packet source, the crypto engine and the
  vector consumer at the same time as this block, and they must restart at
  a packet boundary. Each reset must be held low for at least three cycles
  of its own clock.
- In ``shift`` mode both clocks run at 10 ns with ``scan_en`` and
  ``test_mode`` high.

Port timing
-----------

The block's budgets are fractions of the period of the port's clock, counted
from the mean clock arrival at the block's registers. The outside of the
block may use the rest of the period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget outside the block
   * - ``pkt_in_*``
     - west
     - ``pkt_clk``
     - 40%
   * - ``vec_out_*``
     - east
     - ``pkt_clk``
     - 45%
   * - ``crypto_req_*``, ``crypto_rsp_*``
     - north
     - ``pkt_clk``
     - 55%
   * - ``ahb_*``
     - south
     - ``ahb_clk``
     - 50%
   * - clocks, resets, scan
     - south
     -
     - 50%

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a
10 fF load.

Routing and power
-----------------

- The block uses metal up to M7. A third of the M7 tracks, spread evenly
  over the die, are left free for the chip's packet-buffer buses.
- The chip feeds the block's M7 power straps from its M8 straps. The feed
  points used for the block's IR-drop analysis are listed in the power
  section of the top's signoff configuration.
- The static IR-drop limit of 3% per rail is shared: 1.5% inside each
  partition and 1.5% at the top.
