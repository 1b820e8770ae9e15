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
packet-buffer buses. This database is the ECO's, filled, without the hold
routing round (see Status).

## Targets and results

Figures come from the runs named in `runs/`. The partition's RTL is that
of commit `928e96d` (unchanged since); the top's is that of commit
`fafa3c8`. The partition is signed off (`pe_signoff_5`, confirmed on its
rebuilt GDS in `pe_signoff_6`); the top has been through its detailed
route, the timing ECO and its first whole sign-off run (`top_route_1`,
flow of commit `039c7b7`, on the ECO's database without the hold routing
round), which failed. Timing rests on the kit's typical-only SRAM and
register file views (with a 10% derate), so every slack is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| packet clock, A0 | 960 MHz (1.0416 ns) at SS, 0.63 V, 100 C | partition signed off: setup +28.9 ps, hold +3.5 ps (SIGNOFF PASS). Top, sign-off at 1.0416 ns: setup -30.7 ps at SS (4 input-port paths), hold -31.8 ps at FF (114 endpoints, partition outputs into the merge); flat across the hierarchy: setup -143.2 ps (SS, partition outputs into the merge), hold -93.7 ps (SS) and -47.4 ps (FF), in the partitions' input registers | `pe_signoff_5`, `top_route_1` |
| packet clock, B0 | 1.0 GHz by timing ECO | partition signed off at 1.000 ns after 10 threshold-voltage swaps on the A0 database: setup +0.7 ps, hold +3.5 ps, 0.03% of instances touched (SIGNOFF PASS); top: its ECO at 1.000 ns read setup -61.3 ps at SS; the top's B0 stage is written (`make b0-mpp_top`) and not run | `pe_b0_1`, `top_route_1` |
| throughput, 4 transitions | at least 480 Mpps | 480.0 Mpps, and 480.0 with every packet resuming | bench `workload` |
| resume to `vec_out_valid` | at most 5 cycles | 3 cycles, measured on 12 and 427 vectors free of contention | `make latency` |
| SLVT cells | at most 32% per level | partition 18.4%, top 20.6% (final databases) | `make vt-share-LEVEL VT_STAGE=final` |
| partition utilization | 46% | 47.5% routed, without fillers | `make check-floorplan-final-parse_engine` on `pe_signoff_5` |
| outline | rectangle 1.3:1 | 449.66 x 345.87 um (1.300:1) | `top_place_2`, `make check-floorplan-final-mpp_top` |
| channels | at most 12 um | 11.72 um (column), 11.88 um (row) | `top_place_2` |
| M7 reservation | a third of the tracks | 2,342 of 7,026 tracks (33.3%); no signal or clock wire on a reserved track in the routed top | `make check-floorplan-final-mpp_top` (`top_route_1`) |
| band cut through the context-store row (DR-14) | under 70% of the tracks | 23.4% of usable M2, M4 and M6 tracks | `top_band_cut_1` |
| cells | about 27,000 per partition, 16,000 at the top | 29,595 per partition, 54,467 at the top (synthesis, standard cells); sign-off's size check counts 49,100 at the top, over its 48,000 | `doc/plan.rst`, Sizes; `top_route_1` |
| SRAM macros | 21 | 21 (3 per partition, 9 at the top) | |
| static IR drop | 1.5% per level | partition 0.62% at sign-off; top 3.62% on VDD and 3.21% on VSS at a context register file in the band (fails) | `pe_signoff_5`, `top_route_1` |
| scan | full scan, 20 chains | 20 chains at the top through the four partitions, 35,442 flops shift in the final netlist (`SCAN SHIFT PASS`) | `make scan-shift-final-mpp_top` (`top_route_1`) |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% of lines and 99.0% of branches; the top's draw 30 of 30 and 18 of 20, the partition's 29 of 30 and 20 of 20 | `doc/verification.rst`, `top_route_1` |

## Status

RTL freeze: declared at commit `fafa3c8` (top) and `928e96d` (partition),
now that both levels have been through a whole sign-off run. From here an
RTL change needs a reason from a report, a review or a failing test, and
the bench's coverage runs in CI. The measured outline: die 449.66 x
345.87 um (1.300:1); each partition 217.674 x 88.290 um, derived at 46%
utilization (47.5% routed, without fillers); channels 11.72 um (column)
and 11.88 um (row).

The partition `parse_engine` is signed off at A0 (`pe_signoff_5`: SIGNOFF
PASS, 28 checks) and at B0 (`pe_b0_1`: SIGNOFF PASS at 1.000 ns, 29
checks). Its flow stages were run again in this pass and gave a
byte-identical final database; the GDS, rewritten with a new date, signed
off again (`pe_signoff_6`: SIGNOFF PASS, 28 checks).

The top `mpp_top` is not signed off. Its first whole run (`top_route_1`,
`signoff run signoff/mpp_top.toml`, on the ECO's database filled without
the hold routing round) gave SIGNOFF FAIL:

- passed: lock, design, bench, coverage, mutants (30 of 30, 18 of 20),
  gatesim (24 runs on the final netlist), equiv, lvs, placement, power,
  parasitics, corners, drc, sdc, constrained, exceptions, grid, macros;
