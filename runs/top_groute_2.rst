Top global route, second build
==============================

Global route of the top from the clock tree of ``top_cts_2``, flow of commit ``204b698``
(``make route-mpp_top``'s first stage, 8 threads), with the SDC of that commit.

The overflow
------------

The first global routes of the top (``top_groute_1`` and the first try of this one, on the trees of
``top_cts_1`` and ``top_cts_2``) both ended their fifteen congestion iterations with 161 and 162
overflow. The congestion report put 153 of them on one net::

    violation type: Vertical congestion
        srcs: net:net22263
        comment: capacity:0 usage:1 overflow:1

in a column at x = 290 um from y = 10 to 99 um, that is, straight across ``u_pe3`` on M3, where the
partition leaves no track. ``net22263`` joins two long-wire buffers of the placement's repair,
``wire22264`` in the row channel (367.4, 101.5 um) and ``wire22263`` in the strip below the bottom
row (318.1, 8.6 um), on a chain from the row channel to the south pins. The repair put the buffers
on the straight line between the chain's ends, which crosses ``u_pe3``, and legalizing left one in
the strip. From the strip the only way north is the column channel (M7 over the bottom row is
blocked), so the router took the overflow instead of a 190 um detour.

The stage now moves every cell of the strip outside the column channel's foot with a signal pin on a
net that reaches north of the bottom row to the channel's foot, at its own height, before the route
and after each repair (``flow/mpp_top/route_fixes.tcl``). Its lines::

    place10265 moved from x = 237.222 um to the column channel's foot
    wire22263 moved from x = 318.06 um to the column channel's foot
    ...
    south strip: 8 cells moved to the column channel's foot

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before the fix
     - after
   * - overflow after the congestion iterations
     - 162 (153 on M3, 9 on M6)
     - 0, after 10 of 15
   * - global route runtime
     - 22 min 32 s
     - 12 min 22 s
   * - wire length
     - 1,306,572 um
     - 1,286,488 um

Usage stays at 17% overall (M4 the fullest at 21.6%). ``repair_design`` then inserted 891 buffers in
599 nets and resized 169 cells for 710 slew and 11 capacitance violations; the incremental route
after it, now held to the same iteration limit, ended, and setup repair had begun within 45 minutes
of the route's end (in ``top_groute_1`` the incremental route had not ended after 80 minutes). Setup repair at global-route parasitics started at -280.5 ps on 2,018
endpoints, the worst at ``u_pe1/scan_in[3]``: the session read the SDC from before the scan
exception of ``1f434bc``.
It ended at -196.0 ps (``u_pe2/scan_in[0]``) with 1,843 endpoints short and a TNS of -71.2 ns,
after 986 resizes (590 of them threshold-voltage swaps) and 200 buffers. Hold repair then started on
1,075 endpoints, the worst at -79.1 ps (``u_cfg/u_cfg_access/addr[10]``, an ``SI`` pin). The stage
had not written its database when this pass ended.

