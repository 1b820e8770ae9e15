Top rebuilt from synthesis on a new machine
===========================================

The machine's build cache, which held ``top_rebuild_1``'s databases, was lost between sessions.
``make THREADS=10 final-mpp_top gds-mpp_top views-mpp_top`` rebuilt the top from synthesis on the
partition of ``pe_signoff_7``, under flow ``9730faa`` for the stages up to the detailed route and
with the ECO and routing round of the flow named below at the time each stage ran. The record grows
with the run.

Synthesis to global route
-------------------------

Synthesis, scan, floorplan, grid, placement and clock tree took 42 minutes (14:40 to 15:22) and the
global route 84 (to 16:46). Every figure equals ``top_rebuild_1``'s, on 10 threads here against 7
there::

    placed, 1.000 ns, ideal clocks:                          worst slack max 0.1 ps   min 6.6 ps
    top registers at the slow corner after the balance:      min 650.2 mean 732.4 max 806.6 ps
    after the tree's setup and hold repair, 1.000 ns:        setup -150.3 ps, hold -0.9 ps
    global route, 1.000 ns, global-route parasitics:         setup -67.5 ps, hold -18.5 ps
    Total         11559994       1993640           17.25%             0 /  0 /  0     (overflow)
    Design area 90345 um^2 59% utilization.

Detailed route
--------------

Started at 16:46 on 10 threads::

    [INFO DRT-0199]   Number of violations = 28516.      (pass 0, 24 min 35 s)
    [INFO DRT-0199]   Number of violations = 4581.       (pass 1, 23 min 40 s)
    28516 4581 3095 71 20 20 5 5 4 4 4 4 4 4 4 4 4 4 2 2 2 2 4 4 2 2 0   (27 passes)
    Total number of vias = 841915.
    [INFO DRT-0267] cpu time = 09:52:31, elapsed time = 01:10:09, memory = 21227.74 (MB), peak = 25652.84 (MB)

The same passes, markers and via count as ``top_rebuild_1``, which took 57 min 39 s on 8 threads of
the earlier machine: this machine is slower, not the route.

Timing ECO (flow ``9730faa``, early partition views)
----------------------------------------------------

The ECO read the partition's early views as the minimum view (3 minutes)::

    before       slow     setup    -72.6 ps  tns   -8128.4 ps  hold      1.6 ps
    before       typical  setup     69.1 ps  tns       0.0 ps  hold     -3.3 ps  hold tns      -4.7 ps
    before       fast     setup    115.0 ps  tns       0.0 ps  hold    -17.4 ps  hold tns    -303.5 ps
    setup swaps: 136; SLVT share after them: 21.5%
    hold swaps: 199
    clock swaps for hold: 2
    after        slow     setup     -3.0 ps  tns      -3.2 ps  hold      1.9 ps
    after        typical  setup     70.1 ps  tns       0.0 ps  hold      0.3 ps
    after        fast     setup    115.5 ps  tns       0.0 ps  hold     -7.2 ps  hold tns     -10.8 ps
    worst clock pin slew at the typical corner: 71.2 ps

All at 1.000 ns, the B0 clock, against sign-off's 1.0416 ns at A0; the hold figures include the
8 ps margin. They equal the decision trial of ``top_rebuild_1`` on the same views.

Hold routing round: decision
----------------------------

::

    port registers: 1859 clock pins, early groups 8, late groups 7 beyond 48.0 ps
      clknet_leaf_7_pkt_clk: HB4xp67_ASAP7_75t_R in front of 3 clock pins, worst offset 87.9 to 7.9 ps
      clknet_leaf_19_pkt_clk: HB4xp67_ASAP7_75t_R in front of 1 clock pins, worst offset 76.5 to 6.3 ps
      u_egress/u_queue/out_clk_split51: driver ... ICGx5_ASAP7_75t_R to ICGx5_ASAP7_75t_SL, worst offset 68.9 to 39.1 ps
    hold endpoints under 0 ps at the hold corners (slow fast): 20
    endpoints left without delay cells: 0
    ECO delay cells: 52, in build/mpp_top/eco_route_changes.tcl

