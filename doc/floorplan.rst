Floorplan
=========

The block is built as four copies of the hardened ``parse_engine`` partition in a 2 x 2 grid,
under a band along the north edge that holds the top's logic and its context store.
These notes derive the sizes that the floorplan scripts use, from the first synthesis of each level.
Area figures are measured. Timing figures that rest on the SRAM and register file models are
estimates, because those models have a typical view only.

Partition
---------

Area
~~~~

The synthesis of ``parse_engine`` with six extractors, at the slow corner, gave these cells.
Six is the setting nearest the planned 27,000 cells, since eight gave 31,782.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_window``
     - 12,594
     - 2,619
     - 1,938.0
   * - ``u_extract``
     - 11,571
     - 1,160
     - 1,379.2
   * - ``u_cfg``
     - 2,308
     - 531
     - 299.8
   * - ``u_io``
     - 1,611
     - 743
     - 267.4
   * - ``u_loop``
     - 1,434
     - 271
     - 196.2
   * - top of the partition
     - 8
     - 1
     - 0.7
   * - total
     - 29,526
     - 5,325
     - 4,081.3

The scan flop (``SDFHx1``, 0.3645 um2) is 0.0729 um2 larger than the flop it replaces, so scan
brings the cells to 4,470 um2. We allow 10% more for the clock tree, hold buffers and repair,
which gives 4,916 um2 on the routed partition. The three SRAMs take 3,663 um2.

The measured sizes replace the estimates of the plan. The partition has 5,325 flops against the
planned 4,400, mostly in the three header buffers of ``u_window``.

Outline
~~~~~~~

The height is set by ``fakeram_256x128`` standing as a full-height wall. Its 84.0 um and one 2 um
halo come to 86.0 um, which rounds up to 319 rows of 0.27 um, or 86.13 um.

The width gives 46% utilization on the routed partition, counting cells and macros over the core.
It was fixed at the first synthesis with six extractors, whose cells took 4,044 um2 (4,432 um2 with
scan, 4,875 um2 routed):

* core area = (4,875 + 3,663) / 0.46 = 18,561 um2
* core width = 18,561 / 86.13 = 215.50 um, rounded up to 3,991 sites of 0.054 um, or 215.51 um

The die adds 1.08 um on every side, so the partition is 217.67 x 88.29 um. Later fixes to the RTL
moved the cell area by less than 1%, and the outline stays. At the scan netlist above the
utilization is 43.8%, and after placement and its repair it is 44%. The floorplan check holds the placed partition to 43 to 47%, since the tree
and hold repair come later. On the routed and filled partition it leaves out fillers and taps, as this
derivation does, and allows 46% within 2.4 points, the share of the core that the 10% allowance takes
(443 of 18,561 um2).

Macros
~~~~~~

Every pin of these SRAMs is on one edge, on M4, so each macro is turned to face rows of logic.

* ``fakeram_256x128`` (match table) is the wall at the west edge, mirrored (MY) to face east.
* ``fakeram_256x64`` (next table) stands on the south edge 18 um east of the wall, upright (R0),
  facing west. The two tables face each other across the loop channel, where the transition loop
  is placed. The channel keeps 14 um of rows between the 2 um halos, so its rows get taps.
* ``fakeram7_64x256`` (extract table) stands back to back with the next table, 2 um away, mirrored
  to face east into the extractors.

Every macro has a 2 um halo in which rows are cut. The two short macros leave 37 um of rows above
them.

Pins
~~~~

All 718 partition pins are on the north edge, on M5, so they face the top's band or the row
channel. Pins are placed again after the first global placement, next to their cells.

Top
---

