Partition views: the output load and the input slew limit
=========================================================

Where the hold gap on partition outputs came from
-------------------------------------------------

``top_rebuild_2`` left flat timing 40 ps worse on hold into the merge than sign-off on the views
(-48.1 against -8.4 ps), and the flat probe put the gap in the partition's clock-to-output arc:
509.5 ps in the slow early view for ``u_pe2``'s ``out_data[41]`` at its smallest load, against
about 433 ps from the partition's clock pin in flat timing. Probes of the routed A0 partition at
SS, in the views session's own set-up (the final database, its SPEF read back, the SDC under
the views' switch, one corner loaded), 2026-12-22:

- The path: ``u_io/out_data[41]$_DFF_P_`` QN at 441.0 ps (nominal, max), then the INVx1
  ``u_io/_1155_`` to the port, 527.8 ps. ``report_net`` of that net: wire 0.32 fF, pin
  capacitance 10.000 fF (the port, from the SDC's ``set_load 10 [all_outputs]``).
- The late view's table for the same arc: 531.66 ps at 0.72 fF, 604.55 ps at 11.52 fF; its
  transition table 24.4 ps at 0.72 fF, as for a small load. So the delays carry the 10 fF and
  the transitions do not.
- ``set_load 0``, ``set_load 5`` or ``set_load 1`` on the port after the SDC changed nothing:
  arrival 527.8 ps each time, and ``report_dcalc`` showed the driver's reduced network at
  C1 = 10.297 fF both before and after. The reduced parasitics keep the load with which the
  SDC's port budgets (``at_mean_arrival``) first timed the design; ``write_timing_model`` then
  writes every output table from the same reduced network. Setting the load to zero after the
  SDC, or removing the derates (``unset_timing_derate``), gave the same table, to the digit.
- The clock pin's input slew moves the table as expected (0 ps: 531.7; 300 ps: 594.6 at
  0.72 fF), so the clock side of the arc is sound.
- In flat timing (top_rebuild_2, SS, ``report_net u_pe2/out_data[41]``) the net carries
  1.51 fF of wire in all and the INVx1 takes 25.8 ps: the flat figure is the right one.

Fix (``constraints/parse_engine/func.sdc``): under ``SDC_VIEW`` (formerly ``SDC_NO_DRIVER``),
the views' SDC sets neither the input driver nor the output load, and ``flow/scripts/views.tcl``
stops if any output carries a load from the SDC. Without the switch, a fast-corner session
stopped as it should::

    Error: views.tcl, 66 output cfg_rdata[0] carries a min load of 9.9999998245167e-15 from the
    SDC, which the view would count into its arcs

New slow view against the old one (a copy that the same set-up wrote before the fix),
first entry (0.72 fF) of each of 706 clock-to-output tables: the old ones were 9.1 to 92.3 ps
longer, 67.1 ps at the median; ``out_data[41]`` rise 531.7 to 462.1 ps, the largest
``out_data[81]`` rise 616.6 to 524.3 ps. The early views' largest shift is now 23.9 ps
(``scan_out[1]``, fall, SS).

Every build of the top before this one was implemented, repaired and signed off on outputs
some 70 ps late: pessimistic for setup into the top, optimistic for hold. Sign-off of the top
reads these views, so its hold figures on partition outputs were optimistic by as much.

Input slew limit
----------------

``write_timing_model`` gives each input a scalar setup and hold constraint and no
``max_transition``, so the top's repair and sign-off saw no limit at partition inputs: flat
timing of ``top_rebuild_2`` found a 1,127 ps slew at ``u_pe3``'s ``in_data[196]`` behind an
INVx4 (setup -187.2 ps at SS), which neither saw. ``views.tcl`` now writes the cell libraries'
``default_max_transition`` (320 ps at each corner) on each input pin of the view (365 pins; a
bus's bits each, not the supply pins), and stops if the count differs from the design's inputs.

The partition's own stages do not read the switch, so its database, GDS and sign-off
(``pe_signoff_7``, ``pe_b0_3``) stand; the views of A0 and B0 were written again
(``make THREADS=12 build/parse_engine/views_early.done build/parse_engine/b0/views_early.done``,
about 5 min), and the top is rebuilt from synthesis on them (``top_rebuild_3``).
