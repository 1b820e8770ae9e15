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

![Top after global route: the band with the context-store row, the four partitions and the M7 stripes left for the chip's buses](doc/layout.png)

The top after its global route (`top_groute_5`, `make readme-picture
PICTURE_STAGE=grouted`): the band along the north edge with the nine
context macros, the four partitions below it, and the M7 stripes that the
chip keeps for its packet-buffer buses. The top has no detailed route yet.

## Targets and results

Figures come from the runs named in `runs/`. The machine that held the
earlier databases was replaced, and both levels were rebuilt from the
checkout with `make` (`pe_signoff_4`, `pe_signoff_5`, `top_cts_4`,
`top_groute_5`). The partition's RTL is that of commit `928e96d`
(unchanged since); the top's is that of commit `fafa3c8`, which registers
the top's clock-gate enables. Each run record names its flow commit. Timing
rests on the kit's typical-only SRAM and register file views (with a 10%
derate), so every slack is an estimate. The partition is signed off
(`pe_signoff_5`); the top is not.

| target | specification | measured | run |
|---|---|---|---|
| packet clock, A0 | 960 MHz (1.0416 ns) at SS, 0.63 V, 100 C | partition signed off: setup +28.9 ps, hold +3.5 ps (SIGNOFF PASS); top after global route, at 1.000 ns: setup -36.3 ps on nine crypto-return port paths, hold -13.0 ps in the stage (-51.3 ps read from its guides); not detail-routed | `pe_signoff_5`, `top_groute_5` |
| packet clock, B0 | 1.0 GHz by timing ECO | partition signed off at 1.000 ns after 10 threshold-voltage swaps on the A0 database: setup +0.7 ps, hold +3.5 ps, 0.03% of instances touched (SIGNOFF PASS); top not routed | `pe_b0_1` |
| throughput, 4 transitions | at least 480 Mpps | 480.0 Mpps, and 480.0 with every packet resuming | bench `workload` |
| resume to `vec_out_valid` | at most 5 cycles | 3 cycles, measured on 12 and 427 vectors free of contention | `make latency` |
| SLVT cells | at most 32% per level | partition 18.4% (signed off), top 21.1% (after its clock tree, `top_cts_3`) | `make vt-share-parse_engine VT_STAGE=final` |
| partition utilization | 46% | 47.5% routed, without fillers | `make check-floorplan-final-parse_engine` on `pe_signoff_5` |
| outline | rectangle 1.3:1 | 449.66 x 345.87 um (1.300:1) | `top_place_2` |
| channels | at most 12 um | 11.72 um (column), 11.88 um (row) | `top_place_2` |
| M7 reservation | a third of the tracks | 2,342 of 7,026 tracks (33.3%) | floorplan of `8f25e50` |
| band cut through the context-store row (DR-14) | under 70% of the tracks | 23.4% of usable M2, M4 and M6 tracks | `top_band_cut_1` |
| cells | about 27,000 per partition, 16,000 at the top | 29,595 per partition, 54,467 at the top (synthesis, standard cells) | `doc/plan.rst`, Sizes |
| SRAM macros | 21 | 21 (3 per partition, 9 at the top) | |
| static IR drop | 1.5% per level | partition 0.62% at sign-off; top not measured | `pe_signoff_5` |
| scan | full scan, 20 chains | signed-off partition: 4 chains, 5,325 flops shift; top: placed databases only | `make scan-shift-final-parse_engine` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | on the RTL of `fafa3c8`: 99.8% of lines and 99.0% of branches; at the top 29 of 30 and 18 of 20, in the partition 29 of 30 and 20 of 20 (the top's survivor is a proof that timed out) | `doc/verification.rst`, `pe_signoff_5` |

## Status

The partition `parse_engine` is signed off at A0: `signoff run
signoff/parse_engine.toml` gave SIGNOFF PASS with 28 checks passed on the
rebuilt partition (`pe_signoff_5`). It is signed off at B0 too: `signoff
run signoff/parse_engine_b0.toml` gave SIGNOFF PASS with 29 checks passed
at 1.000 ns, on a copy of that database after the B0 ECO, frozen against
it (`pe_b0_1`). The top `mpp_top` is not
signed off: on the RTL of `fafa3c8` it has been rebuilt through its clock
tree and global route with no overflow (`top_cts_4`, `top_groute_5`); its
detailed route, ECO, GDS and sign-off have not been run. RTL freeze has not
been declared: the top has not been through the whole sign-off once.

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  with the second review's cases, and the two Murphi models of the context
  protocol, which pass under `make model`.
- The RTL of both levels at full size, six extractors per engine.
- The self-checking bench and its reference model: all sixteen runs pass on
  the RTL, 480 Mpps with and without a resume for every packet.
- Constraints for `func` and `shift` at both levels, and the flow from
  synthesis to GDS and views at both levels (`make signoff`).
- The partition's sign-off at A0, rebuilt from the checkout
  (`pe_signoff_5`). The ECO stage on the routed database swaps cells
  between the kit's threshold-voltage flavours, so no wire moves; in this
  build its one hold miss (a scan flop's `SI` pin at -0.17 ps, fed straight
  from the flop before it, `pe_signoff_4`) was mended by the capturing
  leaf's clock driver one flavour faster (+3.5 ps after).
- The partition's B0 (`pe_b0_1`): `make b0-parse_engine` runs the ECO's
  setup swaps on a copy of the signed-off A0 database (10 swaps, setup from
  -12.7 to +0.7 ps at 1.000 ns), and `signoff/parse_engine_b0.toml` signs
  it off at 1.000 ns with placement, logic and wires frozen against the A0
  copy and a goal of at most 5% of instances touched (0.03%).
- A routing round for hold delay cells after the swaps
  (`flow/scripts/eco_route.tcl`), for misses that no swap reaches; it acts
  only on real misses, since its first use (17 cells at an 8 ps margin)
  rerouted the whole partition and stopped with DRT-1231.
- The top's clock tree: the clock gates are split into 1,124 copies of at
  most 16 registers that hang on the tree's leaves, and the partitions'
  branches are balanced against the partition's insertion (`top_cts_2`).
- The top's clock-gate enables and the context ring's state writes come
  from registers (RTL of `fafa3c8`, reason in `top_cts_3`): setup at
  global route went from -222.5 ps (`top_groute_3`, old RTL) to -36.8 ps
  (`top_groute_4`) and -36.3 ps (`top_groute_5`, with the `scan_out`
  exception).
- The top's global route: 0 overflow, once the cells that repair leaves in
  the strip below the bottom row move to the column channel's foot.
- The functional mode's exceptions for the scan ports of the partitions'
  chains, setup from `scan_in[15:0]` and to `scan_out[15:0]`, and their
  proof script (`make scan-data-paths`, doc/verification.rst), which passed
  on both placed netlists; the top has no final netlist yet.
- The project's own checks, each seen to fail on a bad input: four-state
  reset simulation, scan shift through every chain, floorplan and scan
  targets at placement and on the routed databases, SLVT share, resume
  latency, flat timing across the hierarchy, and the scan data paths.

Open:

- The top's detailed route, ECO, GDS, views and sign-off, flat timing
  across the hierarchy and the top's static IR drop: not run on this RTL.
  The rebuilt top's global route (`top_groute_5`) is the start for them.
- B0 at the top: the partition's B0 views, the top's B0 ECO and its
  sign-off configuration wait for the routed top.
- The top's crypto return: its `tdata` and `tkeep` ports into the input
  register of `u_crypto` are 36.3 ps short of setup at 1.000 ns and, on the
  `tkeep` bits, 13.0 ps short of hold at the fast corner, after the global
  route's repair. The input register is on a gated branch clocked after
  the mean arrival that the port budgets count from, and the repair's hold
  cells do not fit both windows (`top_cts_3`). The ECO's swaps may mend
  part of it; otherwise the register wants a clock nearer the mean arrival.
- The top's hold as read from its global-route guides (-51.3 ps on the
  context store's register-file write pins, 345 endpoints) against -13.0 ps
  in the stage: which is nearer the routed layout is not yet known.
- The partition's registers are clocked 413.7 ps after its pin at the slow
  corner at sign-off, 21.5 ps earlier than the abstract after its tree that
  the top's tree was balanced against (`pe_signoff_4`); the top's registers
  fed by the partitions lose that much hold. The six root delay buffers of
  the top's register tree are R-flavour `BUFx4` cells, whose faster flavour
  would take some of it back in the top's ECO; not done yet.
- The top's output queue's entry gates behind `vec_out_ready` were 58.7 ps
  short after the tree (`top_cts_4`) and met at global route; they are the
  next class to watch.
- The partition's flow gives `scan_en` the functional input budget, which
  placement met by 14 ps in the first build and missed by 195 ps in the
  second, where repair after the tree recovered it.
- The locked planned cell counts are twice the specification's estimates,
  listed in `signoff/pending`.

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
| `make signoff` | both levels to GDS and the partition's B0 ECO, `signoff run` at the partition (A0 and B0) and then at the top, and every own check with its failing case (hours) |
| `make flat-timing`, `make latency`, `make check-floorplan-final-LEVEL`, `make scan-data-paths` | own checks on the routed databases |
| `make xcheck` | four-state reset simulation in Icarus |

Documents: `doc/plan.rst` (the design plan), `doc/interface.rst` (ports,
registers, parse function), `doc/top_pipeline.rst`, `doc/floorplan.rst`,
`doc/models.rst`, `doc/verification.rst`, `doc/design_review.rst`,
`doc/integration.rst`. Run records are in `runs/`.