The synthesis of ``mpp_top`` with the partitions as black boxes gives these cells. The 13 macros
(four partitions and nine register files) are left out of the counts.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_store``
     - 20,882
     - 4,138
     - 2,668.6
   * - ``u_crypto``
     - 7,860
     - 2,947
     - 1,209.7
   * - ``u_ingress``
     - 7,471
     - 2,843
     - 1,154.3
   * - ``u_egress``
     - 5,933
     - 1,664
     - 840.1
   * - ``u_merge``
     - 4,699
     - 1,465
     - 722.1
   * - ``u_ring``
     - 3,964
     - 415
     - 451.2
   * - ``u_masks``
     - 1,791
     - 335
     - 250.1
   * - ``u_cfg``
     - 1,948
     - 314
     - 236.1
   * - reset synchronizers and top
     - 17
     - 4
     - 2.0
   * - total
     - 54,565
     - 14,125
     - 7,535.0

Scan adds 1,030 um2 (14,125 flops at 0.0729 um2 each). The nine register files take 2,528 um2.

Die
~~~

The width is set by two partitions side by side, and the height by the 1.3:1 outline. Two grids
fix the small numbers:

* A partition's M5 pins meet the top's M5 tracks only where its origin is a whole number of M5
  pitches (0.048 um), and the core starts a whole number of sites (0.054 um) from the die's
  origin. The west and east margins are therefore 1.296 um, the first common multiple of the two
  (0.432 um) past 1.08 um, and the partitions stand flush with the core.
* The column channel is the widest whole number of sites under 12 um that keeps the east
  partitions on the M5 tracks: 217 sites, or 11.718 um.

This gives:

* die width = 2 x (1.296 + 217.674) + 11.718 = 449.658 um
* die height = 449.658 / 1.30 = 345.89 um, rounded to 1,273 rows of 0.27 um and a 1.08 um margin
  at each end, or 345.87 um (1.3001:1)

The height is shared out from the south, in whole rows:

* a strip of 37 rows (9.99 um) for the AHB subordinate, clock and reset entry and the scan ports
* two partitions of 88.29 um with a row channel of 44 rows (11.88 um) between them
* the band, which takes the remaining 538 rows: 145.26 um

The band is much taller than the 90 um of the first estimate, because the partition is wider than
estimated and the outline must stay 1.3:1. The top's cells take only about 14% of the free core,
so the extra height goes to the band, where the east-west wiring is the top's tightest budget.

Context store
~~~~~~~~~~~~~

The nine ``fakeregfile_128x64`` macros stand in one row at mid-band, centred on the die, upright
with their pins west toward the write queue. Their pitch is 266 sites (14.364 um), which leaves
gaps of 6.004 um, or 2 um of rows between the 2 um halos. Those short rows keep an endcap at each
end, which serves as their tap. ``place_macro`` moves each macro onto the M4 tracks that its pins
use, so the row stands at 255.456 um. It is 123.27 um long.

Output register bank
~~~~~~~~~~~~~~~~~~~~

The 553 registers that drive ``vec_out`` (data, container valids, status and ``vec_out_valid``)
stand in two columns along the core's east edge, one register a row and column, in the order of
their bits from south to north, 50 sites (2.7 um) apart so that each register's inverter, port
buffer and input multiplexer fit beside it. ``flow/mpp_top/port_registers.tcl`` places them after
the first global placement, centred on the egress queue's cells as that placement left them, and
holds them through the timing-driven placement; the pins, placed again after them, face their
registers. They are let go before the placed database is written, so repair may size them and
legalization move them.

Left to the placer, each 64-bit word of the output register sat under the register file that holds
that word, 60 to 290 um west of its ports, and the clock-to-output paths and the enables of the
register's clock gates, which come from ``vec_out_ready``, were the top's worst paths at global route
(``runs/top_rebuild_4.rst``).

Context ring
~~~~~~~~~~~~

The return's tag check makes four hops in one cycle between ``u_crypto``, ``u_ring`` and
``u_store``: from the return's register near the crypto pins into the ring's state, back to the
resume decision, through the store's read arbiter, and into the ring's release pointer. The
ring also talks to ingress in the west, so the timing-driven placer left it either west of the
store (the median of its cells at x 141 um in ``top_rebuild_8``, 146 um in the first build of
``top_rebuild_10``) or east of it (294 um in ``top_rebuild_9``), and the tree stage ended at
-182.4 and -176.5 ps on the tag check with the ring west, against -22.2 ps with it east. The
plan puts the ring with the store in the middle of the band; its cells are grouped in a region
east of the store's centre (x 260 to 324 um, y 202 to 236 um, ``flow/mpp_top/blockages.tcl``)
for both global placement passes, round the area that they took in ``top_rebuild_9``. The group
and region are removed once the timing-driven pass ends, so the detailed placer and every later
repair work without them. The region is larger than the ring needs, because the placer's region
pass counts the channel blockage as fixed area inside the region.