(lines shortened with ``...``). The clock slew step put six leaf clock buffers one size up
(``BUFx8_SL`` to ``BUFx10_SL``, 57.8 to 70.5 ps at TT) and three clock-gate copies of ``u_store``'s
save buffer 0, already at the largest size, to the SL flavour (``ICGx5_L`` to ``ICGx5_SL``, up to
71.2 ps). The 52 changes: 8 clock delay cells (the early port groups), 28 hold delay cells in front
of the 20 endpoints, and 16 driver swaps (7 late port groups, 6 leaf buffers, 3 clock-gate copies).

Apply: 52 cells placed, 38 cells beside them, 204 nets routed again, and the clock tree's
non-default rules taken off 8 kept nets for the route.

Hold routing round: detailed route
----------------------------------

The first attempt stopped in its first pass, 11 minutes after it started::

    [ERROR DRT-1231] Pin u_egress/u_queue/g_entry\[1\].entry_bits\[34\]$_DFF_P_/SE does not have access point

That flop lies 16 um from the nearest new or resized cell and was not swapped by the ECO. Its
``SE`` net (``net23180``, 50 pins, a scan-enable branch) has no pin within 4 um of a new cell in
the same row and is not named in the route's last report, so it kept its wires: the stop is on a
kept net, as in the partition trial below, here in the first pass. The make rule's second attempt destroys the wires of that
flop's nets and of the cells within 2 um of it; its first pass ended at 2,362 markers
(the first pass of the first build's round is not on record).

::

    pin u_egress/u_queue/g_entry\[1\].entry_bits\[34\]$_DFF_P_/SE without an access point before: the nets of 29 cells around it, clock nets too, routed again
    nets routed again: 264
    non-default rules taken off kept wires for this route: 8
    2362 83 18 1 1 0      (markers after each of 6 passes)
    [INFO DRT-0267] cpu time = 03:23:42, elapsed time = 00:24:13, memory = 23166.38 (MB), peak = 26054.44 (MB)

The second attempt ended with no marker in 24 minutes on 10 threads: the round's first complete
detailed route at the top. Where the access point goes missing on a kept net is not settled; the
router computes pin access anew in each session (OpenROAD issue 5867, "DRT: incremental Pin Access with
odb callbacks", says as much), and a net that lost its wires is routed along new guides.

Fill, GDS and views
-------------------

``finish.tcl`` placed 1,970,498 filler instances (design area 90,348 um2, 59%) and found no antenna
violation; the GDS and the three views (one corner a session) followed by 19:03. The whole ``make``
took 4 h 20 min from synthesis.

Sign-off, in parts
------------------

The session's time did not allow one whole run (about two hours at the top), so ``signoff run
signoff/mpp_top.toml`` ran in three parts, each with its own ``--out``, side by side: ``--only
timing,layout,lvs,structure,crossings,size,equiv,lock,design`` (5 jobs), ``--only rtl,gatesim`` (4)
and ``--only drc`` (4). The function checks that do not read the layout (bench, coverage, mutants)
were not run; the RTL has not changed since ``top_eco_2``, where they passed. What the parts gave
is below as each part ended.

::

    PASS  lock, structure, design, equiv, placement, crossings, grid, parasitics, corners, macros, lvs, power
    FAIL  size         49128 cells (at most 48000), buffers and ties aside; 32000 planned   [pending]
    FAIL  rtl          68 of 14207 registers' next states differ from the RTL             [pending]
                       17 of 2782 macro inputs differ from the RTL                         [pending]
    PASS  gatesim      24 of 24 items passed, 271 s
    FAIL  electrical   capacitance: 3 pins over, worst eco_hold_2530538/Y 32.24 fF (at most 23.04)
                       slew/func/SS: 82 pins over; worst eco_hold_2530538/Y 0.761 ns (at most 0.32),
                       u_crypto/g_sender[1].u_sender/_4416_/A 0.7064 ns
    FAIL  slack        hold/func/SS: -0.006675 ns, pkt_in_tvalid to u_ingress/beat_valid$_SDFF_PP0_/D; 4 of 32403 endpoints miss
                       hold/func/TT: -0.004469 ns, the same path; 4 endpoints
                       hold/func/FF: -0.008403 ns, u_crypto/resume_active$_SDFFE_PP0P_/QN to u_crypto/beat_valid$_SDFF_PP0_/SI; 9 endpoints

The rest, as the parts ended (first part 74 min 41 s, ``drc`` 62 min)::

    PASS  constrained, exceptions, sdc (21 of 21)
    FAIL  clocks       14 of 17 items passed
          fail pending/port_skew*: nothing fails under the pending row mpp_top:clocks:port_skew*: remove the row
          fail slew/func/TT: 71.517 ps (at most 60), u_store/g_save[0].u_buffer/g_entry[1].low_bits[249]$_DFF_P_/CLK; 3 of 14135 pins over
    OPEN  ir           drop/VDD: 1.6659 % (at most 1.5), 10.5 mV at u_store/g_word[2].u_rf/u_macro
                       drop/VSS: 1.6587 % (at most 1.5), 10.4 mV at u_store/g_word[7].u_rf/u_macro
    FAIL  routing      6 of 7 items passed
          fail pending/rules*: nothing fails under the pending row mpp_top:routing:rules*: remove the row
    FAIL  electrical   ... port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[4] to scan_out[7]
    PASS  drc          3 of 3 items passed, 3708 s
    SIGNOFF FAIL mpp_top (not signed off): 15 passed; failed: routing, clocks, electrical; open: size, ir, slack; ...

Port skew passes (90.2 ps on 37 registers in ``top_eco_2``) and the routing check finds nothing
(the M6 short of ``top_eco_2`` is gone), so those two pending rows were removed. Clock pin slew
is down from 161 pins up to 95.4 ps to 3 pins at 71.5 ps, behind one clock-gate copy at the largest
size. The rebuild's grid took the static drop from 3.62% and 3.21% to 1.67% and 1.66%, still over
1.5%, at the same context register files.

Own checks on the same databases: ``make vt-share-final`` (SLVT 18.4% in the partition, 21.3% at
the top, PASS), ``make check-floorplan-final-mpp_top`` (0 failed: channels 11.718 and 11.880 um,
outline 1.3001:1, M7 reservation 2,342 of 7,026 tracks), ``make check-floorplan-final-parse_engine``
(utilization 47.5%), ``make latency`` (PASS) and ``make scan-shift-final-mpp_top`` (20 chains,
35,435 flops, SCAN SHIFT PASS).

Hold at 1.0416 ns went from -10.7 ps on 58 endpoints (``top_eco_2``) to -8.4 ps on 9 at FF. The
worst SS and TT path starts at an input port and ends at ``u_ingress/beat_valid``, one of the
registers that the routing round delayed by a clock delay cell for port skew (leaf net 7,
``HB4xp67``): the decision kept that cell on setup and port skew alone, and did not read hold on the
input paths it made longer. Two hold cells of the round (``eco_hold_2530538`` and
``eco_hold_2830541``, placed at the die's west edge, x 2.5 and 1.5 um) drive 27 to 32 fF, over
the 23 fF limit, with a 761 ps slew at SS: their loads are far from where the round put them.

Flat timing across the hierarchy (``make flat-timing``, own check)
------------------------------------------------------------------

At 1.0416 ns, both levels' final netlists and SPEFs::

    slow func:  setup -187.2 ps (TNS -1096.3), hold -48.1 ps (TNS -1835.4)
    slow shift: setup +3969.0 ps,              hold -48.1 ps (TNS -1838.1)
    fast func:  setup +144.4 ps,               hold -23.7 ps (TNS -1683.5)
    fast shift: setup +4211.0 ps,              hold -23.7 ps (TNS -1691.7)

Worse than sign-off on the views, as in ``top_eco_2`` (-229.3 and -61.2 at SS):

- Setup: ``u_crypto/g_sender[1].u_sender/in_data[196]`` to ``u_pe3/u_io/beat_data[196]``. An
  ``INVx4`` in the crypto sender drives the wire to ``u_pe3``'s input, which arrives with a
  1,126.8 ps slew (377.4 ps on the wire) at the partition's first hold buffer. The top's
  electrical repair does not see it: the partition's Liberty view sets no slew limit on its input
  pins, and sign-off's electrical check at the top reads the same view. The top's flow needs a
  slew limit on the partitions' input pins.
- Hold: ``u_pe2/u_io/out_data[41]`` to ``u_merge/g_hold[0].data_bits[41]``: the launching flop's
  clock arrives at 586.8 ps against the merge register's 729.9 ps, and the data takes 105.4 ps.
  The routing round read this output through the early view and found hold met with its margin;
  the difference between the early view and flat timing is not yet found. The slow early view
  gives 509.5 ps from the partition's clock pin to ``out_data[41]`` at its smallest load (531.7 ps
  in the late view), which holds the partition's own clock latency to that flop; flat timing's
  launch clock reaches the flop at 586.8 ps from the top's clock port. A probe of the same flat
  session (``report_checks -format full_clock_expanded`` on that endpoint) reads the clock at
  258.3 ps out of the top's last branch buffer ``clkbuf_u_pe2_3`` and at 323.0 ps out of the
  partition's root buffer, so from the partition's pin to the flop's output the flat path takes
  about 405 ps (to 665.6 ps) and to the partition's output pin about 433 ps (691.6 ps). The early
  view's 509.5 ps is some 75 ps more than that: the hold that the top reads on partition outputs
  through its views is optimistic by about that much here, and the cause lies in how the view
  session times the partition's clock tree, not in the top. That is the next thing to read.

A trial of the routing round's clock delay cell, on the partition
-----------------------------------------------------------------

The top's routing round now inserts clock delay cells (``eco_clock_delay``), which no make run had
applied. While the top routed, ``eco_route_apply.tcl`` was run by hand on a copy of the rebuilt
partition's ECO database (``pe_signoff_7``), with one hand-written change: a ``BUFx2`` in front of
three registers' clock pins of one leaf net (3 threads)::

    eco_clock_delay_07584 (BUFx2_ASAP7_75t_R) in front of 3 clock pins
    placed eco_clock_delay_07584 (BUFx2_ASAP7_75t_R) at 40.014 81.000
    nets routed again: 6
    [INFO DRT-0199]   Number of violations = 538.        (pass 0)
    [INFO DRT-0199]   Number of violations = 525.
    [ERROR DRT-1231] Pin u_extract/g_set\[1\].g_container\[11\].held\[4\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_io/out_data\[31\]$_DFF_P_/SE does not have access point

The 525 markers lay on wires that the round had kept: 523 metal spacing, between clock nets and the
supply rails or their neighbours, and 171 of the 195 nets in them carry the clock tree's
non-default rules (the partition has 195 such nets in all). The first detailed route had ended on
the same wires with no marker, and sign-off's routing and DRC checks pass them, so the router,
reading the rules back from the database, judged kept wires by the rules' double spacing. Its
repair of those markers rips up nets far from the change, and stopped on pins that then had no
access point. A second attempt as the make rule runs it (the two pins' cells' nets destroyed)
reached 796 markers in pass 0 and was stopped.

With the rules taken off the kept wires for the route and put back before the database is written
(flow ``62d1714``)::

    non-default rules taken off kept wires for this route: 195
    [INFO DRT-0199]   Number of violations = 16.         (pass 0)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:54:48, elapsed time = 00:18:58, memory = 12602.25 (MB), peak = 13420.85 (MB)

The same script serves the top's round in this run: the running ``make`` reads it when it reaches
that stage. It also explains ``top_route_1``'s first round on the partition, which stopped with
DRT-1231 on the ``SE`` pins of two flops that it had not touched.