- function and logic: `size` (49,100 cells against 48,000), `rtl`
  (registers that synthesis merged or renamed have no partner), and
  `structure` and `crossings`, which pass with the configuration's
  unread-input and crossing entries added after this run (`--only
  structure,crossings`, 7 and 7 items);
- timing: `slack` (setup -30.7 ps at SS on four input-port paths, output
  setup -0.17 ps, hold -31.8 ps at FF on 114 endpoints), `clocks` (clock
  pin slew 95.4 ps at TT against 60; port skew 85.4 ps at SS against
  52.1), `electrical` (127 pins over the 320 ps slew limit, 57 ports
  without a buffer);
- layout: `ir` (3.62% on VDD and 3.21% on VSS against 1.5%, at a context
  register file in the band);
- not finished when this pass ended: `routing`, `levels`,
  `record`.

Each failing item stands in `signoff/pending` with its figure.

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review
  table, and the two Murphi models of the context protocol (`make model`).
- The RTL of both levels at full size; the self-checking bench and its
  reference model: all sixteen runs pass on the RTL and on both levels'
  final netlists (gatesim), 480 Mpps with and without a resume for every
  packet; coverage 99.8% of lines and 99.0% of branches, now in CI.
- Constraints for `func` and `shift` at both levels, with the top's
  clock-domain crossings and unread AHB attributes listed with their
  reasons (structure and crossings pass with them, in a run of their own
  on the same database).
- The flow from synthesis to GDS and views at both levels (`make
  signoff`), with the timing ECO on the routed database (flavour swaps at
  the clock root, on data paths and at the clocks), its hold routing round
  (delay cells, clock-driver resizes, nets in the route's violations; it
  does not yet finish at the top, see Open) and
  the B0 ECO at both levels (`make b0-parse_engine`, `make b0-mpp_top`).
- The partition's sign-off at A0 and B0.
- The top's detailed route: one marker left after 64 passes, a wire end
  83 nm into a partition's M6 obstruction, which the routing round routes
  again. The top's GDS passes the kit's DRC and the sign-off LVS trace.
- The project's own checks on the routed top: floorplan and M7
  reservation (0 failed), SLVT 20.6%, scan shift through all 20 chains,
  the scan data paths' proof; each is seen to fail on a bad input.

Open:

- The top's hold routing round does not finish: its detailed route stops
  with DRT-1231 on one register's `SE` pin
  (`u_store/g_save[1].u_buffer/g_entry[1].low_bits[7]`), with no new cell
  within 3 um of it, in three attempts (no free site beside the new cells;
  one, with that pin's net routed again; two). Without the round, 114 endpoints miss hold at FF
  by up to 31.8 ps, and clock pins see up to 95.4 ps of slew at TT
  (limit 60).
- The top's clock balance: the routed partitions' clock pins arrive 60 ps
  earlier, and their registers 21.5 ps earlier inside, than the top's
  tree was balanced for. The ECO moved the top's registers earlier (hold
  -161.9 to -45.6 ps at SS before the data-path swaps), but flat timing
  across the hierarchy reads -93.7 ps of hold at SS inside the
  partitions' input registers, which the partitions' views did not show
  to the ECO, and -143.2 ps of setup at SS on partition outputs into the
  merge. The lasting fix is a top clock tree built against the routed
  partition's insertion.
- Setup: 4 input-port paths (`pkt_in_tdata` into `u_ingress/beat_data`,
  -30.7 ps at 1.0416 ns); the ECO's setup swaps did not run on this
  database (their window was then a worst slack of -50 ps, now a count of
  300 endpoints).
- Electrical: 127 pins over the 320 ps slew limit at SS (long wires behind
  the global route's repair buffers), and 57 ports that meet logic with
  no buffer.
- `rtl` (the final netlist against the RTL): 25 registers on each side
  have no partner (synthesis merged equal registers and named some after
  other nets), and 2,631 registers' next states then compare as
  different; `equiv` (final against synthesized) and gate simulation of
  the bench on the final netlist pass.
- Flat timing in `shift` mode reads up to -1.6 ns of setup on `scan_out`
  against its 5 ns budget, through the partitions' chains; not yet
  diagnosed.
- Static IR drop at the top: 3.62% on VDD and 3.21% on VSS at a context
  register file in the band (limit 1.5%), fed where the chip's M8 straps
  cross the top's M7 straps (`doc/integration.rst`); the band's grid needs
  reinforcing.
- Clock port skew at the top: 85.4 ps at SS against 52.1 (17 of 1,770
  port registers), after the ECO moved the register tree.
- B0 at the top: `make b0-mpp_top` and `signoff/mpp_top_b0.toml` are
  written and wait for a top that meets A0.
- The locked planned cell counts are twice the specification's estimates,
  listed in `signoff/pending`; the top's sign-off size check counts 49,100
  cells against 48,000.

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
| `make flat-timing`, `make latency`, `make check-floorplan-final-LEVEL`, `make scan-data-paths` | own checks on the routed databases |
| `make xcheck` | four-state reset simulation in Icarus |

Documents: `doc/plan.rst` (the design plan), `doc/interface.rst` (ports,
registers, parse function), `doc/top_pipeline.rst`, `doc/floorplan.rst`,
`doc/models.rst`, `doc/verification.rst`, `doc/design_review.rst`,
`doc/integration.rst`. Run records are in `runs/`.
