Top rebuilt on the corrected partition views
============================================

``runs/views_fix_1.rst`` found the partition's clock-to-output arcs about 67 ps late at the median
at SS and its inputs without a slew limit. The views were written again (A0 and B0, late and
early), and ``make THREADS=12 final-mpp_top gds-mpp_top`` rebuilt the top from synthesis on them
(2026-12-22, from 21:50), with these changes to the flow since ``top_rebuild_2``:

- the views without output loads, with a 320 ps input slew limit (``views_fix_1``);
- port buffers kept at the scan ports (``flow/mpp_top/pins.tcl``);
- clock-gate copies also split while their registers spread over more than 40 um
  (``flow/mpp_top/clock_gates.tcl``);
- the ECO and hold routing round reading hold at all three corners, the round with a 6 ps margin,
  and its delay cells placed at their pins (``flow/backend.mk``, ``flow/scripts/eco_route_apply.tcl``).

The record grows with the run.

First start: two sinks at one point
-----------------------------------

The first start stopped in the clock-tree stage, 12 minutes in::

    Error: cts.tcl, 105 placeholder gate_placeholder_1554 lost its clock net

A probe of the placed database found ``gate_placeholder_1323`` and ``gate_placeholder_1554`` at the
same point (180.133, 224.586 um): with the copies now split by span too, two copies' centres fell on
one point, and the tree builder left the second sink without a net. Each placeholder now moves east
by a nanometre at a time until no other cell stands at its point; the probe then found no two sinks
of ``pkt_clk`` at one point (4,611 sinks). Copies: 2,080 (1,523 ICGx5, 557 ICGx3) against 2,043.
The second start (22:25) went on from the clock tree.

Synthesis to the clock tree
---------------------------

::

    port buffers: 1878 inserted (none taken out again)
    placed, 1.000 ns, ideal clocks:                          worst slack max 18.2 ps   (0.1 ps in top_rebuild_2)
    top registers at the slow corner after the balance:      min 667.5 mean 760.1 max 826.4 ps
                                                             (mean 732.4 ps)
    partition clock pins' target (top mean less the views'
    mean register arrival of 373.1 ps):                      387.0 ps   (359.3 ps)
    after the tree's setup and hold repair, 1.000 ns:        setup -10.9 ps, hold -6.6 ps
                                                             (-150.3 ps and -0.9 ps)

The tree's figures are better than ``top_rebuild_2``'s after its repair (setup -10.9 against -150.3
ps), with 1,626 hold buffers against 4,662: the partitions' outputs now reach the top some 67 ps
earlier, and the repair after the tree ended with no setup miss (0.6 ps) before its hold repair.

First global route: the tree's buffers swapped to SLVT
------------------------------------------------------

The global-route stage (22:40 to 23:58) ended far worse than the tree::

    repair_timing -setup at its start:                       -207.4 ps, 656 endpoints
    at its end:                                              -226.0 ps, 1,044 endpoints
    global route, 1.000 ns, global-route parasitics:         setup -192.6 ps, hold -1.2 ps
                                                             (top_rebuild_2: -67.5 and -18.5 ps)

The detailed route had started; it was stopped at once, since a route that begins 190 ps short
would not be closed by the ECO's flavour swaps. Probes of the tree's and the route's databases in
the same set-up (slow corner, placement parasitics, propagated clocks, 1.000 ns):

- ``cts.odb``: worst setup -34.4 ps (``scan_out[17]`` in the test-pins-free set-up); the path from
  ``vec_out_ready`` to the egress queue's output clock-gate copy ``u_out_gate/u_icg_split4/ENA``
  meets with 28.0 ps, its gate clocked at 654.8 ps and the input's reference clock at 788.7 ps.
- ``grouted.odb``: worst -249.7 ps on the same path, with the gate clocked at 459.4 ps and the
  reference at 651.3 ps; a hold buffer (``hold31091``, HB4xp67, 133.7 ps) on the input's trunk
  ahead of 55 gate copies; and partition outputs into the register files' read addresses at
  -127.5 ps (``u_pe3/out_tag[3]`` to ``u_store/g_word[0]``, captured at 507.8 ps).
