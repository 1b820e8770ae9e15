Top global route, rebuilt on a new machine
==========================================

Global route of the top from the tree of ``top_cts_4`` (RTL ``fafa3c8``), flow of ``163fc6f``
(the global route's second hold read), 8 threads, ``make build/mpp_top/grouted.odb``. It ran with
the functional SDC from before the false path to ``scan_out[15:0]`` (``top_cts_4``), so its setup
repair still counted ``scan_out[11]``. 2 h 31 min in all.

The stage's own lines
---------------------

::

    (route fixes) cells moved from the strip to the column channel's foot
    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total         11573043       2070197           17.89%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:18:02
    [INFO RSZ-0034] Found 959 slew violations.
    [INFO RSZ-0036] Found 17 capacitance violations.
    [INFO RSZ-0038] Inserted 1399 buffers in 837 nets.
    [INFO RSZ-0099] Repairing 435 out of 435 (100.00%) violating endpoints...
          0* | ... | -254.176 |   -22215.7 |   -17623.9 |    435 | u_merge/g_hold\[1\].saved_bits\[30\]$_DFF_P_/D
       final | ... |  -79.157 |   -18856.9 |     -133.7 |      5 | scan_out[11]
    [INFO RSZ-0046] Found 1620 endpoints with hold violations.
           0 | ... | -89.275 | -7524.567 | u_cfg/u_cfg_access/cfg_wdata[21]$_DFFE_PP_/SE
       final | ... | -12.967 |  -511.957 | u_crypto/beat_keep[45]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold after the route, round 1: -13.0 ps (test pins free)
    hold after the route, round 2: -13.0 ps (test pins free)
    worst slack max -79.2
    tns max -1071.3
    worst slack min -13.0
    Design area 90260 um^2 59% utilization.

The second hold read (``163fc6f``) found -13.0 ps after the incremental route, and its two more
rounds of repair and route inserted 9 and 1 hold buffers without moving it: the worst endpoints are
the crypto return's ``tkeep`` ports into ``u_crypto/beat_keep`` at the fast corner, the class that
``top_cts_3`` describes, whose hold and setup windows do not both fit with the repair's cells.

Read again with the new SDC
---------------------------

A probe session on the database (``read_guides``, global-route parasitics, test pins at 0, the SDC
with the ``scan_out`` false path) read::

    worst slack max -36.3 ps, tns -260.1 ps, 9 endpoints below zero (slow)
        u_crypto/beat_data[257] -36.3, beat_keep[41] -31.9, beat_keep[55] -29.4, ...
    worst slack min -51.3 ps, 345 endpoints below zero
        u_store/g_word[3].u_rf/u_macro/wen_in -51.3 (fast), wdata_in[19] -40.9, ...
        u_store/writeback_copy[309] -36.8, u_merge/g_hold[0].saved_bits[4]/SI -34.6

Setup, once ``scan_out[11]`` is false, is down to the nine crypto-return port paths (-36.3 ps), as
in ``top_groute_4``. Hold reads worse in the probe than at the end of the stage (-51.3 against
-13.0 ps), on the context store's register-file write pins and the write-back copy: the probe
estimates the wires from the guides written by the stage, where the stage used its own routing
grid, and the register files' clock pins hang on short branches off the leaves whose estimate
differs most. Which of the two is nearer the routed layout's extraction is not known until the
detailed route.

Detailed route, started
-----------------------

``make build/mpp_top/routed.odb`` (8 threads, with the stages before it held as they were) was
started on this database while the partition's sign-off runs used the other cores. Its pin access
took 4 min, its first pass 30 min and its second 25 min, and it was in its third pass when this
pass ended::

    [INFO DRT-0199]   Number of violations = 29147.        (after pass 0)
    [INFO DRT-0199]   Number of violations = 4730.         (after pass 1)

against 12,850 and 2,348 after the partition's first two passes. The route and everything after it are for the next
pass, from this global route.
