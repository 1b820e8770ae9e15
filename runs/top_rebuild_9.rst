Top on the tag check from the free clock: tree stage from -182.4 ps to -22.2 ps
================================================================================

``top_rebuild_8`` ended its clock tree at -182.4 ps at 1.000 ns (slow corner, placement parasitics)
on paths from the registered return tag through the tag check, the resume decision and the store's
read arbiter into the ring's release pointer and the store's forwarding selects. This run changes the
RTL of those paths (``1fbfea1``, behaviour unchanged) and the top's tree stage (``2526315``), and
rebuilds the top from synthesis on the partition of ``pe_signoff_9`` (unchanged).

The paths, read on ``top_rebuild_8``'s tree
-------------------------------------------

A probe of its ``cts.odb`` (slow corner, placement parasitics, the SDC's port budgets at the tree's
mean arrival) read 203 endpoints below zero; the worst, into ``u_ring/release_tag[6]``::

    launch   u_crypto/check_tag[0] (the beat register's tag)  797.4 ps, behind a copy of u_beat_gate
    logic    tag -> ring state and lap compare -> check_waiting -> take_resume -> release_grant -> release_tag + 1
             944 ps at SS, of which 240 ps from release_grant to the pointer's D pin
    capture  u_ring/release_tag[6]                             587.3 ps, free leaf
    slack    -182.4 ps

The same launch led into the forwarding selects of word 8 (-158.7 ps), ``crypto_rsp_tready``
(-147.9 ps), ``u_egress/release_arrives`` (-141.0 ps), the mask buffer, the macros' read enables and
the forwarding selects of words 0 to 7 (about -95 ps). The gated launch accounts for about 130 ps of
each (the free registers' mean arrival was 662 ps).

Changes
-------

RTL (``1fbfea1``):

- ``crypto_if``: the return's tag, sideband, last flag and beat kind (20 bits) load under
  ``crypto_rsp_tready`` on the free clock; only the 576 data and keep bits stay behind the gate.
- ``ctx_store``: the hits of each read are compared for each index the read may take (fetch, merge,
  release), and the arbiter's choice selects among them last.
- ``ctx_ring``: the release pointer's successor is a register of its own, so the grant only selects.

The bench passed 16 of 16 on it; the top's draw (``signoff run --only lock,design,coverage,mutants``,
3 jobs) read 99.8% of lines, 99.1% of branches, 29 of 30 mutants and 16 of 20 in control logic, and
17 of 20 once the staging test of ``afa980a`` was in (``doc/verification.rst``).

Tree stage (``2526315``): the first build on the new RTL ended the tree at -63.1 ps, tns -3,285.7 ps,
led by the enable net of ``u_egress/u_queue``'s entry gate: one AOI21x1 drove the enables of 54 clock
gate copies (92.9 fF, 994 ps of slew). The copies are made in the tree stage, and nothing repaired
their enable nets before the global route. That route left 18 overflows on gcells inside the west
edge of ``u_pe2``, and its electrical repair rerouted after every buffer that it put in (a stack
sample showed ``updateDirtyRoutes`` under ``repairNetWire``): it had not ended after 45 minutes and
was stopped. The tree stage now runs ``repair_design`` once the copies are on their leaves
(``flow/mpp_top/gate_clock.tcl``). A trial of that change from the same ``placed.odb`` (8 threads)
ended the tree at -22.3 ps, tns -79.3 ps; the build at 12 threads:

.. list-table::
   :header-rows: 1

   * - tree stage at 1.000 ns (SS, placement parasitics)
     - worst setup
     - tns
     - hold
   * - ``top_rebuild_8`` (RTL ``0549588``)
     - -182.4 ps
     - -11,514.7 ps
     - +8.3 ps
   * - RTL ``1fbfea1``, tree as before
     - -63.1 ps
     - -3,285.7 ps
     - +1.2 ps
   * - RTL ``1fbfea1``, enable nets repaired in the tree stage (198 buffers on 41 nets)
     - -22.2 ps
     - -79.7 ps
     - +0.2 ps

Global route
------------

A probe of this tree (as above) reads 12 endpoints below zero, none of them on the tag check: the
crypto return's data inputs into ``u_crypto/beat_data`` (-11.7 ps, behind the two delay cells that the
hold repair puts on each such input, since its hold is timed from the port budget's early reference
at 659.5 ps against the register's late clock at 780.4 ps), and ``scan_out[18]`` (-21.4 ps, with the
test pins free as the probe leaves them).