- Cell masters on clock nets: in ``cts.odb`` every tree buffer is RVT (BUFx12 91, BUFx8 245,
  BUFx4 19, besides six wire buffers in SLVT); in ``grouted.odb`` 35 of them are SLVT: the root
  chain ``clkdly_root_1`` to ``_5``, ``clkbuf_0_pkt_clk`` and 21 more BUFx12 of the upper levels,
  8 leaf BUFx8. In ``top_rebuild_2``'s routed database none was.

So the stage's setup repair (``repair_timing -setup``, 280 flavour swaps in all) sped up the tree's
trunk. The input ports' budgets are timed from a register's clock (the sign-off SDC's
``at_mean_arrival``), so a faster trunk shows as gain on input paths; but it also moves every top
register 140 to 190 ps earlier against the partitions' clock branches and the register files'
clocks, whose balance the tree stage had set, and the hold repair then put 134 ps on an input trunk
whose setup end is a clock gate. Fix: the top's global-route stage holds every cell that drives a
clock net with the database's dont-touch flag through its repairs (``GR_KEEP_CLOCK_TREE=1``, set
for the top only; the partition's flow is unchanged and stays signed off), and lets them go before
writing the database, for the ECO's own clock steps. A trial on ``cts.odb`` (``repair_timing
-setup``, 8 threads) left ``clkbuf_0_pkt_clk`` as it was with 2,441 cells held.

The first trial of that fix (00:07) held the clock gates too, and stopped in the stage's first
electrical repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_merge/u_writeback_gate/u_icg_split71/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net23723

So only the tree's buffers are held (361 cells); the 2,080 clock gates keep their masters instead,
given back after each repair that changed one, with the route's detailed placement after it
legalizing them (an SLVT ``ICGx5`` is not as wide as the RVT one). A probe on ``cts.odb`` ran the
electrical repair through with the buffers held, and gave a gate swapped by hand its master back.

Second global route (from 01:03, 12 threads) on the tree stage's database.

Second global route: tree held
-------------------------------

From 01:03 to 02:22 on 12 threads::

    clock tree held: 361 buffers, 2080 clock gates kept by master
    repair_timing -setup at its start:                       -207.4 ps, 656 endpoints
    at its end:                                              -129.9 ps, 310 endpoints
    clock gates given back their master:                     0 (after each repair)
    hold after the route, rounds 1 and 2:                    -14.5 ps (test pins free)
    global route, 1.000 ns, global-route parasitics:         setup -104.7 ps, hold -14.5 ps
    overflow 0; design area 90,451 um2, 59%
                                     (first global route: -192.6 and -1.2 ps; top_rebuild_2: -67.5 and -18.5 ps)

Holding the tree took the stage's end from -192.6 to -104.7 ps, and its repair now gains (-207.4 to
-129.9) where it lost before. The start of the repair is the same in both: the -207.4 ps at the
egress queue's output clock gates (``vec_out_ready`` into 55 copies of ``u_out_gate``'s enable) is
there before any swap, so the tree's SLVT swaps were the repair's answer to it, not its cause. In
the tree stage's placement estimate that path met (+28.0 ps); the route's wires and the electrical
repair (1,085 buffers on 662 nets) take it to -207 ps. The span split gave that gate more copies,
and so its enable net more loads across the queue, than ``top_rebuild_2`` had.

Not yet met: -104.7 ps at 1.000 ns is 63 ps short at the A0 period before the detailed route and
the ECO, against -67.5 ps in ``top_rebuild_2``, which the ECO took to -3.0 ps. The detailed route
was not started on it. Next, read before routing: the enable paths of the clock gates behind
``vec_out_ready`` (whether the span split should leave gates with an input-port enable as they
were, or the enable should be buffered as a tree), and the partition outputs into the register
files' read addresses (-127.5 ps in the first route's probe), then the detailed route, ECO, GDS and
sign-off.
