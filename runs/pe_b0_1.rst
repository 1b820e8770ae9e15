Partition B0 by timing ECO
==========================

B0 takes the signed-off A0 partition of ``pe_signoff_5`` to 1.000 ns by the ECO stage's setup swaps
on a copy of its final database (``make b0-parse_engine``, 6 threads), and signs it off with
``signoff/parse_engine_b0.toml``: the functional mode at 1.000 ns, the same limits, a ``[frozen]``
table against the A0 copy (ports, logic, placement, clock tree, pins, outline, and the wires of M1
to M6), and a goal that holds the ECO to 5% of the instances.

ECO
---

::

    before       slow     setup    -12.7 ps  tns     -39.3 ps  hold     17.8 ps
    before       fast     setup    270.0 ps  tns       0.0 ps  hold      3.5 ps
    SLVT share before the setup swaps: 18.4%
    setup round 1: 5 endpoints short at the slow corner
    setup round 1: 6 swaps
    setup round 2: 1 endpoints short at the slow corner
    setup round 2: 2 swaps
    setup round 3: 1 endpoints short at the slow corner
    setup round 3: 2 swaps
    setup round 4: 0 endpoints short at the slow corner
    setup swaps: 10; SLVT share after them: 18.4%
    after        slow     setup      0.7 ps  tns       0.0 ps  hold     17.8 ps
    after        fast     setup    270.0 ps  tns       0.0 ps  hold      3.5 ps

Ten cells changed flavour (five R to L, five L to SL), on paths of ``u_window`` and ``u_loop``
and their repair buffers. The first version of the stage stopped after two rounds with one endpoint
5.8 ps short; it now runs up to four (``54df3a6``). ``make vt-share-parse_engine
VT_STAGE=b0/final``: SLVT 18.4%, PASS.

Sign-off
--------

First run::

    PASS  frozen       18 of 18 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        1 of 1 items passed
    FAIL  power        2 of 3 items passed
            fail period/pkt_clk: the workload test=workload,seed=1 runs pkt_clk at 1.042 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed
    SIGNOFF FAIL parse_engine_b0 (not signed off): 27 passed; failed: power, ir; not applicable: antenna, rebuilt, levels, faults, record
    figures: period_ns=1 setup_slack_ns=0.000707 hold_slack_ns=0.003529 eco_touched_pct=0.029044

Setup met 1.000 ns by 0.7 ps at the slow corner and hold stood at +3.5 ps; the ECO touched 0.03%
of the instances. Power failed because the workload ran the bench at A0's period. Fix: the
configuration passes the bench ``+period_ns=1.0`` in ``power.workload``.

Second run, with that workload::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS parse_engine_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (``pe_signoff_5``)
     - B0
   * - period
     - 1.0416 ns
     - 1.000 ns
   * - setup slack, functional, slow
     - +28.9 ps
     - +0.7 ps
   * - hold slack, fast
     - +3.5 ps
     - +3.5 ps
   * - cells resized / added / moved / removed, nets rerouted
     - 
     - 10 / 0 / 0 / 0, 0
   * - instances touched
     - 
     - 0.03% (limit 5%)
   * - SLVT share
     - 18.4%
     - 18.4% (limit 32%)
   * - power at the signed-off period
     - 31.2 mW
     - 31.9 mW
   * - static IR drop
     - 0.62%
     - 0.65%

The run was made with ``--record``, so ``runs/signoff.csv`` holds B0's figures under
``parse_engine_b0``. Left out: B0 views for the top and the top's own B0 ECO, since the top is not
yet routed.
