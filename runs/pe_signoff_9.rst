Partition on the mended RTL, signed off at A0 and B0 with the clock tree frozen in B0
====================================================================================

The RTL of ``0549588`` changes the partition in two places: a commit is made only while the engine
has no pass in flight (``pe_cfg``, ``pe_loop``), and the extractors write only in an attempt that is
not made again (``pe_loop``, ``pe_extract``). Synthesis counts 29,904 cells (29,595 before). The
machine was new, so ``make THREADS=12`` rebuilt the partition from synthesis.

First build: setup lost on the routed wires
-------------------------------------------

The global route read +0.4 ps at 1.000 ns, and the routed database -41.6 ps at SS (TNS -71.7 ps,
5 endpoints), which is 0.0 ps at 1.0416 ns. A probe of the ECO's database read the worst path from
``u_loop/stage_buffer[1]`` through the window's buffer tree into ``u_window/lookahead[13]``, where
one ``BUFx6f_SL`` drove 58 loads on 53.1 fF in 174.7 ps. The path is the window's lookahead select,
which the RTL change did not touch. The partition's ECO made no setup swaps until now (only the
top's rule had ``ECO_SETUP=1``), so ``flow/backend.mk`` now runs them in the partition's A0 ECO::

    before   slow  setup -41.6 ps  tns -71.7 ps   hold 24.5 ps
    setup round 1: 5 endpoints short, 10 swaps; round 2: 1 short, 1 swap
    after    slow  setup  +0.6 ps                 hold 24.5 ps;  fast hold 4.9 ps (5 hold swaps)
    SLVT share 21.4% (18.4% in pe_signoff_8)

B0 on that database passed every check but one::

    FAIL  clocks  port_skew/func/SS/pkt_clk: 50.9 ps (at most 50.0), u_cfg/cfg_rdata[30] at 432.6 ps,
                  mean 381.7; 2 of 697 port registers over

At A0 the limit is 52.1 ps, and B0's ECO may not touch the clock tree, so the partition's routing
round now runs the port-skew step as the top's does (48 ps target)::

    port registers: 696 clock pins, early groups 0, late groups 1 beyond 48.0 ps
    clknet_leaf_16_pkt_clk_regs: driver BUFx8_R to BUFx10_SL, worst offset 50.9 to 18.8 ps

The round's apply routed with no violation. The resized driver took the worst setup slack at SS to
-7.5 ps at 1.000 ns on the routed wires, +34.1 ps at 1.0416 ns.

Sign-off
--------

``signoff run signoff/parse_engine.toml --record -j 2`` and the same for ``parse_engine_b0``, side by
side with the top's rebuild (the first A0 run without ``--record`` failed only its ``record`` check,
on the bench's new count of vectors across the commit and the longer wires)::

    SIGNOFF PASS parse_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS parse_engine_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pe_signoff_8`` / ``pe_b0_3``
     - ``pe_signoff_9``
   * - A0 setup SS, 1.0416 ns
     - +28.9 ps
     - +34.1 ps
   * - A0 hold FF
     - +3.5 ps
     - +4.9 ps
   * - B0 setup SS, 1.000 ns
     - +0.7 ps (10 swaps)
     - +0.03 ps (2 swaps, clock tree frozen)
   * - Power at A0
     - 31.2 mW
     - 31.5 mW
   * - IR drop VDD / VSS, A0
     - 0.62%
     - 0.62% / 0.65%
   * - Lines, branches
     -
     - 100%, 99.2%
   * - Mutants, all / control
     - 29 of 30, 20 of 20
     - 28 of 30, 18 of 20

The B0 ECO ran with ``ECO_CLOCK_FROZEN=1``: its log reads ``clock slew step left out: clock tree
frozen``, ``clock root steps: 0`` and ``hold at the clocks left out``, and it swapped two data path
cells (``u_window/_20066_`` AND4x1 L to SL, ``u_window/_20062_`` OAI21x1 R to L). Sign-off's
``frozen`` check passed its 18 items.

The mutant survivors are listed in ``doc/verification.rst``: two are ``extract_keep`` at a container's
clock gate, which the commit rule makes unobservable at the ports, and one is the request fields'
load condition, which the top's handshake holds anyway.

Own checks on the A0 database: ``check-floorplan-final-parse_engine`` 0 failed (utilization 47.5%);
SLVT 21.4% (``vt-share-parse_engine VT_STAGE=final``); ``scan-shift-final-parse_engine`` passed (4
chains, 5,326 flops, 73 s); ``latency`` 3 cycles; ``xcheck`` passed; and ``scan-shift-bad``,
``check-floorplan-final-bad-utilization``, ``vt-share-bad``, ``check-views-bad``, ``latency-bad`` and
``scan-data-paths-cases`` each failed their bad input as they should. Flat timing and the B0 SLVT
share of the top were not run, since the top has no final database on this RTL.