Partitions
~~~~~~~~~~

``u_pe0`` and ``u_pe1`` (first pass) stand in the west column and ``u_pe2`` and ``u_pe3``
(resume) in the east column, top row above bottom row, all upright so that their pins face north.
They are placed at exact positions, since those are already on sites and M5 tracks. The top row
faces the band, and the bottom row faces the row channel.

A bottom-row partition's configuration and test wires run in the row channel to the column
channel, not north over the partition above. Nothing of the top needs to cross a bottom-row
partition, so M7 over each of them is blocked and carries only the supply straps. This blockage
goes in after the grid is built, because ``pdngen`` leaves no strap where M7 is blocked. M7 over
the top row is left to the bottom row's data, about 650 signals for each partition.

The column channel between the top-row partitions carries the bottom row's wires between the band
and the row channel on M2 to M6, and no cell of the top needs to stand in it. A soft placement
blockage over it (``flow/mpp_top/blockages.tcl``) keeps the global placer's cells in the band;
buffers that later repairs put on the nets through the channel may still be legalized there.
Without it the placer filled the channel with the configuration read path (463 cells of ``u_cfg``
in ``top_rebuild_9``), whose inputs from the top row's north-edge pins then turned down into the
channel at its north mouth, and the first global route left 16 to 18 overflows there.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layers
   * - ``pkt_in_*``
     - west, over the band
     - M4, M6
   * - ``vec_out_*``
     - east, over the band
     - M4, M6
   * - ``crypto_*``
     - north, east half, above ``crypto_if``
     - M5
   * - ``ahb_h*``, clocks, resets, ``scan_*``, ``test_mode``
     - south, at the foot of the column channel, 1 um in from each side
     - M5

The 147 south pins share the 9.7 um at the foot of the column channel. M7 over the bottom row is
blocked and the lower layers belong to the partitions, so the column channel is the only way north
from the south edge. Pins spread further along the edge sent their wires straight north into the
blocked M7 at the first global route. Pins are placed again after the first global placement, next
to their cells. M7 carries no pins, because a third of its tracks belong to the chip.

``pkt_clk`` stands fixed at the channel's centre (x 224.844 um) and ``ahb_clk`` 2 um west of it
(x 222.828 um), each on an M5 track with the two tracks either side left empty, since the clock
nets from the ports carry the tree's double-spacing rule (``flow/mpp_top/pins.tcl``). With the
clock pins among the others at the minimum distance, ``top_rebuild_11``'s detailed route held four
M5 spacing markers between them and their neighbours for 14 iterations.

M7 reservation
~~~~~~~~~~~~~~

The chip's packet-buffer buses take a third of the M7 tracks. We block 32 of every 96 M7 tracks
in stripes over the whole die height, starting at the first M7 track inside the core. Each
blockage is the outline of 32 wires on their tracks (2.016 um in every 6.144 um), so a wire of
the top on the next track is legal beside it. This takes 2,336 of the 7,026 M7 tracks (33.2%),
and between 32.8% and 33.6% in each third of the die. The check holds the share to a third
within one point, and each third of the die within two points.

The stripes leave a part period at the east edge, and they alone come to six tracks fewer than a
third of the die's tracks. The last six tracks at the east edge are therefore reserved too, which
brings the reservation to 2,342 of 7,026 tracks, exactly a third. On the routed top the check asks
for at least a third of the tracks over the die, and fails on any M7 segment or via of a signal or
clock net that overlaps a reserved track.

Band capacity
~~~~~~~~~~~~~