The global route stage did not end in this session. Its first route left 17 overflows (18 in the
first build) on gcells of no capacity at the north end of the column channel, where the partitions'
row meets the band::

    overflow after 15 congestion iterations:  M4 10, M5 4, M6 2, M7 1 (top_rebuild_7: none)
    gcells:  x 217.7-218.3 (u_pe0's north-east corner), 228.0-228.6 (the channel, beside the M7
             stripe at 228.6-230.6), 230.9-233.7 (u_pe2's north-west corner, y 186.4-199.5)
    nets:    cfg_rdata[64..76] and the nets of u_crypto/g_sender[1] (the beat bus to u_pe3),
             buffered placement nets among them

The partition's abstract blocks M1 to M6 from 1.08 um inside its west edge up to its north edge, so
those gcells keep no horizontal capacity. With the overflow left, every buffer that the stage's
electrical repair puts in reroutes its nets and counts the overflow over the whole grid again
(stack samples: ``updateDirtyRoutes`` and ``FastRouteCore::getOverflow3D`` under
``RepairDesign::repairNetWire``). The stage ran three times (times in UTC):

.. list-table::
   :header-rows: 1

   * - start
     - tree
     - route
     - electrical repair
   * - 23:13, 12 threads
     - before the enable repair
     - 21 min 52 s, 18 overflows
     - not ended after 45 minutes; stopped
   * - 00:41, 12 threads
     - ``2526315``
     - 20 min 8 s, 17 overflows
     - not ended after 6 minutes; stopped for the trial below
   * - 01:16, 12 threads
     - ``2526315``
     - 20 min 42 s, 17 overflows
     - trial, not committed: the repairs' reroutes held to 2 congestion iterations
       (``grt::set_congestion_iterations``). A stack sample 20 minutes in showed the time in the
       overflow count (``getOverflow3D``), which the iterations do not change. The electrical repair
       ended after about 75 minutes (1,352 buffers on 801 nets; ``top_rebuild_7``: 208 on 49). The
       setup repair then started at -110.9 ps on 266 endpoints (``u_crypto/g_sender[1]``'s
       ``in_state``, the beat bus to ``u_pe3``) and ended at -57.1 ps with one endpoint left
       (``u_ring/head_tag[7]``, behind the ``vec_out_ready`` port); the hold repair (889 endpoints,
       the worst -85.6 ps on scan inputs with the test pins free) had not ended at 03:30 and was
       stopped. No database was written

A fourth start of the first route alone, from the trial tree (8 threads there, 4 here), wrote its
guides (16 overflows, on the same gcells and on four at ``u_pe0``'s east edge at y 186.4). Of the 79
nets with a guide in an overflowing gcell, 18 come down on M7 at x 231.4 to 232.0, over ``u_pe2``'s
west edge and just east of the M7 stripe kept free at 228.6 to 230.6, and then need M6 to M4 to turn
into the channel (for example ``net19836``: M7 from y 186.4 to 193.8, then M4 at x 230.9 to 232.0).
Over a partition M6 is obstructed across its whole outline and its abstract blocks M1 to M6 from
1.08 um inside its edge, so those turns have no capacity. The rest sit at y 198.9 to 199.5, the row
of gcells along the partitions' north edge, where the partitions' north-edge pins
(``cfg_rdata[64..95]``, ``in_state``) and the channel's vertical wires meet. The column channel
carries nets between the band and the two southern partitions (among them the beat bus to ``u_pe3``,
``u_crypto/g_sender[1]``); where its vertical tracks between 219.0 and 228.6 are full, the router
spills onto M7 over ``u_pe2``.

The same first route from ``top_rebuild_8``'s tree (RTL ``0549588``, the same partition views, 4
threads) ends with no overflow::

    first route only           overflow   wirelength     demand      guide length
    top_rebuild_8's tree       0          1,284,501 um   1,965,319   1,584,095 um
    this run's trial tree      16         1,339,386 um   2,055,092   1,667,312 um

The 5% of added guide length is spread over the design, not on one net group: the placement nets
(+46,400 um), the store's read and write data (``read_context`` +6,600, ``write_context`` +4,300,
``macro_context`` +4,200), the crypto senders' nets (+5,900), the leaf clock nets (+5,100),
``direct_vector`` (+4,900) and the configuration path (``u_cfg/u_cfg_access`` +4,100, ``cfg_rdata``
+2,000), against less in ``u_merge`` (-19,000) and ``u_cfg/u_cfg_access``'s placement nets (-9,700).
This reads as a different global placement of the changed netlist rather than a new group of nets;
where the partitions, the channel and the band meet, the added wire is enough to overflow. The
placements themselves were not compared.

The next step is therefore the placement near the channel's north mouth and the store's logic against
its macros (the same route's guides, compared as above), before any repair runs.

Not reached
-----------

The detailed route, the ECO, the two routing rounds, the top's B0, flat timing and sign-off did not
run on this RTL; the top's figures in ``signoff/pending`` and the README still come from
``top_rebuild_7``.
