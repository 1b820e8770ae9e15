Partition rebuilt and signed off again
======================================

The partition of ``pe_signoff_4`` (rebuilt on a new machine, 7 threads), with the ECO's hold swaps
at the clocks (``df05bd6``) and the routing round that acts only on real misses, taken again from
its routed database through the ECO, fill, GDS and views, and ``make signoff-parse_engine``.

ECO
---

::

    before       slow     setup    -12.7 ps  tns     -39.3 ps  hold     18.3 ps
    before       fast     setup    269.9 ps  tns       0.0 ps  hold     -0.2 ps
    hold round 1: 17 endpoints under 8 ps at the hold corners (fast)
    hold swaps: 0
    endpoints below zero after the swaps: 1
    hold at the clock: clkbuf_leaf_116_pkt_clk_regs BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L, u_loop/stage_offset[5]$_SDFF_PP0_/SI from -0.170419 to 5.525857
    after        slow     setup    -12.7 ps  tns     -39.3 ps  hold     18.3 ps
    after        fast     setup    269.9 ps  tns       0.0 ps  hold      3.5 ps
    worst clock pin slew at the typical corner: 55.2 ps
    (routing round) hold endpoints under 0 ps at the hold corners (fast): 0; the database went through unchanged

One leaf driver one flavour faster clocks the capturing flop of the one miss earlier; setup at the
slow corner did not move. The routing round's first version, with an 8 ps margin, had put 17
delay cells in and stopped in its detailed route with DRT-1231 (``doc/floorplan.rst``, "Timing
ECO"); it was not used.

Sign-off
--------

::

    SIGNOFF PASS parse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``pe_signoff_3``
     - ``pe_signoff_5``
   * - setup slack, functional, slow, 1.0416 ns
     - +22.8 ps
     - +28.9 ps
   * - hold slack (functional and shift, fast)
     - +4.1 ps
     - +3.5 ps
   * - clock slew at the typical corner
     - 54.2 ps
     - 55.2 ps
   * - mean clock arrival at the slow corner
     - not recorded
     - 413.7 ps
   * - static IR drop
     - 0.60%
     - 0.62%
   * - power
     - 31.1 mW
     - 31.2 mW
   * - utilization
     - 47.5%
     - 47.8% (sign-off's count; 47.5% in ``make check-floorplan-final-parse_engine``)
   * - cell area
     - 5,093 um2
     - 5,147 um2

The whole run took about 40 minutes at ``-j 7``. The record check passed against
``runs/signoff.csv`` as it stood, so the file was not written again. The project's own checks on
this database: ``make scan-shift-final-parse_engine`` (4 chains, 5,325 flops, PASS),
``make vt-share-parse_engine VT_STAGE=final`` (SLVT 18.4%, PASS) and
``make check-floorplan-final-parse_engine`` (0 failed).

Not applicable, as the command reports them: ``frozen`` (nothing frozen at A0), ``antenna``
(ASAP7 states no antenna rules), ``rebuilt``, ``levels``, ``goals`` and ``faults`` (none listed).
