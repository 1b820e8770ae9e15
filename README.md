# Petrolina-MPP

Petrolina-MPP is a hierarchical two-pass packet header parser with
saved-context resume for one 200G port of a 400G SmartNIC. Two first-pass
engines walk the outer headers of the first 96 bytes of every packet. A
packet that ends at an encrypted or tunneled payload is saved in one of 128
contexts, and the decrypted inner bytes come back to one of two resume
engines, which continue from the saved state. The top merges the inner
containers into the saved vector and releases every 32-container vector in
arrival order. The block is built in ASAP7 as four copies of the hardened
`parse_engine` partition under the top `mpp_top`, with 21 SRAM macros. It
is to be signed off at 960 MHz (A0) and then taken to 1.0 GHz (B0) by
timing ECO on the routed A0 database.

![The routed top: the band along the north edge with the context-store row, the four partitions and the M7 stripes left for the chip's buses](doc/layout.png)

The routed top (`top_route_1`, `make readme-picture PICTURE_STAGE=final`):
the band along the north edge with the nine context macros, the four
partitions below it, and the M7 stripes that the chip keeps for its
packet-buffer buses. The ECO of `top_eco_2` changed only cell flavours on
this layout, so the picture stands for it too. The rebuilt top
(`top_rebuild_2`) has the same floorplan; drawn the same way, its denser
M8 supply straps cover most of the picture, so it is not shown here.

## Targets and results

Figures come from the runs named in `runs/`. The RTL changed at `0549588`
(four faults found at the ports mended, `doc/design_review.rst`, Changes
since the reviews), and the machine was new, so `make` rebuilt both levels
from synthesis. The partition on the new RTL (`pe_signoff_9`,
`runs/pe_signoff_9.rst`) is signed off again at A0 and B0 (SIGNOFF PASS, 27 checks at A0 and 29 at B0).
The top on the new RTL lost its setup at the clock tree in `top_rebuild_8`
(`runs/top_rebuild_8.rst`, -182.4 ps at 1.000 ns). `top_rebuild_9`
(`runs/top_rebuild_9.rst`) starts the tag check from the free clock (RTL
`1fbfea1`, behaviour unchanged) and repairs the clock-gate copies' enable
nets in the tree stage (`2526315`): its tree ends at -22.2 ps, but its global
route leaves 17 overflows and its repair did not end in the session.
`top_rebuild_10` (`runs/top_rebuild_10.rst`) keeps the placer out of the
upper column channel and groups the ring's cells east of the store for the
global placement (`d0aadcb`), and gives the first route 50 congestion
iterations (`6e08dc4`): its tree ends at -41.2 ps and its first route has no
overflow, but the route's electrical repair did not end in the session.
`top_rebuild_11` (`runs/top_rebuild_11.rst`) found the cause: the global
router had filled its halved share of M7 over the top row and sent the
bottom row's nets round through the band and both channels (861 pins over
the slew limit at its parasitics). With M7 given back to the router over the
partitions (`93fa76e`) the global-route stage ended in 46 minutes and the
detailed route with no violation; the top's ECO and routing rounds on it
are recorded in `runs/top_rebuild_11.rst`. The top has no sign-off run on
the new RTL, so every sign-off figure of the top below still comes from
`top_rebuild_7`, the top on the RTL before `0549588` (flow `e9148d7`),
signed off in parts. Timing rests on the
kit's typical-only SRAM and register file views (with a 10% derate), so
every slack is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| packet clock, A0 | 960 MHz (1.0416 ns) at SS, 0.63 V, 100 C | partition on the new RTL signed off: setup +34.1 ps, hold +4.9 ps (SIGNOFF PASS, 27 checks). Top on the new RTL: -41.2 ps after the tree at 1.000 ns (tns -75.6 ps), -4.0 ps after the global-route stage, -71.9 ps routed on extracted wires (tns -11.7 ns) and -68.8 ps after the ECO (tns -7.3 ns, no setup swap with over 300 endpoints short; open). Top on the old RTL, sign-off in parts at 1.0416 ns: setup +12.9 ps at SS; hold -4.4 ps at FF on 9 endpoints | `pe_signoff_9`, `top_rebuild_10`, `top_rebuild_11`, `top_rebuild_7` |
| packet clock, B0 | 1.0 GHz by timing ECO | partition on the new RTL signed off at 1.000 ns with its clock tree frozen, after 2 threshold-voltage swaps on the A0 database: setup +0.03 ps, hold +4.9 ps (SIGNOFF PASS, 29 checks); the top's B0 stage (`make b0-mpp_top`) is not run | `pe_signoff_9` |
| throughput, 4 transitions | at least 480 Mpps | 480.0 Mpps, and 480.0 with every packet resuming | bench `workload` (`pe_signoff_9`) |
| resume to `vec_out_valid` | at most 5 cycles | 3 cycles, measured on 12 and 427 vectors free of contention | `make latency` (this commit) |
| SLVT cells | at most 32% per level | partition 21.4% (A0 and B0 final databases); top 21.4% (`top_rebuild_7`) | `make vt-share-final`, `make vt-share-b0` |
| partition utilization | 46% | 47.5% routed, without fillers | `make check-floorplan-final-parse_engine` (`pe_signoff_9`) |
| outline | rectangle 1.3:1 | 449.66 x 345.87 um (1.300:1) | `top_place_2`, `make check-floorplan-final-mpp_top` (`top_rebuild_7`) |
| channels | at most 12 um | 11.72 um (column), 11.88 um (row) | `top_place_2` |
| M7 reservation | a third of the tracks | 2,342 of 7,026 tracks (33.3%); no signal or clock wire on a reserved track in the routed top | `make check-floorplan-final-mpp_top` (`top_rebuild_7`) |
| band cut through the context-store row (DR-14) | under 70% of the tracks | 23.4% of usable M2, M4 and M6 tracks | `top_band_cut_1` |
| cells | about 27,000 per partition, 16,000 at the top | 29,904 per partition (new RTL); sign-off's size check counted 49,302 at the top against its 48,000 (old RTL, open) | `doc/plan.rst`, Sizes; `pe_signoff_9`; `top_rebuild_7` |
| SRAM macros | 21 | 21 (3 per partition, 9 at the top) | |
| static IR drop | 1.5% per level | partition 0.62% on VDD and 0.65% on VSS; top 1.14% on VDD and 1.07% on VSS (old RTL) | `pe_signoff_9`, `top_rebuild_7` |
| routing | no violation | partition: no marker, no open, no short; top (old RTL) the same | `pe_signoff_9`, `top_rebuild_7` |
| scan | full scan, 20 chains | partition: 4 chains, 5,326 flops shift in the final netlist; top (old RTL): 20 chains through the four partitions, 35,484 flops | `make scan-shift-final-parse_engine` (`pe_signoff_9`), `make scan-shift-final-mpp_top` (`top_rebuild_7`) |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | partition on the new RTL: 100% of lines and 99.2% of branches, 28 of 30 and 18 of 20 mutants caught (the four survivors in `doc/verification.rst`); the top's draw on the RTL of `1fbfea1` with the staging test: 29 of 30 and 17 of 20, with 99.8% of lines and 99.1% of branches (survivors in `doc/verification.rst`) | `pe_signoff_9`; `top_rebuild_9`; coverage in CI |

