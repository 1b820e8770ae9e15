Top rebuilt on the mended RTL: setup lost at the clock tree, stopped at the global route
======================================================================================

The RTL of ``0549588`` mends four faults found at the ports (commits held until the engine's passes
end, extraction only in an attempt that is not made again, a partition's ``enable`` held while its
header buffer holds a packet, and ingress counting a held first beat as a context in use). The
machine was new, so ``make`` rebuilt the partition (``pe_signoff_9``) and then the top from
synthesis, at 12 threads, with the flow of ``9e597d6`` and later (the second routing round, the
clock clone and the port-skew setup floor, none of which runs before the detailed route).

First start, on the partition's first views
-------------------------------------------

The top started at 17:50 on the views of the partition as first built (its A0 ECO without setup
swaps). The synthesized top counts 54,482 cells with buffers (14,184 flops). The tree builder split
the 34 clock gates into 2,074 copies (1,524 ICGx5, 550 ICGx3) on 163 leaf nets, and the partition
balance put 3 buffers at the register tree's root::

    top registers at the slow corner before the balance: min 506.0 mean 593.3 max 649.9 ps over 14082 registers
    top registers at the slow corner after the balance:  min 623.4 mean 710.6 max 767.2 ps; gated: mean 722.0 over 11502; free: mean 659.9 over 2580
    repair after the tree, 1.000 ns:                     -977.5 ps before, -200.4 ps after (132 endpoints left)
    after the tree's setup and hold repair:              worst slack max -197.0 ps, tns -9,392.2 ps; hold +3.6 ps
    global route, repair_timing -setup at its start:     -155.7 ps, 204 endpoints (-5.7 ps, 61 in top_rebuild_7)

A probe of the tree's database (slow corner, placement parasitics) read the worst paths from
``u_crypto/check_tag`` through the tag check, the resume decision and the store's forwarding into
``u_ring/release_tag`` (-197.0 ps) and ``u_store/g_forward[*].select`` (-112.4 ps). The logic is
965 ps at the slow corner, and the two ends sit 203 ps apart on the tree::

    launch   u_crypto/check_tag[0]   791.4 ps: leaf clkbuf_leaf_135 (BUFx8_R, 21 sinks, 47.6 fF, 95.9 ps)
                                               and the clock-gate copy u_beat_gate/u_icg_split97 (61.5 ps)
    capture  u_ring/release_tag[6]   587.9 ps: leaf clkbuf_leaf_42 (BUFx8_R, 20 sinks, 11.5 fF, 44.5 ps), no gate

The same paths led the misses after the tree in ``top_cts_2`` and ``top_cts_3`` (-82.3 ps into
``u_ring/state``), and the figure after the tree has ranged from -150.3 ps (``top_rebuild_2``) to
-10.9 ps (``top_rebuild_3``) between builds. With a gated launch and a free capture, the 62 ps
between the gated and the free registers' mean arrival falls on this path.

The partition's views then changed (the setup swaps in its A0 ECO and the port-skew step in its
routing round, ``pe_signoff_9``), so this start was stopped in its global route at 19:40, and the top
started again from the partition's views on.

Second start, on the partition's signed-off views
-------------------------------------------------

From 20:00, ``make THREADS=12 build/mpp_top/cts.odb build/mpp_top/grouted.odb`` on the views of
``pe_signoff_9``::

    top registers at the slow corner after the balance:  min 624.5 mean 711.4 max 767.1 ps; gated: mean 722.4, free: mean 662.2
    repair after the tree, 1.000 ns:                     -983.6 ps before, -186.7 ps after (195 endpoints left)
    after the tree's setup and hold repair:              worst slack max -182.4 ps, tns -11,514.7 ps; hold +8.3 ps

The same paths lead, so the partition's views were not the cause. The global route was still in its
first route when the session's work was committed, and its figure is not recorded here.

What it means
-------------

The top cannot be routed to sign-off from this tree: the global route's repair of ``top_rebuild_7``
started at -5.7 ps, and here at -155.7 ps. The paths from the registered return tag to the ring's
release pointer and the store's forwarding selects carry close to a whole period of logic at SS, so
their slack follows the few tens of picoseconds by which the tree happens to place their two ends.
Neither the routing round's changes nor the B0 stage were reached, so they remain unexercised. The
next step is on the tree's database, before any route: the tag check's consumers one register later,
or the capture leaves of ``u_ring`` and the store's forwarding clocked later, each read at the slow
corner with the placement parasitics as in the probe above.