The band's east-west wiring is judged at global route of the placed top, on a cut that runs north
to south through the middle register file. It stands on the gcell boundary nearest the die's centre
line (x = 224.58 um) and spans the band, from the top row of partitions to the core's north edge.
A track is usable where no macro obstruction, supply strap or blockage on its layer covers it,
widened by half a wire and one spacing. Every guide on M2, M4 or M6 that spans the cut is one wire.
The cut must stay under 70% of its usable tracks, and the global route must end without overflow.

.. list-table::
   :header-rows: 1

   * - layer
     - tracks
     - blocked
     - usable
     - used
     - share
   * - M2
     - 3,767
     - 1,272
     - 2,495
     - 509
     - 20.4%
   * - M4
     - 3,026
     - 702
     - 2,324
     - 611
     - 26.3%
   * - M6
     - 2,270
     - 324
     - 1,946
     - 464
     - 23.8%
   * - total
     - 9,063
     - 2,298
     - 6,765
     - 1,584
     - 23.4%

These figures come from a global route with three congestion iterations. Most of the wires at the
cut are the context store's save and read buses. The cut is far inside its limit because the band is
145 um tall instead of the 90 um of the first estimate.

The tight place is not the cut but M7 over the top row, which carries the bottom row's data to and
from the band: about 670 nets over ``u_pe0`` and 780 over ``u_pe2``. Two rules of the global router
set its capacity there:

* The router blocks its top layer over every macro whose obstruction reaches the layer below. With
  M7 as the top layer it saw no track over the partitions. The top's global routes therefore add M8
  under a blockage over the whole die, which exists only in the routing session.
* Over a macro that obstructs M6, the router halves M7 to leave room for the wide V6 via, which
  leaves 3 tracks in each 0.57 um gcell. No signal goes down from M7 over a partition, so that share
  is never used by a via. With the halving, the first route of ``top_rebuild_10`` filled M7 over the
  top row and sent bottom-row nets round through the band and both channels (about 410 um of wire
  for a pin 109 um straight below its driver), and 861 pins were over the slew limit at its
  parasitics. The top's global routes therefore double M7 for the router, and outside the
  partitions obstruct every other M7 track for the routing session only, so that M7 there counts
  about its real tracks; the obstructions are removed before the detailed route, and
  ``flow/scripts/m7_use.tcl`` holds the route's M7 use outside the partitions to the free tracks
  (``top_rebuild_11``: at most 0.96 of them in any 6.3 um window).
* A partition's abstract obstructs M1 to M6 over its core but not over its 1.08 um die margin, and
  each detailed route of the top left M6 wires of the top there, shorted against the obstruction at
  the column channel's edges (28 M6 and 8 V6 shorts in ``top_rebuild_4``, one M6 short in
  ``top_rebuild_5`` and ``top_rebuild_6``). The global-route stage therefore puts an M6 obstruction
  over each partition's whole outline (``flow/mpp_top/route_layers.tcl``), which stays in the
  database for every later route. The partitions' pins are on M4 and M5, and their supply pins, the
  M6 straps, are joined from M7 by the grid before it; the top loses only the margins' M6 tracks.

Power grid
----------

The partition has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um, both at a
5.4 um pitch, and its M6 straps are its supply pins. The SRAMs' supply bars on M4 are reached by
the M5 straps that cross them.

The top has the same rails and straps wherever it has rows, and 37 pairs of M7 straps of
0.544 um at a 12.288 um pitch over the whole die, in the free tracks between the reserved stripes.
M7 is the top's highest layer. The straps are joined to the partitions' M6 pins by a macro grid
that only connects. The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um, because the
default arrays break the deck's V6 spacing.