The top is not signed off. On the new RTL it stops at its clock tree's
setup (below); on the old RTL (`top_rebuild_7`) it was open on hold at FF,
18 slew pins, port skew on 5 registers, one clock pin's slew and the size
estimate. The earlier top runs are in `runs/` (`top_rebuild_2` to
`top_rebuild_7`), each with what it found.

## Status

RTL freeze: declared at commit `fafa3c8` (top) and `928e96d` (partition),
and broken once at `0549588` for four faults that bench cases at the
ports showed (each case fails on the RTL of `88d9503` and passes on
`0549588`): a commit is made only when its engine has no pass in flight,
the extractors write only in an attempt that is not made again, the top
holds a partition's `enable` high while its header buffer holds a packet,
and ingress counts a first beat held in its input register as a context
in use. From here an RTL change needs a reason from a report, a review or
a failing test, and the bench's coverage runs in CI. The one since,
`1fbfea1` (top only, behaviour unchanged), has its reason in
`top_rebuild_8`'s timing report. The measured outline:
die 449.66 x 345.87 um (1.300:1); each partition 217.674 x 88.290 um,
derived at 46% utilization (47.5% routed, without fillers); channels
11.72 um (column) and 11.88 um (row).

The partition `parse_engine` is signed off at A0 and B0 on the new RTL
(`pe_signoff_9`, rebuilt from synthesis by `make` on 12 threads). Its A0
ECO now runs the setup swaps (the first route read -41.6 ps at 1.000 ns,
0.0 ps at 1.0416 ns, and 11 swaps took it to +0.6 ps at 1.000 ns), and
its routing round the port-skew step (one port register group at 50.9 ps
against B0's 50 ps, which the B0 ECO may not mend with its clock tree
frozen). At A0: SIGNOFF PASS, 27 checks, setup +34.1 ps and hold +4.9 ps at 1.0416 ns. At B0: SIGNOFF PASS, 29 checks, setup +0.03 ps at 1.000 ns after 2 flavour swaps with the clock tree frozen. Both runs renewed `runs/signoff.csv` (`--record`).

