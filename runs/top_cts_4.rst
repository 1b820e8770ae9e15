Top clock tree, rebuilt on a new machine
========================================

The machine of ``top_cts_3`` and ``top_groute_4`` was replaced, and with it every database. The
whole flow was run again from the checkout: the partition from synthesis through its tree and its
abstract (7 threads), and the top from synthesis through its tree (8 threads), ``make
build/mpp_top/cts.odb``, on the RTL of ``fafa3c8`` and the flow of ``d252703`` (the same synthesis,
placement and tree scripts as ``top_cts_3``). Stages: partition synthesis to placement 9 min, its
tree 10 min; top synthesis 3 min, placement 23 min, tree 11 min.

The partition's own tree came out different from the one ``top_cts_3`` was built on: 78 hold
buffers after the tree, and its registers clocked at a mean of 435.2 ps after its pin at the slow
corner (``build/parse_engine/reports/cts_timing_1000.rpt``). The top's tree balances against that
mean, so its register tree got one more root buffer and its registers a later mean arrival.

The stage's own lines
---------------------

::

    clock gates: 34 split into 1124 (196 ICGx4_ASAP7_75t_R, 928 ICGx3_ASAP7_75t_R)
    clock gates at the leaves: 1124 copies on 124 leaf nets
    top registers at the slow corner before the balance: min 515.9 mean 600.1 max 673.8 ps over 14040 registers
    partition clock balance: 6 buffers at the register tree's root; branches: u_pe0 3 u_pe1 5 u_pe2 1 u_pe3 3
    top registers at the slow corner after the balance: min 723.8 mean 808.0 max 881.7 ps over 14040 registers; gated: mean 820.6 over 11502; free: mean 750.7 over 2538
    worst slack max -794.5                      (before repair)
    worst slack min -194.8
        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -794.531 |   -48356.7 |  -115651.8 |    572 | u_egress/u_queue/u_out_gate/u_icg_split3/ENA
     final |       4 |     118 |       29 |      5 |    10 |    +0.0% | -111.018 |   -18735.7 |     -684.4 |     17 | scan_out[11]
     final |     212 |    5950 |            0 |    +0.7% |  -4.650 | -129.435 | u_crypto/beat_keep[13]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 5950 hold buffers.
    worst slack max -113.0                      (after hold repair and legalization)
    tns max -4222.3
    worst slack min -8.9
    Design area 89732 um^2 58% utilization.

.. list-table::
   :header-rows: 1

   * - after the stage, 1.000 ns, slow corner
     - ``top_cts_3``
     - ``top_cts_4``
   * - setup WNS / TNS
     - -39.8 ps / -8.5 ns
     - -113.0 ps / -4.2 ns
   * - hold WNS
     - +3.8 ps
     - -8.9 ps
   * - setup repair alone
     - +1.2 ps
     - -111.0 ps (17 endpoints)
   * - register mean arrival
     - 776.7 ps
     - 808.0 ps
   * - hold buffers
     - 6,077
     - 5,950

What fails
----------

A probe session on the database (slow corner, placement parasitics, test pins at 0) read::

    scan_out[11] (output)                                   -109.4 ps
    u_egress/u_queue/g_entry[1].u_entry_gate copies (ENA)   -58.7 to -38.1 ps (8 copies)
    u_crypto/beat_data[*] (D)                               -47.3 ps and less

The worst is new: ``scan_out[11]`` is timed from the last scan flop of ``u_pe2``'s chain 3, 727.9
ps from the partition's clock pin inside its timing view, and then 300 ps of buffers across the
top to the port. In the netlist the partition's ``scan_out`` is that flop ANDed with
``test_mode``, which the functional mode holds at 0, but a timing view carries no constant. Of the
sixteen partition ``scan_out`` ports, eleven had less than 100 ps to spare.

Fix: the top's functional SDC makes the setup paths to ``scan_out[15:0]`` false, with the proof in
``scripts/scan_data_paths.py`` (``doc/verification.rst``, "Scan data paths in the functional
mode"). The proof passed on both placed netlists. This tree and the global route after it ran
with the SDC from before that exception; the ECO and sign-off read the new one. The other misses
are the classes of ``top_cts_3``: the output queue's entry gates behind ``vec_out_ready``, and the
crypto return's ports into their input register through two hold cells.