Over the rows that the register files span, a second pair of M6 straps runs midway between the core
pairs, across the die. Each register file draws 8.3 mW in sign-off's IR analysis (5.3 mW from its
Liberty clock pins and the 3 mW of the locked power figure, which the analysis adds), and no VDD M7
strap crosses ``g_word[2]`` or ``g_word[7]``. Their current therefore runs up to 6 um sideways on
M6 to the nearest M7 strap, and M6 held about 7 of the 10.5 mV read there (``top_rebuild_4``). In an
IR probe of the placed top, the extra pairs took the register files from 10.5 to 7.2 mV on VDD
(1.14%) and to 6.8 mV on VSS. They double the M6 taken by supply straps in that height, from 15% to
29% of the tracks, which the band cut must still carry. The register files' own grids could not take
M6 straps, because pdngen then cuts the core's M6 over the macro and its halo and leaves the
macro's pieces joined to nothing.

Clock trees
-----------

Both levels build ``pkt_clk`` with the flow's tree builder on BUFx4, BUFx8 and BUFx12, with clock
wires estimated on M5 (19 ohm/um instead of the platform's 51). The tree builder would put every
macro on a tree of its own, clocked well ahead of the registers, so the macros' clock pins are
taken off the net while the tree is built and joined afterwards.

* In the partition, each SRAM joins the leaf of the register tree whose buffer is nearest its pin.
  The partition's registers are clocked 306 to 415 ps after its pin at the slow corner (175 to
  228 ps at the fast corner), as its abstract after the tree gives it.
* At the top, each register file has two clock pins of 25 fF, which would slow any leaf by hundreds
  of picoseconds. Each file gets its own BUFx8 beside its pins, driven by the net that drives the
  nearest leaf buffer, so that it stands at the depth of the leaf buffers.
* A partition's registers already sit 306 to 415 ps behind its pin, so its pin is fed from the port
  ahead of the top's tree: a trunk buffer in the row channel at the column channel, then one BUFx12
  every 100 um or less along the column channel and the partition's north edge. The branches have
  one to three buffers. The branches are then balanced: each partition's registers should arrive
  with the top's registers on average, that is, at its pin's arrival plus the partition's mean
  register arrival at the slow corner (403.7 ps, from the partition's clock-tree report, which the
  abstract was written from). A branch that arrives early gets a chain of BUFx4 at its start, and
  when a branch arrives late, the top's register tree gets a chain at its root instead. In
  ``top_cts_2`` the two far branches (291.9 and 201.6 um) arrived 113 to 157 ps late, so the root
  got five buffers and the branches one to six; the pins then arrive within 11 ps of their aim.
* The top's clock gates each enable a 256- to 596-bit register, and 82% of the top's registers are
  gated. The tree builder puts gates on a tree of their own, ahead of the registers, and grows a
  subtree below each: a gate was clocked about 250 ps before its registers (``top_cts_1``), and
  splitting the gates into copies of at most 72 registers still left them 311 ps ahead on average.
  So each gate is split by location, by halving its registers' spread, into copies of at most 16
  registers (ICGx3 or ICGx4 by count), each of which drives its registers directly. While the tree is
  built, each copy is stood in for by a placeholder register at its place; afterwards the copy takes
  the placeholder's pin on the leaf net. A copy is then clocked with the leaf's registers and its own
  registers one gate delay later. The 34 gates became 1,124 copies on 124 leaf nets. The placeholder's
  clock pin takes 0.45 fF against the copy's 2.06, and leaves with gates came out up to 35 ps slower
  than the others. Four placeholders a copy narrowed the registers' spread from 166 to 149 ps before
  repair, but left setup at -228.5 ps after it against -123.4 ps, so the flow keeps one. A probe that
  hung the copies one level up instead loaded those nets with six gates a leaf and clocked
  everything under them later (gated registers 96 ps after the free ones, the latest at 959 ps).
  Once the copies hang on the leaves, a leaf whose sinks spread over more than 60 um (half its box's
  perimeter) is halved across the longer side until no part does, and each part beyond the one
  nearest the leaf buffer gets a copy of that buffer at its centre, fed from the buffer's input
  (``gate_clock.tcl``). The tree builder clusters within 60 um, but it places the placeholders, not
  the copies' registers: in ``top_rebuild_12`` a leaf of 16 copies spread over 83 um kept 91.9 ps of
  clock slew at TT through the ECOs. In ``top_rebuild_13`` four leaves (61.0 to 100.8 um) went into
  12 parts.