The top `mpp_top` is not signed off, and has no sign-off run on the new
RTL. `top_rebuild_8` ended the clock-tree stage at -182.4 ps at 1.000 ns,
on paths from the return's tag, registered behind a copy of the beat
register's clock gate 203 ps after the free capture registers, through
the tag check into `u_ring/release_tag` and the store's forwarding
selects. The RTL of `1fbfea1` loads the tag, sideband and beat kind on the
free clock, lets the store's read arbiter select precomputed hits last,
and keeps the release pointer's successor in a register; the tree stage
now also repairs the enable nets of the clock-gate copies (`2526315`),
which drove up to 54 copies each. `top_rebuild_9` ended the tree at
-22.2 ps (tns -79.7 ps), with no tag-check path below zero, but its first
global route left 17 overflows at the north mouth of the column channel,
where the placer had put 463 cells of the configuration read path. In
`top_rebuild_10` a soft placement blockage keeps the placer's cells out of
that channel; the placer then left the ring west of the store, and the
tree ended at -176.5 ps on the tag check as in `top_rebuild_8`, so the
ring's cells are now grouped in a region east of the store's centre for
the global placement only (`d0aadcb`). That build ended the tree at
-41.2 ps (tns -75.6 ps, hold +7.4 ps; in a probe only `scan_out[17..18]`
with the test pins free and one merge register at -6.6 ps are below zero,
and the tag check is at +1.4 ps). Its first global route left 78
overflows along the row channel after 15 congestion iterations and none
after 38 of the 50 now allowed (`6e08dc4`). The global-route stage's
electrical repair then reroutes its nets after every repeater; it had not
ended after two hours. In `top_rebuild_11` the cause showed in the first
route's guides: the router had filled its share of M7 over the top row
(it halves M7 over a macro whose obstruction reaches M6, for a via that
no wire there can make) and brought bottom-row nets round through the
band and both channels, one of them about 410 um for a pin 109 um below
its driver. The top's global route now doubles M7 for the router and
obstructs every other M7 track outside the partitions for the routing
session only (`93fa76e`; `flow/scripts/m7_use.tcl` holds the route's M7
use outside the partitions to the free tracks). On the same tree the
first route ended in 16 minutes instead of 52, the stage in 46 minutes
at -4.0 ps and hold -0.6 ps, and the detailed route with no violation;
the extracted wires then read -71.9 ps (above, Open).

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review
  table (`doc/design_review.rst`), and the two Murphi models of the
  context protocol (`make model`).
- The RTL of both levels at full size; the self-checking bench and its
  reference model: all sixteen items pass on the RTL of this commit,
  including the four cases above, 480 Mpps with and without a resume for
  every packet; coverage in CI.
- Constraints for `func` and `shift` at both levels, with the top's
  clock-domain crossings and unread AHB attributes listed with their
  reasons.
- The flow from synthesis to GDS and views at both levels, with the timing
  ECO on the routed database, its hold routing round (delay cells for
  hold, clock delay cells and faster drivers for port skew, slew resizes
  and splits at the top), and the B0 ECO with the clock tree frozen
  (`ECO_CLOCK_FROZEN=1`: no clock slew, clock root or hold-at-the-clocks
  step, no clock gate in the setup swaps, and a stop on any swap of a
  clock tree cell). Stages depend on content stamps of their inputs, so a
  checkout laid anew redoes only what changed.
- `make signoff` also runs flat timing at 1.000 ns on both levels' B0
  netlists and SPEFs (`make flat-timing-b0`, with the top's B0 views,
  `make views-mpp_top-b0`) and the SLVT share on both B0 final databases
  (`make vt-share-b0`).
- The partition's sign-off at A0 and B0 on the new RTL, and its views
  timed on their SPEF, one corner a session.
- The top's global route with M7 given to the router over the
  partitions, and a check of its M7 use outside them against the free
  tracks, run before the detailed route (`make check-m7-use-bad` shows it
  failing on a route whose column channel has lost its M7).

Open:

