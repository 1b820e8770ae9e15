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

Figures come from the runs named in `runs/`, on the build of commit
`e9148d7` (flow) with the RTL of `928e96d` (partition) and `79da68a`
(top). The machine was new, so `make` rebuilt both levels from synthesis:
the partition (`pe_signoff_8`, `runs/pe_signoff_8.rst`) signed off again
with the figures of `pe_signoff_7` at A0 and `pe_b0_3` at B0, and the top
(`top_rebuild_7`, `runs/top_rebuild_7.rst`) was signed off in parts with
the configuration and pending rows of this commit. Timing rests on the
kit's typical-only SRAM and register file views (with a 10% derate), so
every slack is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| packet clock, A0 | 960 MHz (1.0416 ns) at SS, 0.63 V, 100 C | partition signed off: setup +28.9 ps, hold +3.5 ps (SIGNOFF PASS, 28 checks). Top, sign-off in parts at 1.0416 ns: setup +12.9 ps at SS (met, every setup item passes); hold +6.7 ps at SS, +2.7 ps at TT, -4.4 ps at FF on 9 endpoints (open). Flat across the hierarchy (own check): setup +5.6 ps at SS, hold +8.6 ps at SS and -6.2 ps at FF into a partition input | `pe_signoff_8`, `top_rebuild_7` |
| packet clock, B0 | 1.0 GHz by timing ECO | partition signed off at 1.000 ns after 10 threshold-voltage swaps on the A0 database: setup +0.7 ps, hold +3.5 ps (SIGNOFF PASS, 30 checks); top: its A0 flow repairs at 1.000 ns and its ECO ended at setup +0.1 ps at SS there; the top's B0 stage (`make b0-mpp_top`) is not run | `pe_signoff_8`, `top_rebuild_7` |
| throughput, 4 transitions | at least 480 Mpps | 480.0 Mpps, and 480.0 with every packet resuming | bench `workload` (`pe_signoff_8`, `top_rebuild_7`) |
| resume to `vec_out_valid` | at most 5 cycles | 3 cycles, measured on 12 and 427 vectors free of contention | `make latency` (this commit) |
| SLVT cells | at most 32% per level | partition 18.4%, top 21.4% (final databases) | `make vt-share-final` (`pe_signoff_8`, `top_rebuild_7`) |
| partition utilization | 46% | 47.5% routed, without fillers | `make check-floorplan-final-parse_engine` (`pe_signoff_8`) |
| outline | rectangle 1.3:1 | 449.66 x 345.87 um (1.300:1) | `top_place_2`, `make check-floorplan-final-mpp_top` (`top_rebuild_7`) |
| channels | at most 12 um | 11.72 um (column), 11.88 um (row) | `top_place_2` |
| M7 reservation | a third of the tracks | 2,342 of 7,026 tracks (33.3%); no signal or clock wire on a reserved track in the routed top | `make check-floorplan-final-mpp_top` (`top_rebuild_7`) |
| band cut through the context-store row (DR-14) | under 70% of the tracks | 23.4% of usable M2, M4 and M6 tracks | `top_band_cut_1` |
| cells | about 27,000 per partition, 16,000 at the top | 29,595 per partition; sign-off's size check counts 49,302 at the top against its 48,000 (open) | `doc/plan.rst`, Sizes; `top_rebuild_7` |
| SRAM macros | 21 | 21 (3 per partition, 9 at the top) | |
| static IR drop | 1.5% per level | partition 0.62%; top 1.14% on VDD and 1.07% on VSS | `pe_signoff_8`, `top_rebuild_7` |
| routing | no violation | partition and top: no marker, no open, no short | `pe_signoff_8`, `top_rebuild_7` |
| scan | full scan, 20 chains | 20 chains at the top through the four partitions, 35,484 flops shift in the final netlist (`SCAN SHIFT PASS`) | `make scan-shift-final-mpp_top` (`top_rebuild_7`) |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% of lines and 99.0% of branches; the top's draw 30 of 30 and 18 of 20, the partition's 29 of 30 and 20 of 20 | `doc/verification.rst`, `top_eco_2`; coverage in CI |

What is open at the top (`top_rebuild_7`): hold at FF on 9 scan endpoints
of the egress queue (-4.4 ps), 18 pins over the 320 ps slew limit (worst
714 ps), port skew on 5 registers (69.7 ps against 52.1), one clock pin's
slew at TT (70.8 ps against 60), the size estimate, and the top's B0
stage. The top is not signed off. The earlier top runs are in `runs/`
(`top_rebuild_2` to `top_rebuild_6`), each with what it found.

## Status

RTL freeze: declared at commit `fafa3c8` (top) and `928e96d` (partition).
From here an RTL change needs a reason from a report, a review or a
failing test, and the bench's coverage runs in CI. The measured outline:
die 449.66 x 345.87 um (1.300:1); each partition 217.674 x 88.290 um,
derived at 46% utilization (47.5% routed, without fillers); channels
11.72 um (column) and 11.88 um (row).

The partition `parse_engine` is signed off at A0 and B0. On this
commit's build (`pe_signoff_8`, rebuilt from synthesis by `make` on a new
machine in about an hour on 14 threads): SIGNOFF PASS at A0 (28 checks;
setup +28.9 ps, hold +3.5 ps at 1.0416 ns) and SIGNOFF PASS at B0 (30
checks; setup +0.7 ps at 1.000 ns after the same 10 flavour swaps), the
figures of `pe_signoff_5` to `pe_signoff_7` and `pe_b0_1` to `pe_b0_3`.