The top is built on the partition's abstract from after its tree, so that it need not wait for the
partition's routing. Sign-off and flat timing read the routed partition's views.

Routing
-------

Before each global route of the top, and after each repair in the routing stage, every cell in
the strip below the bottom row of partitions that lies outside the column channel's foot and has a
signal pin on a net that reaches north of that row is moved to the channel's foot, at its own height,
and legalized (``flow/mpp_top/route_fixes.tcl``). Repair places long-wire buffers on the straight
line between a net's ends; where that line crosses a bottom-row partition, legalizing left buffers in
the strip, and the router then took one such net (``net22263``) across ``u_pe3`` on M3, where the
partition leaves no track: 153 of the 162 overflow after the top's first global routes. Eight cells
moved in ``top_cts_2``'s global route.

Timing ECO
----------

The last misses of a routed level are mended on its routed database by ``flow/scripts/eco.tcl``,
before fill. The stage reads the slow, typical and fast corners, each from one extraction of the
routed layout, and only swaps cells between the kit's threshold-voltage flavours (R, L and SL share
footprint and pins), so no cell moves and no wire changes:

* a clock net that drives a clock pin over 56 ps of slew at the typical corner (sign-off's limit is
  60 ps there) gets a faster flavour of its driver;
* for each endpoint under 8 ps of hold at the fast corner, the cells of its data path are tried one
  flavour slower, nearest the endpoint first, and a swap stays only where the endpoint's hold slack
  rose and no setup path through the cell fell below zero or below where it stood. The 8 ps cover
  flat timing at the top, which reads hold inside a partition a few picoseconds worse. At the top
  the slow corner is a hold corner too: a port's budget counts from the registers' mean arrival,
  and an input register on a gated branch, clocked after it, needed more hold delay at the slow
  corner (108 ps) than at the fast one (56 ps) in ``top_cts_3``;
* an endpoint still below zero whose data path has no cell to swap (a scan flop's ``SI`` pin fed
  straight from the flop before it) gets the driver of its capturing register's clock one flavour
  faster, or that of its launching register one flavour slower; a swap stays only where the
  endpoint's hold rose and neither the worst hold nor the worst or total setup slack fell. In the
  rebuilt partition one leaf driver (``BUFx8``, R to L) took its one miss from -0.17 to +5.5 ps;
* at the top, before the setup and hold swaps, the register tree's shared cells are tried one
  flavour faster and then one more: the root's delay chain cell by cell, then each trunk level
  (``clkbuf_0`` to ``clkbuf_4``, and the leaves) as one group, which moves every top register
  earlier by the same amount and leaves the partitions' branches as they are. A step stays only
  where the total negative hold slack at the hold corners rose and neither the worst hold nor the
  slow corner's worst and total negative setup slack fell. The top's tree is balanced at its clock
  tree stage against the partition's abstract, and the routed layout put the partitions' clock pins
  60 ps earlier and their registers 21.5 ps earlier inside than that balance assumed; in
  ``top_route_1`` 72 swaps took hold at the slow corner from -161.9 to -45.6 ps and setup from
  -85.6 to -61.3 ps. The port budgets follow, since the SDC takes them from a register's clock pin;
* at the top, where more than 300 endpoints are short at the slow corner, OpenROAD's setup repair
  goes first with threshold-voltage swaps alone (``repair_timing -sequence vt_swap
  -match_cell_footprint``, ``ECO_SETUP_REPAIR=1``), which times the design incrementally. Its swaps
  go to the fastest flavour and do not heed the flow's dont-use list, so the pass is undone as a
  whole if it takes the SLVT share over 30%; with the clock tree frozen (B0) every clock tree cell
  is held with the database's dont-touch flag for the pass, and the stage stops if one changed.
  ``top_rebuild_11``'s ECO, without this pass, made no setup swap at -68.8 ps with over 300
  endpoints short;
