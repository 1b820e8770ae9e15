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

Figures are from the runs named in `runs/`, on the RTL of commit `928e96d`
(unchanged since) and the flow of the commit that each run record names.
Timing at this
stage rests on the kit's typical-only SRAM views (with a 10% derate), so
every slack is an estimate. Nothing here is signed off yet.

| target | specification | measured | run |
|---|---|---|---|
| packet clock, A0 | 960 MHz (1.0416 ns) at SS, 0.63 V, 100 C | partition after global route +24.6 ps; top placed +30.5 ps (ideal clocks) | `pe_cts_2`, `top_place_2` |
| packet clock, B0 | 1.0 GHz by timing ECO | partition after global route +0.2 ps (routing session); top placed +0.5 ps | `pe_cts_2`, `top_place_2` |
| throughput, 4 transitions | at least 480 Mpps | 480.0 Mpps, and 480.0 with every packet resuming | bench `workload` |
| resume to `vec_out_valid` | at most 5 cycles | 3 cycles by register count; at the ports within the bound in every `latency` case | `doc/top_pipeline.rst`, bench `latency` |
| SLVT cells | at most 32% per level | partition 18.8% (global route), top 24.1% (placed) | `pe_cts_2`, `top_place_2` |
| partition utilization | 46% | 47% after clock tree and hold repair | `pe_cts_2` |
| outline | rectangle 1.3:1 | 449.66 x 345.87 um (1.300:1) | `top_place_2` |
| channels | at most 12 um | 11.72 um (column), 11.88 um (row) | `top_place_2` |
| M7 reservation | a third of the tracks | 2,336 of 7,026 tracks (33.2%) | `top_place_2` |
| band cut through the context-store row (DR-14) | under 70% of the tracks | 23.4% of usable M2, M4 and M6 tracks; 4,288 overflow left after three global-route iterations | `top_band_cut_1` |
| cells | about 27,000 per partition, 16,000 at the top | 29,526 per partition, 45,901 at the top (synthesis) | `doc/plan.rst`, Sizes |
| SRAM macros | 21 | 21 (3 per partition, 9 at the top) | |
| static IR drop | 1.5% per level | not run | |
| scan | full scan, 20 chains | 20 chains, 35,425 flops shift cleanly (placed databases) | `doc/scan.rst` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.0%; at the top 30 of 30 and 18 of 20, in the partition 29 of 30 and 20 of 20 | `doc/verification.rst` |

## Status

The design is not signed off. No `signoff run` has yet given SIGNOFF PASS at
either level, and RTL freeze has not been declared.

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  with the second review's cases, and the two Murphi models of the context
  protocol, which pass under `make model`.
- The RTL of both levels at full size, six extractors per engine.
- The self-checking bench and its reference model: all twelve runs pass on
  the RTL, 480 Mpps with and without a resume for every packet.
- Constraints for `func` and `shift` at both levels, and the flow through
  placement at both levels on a designed floorplan.
- The project's own checks: four-state reset simulation, scan shift through
  every chain, floorplan and scan targets, SLVT share, each seen to fail on
  a bad input.

Open:

- The top's global route still overflows (4,288 after three iterations) on
  about 28 nets: bottom-row buses that cross the top row on M7, and
  south-strip nets that repair buffered straight over a bottom-row
  partition. A run with the full fifty iterations has not finished. The
  top's clock tree, routing and sign-off are not run.
- The partition's detailed route did not finish in the time a run had:
  about 3,000 markers remained after three passes of 24 to 30 minutes,
  mostly M2 spacing and end-of-line over the cell area (`pe_route_1`).
  GDS, views and the partition's whole sign-off run wait on it.
- The locked planned cell counts are twice the specification's estimates,
  listed in `signoff/pending`.
- Flat timing across the hierarchy, static IR drop, and the B0 timing ECO.
- The top's margin at 1.000 ns after placement is only 0.5 ps, on the
  path from the crypto tag check to the ring state.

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
| `make xcheck` | four-state reset simulation in Icarus |

Documents: `doc/plan.rst` (the design plan), `doc/interface.rst` (ports,
registers, parse function), `doc/top_pipeline.rst`, `doc/floorplan.rst`,
`doc/models.rst`, `doc/verification.rst`, `doc/design_review.rst`,
`doc/integration.rst`. Run records are in `runs/`.
