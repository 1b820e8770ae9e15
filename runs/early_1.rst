First early sign-off runs
=========================

We ran ``signoff run --early`` on the top's synthesized netlist and on the partition after global
placement. Both first failed.

Top
---

The reader stopped on the partition instances::

    [ERROR STA-0171] /work/main/build/mpp_top/synth.v line 213145, syntax error

Yosys writes the black box with the parameter that it elaborated,
``parse_engine #(.EXTRACTORS(...)) u_pe0``, and OpenSTA reads no parameters. The synthesis rule now
drops them, since the hardened partition has its own.

The next run read the netlist and failed on the constraints::

    fail read/func: constraints/mpp_top/func.sdc:77: port 'scan_in\[([0-9]|1[0-8])\]' not found
    fail reasons: 2 of 20 exceptions have no reason ...: set_case_analysis at constraints/mpp_top/shift.sdc:10, ...

The ``-regexp`` pattern for chains 0 to 18 matched nothing, so these ports are now collected bit by
bit. The case analysis in both shift modes got its reason. The third run passed (SIGNOFF PARTIAL).

Partition
---------

On the globally placed partition the shift mode failed::

    fail output_delay/shift: cfg_rdata[0], ... : [0, 4] ns as written at SS (min at most 0, max at least 5)
    fail driver/shift: cfg_addr[0], ... : driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/shift: cfg_rdata[0], ... : no [[timing.port]] gives load_ff (the SDC has 10)

The shift outputs had the functional 40% budget. They now have 50%. The driver and load belong in the
sign-off configuration's shift port entry. With them added in a scratch copy of the configuration,
the run passed (SIGNOFF PARTIAL), so the partition's early run still fails until the configuration
has them.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
   * - ``mpp_top``
     - netlist not read, 2 SDC reads and 2 reasons failing
     - PARTIAL, 4 checks passed
   * - ``parse_engine``
     - 3 shift items failing
     - 2 failing, PARTIAL with the configuration's driver and load