- The top's timing on the new RTL after the detailed route: -71.9 ps at
  SS at 1.000 ns on extracted wires against -4.0 ps at the end of the
  global-route stage (`top_rebuild_11`), on the store's select paths into
  the register files and the merge and egress select paths (-4.9 to
  -14.5 ps in `top_rebuild_7`). Over all nets the extracted capacitance is
  only 2.6% above the global route's estimate and the resistance 12%
  below it, so the loss sits on particular paths: on the worst one, the
  store's select nets (fanouts 11 to 43) read 10 to 20% more capacitance
  extracted, the widest reaches one far sink 28 ps later, and the
  register file's capture clock comes 41 ps earlier against 31 ps at the
  launch (101 ps in all). The ECO's setup step does not
  act with over 300 endpoints short, and ended at -68.8 ps. The first
  routing round's apply stopped twice on scan-enable pins without an
  access point (`DRT-1231`), and its third attempt, a reroute of every
  signal net, had not ended when these records were written.
- The global router's M7 over the top row: doubled for the router
  (`93fa76e`), which ended the detours and the stage's long repairs, but
  its M7 resources there before the doubling are about a quarter of the
  tracks that are free, and only half of that is explained by the
  router's halving over macros (`runs/top_rebuild_11.rst`).
- The detailed route of `top_rebuild_11` kept 11 to 12 violations from
  its 15th to its 28th iteration (M6 shorts against the M6 obstruction in
  `u_pe0`'s east margin, and M5 spacing between the clock pins, whose
  wires carry the tree's double spacing, and their neighbours at the
  column channel's foot), and ended with none after 29; the pins and the
  margin are a risk for later routes.
- The top's routing rounds as changed for `top_rebuild_7`'s misses (a
  second round on the first one's routed wires,
  `build/mpp_top/eco_route2.odb`; a clone of a clock driver of BUFx10 or
  larger for the half of its sinks with the worst slew pin; port-skew
  clock changes allowed to take setup at 1.000 ns to -20 ps): the first
  round's decision ran on `top_rebuild_11` (above), the second round has
  not run.
- The top's B0 (`make b0-mpp_top`) and flat timing at B0
  (`make flat-timing-b0`), both written and not run, and a whole sign-off
  run of the top at A0 and B0.
- The SLVT share straight from synthesis: 32.5% of the partition's cells
  on the new RTL, over the 32% cap, which the flow's timing repair brings
  to 23.7% at placement and 21.4% at the final databases. CI's placement
  runs no timing repair, so CI now prints its share without judging it;
  the cap is judged on the A0 and B0 final databases in `make signoff`.
- Size: 49,302 cells against sign-off's 48,000 (old RTL); the locked
  planned cell counts are twice the specification's estimates, listed in
  `signoff/pending`, as is the register file's locked macro power.

Next: close the gap between the global route's reading and the routed
one on the select trees of the store and the egress queue (a setup
margin at the global route for them, or trees built for their spread),
and give the clock pins at the column channel's foot room for the
tree's double spacing; then the top's routing rounds, B0, flat timing at A0 and
B0, and one whole sign-off run of both levels.

## Use

The project needs the installed tools of the `chip` machine: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, rumur (Debian) for `make model`, and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the CI test command: installs what it uses and runs `make ci` |
| `make ci` | bench, coverage and mutants, reset check, partition flow through global placement, early sign-off runs at both levels, floorplan check |
| `make bench` | `signoff run signoff/mpp_top.toml --only lock,design,bench` |
| `make model` | the two Murphi models of the context protocol (outside CI) |
| `make place-parse_engine`, `make place-mpp_top` | the flow through placement, databases under `build/LEVEL/` |
| `make gds-parse_engine views-parse_engine`, `make gds-mpp_top views-mpp_top` | the flow to GDS and the hand-off views (LEF, Liberty and SPEF for each corner, SDC, netlist) |
| `make b0-parse_engine`, `make signoff-parse_engine-b0` | the B0 timing ECO on a copy of the signed-off partition, its GDS, and its sign-off at 1.000 ns |
| `make b0-mpp_top`, `make views-mpp_top-b0`, `make signoff-mpp_top-b0` | the same for the top, on a copy of its A0 final database, with the partition's B0 views and GDS (not run yet) |
| `make signoff` | both levels to GDS and the B0 ECOs, `signoff run` at the partition (A0 and B0) and then at the top (A0 and B0), and every own check with its failing case (hours) |
| `make flat-timing`, `make flat-timing-b0`, `make vt-share-final`, `make vt-share-b0`, `make latency`, `make check-floorplan-final-LEVEL`, `make scan-data-paths`, `make check-views-bad` | own checks on the routed databases, and the views session's failing case |
| `make xcheck` | four-state reset simulation in Icarus |

Documents: `doc/plan.rst` (the design plan), `doc/interface.rst` (ports,
registers, parse function), `doc/top_pipeline.rst`, `doc/floorplan.rst`,
`doc/models.rst`, `doc/verification.rst`, `doc/design_review.rst`,
`doc/integration.rst`. Run records are in `runs/`.
