Top clock tree on the RTL with registered clock-gate enables
=============================================================

The top rebuilt from synthesis through its clock tree on the RTL of commit ``fafa3c8`` (flow of
``a3d78c9``, which has the same synthesis, placement and tree scripts as ``top_cts_2``), stages
``make build/mpp_top/cts.odb`` at 6 threads, in a checkout of its own with the partition's views
of ``top_cts_2``.

Reason for the RTL change
-------------------------

After ``top_cts_2``, read at the slow corner with placement parasitics and the test pins at 0, the
setup misses at 1.000 ns fell into these classes (a probe session on its database, grouped by the
start and end of each endpoint's worst path)::

    endpoints  worst     start                       end
       64    -115.8 ps   u_crypto/check_tag          u_store/u_writeback_gate copies (ENA)
       63    -101.1 ps   crypto_rsp_* ports          u_crypto/u_beat_gate copies (ENA)
       46     -83.3 ps   u_pe0 pins                  u_store save-buffer low gates (ENA)
      120     -82.7 ps   vec_out_ready               u_egress/u_queue entry gates (ENA)
      332     -82.3 ps   u_crypto/check_tag          u_ring/state
      442     -79.1 ps   vec_out_ready               u_egress/u_queue/out_data
       64     -75.6 ps   u_crypto/check_tag          u_masks/tag
       49     -72.6 ps   vec_out_ready               u_ring/state
       40     -59.0 ps   u_crypto/check_tag          u_crypto header-buffer low gates (ENA)
      298     -54.4 ps   crypto_rsp_* ports          u_crypto/beat_data

The tag check reads the 128 ring states through a 128-way multiplexer on the registered return tag
(about 280 ps of the slow corner's logic after 120 ps of the tag's fan-out), and its outcome then
decided the clock gates' enables and the 128 state registers' next value. A gate's enable must also
settle 76 ps ahead of its clock, which comes a gate delay before its registers' clock.

The change (``doc/top_pipeline.rst``, "Every wide bank"):

* A bank that may take any value while it is free now loads in every cycle in which it is free, so
  its gate's enable comes from registers: the input registers of ``pkt_in`` and the crypto return
  (while ``tready`` is high), a header buffer's low bytes and tag (while the buffer is free), the
  save-buffer halves, the output-queue entries, the copy of the write-back, and the mask buffer's
  tags.
* The output register's multiplexer chooses between queue and ``push_data`` by the queue's count,
  not through ``vec_out_ready``.
* The ring writes a tag check's mark (resuming or failed) and the freeing of the head's context one
  cycle later; the tag check and the release read see a mark in that cycle.

The ports see no difference. The bench passes all 16 items, coverage is 99.8% of lines and 99.0% of
branches, 29 of 30 and 18 of 20 mutants are caught (``doc/verification.rst``), the reset check and
the resume latency (3 cycles) pass.

The stage's own lines
---------------------

::

    clock gates: 34 split into 1124 (196 ICGx4_ASAP7_75t_R, 928 ICGx3_ASAP7_75t_R)
    clock gates at the leaves: 1124 copies on 118 leaf nets
    partition clock balance: 5 buffers at the register tree's root; branches: u_pe0 4 u_pe1 6 u_pe2 1 u_pe3 2
    top registers at the slow corner after the balance: min 696.7 mean 776.7 max 835.3 ps over 14040 registers; gated: mean 789.0 over 11502; free: mean 721.1 over 2538
    worst slack max -847.5                      (before repair)
    worst slack min -158.5
        final |       2 |     156 |       32 |      5 |    11 |    +0.0% |    1.166 |   -17886.7 |        0.0 |      0 | u_merge/u_writeback_gate/u_icg_split3/ENA
        final |     521 |       5 |            0 |    +0.7% |   5.447 |   0.000 | u_merge/g_hold[0].saved_bits[13]$_DFF_P_/D
    worst slack max -39.8                       (after hold repair and legalization)
    tns max -8502.6
    worst slack min 3.8
    Design area 89583 um^2 58% utilization.

.. list-table::
   :header-rows: 1

   * - after the stage, 1.000 ns, slow corner
     - ``top_cts_2`` (RTL ``928e96d``)
     - ``top_cts_3`` (RTL ``fafa3c8``)
   * - setup WNS / TNS
     - -123.4 ps / -64.7 ns
     - -39.8 ps / -8.5 ns
   * - hold WNS
     - -3.2 ps
     - +3.8 ps
   * - setup repair alone
     - -127.2 ps
     - +1.2 ps
   * - register arrival spread
     - 166 ps
     - 139 ps

Setup repair met 1.000 ns; hold repair then took the worst setup to -39.8 ps.

What fails
----------

Read again in a probe session (slow corner, placement parasitics, test pins at 0)::

    endpoints  worst    start                 end
      390    -39.9 ps   crypto_rsp_tdata      u_crypto/beat_data
        6    -24.5 ps   crypto_rsp_tkeep      u_crypto/beat_keep
        8    -22.2 ps   crypto_rsp_tuser      u_crypto/beat_tuser
        1    -20.5 ps   crypto_rsp_tlast      u_crypto/beat_last
        2    -17.5 ps   crypto_rsp_tid        u_crypto/check_tag
        2     -5.1 ps   u_ring/head_tag       u_merge/u_writeback_gate copies (ENA)
        1     -0.1 ps   u_store save buffer   u_ring/state

Every miss but three is a crypto-return port into its input register, and each such path carries
two hold cells (an ``HB4xp67`` and a ``BUFx2``, 260 ps at the slow corner). The port's budget
counts from the registers' mean clock arrival, taken at a reference register's clock pin, and the
input register, on a gated branch, is clocked 111 ps after that pin's early arrival at the slow
corner (61 ps at the fast corner, with the 5% derates on a 780 ps tree and no common-path credit
between the two pins). Without the hold cells the path misses hold by 108 ps (slow) and 56 ps
(fast); with both cells it meets hold by 158 and 67 ps, and setup misses by 40 ps. One ``HB4xp67``
alone would meet hold at both corners by 66 and 24 ps and leave setup about 50 ps to spare. The
repair's step of one cell is coarser than this window.

Next: the global route's repair and the ECO's swaps (a faster flavour of the hold cell, guarded by
hold at the fast corner) act on these paths; if they do not close them, the input register of the
crypto return wants a clock nearer the mean arrival, which is a change of its clocking.
