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

![Placed top: the band with the context-store row, the four partitions and the M7 stripes left for the chip's buses](doc/layout.png)

The placed top (`top_place_2`): the band along the north edge with the
nine context macros, the four partitions below it, and the M7 stripes
that the chip keeps for its packet-buffer buses.

## Targets and results

Figures come from the runs named in `runs/`. The partition's are on the RTL
of commit `928e96d` (unchanged since); the top's from `top_cts_3` on are on
the RTL of commit `fafa3c8`, which registers the top's clock-gate enables.
Each run record names its flow commit. Timing rests on the kit's
typical-only SRAM and register file views (with a 10% derate), so every
slack is an estimate. The partition is signed off (`pe_signoff_3`); the top
is not.

| target | specification | measured | run |
|---|---|---|---|
| packet clock, A0 | 960 MHz (1.0416 ns) at SS, 0.63 V, 100 C | partition signed off: setup +22.8 ps, hold +4.1 ps (SIGNOFF PASS); top after its clock tree -39.8 ps setup and +3.8 ps hold at 1.000 ns, after global route -36.8 ps setup and -29.5 ps hold at 1.000 ns; not detail-routed | `pe_signoff_3`, `top_cts_3`, `top_groute_4` |
| packet clock, B0 | 1.0 GHz by timing ECO | routed partition -18.8 ps at 1.000 ns, +0.3 ps after 17 threshold-voltage swaps (a probe of the ECO, not signed off) | `pe_b0_probe` |
| throughput, 4 transitions | at least 480 Mpps | 480.0 Mpps, and 480.0 with every packet resuming | bench `workload` |
| resume to `vec_out_valid` | at most 5 cycles | 3 cycles, measured on 12 and 427 vectors free of contention | `make latency` |
| SLVT cells | at most 32% per level | partition 19.2% (signed off), top 21.1% (after its clock tree) | `make vt-share-parse_engine VT_STAGE=final`, `top_cts_3` |
| partition utilization | 46% | 47.5% routed, without fillers | `pe_signoff_3` |
| outline | rectangle 1.3:1 | 449.66 x 345.87 um (1.300:1) | `top_place_2` |
| channels | at most 12 um | 11.72 um (column), 11.88 um (row) | `top_place_2` |
| M7 reservation | a third of the tracks | 2,342 of 7,026 tracks (33.3%) | floorplan of `8f25e50` |
| band cut through the context-store row (DR-14) | under 70% of the tracks | 23.4% of usable M2, M4 and M6 tracks | `top_band_cut_1` |
| cells | about 27,000 per partition, 16,000 at the top | 29,595 per partition, 54,467 at the top (synthesis, standard cells) | `doc/plan.rst`, Sizes |
| SRAM macros | 21 | 21 (3 per partition, 9 at the top) | |
| static IR drop | 1.5% per level | partition 0.54% (VDD) and 0.60% (VSS) at sign-off; top not measured | `pe_signoff_3` |
| scan | full scan, 20 chains | signed-off partition: 4 chains, 5,325 flops shift; top: placed databases only | `make scan-shift-final-parse_engine` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | on the RTL of `fafa3c8`: 99.8% of lines and 99.0% of branches; at the top 29 of 30 and 18 of 20, in the partition 29 of 30 and 20 of 20 (the top's survivor is a proof that timed out) | `doc/verification.rst` |

## Status

The partition `parse_engine` is signed off: `signoff run
signoff/parse_engine.toml --record` gave SIGNOFF PASS with 27 checks passed
(`pe_signoff_3`, figures in `runs/signoff.csv`), on the partition routed
with the flow of `deacf00` and taken through the timing ECO of `47adeb0`.
The top `mpp_top` is not signed off. On the RTL of `fafa3c8` it has been
taken through its clock tree (`top_cts_3`, -39.8 ps at 1.000 ns) and
routed globally with no overflow (`top_groute_4`, -36.8 ps setup and
-29.5 ps hold); it has no detailed route yet. RTL freeze has not been
declared: the top has not been through the whole sign-off once.

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  with the second review's cases, and the two Murphi models of the context
  protocol, which pass under `make model`.
- The RTL of both levels at full size, six extractors per engine.
- The self-checking bench and its reference model: all sixteen runs pass on
  the RTL, 480 Mpps with and without a resume for every packet.
- Constraints for `func` and `shift` at both levels, and the flow from
  synthesis to GDS and views at both levels (`make signoff`).
- The partition's sign-off (`pe_signoff_3`). Its last misses were mended by
  the ECO stage on the routed database (`flow/scripts/eco.tcl`), which only
  swaps cells between the kit's threshold-voltage flavours, so no wire
  moves: one clock leaf driver for the clock slew limit (60.4 ps at the
  typical corner, now 54.2 ps) and three buffers for hold at the fast
  corner (-0.6 ps, now +4.1 ps). The four `scan_out` gates were renamed in
  the same stage, which let the parasitics, power and IR-drop checks run.
- The top's clock tree: the clock gates are split into 1,124 copies of at
  most 16 registers that hang on the tree's leaves, and the partitions'
  branches are balanced against the partition's insertion (`top_cts_2`).
- The top's clock-gate enables and the context ring's state writes now come
  from registers (RTL of `fafa3c8`, reason in `top_cts_3`): setup after
  the tree went from -123.4 ps to -39.8 ps at 1.000 ns, and at global route
  from -222.5 ps (`top_groute_3`, old RTL) to -36.8 ps (`top_groute_4`).
- The top's global route: 0 overflow once the cells that repair had left
  in the strip below the bottom row move to the column channel's foot
  (`top_groute_2`, `top_groute_4`).
- The functional mode's exception for the scan ports into the partitions
  and its proof script (`make scan-data-paths`, doc/verification.rst),
  which passed on the partition's final and the top's placed netlists; the
  top has no final netlist yet.
- The project's own checks, each seen to fail on a bad input: four-state
  reset simulation, scan shift through every chain (it now passes through
  the `scan_out` gates; the signed-off partition's four chains shift),
  floorplan and scan targets at placement and on the routed databases, SLVT
  share, resume latency, flat timing across the hierarchy, and the scan
  data paths.

Open:

- The top's remaining setup misses (`top_cts_3`, `top_groute_4`): the
  crypto return's ports into their input register through two hold cells
  that the slow corner's hold needs, and the output queue's copies behind
  `vec_out_ready`. The ECO's setup swaps (within 50 ps of closure) and its
  hold rounds at both corners are meant for them; not yet run at the top.
- The top's hold miss of -29.5 ps after global route appeared in the
  incremental route after hold repair (-0.9 ps at its end); its endpoints
  are not yet read.
- The top's detailed route, ECO, GDS, views and sign-off, flat timing
  across the hierarchy and the top's static IR drop: not run on this RTL.
- The B0 timing ECO: the ECO stage's setup part took the routed partition
  from -18.8 to +0.3 ps at 1.000 ns with 17 swaps (`pe_b0_probe`), but B0
  needs its own sign-off configuration, which does not exist yet.
- The partition's flow gives `scan_en` the functional input budget, which
  placement met by 14 ps in the first build and missed by 195 ps in the
  second, where repair after the tree recovered it.
- The top was built on views of the partition after its tree; the routed
  partition's clock insertion may differ from them, which the top's hold
  at sign-off will show.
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
| `make ci` | bench and mutants, reset check, partition flow through global placement, early sign-off runs at both levels, floorplan check |
| `make bench` | `signoff run signoff/mpp_top.toml --only lock,design,bench` |
| `make model` | the two Murphi models of the context protocol (outside CI) |
| `make place-parse_engine`, `make place-mpp_top` | the flow through placement, databases under `build/LEVEL/` |
| `make gds-parse_engine views-parse_engine`, `make gds-mpp_top views-mpp_top` | the flow to GDS and the hand-off views (LEF, Liberty and SPEF for each corner, SDC, netlist) |
| `make signoff` | both levels to GDS, `signoff run` at the partition and then at the top, and every own check with its failing case (hours) |
| `make flat-timing`, `make latency`, `make check-floorplan-final-LEVEL`, `make scan-data-paths` | own checks on the routed databases |
| `make xcheck` | four-state reset simulation in Icarus |

Documents: `doc/plan.rst` (the design plan), `doc/interface.rst` (ports,
registers, parse function), `doc/top_pipeline.rst`, `doc/floorplan.rst`,
`doc/models.rst`, `doc/verification.rst`, `doc/design_review.rst`,
`doc/integration.rst`. Run records are in `runs/`.
