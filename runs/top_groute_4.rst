Top global route on the RTL with registered clock-gate enables
==============================================================

Global route of the top from the clock tree of ``top_cts_3`` (RTL ``fafa3c8``), flow of ``a3d78c9``
(setup repair on every failing endpoint again, ``GR_REPAIR_TNS`` at its default of 100), 6 threads,
``make build/mpp_top/grouted.odb``.

The machine that ran it was replaced before its log and database were copied out, so this record
keeps the figures as they were read from the stage's log while it ran; the tool's own lines are
those of the rebuild on the same RTL and flow (``top_groute_5``).

Figures
-------

* First route: 0 overflow, after the route fixes moved 7 cells out of the strip below the bottom
  row; the route and its congestion iterations took 22.6 min.
* ``repair_design``: 775 buffers inserted and 165 cells resized, for 590 slew and 16 capacitance
  misses.
* Setup repair (test pins at 0): from -77.7 ps on 651 endpoints to -16.2 ps on 12, which were
  copies in ``u_egress/u_queue`` and its output gate.
* Hold repair (test pins free): 1,654 endpoints, from -44.7 ps to -0.9 ps, with 1 buffer and
  1 resize.
* After the incremental route and global-route parasitics, at 1.000 ns with the test pins at 0:
  worst setup -36.8 ps, TNS -1.98 ns, worst hold -29.5 ps; design area 89,920 um2 (59%).

Reading
-------

* Against ``top_groute_3`` (old RTL, -222.5 ps), the enable change leaves the top 37 ps short at
  global route, the rest on the output queue's copies behind ``vec_out_ready`` and the crypto
  return's port registers (``top_cts_3``).
* The hold miss appeared after the incremental route that follows hold repair (-0.9 ps at the end
  of repair). A probe of its endpoints did not finish before the machine was replaced; the rebuild
  reads them (``top_groute_5``).
