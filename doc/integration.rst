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
from an SDC without a driving cell and without output loads
(``SDC_VIEW``), so that a clock-to-output is never taken from the wrong
corner and holds no load but the one that its table names. An output load
set by the SDC stays in the reduced parasitics of the output nets, and
``write_timing_model`` counted it into every delay table: the views before
``views_fix_1`` put each clock-to-output 67 ps too late at the median at the
slow corner (92 ps at most), and a session now stops if an output carries a
load from the SDC. Each input pin of the views carries a slew limit of
320 ps, the cell libraries' ``default_max_transition``, which the parent's
repair and sign-off then keep; the views' setup and hold constraints are
scalars, so a slow input slew would otherwise go unseen at the parent. Each session extracts the routed layout, writes the
SPEF and reads it back before timing: OpenROAD's extraction alone does not
reach the timer, which then counts every net at its pins' capacitance only.
The views written that way before 2026-12-22 had the partition's register
clock arriving at 265 ps on average at the slow corner, against 373 ps from
its own SPEF. A session now stops when a driver with loads has no
parasitics, and ``make check-views-bad`` (a session that skips the read,
``tests/cases/views_no_spef.tcl``) must fail that way; it failed with 34,666
such drivers. The mean register arrival of each corner is written to
``reports/views_clock_CORNER.rpt`` (373.1, 270.7 and 210.3 ps for the
routed partition).

OpenROAD's timing model gives each output one clock-to-output arc, from the
latest arrival at nominal delay (the session's derates are not in it). A
parent that reads it times hold on the partition's outputs from that late
arc, early-derated, while the early path is shorter: in the A0 partition at
the slow corner, ``out_data[54]`` reaches its port at 550.1 ps (rise) on the
max path and at 510.3 ps (fall) on the min path. ``flow/scripts/views_early.tcl``
therefore writes an early view beside each late one
(``parse_engine_CORNER_early.lib``): the same Liberty, with each output's
clock-to-output tables moved down by the difference between its max and min
arrival from the clock, rising and falling apart. The differences reach
24.0 ps at the slow corner, 16.3 ps at the typical one and 11.9 ps at the fast
one (``reports/views_early_CORNER.rpt``). The top's ECO stages read the early
views for minimum delays (``read_liberty -min``). The sign-off command takes
one Liberty per corner for a macro, the late one, so its hold figures on the
partition's outputs stay optimistic by up to those amounts; flat timing
across both levels (``make flat-timing``) is the check that covers them.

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

Routing
-------

The block uses metal up to M7. A third of the M7 tracks, spread evenly over
the die, are left free for the chip's packet-buffer buses.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are 37
pairs of vertical M7 straps, 0.544 um wide at a 12.288 um pitch. Measured
from the block's origin, the ``VSS`` straps are centred at
x = 4.144 + 12.288 k um and the ``VDD`` straps at x = 5.688 + 12.288 k um
(k = 0 to 36). Each strap runs from y = 1.071 um to y = 344.799 um.

We require the chip to cross these straps with horizontal M8 straps,
0.8 um wide, alternating ``VDD`` and ``VSS`` every 6 um, so that each net
has a pitch of 12 um. At this width the grid takes about an eighth of the
M8 tracks, the same share as 1.6 um straps at a 24 um pitch, and leaves the
rest to the chip's own wiring. The analysis places them at:

- ``VDD`` at y = 3 + 12 k um (k = 0 to 28)
- ``VSS`` at y = 9 + 12 k um (k = 0 to 27)

The first sign-off of the top assumed 1.6 um straps at 24 um and read
3.62% of static drop at a register file (``top_route_1``). In an IR probe
of the placed top (own power estimate, not sign-off's), halving the pitch
took the worst drop of the top's own cells from 1.37% to 0.84% with the
register files' denser M5 straps, since the drop along the M7 straps
between two feeds was the larger part.

The chip must put a V7 array at every crossing of an M8 strap with an M7
strap of the same net. These crossings are the block's feed points, 1,073
for ``VDD`` and 1,036 for ``VSS``. A finer M8 pitch only helps, while a coarser one
or a missing crossing must be analysed again. The block's drop is counted
from the M8 straps down, so the chip's own grid above them is outside it.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Fed at
   * - ``mpp_top``
     - 1.5%
     - the chip's M8 crossings on the M7 straps
   * - ``parse_engine``
     - 1.5%
     - the top's M7 crossings on the M6 pins

A partition's supply pins are 16 ``VDD`` and 16 ``VSS`` straps on M6, at a
5.4 um pitch, which the top joins with a V6 array wherever one of its M7
straps crosses a pin of the same net. The partition is therefore fed at
points along its pins, not over their whole length, and its drop includes
the M6 between two M7 straps. The copies do not stand alike against the
strap pitch. ``u_pe0`` and ``u_pe1`` get 18 crossings a pin on each net.
``u_pe2`` and ``u_pe3`` stand 4.08 um further along the pitch, and their
last ``VDD`` strap falls past the end of the pins, so they get 17 crossings
a pin on ``VDD``. The partition is analysed on each net with the copy that
has the fewest feeds, which is ``u_pe2`` for ``VDD`` (272 points) and
``u_pe0`` for ``VSS`` (288 points).

The partition's LEF gives each supply strap in 18 abutting pieces of the
top's M7 pitch (12.288 um, from the strap's west end), which together cover
the strap as one shape did. The top's IR analysis puts the current of a
macro pin's shape at that shape's centre: with one shape a strap, each
partition's 31 mW went in at the middle of its straps, through the two via
stacks nearest it, and an IR probe of the placed top (own power estimate,
not sign-off's) read 2.66% at the partitions against 1.84% for the worst of
the top's own cells. In pieces, the current spreads along the straps as the
partition's cells draw it, and the same probe's worst point moved to the
top's own cells (1.84%). In the present floorplan the top's straps cross
every piece at least 1.77 um from its ends, so each V6 array lands on one
piece; a floorplan that moves a partition along the strap pitch must keep
that.

Both levels are analysed at the slow corner (0.63 V, 100 C), with the
macros' power for analysis from the plan. The macros then draw the most
current for their fixed power, and leakage is about seven times that at the
typical corner. ``make power-sources`` writes the feed points of both levels
from the top's grid database into ``signoff/mpp_top.sources.toml`` and
``signoff/parse_engine.sources.toml``. They must be written again after any
change to the top's straps or to the partitions' positions.
