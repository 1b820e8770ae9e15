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

Figures come from the runs named in `runs/`. The RTL of main dates from
`0549588` (four faults found at the ports mended) and `1fbfea1` (top
timing only). The partition on it is signed off at A0 and B0: the
figures of `pe_signoff_9`, which the rebuild from synthesis on the flow
of this commit gave again step for step, and whose whole sign-off runs
passed again (`top_rebuild_13`). The top on it is not signed off.
`top_rebuild_13` runs on the flow of this commit, which splits the
spread leaves of clock-gate copies at the tree stage and checks setup
room before a clock clone in the routing round; it is routed with no
violation (-93.0 ps at SS at 1.000 ns on extracted wires) and did not
reach its routing rounds, finish or sign-off (its ECO was in its setup swaps when this commit was made).
`top_rebuild_12`, on the flow before those two changes, went through
both routing rounds and a last ECO to -27.0 ps at SS at 1.000 ns (+14.6
ps at A0's 1.0416 ns), hold +1.1 ps at FF and clock slew up to 91.9 ps
at TT against 60, with no sign-off run. The last top that reached a
sign-off run, `top_rebuild_7` (flow `e9148d7`, top RTL `79da68a`), is on
the RTL before `0549588` and still holds two of the mended faults,
listed as misses under Open.
Timing rests on the kit's typical-only SRAM and register file views
(with a 10% derate), so every slack is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| packet clock, A0 | 960 MHz (1.0416 ns) at SS, 0.63 V, 100 C | partition signed off: setup +34.1 ps, hold +4.9 ps (SIGNOFF PASS, 28 checks). Top on the RTL of main, flow of this commit, at 1.000 ns: -18.5 ps after the tree, +0.6 ps after the global-route stage (hold +9.9 ps), -93.0 ps routed on extracted wires (tns -4.5 ns), hold -18.3 ps at SS and -15.4 ps at FF; -82.6 ps after the ECO's clock root steps (its setup swaps not ended at this commit) no sign-off run (open). On the flow before (`top_rebuild_12`): -27.0 ps after the last ECO (+14.6 ps at 1.0416 ns), hold +1.1 ps at FF. Top on the RTL before `0549588`, sign-off in parts at 1.0416 ns: setup +12.9 ps at SS, hold -4.4 ps at FF on 9 endpoints | `top_rebuild_13`, `top_rebuild_12`, `top_rebuild_7` |
| packet clock, B0 | 1.0 GHz by timing ECO | partition signed off at 1.000 ns with its clock tree frozen, after 2 threshold-voltage swaps on the A0 database: setup +0.03 ps, hold +4.9 ps (SIGNOFF PASS, 30 checks). Top: the B0 ECO (`make b0-mpp_top`, clock tree frozen) on `top_rebuild_12`'s A0 database ended at -24.8 ps at 1.000 ns behind a routing round's clock clone; no top B0 sign-off run (open) | `top_rebuild_13`, `top_rebuild_12` |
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

The top is not signed off (Status, Open). "Old RTL" in the table is the
RTL before `0549588`, on which `top_rebuild_7` was built. The earlier top
runs are in `runs/`, each with what it found.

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

The partition `parse_engine` is signed off at A0 (SIGNOFF PASS, 28
checks, setup +34.1 ps and hold +4.9 ps at 1.0416 ns) and at B0 (SIGNOFF
PASS, 30 checks, setup +0.03 ps at 1.000 ns after 2 flavour swaps with
the clock tree frozen), with the figures of `pe_signoff_9`, on the
rebuild of `top_rebuild_13` (its routing round ran again on the changed
round script, which reads no clock slew at the partition). Its own
checks on that rebuild: SLVT 21.4% on the A0 and B0 final databases,
4 chains with 5,326 flops shifted in the final netlist, and the final
floorplan check passed.

The top `mpp_top` is not signed off on the RTL of main. In
`top_rebuild_13`, on the flow of this commit, the tree stage split four
leaves of clock-gate copies spread over 61 to 101 um into 12 parts (8
more leaf buffers) and ended at -18.5 ps at 1.000 ns (-42.7 ps in
`top_rebuild_12`); the global-route stage ended at +0.6 ps and hold
+9.9 ps on the router's parasitics, with no overflow (60 minutes at 10
threads). The detailed route ended with no violation after 12
iterations in 77 minutes at 14 threads (peak 26.5 GB), at -93.0 ps at
SS at 1.000 ns on extracted wires (tns -4.5 ns) and hold -18.3 ps at SS
and -15.4 ps at FF. The ECO's clock root steps (285 swaps) took setup
to -82.6 ps; its setup swaps on 122 short endpoints had not ended when
this commit was made, so the routing rounds, the last ECO, the finish
and sign-off have not run on this flow.
In `top_rebuild_12`, on the flow before, the detailed route ended with
no violation, the ECO took the extracted -67.3 ps to -13.7 ps, the two
routing rounds' applies (the first after one `DRT-1231` retry) left
-29.9 ps and hold -4.3 ps at FF, and the last ECO took them to -27.0 ps
and +1.1 ps (+14.6 ps at 1.0416 ns).

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review
  table (`doc/design_review.rst`), and the two Murphi models of the
  context protocol (`make model`).