* then, while at most 300 endpoints are short, the cells of each failing setup path (and the clock
  gate at its end) are tried one flavour faster, and a swap stays only where the endpoint's slack
  rose, hold at the hold corners stayed above the margin or where it stood, and the SLVT share
  stays under 30%. Until ``2a205b8`` the window was a worst slack of -50 ps, which left
  ``top_route_1``'s few dozen endpoints at -61.3 ps without a swap.

The session writes its decisions to ``eco_changes.tcl``, and ``eco_apply.tcl`` makes them on the
routed database as it was read, in a session of its own: a database written from the session that
had extracted the layout came out with its wires rewritten, which sign-off's ``lvs`` and ``routing``
checks found (``pe_signoff_3``).

A miss that needs new cells gets them in a routing round after the swaps (``eco_route.tcl`` and
``eco_route_apply.tcl``, in two sessions for the same reason): each endpoint still below zero (or
under ``ECO_ROUTE_HOLD_MARGIN_PS``) at the hold corners, read from a new extraction with the test
pins free, gets a chain of delay cells in front of its pin, one for each 12 ps of its miss and at
most four (``HB1xp67`` where the endpoint has 80 ps of setup room for each, ``BUFx2`` where it has
40), placed beside it while every other cell is locked. A clock driver still over 56 ps of slew at
the typical corner, read at register, macro and clock-gate clock pins, goes one drive size up
(``ICGx3`` to ``ICGx4``, ``BUFx8`` to ``BUFx10``) and is legalized again like a new cell. A driver
of ``BUFx10`` or more gets a clone instead, fed from its input, for half of its sinks halved across
the longer side of their box; both halves then get an earlier clock, so the clone is made only where
the setup room of the cells that capture on the moved half (a gate's own enable and its registers'
data pins) covers the stage's delay from the driver's input at the slow corner, and the room of the
other half covers half of it. Otherwise the net is left and named in the log with its figures. The nets on the new and resized cells' pins lose their wires, and
so do the signal nets of every cell within two sites of them in the row (the detailed router found
no access point on such neighbours' pins, DRT-1231, in the round's first use) and every net that
the detailed route's last report names in a violation (``top_route_1``'s route ended on one short
against a partition's obstruction). The global router routes them incrementally and the detailed
router routes what has no wires. A level with nothing to change goes through unchanged. The round's
first use, on the rebuilt partition with an 8 ps margin, put 17 delay cells at scan-flop ``SI``
pins, and its detailed route stopped in its third pass, 40 minutes in, with DRT-1231 on the ``SE``
pins of two flops whose nets it had not touched; the partition now needs no delay cell. In
``top_route_1`` the round put 111 delay cells in front of 101 endpoints and resized 33 clock
drivers.

