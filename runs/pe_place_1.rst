Partition placement at six extractors
=====================================

We placed ``parse_engine`` with ``EXTRACTORS`` at 6 on the 3,991-site outline, through the
timing-driven global placement, repair and legalization of the flow, and timed it at both clock
periods at the slow corner. The database has scan flops (chains stitched), the 92 clock gates of the
RTL, 5% OCV on cells and nets and 10% on the three SRAMs. Clocks are ideal, so hold is not repaired
yet. Timing rests on the typical-only SRAM models and is an estimate.

Synthesis gave 29,526 cells (5,325 flops) with 4,081 um2 of area, besides the three SRAMs. Placement grew the logic to
4,510 um2, which with the SRAMs is 44% of the core::

    worst slack max 29.6
    tns max 0.0
    worst slack min -9.6
    Design area 8173 um^2 44% utilization.

Worst paths
-----------

The five worst endpoints at 1.000 ns are all fed by the slot select of the header buffers.

.. list-table::
   :header-rows: 1

   * - slack at 1.000 ns (ps)
     - slack at 1.0416 ns (ps)
     - depth (repeaters)
     - startpoint
     - endpoint
   * - 29.6
     - 71.2
     - 18 (7)
     - ``u_loop/stage_buffer[1]``
     - ``u_window/lookahead[13]``
   * - 31.9
     - 73.5
     - 18 (6)
     - ``u_loop/stage_buffer[0]``
     - ``u_window/lookahead[11]``
   * - 43.7
     - 85.3
     - 18 (7)
     - ``u_loop/stage_buffer[1]``
     - ``u_window/lookahead[6]``
   * - 46.1
     - 87.7
     - 19 (7)
     - ``u_loop/stage_buffer[1]``
     - ``u_window/lookahead[7]``
   * - 47.6
     - 89.2
     - 20 (7)
     - ``u_loop/stage_buffer[0]``
     - ``u_loop/length_cut``

On the worst path the select leaves its flop at 81 ps and reaches the byte multiplexers at 419 ps,
through five buffers that drive 62 and 29 loads. The lookahead selection itself then takes 480 ps
in eleven AO/OA levels. Duplicating ``stage_buffer`` inside ``pe_window`` would return most of the
buffer tree's 340 ps.

The transition loop (DR-17) is not among them. Its worst path, from ``u_window/lookahead[7]``
through the compares to the match table's address pins, has 90 ps of slack at 1.000 ns. The next
and extract tables' address pins have 113 ps and 89 ps.

Placement and congestion
------------------------

Global placement at a target density of 0.60 packs the logic into the northern two thirds of the
core, drawn there by the 718 pins on the north edge, and leaves the south-east corner almost
empty (``build/parse_engine/reports/placed_density.png``). A global route in a scratch session
needed three extra iterations and then ended without overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 32.6%
   * - M3
     - 32.3%
   * - M4
     - 18.5%
   * - M5
     - 5.8%
   * - M6
     - 3.3%
   * - total
     - 19.8%

Not checked
-----------

Hold, the clock tree, routing and the fast corner were not run. The 9.6 ps of hold is with ideal
clocks and is left to the repair after the tree.
