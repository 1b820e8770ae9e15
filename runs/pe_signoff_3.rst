Partition timing ECO and sign-off
=================================

The partition routed in ``pe_signoff_2`` (stitch of ``deacf00``) was taken through the new ECO stage
(``flow/scripts/eco.tcl`` and ``eco_apply.tcl``, commit ``47adeb0``), then fill, GDS and views again,
and the whole sign-off.

ECO
---

The stage reads the routed database with the slow, typical and fast corners, each from one
extraction of the routed layout, and decides on cells of another threshold-voltage flavour, which
share footprint and pins, so no wire changes. Its lines::

    before       slow     setup    -18.8 ps  tns     -76.3 ps  hold      3.4 ps
    before       typical  setup    239.8 ps  tns       0.0 ps  hold      1.2 ps
    before       fast     setup    314.6 ps  tns       0.0 ps  hold     -3.3 ps
    clock net clknet_leaf_113_pkt_clk_regs: 60.4 ps at u_loop/stage_offset[0]$_SDFF_PP0_/CLK, clkbuf_leaf_113_pkt_clk_regs BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L
    hold: u_extract_table/place2501 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, u_extract_table/u_ram/we_in from 5.193568 to 8.359980
    hold: u_match/place2874 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, u_match/u_ram/wd_in[98] from 6.851159 to 9.625217
    hold: u_match/place2888 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, u_match/u_ram/wd_in[117] from 7.486678 to 10.243806
    worst clock pin slew at the typical corner: 54.2 ps

Setup is read at 1.000 ns with the test pins held at 0, hold with them free. The hold left at the
fast corner (-3.3 ps) is on scan flops' ``SE`` pins from ``scan_en``, whose drivers have no slower
flavour; sign-off holds ``scan_en`` at 0 in the functional mode, and its shift mode passed. The four
``scan_out`` gates were renamed to ``scan_out_gate_N``.

A first version made the changes in the session that had extracted the layout and wrote that
database. Its DEF had a quarter of the routed database's wire lines (193,306 against 831,858), and
sign-off then found nine M2 shapes of the database missing from the GDS (``lvs``) and 4,235 spacing
markers (``routing``). The stage now only writes its decisions (``eco_changes.tcl``), and
``eco_apply.tcl`` makes them on the routed database as read, in a session of its own.

Sign-off
--------

The whole run gave every check a pass; five failed only because their ``signoff/pending`` rows
(parasitics, power, ir, slack, clocks) no longer had anything under them::

    SIGNOFF FAIL parse_engine (not signed off): 22 passed; failed: power, ir, parasitics, slack, clocks; open: record

.. list-table::
   :header-rows: 1

   * - figure
     - ``pe_signoff_2``
     - this run
   * - setup slack, functional, slow, 1.0416 ns
     - +22.8 ps
     - +22.8 ps
   * - hold slack, fast
     - -0.6 ps
     - +4.1 ps
   * - clock slew at the typical corner
     - 60.37 ps
     - 54.2 ps
   * - static IR drop (VDD / VSS)
     - not run
     - 0.54% / 0.60% (at ``u_next/u_ram``)
   * - power at the slow corner
     - not run
     - 31.1 mW (22.2 mW of it the SRAMs)
   * - parasitics
     - 12 nets without
     - pass

With the rows removed, the run was repeated with ``--record``::

    SIGNOFF PASS parse_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``.
