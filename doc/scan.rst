Scan
====

Every register of the block is a scan flop. The flow swaps each ``DFFHQN`` for the ``SDFH`` of
the same drive and Vt after synthesis, and stitches the chains by location at global placement.
``SDFH`` has only a ``QN`` output, so every stage of a chain inverts. A chain with an odd number of
flops therefore delivers the complement of what was shifted in, and patterns must allow for it.

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at 10 ns. ``test_mode``
drives the ``SE`` pin of every clock gate (``ICGx1``), so all gated branches are clocked.

Chains
------

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - flops per chain
   * - ``parse_engine``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``pkt_clk``
     - 1,329 (chain 0), 1,332 (chains 1 to 3)
   * - ``mpp_top``, through the partitions
     - ``scan_in[15:0]`` to ``scan_out[15:0]``, four for each of ``u_pe0`` to ``u_pe3``
     - ``pkt_clk``
     - those of the partition
   * - ``mpp_top``
     - ``scan_in[18:16]`` to ``scan_out[18:16]``
     - ``pkt_clk``
     - not yet placed
   * - ``mpp_top``
     - ``scan_in[19]`` to ``scan_out[19]``
     - ``ahb_clk``
     - not yet placed

The partition holds 5,325 scan flops, split into four stripes by x. Chain 0 has 1,329 flops, an odd
number, so it inverts. The other three do not.

Shift check
-----------

``scripts/scan_shift.sh`` checks the chains of one level on its placed database. It runs in
four steps:

- OpenROAD reads the database, writes its Verilog netlist and traces each chain back from
  ``scan_out[k]`` through scan flops, buffers and inverters to a ``scan_in`` port. The trace gives
  each chain's length and number of inverting stages. It also counts the scan flops that lie on no
  chain.
- The cell models are built by Yosys from the kit's Liberty at run time. The clock gate gets a
  model of its own (a latch open while ``CLK`` is low, holding ``ENA | SE``), because the Liberty
  reader leaves it out. Macros and tap cells become empty modules.
- Verilator builds the netlist with a generated testbench. We use Verilator rather than Icarus
  because an event-driven simulation with zero-delay cell models can shift a bit through two
  flops in one cycle where their clocks differ by a gate.
- All chains shift together for four flushes plus 65 cycles, where a flush is the total number of
  scan flops.

Each chain receives zeros for one flush, a single one, zeros for another flush, ones for a flush,
and then a pseudo-random tail from a 32-bit LFSR seeded per chain. The level seen at
``scan_out`` at the end of the first flush gives the chain's polarity. The cycle at which the
single one arrives gives its length. Every later output bit is then compared with the input bit
shifted in that many cycles before, inverted where the polarity says so.

A chain passes when the trace is complete, the measured length and polarity equal the
netlist's, and no bit differs. The level passes when every chain passes and every scan flop lies
on exactly one chain. Two capture cycles with ``scan_en`` low precede the shift. A ``scan_en`` or
``test_mode`` register in a chain would be loaded with zeros by the first flush, drop shift or the
clock-gate enables, and lose the single one.

At the top the partition's netlist is written and traced first, from
``build/parse_engine/placed.odb`` unless ``--partition-db`` names another database. Each partition
chain then counts as one stage of the top chain that runs through it.

Running it
----------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make scan-shift-parse_engine``
     - the partition's chains on ``build/parse_engine/gplace.odb``
   * - ``make scan-shift-mpp_top``
     - the top's chains on ``build/mpp_top/gplace.odb``
   * - ``make scan-shift-bad``
     - the partition with chain 2 cut, which must fail on that chain alone
   * - ``scripts/scan_shift.sh parse_engine --stage placed``
     - the same check on a later stage

The script prints one line for each chain and a summary line. It exits with 0 when everything
passes, 1 when a chain fails and 2 when the check cannot run (a missing database or tool, a
failed build or a simulation that ends early). ``make scan-shift-bad`` accepts only status 1 with
chain 2 failing and the other three passing.

The broken case (``tests/cases/scan_broken_chain.tcl``) is applied to the database in memory.
It moves the ``SI`` pin of the flop 600 stages ahead of ``scan_out[2]`` to a net with no driver.
The simulation loses the single one on that chain, and the trace reports the open net and the
732 flops upstream of the cut as on no chain.

Results
-------

Partition, run with four threads:

.. list-table::
   :header-rows: 1

   * - database
     - chain 0
     - chain 1
     - chain 2
     - chain 3
     - flops off the chains
     - result
     - time
   * - ``gplace.odb``
     - 1,329, inverted
     - 1,332
     - 1,332
     - 1,332
     - 0
     - PASS
     - 57 s
   * - ``placed.odb``
     - 1,329, inverted
     - 1,332
     - 1,332
     - 1,332
     - 0
     - PASS
     - 66 s
   * - ``gplace.odb``, chain 2 cut
     - 1,329, inverted
     - 1,332
     - walking one lost
     - 1,332
     - 732
     - FAIL
     - 61 s

The Verilator build is most of each run, and the shift takes about 3 s. With Verilator's default
C++ optimization the build alone took 131 s. With ``test_mode`` held low in the testbench every chain
lost the single one, since the clock gates then block the shift clock.

The top has not been placed yet, so ``make scan-shift-mpp_top`` has not been run.

Not covered
-----------

- Capture. The check shifts only, so the ``D`` side of each scan flop and the clock gates'
  functional enables are untested.
- Fault coverage. No ATPG has been run, so no stuck-at or transition coverage is known.
- Shift timing. The simulation has no delays. Setup and hold in shift mode belong to the timing
  sign-off.
- The cell models come from the Liberty functions, not from the kit's Verilog models.