At the top, where the detailed route stops with DRT-1231 (a pin with no access point inside a
worker's route box), the make rule runs the apply step again, three attempts in all: the pins
named in those lines lose the wires of all their cell's nets, clock included, and so do the cells
within 2 um; the third attempt (``ECO_ROUTE_ALL=1``) reroutes every signal net and keeps the
guides. Until flow ``9730faa`` the destroy loop ran before those names were read, so the retries
repeated the first
attempt (``top_rebuild_1``). The third attempt keeps the clock nets' wires, but for those that a
change touched, so that no register's clock arrival moves after the decision read hold on them:
in ``top_rebuild_6`` it rerouted the clock nets too, and sign-off then read hold at -10.4 ps at FF
on 57 scan endpoints of one save buffer, which the decision had read at FF at -1.8 ps or better. A
fourth attempt (``ECO_ROUTE_ALL=2``), for a third that stops with DRT-1231, reroutes the clock
nets as well.

At the top (``ECO_PORT_SKEW=1``) the round's decision also treats port skew: the registers behind
each input and ahead of each output, grouped by their clock net, are compared with the mean clock
arrival of their clock at each corner, and a group further than ``ECO_PORT_SKEW_PS`` (48 ps, under
the 52.1 ps limit) from it gets a delay cell at its clock pins (``eco_clock_delay``: ``BUFx2`` or
an ``HB`` cell, tried in place and kept only where the worst offset improves and setup does not
get worse) when early, and a faster clock driver (the SL flavour, or one size up) when late. A
clock driver already at its largest size that is over the slew limit goes to its SL flavour.

At the top the round's decision also reads signal slew on its own extraction (on unless
``ECO_ROUTE_SLEW`` is 0; off in the partition). The flow's electrical repairs judge nets on a
straight Steiner tree, but a net from the row channel or the south strip to the band is routed
round the partitions, mostly up the column channel: in ``top_rebuild_5`` sign-off found 185 pins
over 320 ps at SS, on nets routed 1.5 to 3.5 times their bounding box (a ``BUFx16f``'s 110 um net
routed 327 um, 528 ps), and ``repair_design`` on the sign-off extraction left 79 of them. Every
signal net with a pin over ``ECO_ROUTE_SLEW_PS`` (288 ps, 10% under the limit) at any corner gets
its buffer or inverter driver up to two sizes larger (LVT for RVT), where that brings the whole
net under the target on the same wires, tried in the session; otherwise the net is split
(``eco_split``): its loads in groups of at most eight, nearest together, each group behind a new
``BUFx12f`` (one group) or ``BUFx6f`` (several, each at its group's middle), the single buffer at
half the length of the shortest path round the partitions through the column or row channel. A
path longer than two segments of ``ECO_ROUTE_SPLIT_SEGMENT_UM`` (150 um) is cut into as many equal
parts as that needs, with a ``BUFx12f`` at each cut, so that no driver sees more than one part;
with several groups the cuts come ahead of each group's buffer. In ``top_rebuild_6``, with one
buffer a path, the worst pin left was a split buffer's own input (569 ps at SS). The
split is made in the apply session ahead of the delay cells, and the decision's hold figures read
the nets as routed. A decision on ``top_rebuild_5``'s ECO database found 389 pins on 134 nets over
the target, resized 71 drivers and split 63 nets with 110 buffers, most of them in the column
channel; legalizing them moved no cell more than 3.9 um. That trial's detailed route was stopped
before its end, so its slews after routing were not read.

At the top a second round decides again on the first round's routed wires (``eco_route2``), and a
last ECO (``eco_last``: the stage above on a copy of the second round's database, without the clock
root steps) reads the result once more and mends it with flavour swaps before the finish: each
round's apply reroutes the nets that it touched and their neighbours, which moves hold and setup on
paths that its decision had read as met. In ``top_rebuild_12`` the ECO left -13.7 ps at SS and
-8.5 ps at FF at 1.000 ns, and after the second round's apply the database read -29.9 ps and
-4.3 ps (hold tns -11.6 ps); ``top_rebuild_7``, finished straight from its round, signed off with
-4.4 ps at FF.

B0
--

B0 is the A0 database taken to 1.000 ns by the same ECO (``make b0-parse_engine``): a copy of the
signed-off final database goes to ``build/parse_engine/b0``, the ECO stage runs on it with its
setup swaps, and the swaps are applied to it, with the fill as it stood and a new GDS. Its sign-off
configuration (``signoff/parse_engine_b0.toml``) times the functional mode at 1.000 ns
(``PKT_PERIOD_PS``) and freezes the ports, logic, placement, clock tree, pins and outline and the
wires of M1 to M6 against the A0 copy. A goal holds the ECO to 5% of the instances, and the power
workload runs the bench at 1.000 ns (``+period_ns=1.0``). In ``pe_b0_1`` ten swaps took the
partition from -12.7 to +0.7 ps, touching 0.03% of its instances.

Scan
----

Every flop is swapped for ``SDFH`` after synthesis. The partition has four chains, stitched by
location after the first global placement, each on its own ``scan_in`` and ``scan_out`` pin. A
chain runs south through the west half of its stripe and back north through the east half, so both
of its ends are near the pins. The top's ``scan_in[15:0]`` and ``scan_out[15:0]`` go to the
partitions' chains, four each. Chains 16 to 18 hold the top's ``pkt_clk`` registers and chain 19
its ``ahb_clk`` registers, so no chain crosses between the clocks. No chain ends on the first
stage of a synchronizer.
