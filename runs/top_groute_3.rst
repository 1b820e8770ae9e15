Top global route, third build (RTL of ``928e96d``)
==================================================

Global route of the top from the clock tree of ``top_cts_2`` (RTL ``928e96d``, before the change to
the clock-gate enables), flow of commit ``8e94655``, 8 threads, ``make build/mpp_top/grouted.odb``
with the stages before it left as they were. This pass was run to take that RTL to detailed routing
however far it was from timing, so that the routing's own problems show before the rebuild on the
new RTL (``top_cts_3``) gets there.

Change against ``top_groute_2``: the setup repair at global route works on 10% of the failing
endpoints (``GR_REPAIR_TNS=10`` in the top's rule), since in ``top_groute_2`` the whole share took
two hours for -280.5 to -196.0 ps, against a design whose enables needed an RTL change.

The stage's own lines
---------------------

::

    Total         11572975       2028575           17.53%             2 /  0 /  2     (first route: 2 overflow, M4 and M6)
    [INFO GRT-0303] Global routing runtime = 00:20:50
    [INFO RSZ-0034] Found 842 slew violations.
    [INFO RSZ-0038] Inserted 1149 buffers in 715 nets.
    [INFO RSZ-0099] Repairing 210 out of 2104 (10.00%) violating endpoints...
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -236.677 |   -32872.7 |  -145178.9 |   2104 | u_pe3/in_data[185]
        final |       4 |     410 |       35 |      9 |    32 |    +0.0% | -187.175 |   -28922.1 |  -116243.2 |   1917 | u_store/u_writeback_gate/u_icg_split16/ENA
    [INFO RSZ-0046] Found 1560 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -163.590 | -11391.765 | u_cfg/u_cfg_access/addr[10]$_DFFE_PP_/SI
        final |       7 |       6 |            0 |    +0.1% |  -7.202 | -12.753 | u_cfg/u_cfg_access/addr[10]$_DFFE_PP_/SI
    [WARNING GRT-0115] Global routing finished with congestion.      (the incremental route after hold repair)
    worst slack max -222.5
    tns max -116555.2
    worst slack min -8.4
    Design area 90183 um^2 59% utilization.

Times: the route and its congestion iterations 21 min, ``repair_design`` about 40 min, setup repair
about 30 min, hold repair 55 min (single-threaded; 1,560 endpoints short at the start, mended by 13
changes, so almost all of the time went into the retiming), the incremental route and reports 5 min.

Reading
-------

* The misses are those of ``top_cts_2``, worse with global-route parasitics: the worst setup
  endpoint is again the write-back copy's gate. This RTL is not taken further than detailed
  routing.
* The top routes globally with 2 overflow on its first route (against 0 in ``top_groute_2``, whose
  route came after a different repair) and a usage of 17.5%; the band cut and the partitions'
  channels are not the limit.
* Hold repair at global route is the stage's longest step at the top. The stage's hold margin is
  10 ps; the hold miss left (-7.2 ps, one scan path into ``u_cfg``) is for the ECO.

Detailed routing of this database is recorded in ``top_route_1``.