- The RTL of both levels at full size; the self-checking bench and its
  reference model: all sixteen items pass on the RTL of this commit,
  including the four cases above, 480 Mpps with and without a resume for
  every packet; coverage in CI. The `resets` run also resets the packet
  side right after a write to `CTRL` and to `START`, so a register write
  performed again from the packet side's held access fields after the
  reset fails it (`doc/verification.rst`).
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
  checkout laid anew redoes only what changed. Where more than 300
  endpoints are short, the top's ECO runs OpenROAD's setup repair with
  flavour swaps alone ahead of its own swaps (written for
  `top_rebuild_11`'s case; `top_rebuild_12`'s ECO had 211 short and did
  not need it). At the top's tree stage, leaves of clock-gate copies
  spread over more than 60 um are split, and the routing round's clock
  slew step reads clock gates' pins and makes a clock clone only where
  the setup room of the sinks covers the stage's delay
  (`doc/floorplan.rst`).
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

- The top on the RTL of main is not signed off at A0 or B0, and flat
  timing and the SLVT share have not run on a top final database of
  that RTL. `top_rebuild_13` (flow of this commit) is routed with no
  violation at -93.0 ps at 1.000 ns (25.7 ps worse than `top_rebuild_12`'s
  route, the worst path not yet read), and its ECO had not ended.
  `top_rebuild_12` (flow before) ended at -27.0 ps at SS at 1.000 ns
  (+14.6 ps at A0) and hold +1.1 ps at FF after its last ECO, and its
  B0 ECO (clock tree frozen) at -24.8 ps at 1.000 ns on four of the
  store's forwarding select registers, whose capture clock came from a
  clone that its second routing round had made for clock slew.
- Clock slew at the top: `top_rebuild_12` kept 91.9 ps at TT on
  `clknet_leaf_99_pkt_clk` (16 clock-gate copies spread over 83 um), and
  66.3 and 62.1 ps on two more leaves of copies, against sign-off's
  60 ps. The flow of this commit splits such leaves at the tree stage
  and reads clock gates' pins in the routing round's slew step; no route
  on it has been read for clock slew yet. A clone that the round leaves
  for want of setup room leaves its net's slew as it is, and would be a
  miss of its own.
- The delivered top, `top_rebuild_7` (flow `e9148d7`, top RTL `79da68a`),
  is the last one with a sign-off run, and it is on the RTL before
  `0549588`, so it still holds two faults at the ports, each a miss:
  clearing an engine's enable bit in `CTRL` can strand a packet loaded
  into that engine's header buffer and stop every later vector (about one
  write in six in a burst of saves), and `pkt_in_tready` accepts a 129th
  packet's first beat while all 128 contexts are in use. The bench's
  `backpressure` case fails on that RTL and passes on main. Its sign-off
  misses (hold -4.4 ps at FF, 18 slew pins, one clock pin's slew, port
  skew on 5 registers, the size estimate) are in `signoff/pending`.
- The routing round's apply stops with `DRT-1231` on scan pins that the
  pin access of the same session had given access points, far from any
  cell that the round placed (`top_rebuild_11` twice, `top_rebuild_12`);
  its later attempts reroute the pin's neighbourhood and then every signal
  net, which costs up to an hour a round.
- The global router's M7 over the top row: doubled for the router
  (`93fa76e`), which ended the detours and the stage's long repairs, but
  its M7 resources there before the doubling are about a quarter of the
  tracks that are free, and only half of that is explained by the
  router's halving over macros (`runs/top_rebuild_11.rst`).
- The SLVT share straight from synthesis: 32.5% of the partition's cells,
  over the 32% cap, which the flow's timing repair brings to 23.7% at
  placement and 21.4% at the final databases. CI's placement runs no
  timing repair, so CI prints its share without judging it; the cap is
  judged on the A0 and B0 final databases in `make signoff`.
- Size: 49,302 cells against sign-off's 48,000 (RTL before `0549588`);
  the locked planned cell counts are twice the specification's estimates,
  listed in `signoff/pending`, as is the register file's locked macro
  power.

Next: take `top_rebuild_13` on from its last saved stage (the stages
are stamped by content, so `make THREADS=14 build/mpp_top/eco_last.odb`
and then `make THREADS=8 final-mpp_top gds-mpp_top` go on from there),
then `make signoff-mpp_top`, `make b0-mpp_top` and
`make signoff-mpp_top-b0`, flat timing at A0 and B0, and the SLVT share
on both top final databases.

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
| `make b0-mpp_top`, `make views-mpp_top-b0`, `make signoff-mpp_top-b0` | the same for the top, on a copy of its A0 final database, with the partition's B0 views and GDS (the ECO ran on `top_rebuild_12`; the views and the sign-off run have not run on the RTL of main) |
| `make signoff` | both levels to GDS and the B0 ECOs, `signoff run` at the partition (A0 and B0) and then at the top (A0 and B0), and every own check with its failing case (hours) |
| `make flat-timing`, `make flat-timing-b0`, `make vt-share-final`, `make vt-share-b0`, `make latency`, `make check-floorplan-final-LEVEL`, `make scan-data-paths`, `make check-views-bad` | own checks on the routed databases, and the views session's failing case |
| `make xcheck` | four-state reset simulation in Icarus |

Documents: `doc/plan.rst` (the design plan), `doc/interface.rst` (ports,
registers, parse function), `doc/top_pipeline.rst`, `doc/floorplan.rst`,
`doc/models.rst`, `doc/verification.rst`, `doc/design_review.rst`,
`doc/integration.rst`. Run records are in `runs/`.