The top `mpp_top` is not signed off. Its newest build (`top_rebuild_7`,
`runs/top_rebuild_7.rst`) was rebuilt from synthesis by `make` and signed
off in parts (`--only`, so each part's verdict reads PARTIAL), at
1.0416 ns with the pending rows of this commit:

- passed: design, bench, goals, structure, equiv, crossings, rtl,
  gatesim, lvs, drc (315 of the die's 1,575 windows, as the check draws them), levels (on `pe_signoff_8`), placement, grid,
  power, macros, ir (1.14% on VDD, 1.07% on VSS), sdc, corners,
  parasitics, constrained, exceptions, and every setup item (+12.9 ps at
  SS);
- routing: no marker, no open and no short; the check failed only on
  its pending row, which had nothing left under it and is removed at this
  commit;
- open, each on the pending list with its figure: slack (hold -4.4 ps at
  FF on 9 endpoints), electrical (18 slew pins, worst 714 ps), clocks
  (port skew 69.7 ps on 5 registers; one clock pin at 70.8 ps at TT), and
  size (49,302 cells against 48,000);
- not run on this build: lock (run by CI), coverage and mutants (the RTL
  is unchanged since they passed, and coverage runs in CI), frozen, faults
  and record (which need a whole run), and the top's B0 stage.

Own checks on the same databases: floorplan and M7 reservation 0 failed
(33.3%), SLVT 21.4% (top) and 18.4% (partition), scan shift through all 20 chains (35,484 flops), the scan data
paths' proof passed, resume latency 3 cycles (limit 5), flat timing at
1.0416 ns setup +5.6 ps at SS and hold -6.2 ps at FF (an input of
`u_pe0`, which the views read better). The failing cases of the own
checks (`scan-shift-bad`, `check-floorplan-final-bad-utilization`,
`vt-share-bad`, `scan-data-paths-cases`, `check-views-bad`,
`latency-bad`) each failed their bad input on this build.

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review
  table (`doc/design_review.rst`), and the two Murphi models of the
  context protocol (`make model`).
- The RTL of both levels at full size; the self-checking bench and its
  reference model: all sixteen runs pass on the RTL and on both levels'
  final netlists (gatesim), 480 Mpps with and without a resume for every
  packet; coverage 99.8% of lines and 99.0% of branches, in CI.
- Constraints for `func` and `shift` at both levels, with the top's
  clock-domain crossings and unread AHB attributes listed with their
  reasons (structure and crossings pass).
- The flow from synthesis to GDS and views at both levels, with the timing
  ECO on the routed database, its hold routing round (delay cells for
  hold, clock delay cells and faster drivers for port skew, slew resizes
  and splits at the top) and the B0 ECO. Stages depend on content stamps
  of their inputs, so a checkout laid anew redoes only what changed.
- The partition's sign-off at A0 and B0, and its views timed on their
  SPEF, one corner a session.
- At the top: setup at A0, IR drop, routing (no marker since the M6
  obstruction over the partitions), LVS, rtl and levels (`top_rebuild_7`).

Open:

- Hold at the top: -4.4 ps at FF on 9 scan endpoints of the egress queue.
  The routing round reads hold on the first route's wires; its apply
  reroutes the nets that it touched, and nothing reads those wires
  before sign-off.
- Slew at the top: 18 pins, on nets that the round's apply rerouted (a
  resized driver's net read 280 ps in the decision and 590 ps after),
  and the inputs of four of the round's own hold cells.
- Port skew: 5 registers in two early groups, which the round left
  because every delay cell that fixed them lowered setup at SS below zero
  at 1.000 ns (B0's clock); at 1.0416 ns the top has 12.9 ps to spare.
- Clock slew: `u_egress/u_queue/out_valid` (70.8 ps at TT), far from the
  rest of its leaf, behind a leaf buffer already two steps faster; the
  wire holds it.
- The top's B0 (`make b0-mpp_top`, written, not run) and a whole sign-off
  run of the top.
- Size: 49,302 cells against sign-off's 48,000; the locked planned cell
  counts are twice the specification's estimates, listed in
  `signoff/pending`.

Next: a second decision pass of the routing round on its own applied
wires (resizes in place and delay cells, with no full reroute), a clone
of the leaf buffer beside `out_valid`, the port-skew cells weighed at
1.0416 ns with the B0 ECO left to recover setup at 1.000 ns, then the
top's B0 and one whole sign-off run.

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
| `make b0-mpp_top`, `make signoff-mpp_top-b0` | the same for the top, on a copy of its A0 final database, with the partition's B0 views and GDS (not run yet) |
| `make signoff` | both levels to GDS and the B0 ECOs, `signoff run` at the partition (A0 and B0) and then at the top (A0 and B0), and every own check with its failing case (hours) |
| `make flat-timing`, `make latency`, `make check-floorplan-final-LEVEL`, `make scan-data-paths`, `make check-views-bad` | own checks on the routed databases, and the views session's failing case |
| `make xcheck` | four-state reset simulation in Icarus |

Documents: `doc/plan.rst` (the design plan), `doc/interface.rst` (ports,
registers, parse function), `doc/top_pipeline.rst`, `doc/floorplan.rst`,
`doc/models.rst`, `doc/verification.rst`, `doc/design_review.rst`,
`doc/integration.rst`. Run records are in `runs/`.
