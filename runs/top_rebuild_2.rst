Top rebuilt from synthesis on a new machine
===========================================

The machine's build cache, which held ``top_rebuild_1``'s databases, was lost between sessions.
``make THREADS=10 final-mpp_top gds-mpp_top views-mpp_top`` rebuilt the top from synthesis on the
partition of ``pe_signoff_7``, under flow ``9730faa`` for the stages up to the detailed route and
with the ECO and routing round of the flow named below at the time each stage ran. The record grows
with the run.

Synthesis to global route
-------------------------

Synthesis, scan, floorplan, grid, placement and clock tree took 42 minutes (14:40 to 15:22) and the
global route 84 (to 16:46). Every figure equals ``top_rebuild_1``'s, on 10 threads here against 7
there::

    placed, 1.000 ns, ideal clocks:                          worst slack max 0.1 ps   min 6.6 ps
    top registers at the slow corner after the balance:      min 650.2 mean 732.4 max 806.6 ps
    after the tree's setup and hold repair, 1.000 ns:        setup -150.3 ps, hold -0.9 ps
    global route, 1.000 ns, global-route parasitics:         setup -67.5 ps, hold -18.5 ps
    Total         11559994       1993640           17.25%             0 /  0 /  0     (overflow)
    Design area 90345 um^2 59% utilization.
