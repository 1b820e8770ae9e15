Top detailed route, ECO and first sign-off
==========================================

The top of ``top_groute_5`` (RTL ``fafa3c8``, the partition of ``pe_signoff_5``) taken through its
detailed route, the timing ECO, the hold routing round, fill, GDS and the sign-off command, 8
threads, ``make build/mpp_top/routed.odb`` and the stages after it, with the stages before the
route held as they were (``make -o``). The flow's commits are named at each stage.

Detailed route (flow ``a6a7de5``)
---------------------------------

::

    [INFO DRT-0199]   Number of violations = 29147.     (pass 0)
    [INFO DRT-0199]   Number of violations = 4730.      (pass 1)
    [INFO DRT-0199]   Number of violations = 3293.      (pass 2)
    [INFO DRT-0199]   Number of violations = 80.        (pass 3)
    ... 60 passes on stubborn tiles between 13 and 1 ...
    [INFO DRT-0199]   Number of violations = 1.
    Total wire length = 1195620 um.
    Total number of vias = 859368.
    [INFO DRT-0267] cpu time = 10:26:23, elapsed time = 01:32:35, memory = 23783.00 (MB), peak = 28917.62 (MB)

    violation type: Short
        srcs: net:in_data\[801\] inst:u_pe2
        bbox = (231.7680, 137.6640) - (231.8510, 137.6960) on Layer M6

The route took 1 h 33 min, of which about 15 min went on the last two markers. The one that is
left is a wire end of the top net ``in_data[801]`` (from the crypto sender to ``u_pe3``) that
reaches 83 nm into ``u_pe2``'s M6 obstruction at its west edge. The hold routing round now routes
again every net that the route's last report names (``7644ced``).

Timing of the routed top
------------------------

A probe session (``build/mpp_top/probe``, the routed layout's own extraction, the routed
partition's views, test pins free for hold) read at 1.000 ns::

    before       slow     setup    -85.6 ps  tns   -1932.6 ps  hold   -161.9 ps  hold tns  -64614.8 ps
    before       typical  setup     75.8 ps  tns       0.0 ps  hold   -121.2 ps  hold tns  -51680.5 ps
    before       fast     setup    120.9 ps  tns       0.0 ps  hold   -102.2 ps  hold tns  -58004.0 ps
    == slow hold: 1644 endpoints below 0
        466  -> u_store/g_save[N].u_buffer/g_entry[N].low_bits[N]/D
        431  -> u_store/g_save[N].u_buffer/g_entry[N].high_bits[N]/D
        368  -> u_merge/g_hold[N].data_bits[N]/D
        237  -> u_merge/late_data[N]/D
    == fast hold: 2282 endpoints below 0

The worst path (slow corner, hold)::

    322.91 ^ u_pe3/pkt_clk (parse_engine)          clkbuf_partitions, 3 clkdly, 2 clkbuf
    653.92 v u_pe3/out_data[157] (parse_engine)
    722.63 v u_merge/late_data[157]/D
    ...
    248.60 ^ clkdly_root_6/Y                         root delay chain, 6 x BUFx4 R
    807.05 ^ clkbuf_leaf_68_pkt_clk/Y
    878.46 ^ u_merge/late_data[157]/CLK              through u_merge/u_late_gate/u_icg_split13
    -161.93   slack (VIOLATED)

and the worst setup path runs the other way, from ``u_cfg/u_cfg_regs/engine_enable[3]`` into
``u_pe3/enable`` (-85.6 ps). Diagnosis: the top's tree was balanced at its clock tree stage
(``top_cts_4``) to put each partition's clock pin at 372.8 ps and the top's registers at a mean
of 808.0 ps, with the partition's insertion taken as 435.2 ps from its abstract after its tree.
Extracted from the routed layout, ``u_pe3``'s clock pin arrives at 322.9 ps (60 ps early) and the
routed partition's registers sit 413.7 ps inside it (``pe_signoff_4``), so the partitions launch
some 80 ps before the top's registers expect, and the late end of the top's spread (up to 882 ps
at the tree stage) adds the rest. Every class in the list is a top register fed by a partition's
output (the context save buffers, the merge), and the setup misses are the mirror image on the
partitions' inputs. The global route's reading (-13.0 ps in the stage, -51.3 ps from the guides,
``top_groute_5``) did not show it.

Fix: move the top's whole register tree earlier on the routed database, without new cells. The
ECO gained a clock root step (``2557446``): the cells of the root's delay chain one at a time,
then each trunk level of the register tree (``clkbuf_0`` to ``clkbuf_4``, and the leaves) as one
group, one flavour faster and in a second pass one more, each step kept only where the total
negative hold slack at the hold corners rose and neither the worst hold nor the slow corner's
worst and total negative setup slack fell. The port budgets follow, since the SDC takes them from
a register's clock pin.

ECO (flow ``2557446``)
----------------------

::

    clock root: pass 1, clkdly_root_1 (1 cells) BUFx4 R to L: hold tns -104148.3 to -78561.7 ps, worst hold -162.1 to -148.4 ps, setup -85.7 to -84.1 ps
    ...
    clock root: pass 1, clkbuf_0_pkt_clk (1 cells) BUFx12 R to L: worst hold -108.5 to -91.9 ps
    clock root: pass 1, clkbuf_1_1_1_pkt_clk (4 cells) R to L: worst hold -91.9 to -70.5 ps
    clock root: pass 1, clkbuf_4_11__f_pkt_clk (16 cells) R to L: worst hold -59.3 to -55.0 ps, setup -70.8 to -65.6 ps
    clock root: refused, pass 1, clkbuf_leaf_21_pkt_clk (188 cells) R to L: setup -65.6 to -66.2 ps
    clock root: pass 2, clkbuf_3_4_0_pkt_clk (16 cells) L to SL: worst hold -49.1 to -45.6 ps, setup -62.3 to -61.3 ps
    clock root swaps: 72
    setup: worst slack -61.3 ps at the slow corner, beyond the ECO's window of -50 ps; no setup swaps
    hold round 1: 487 endpoints under 8 ps at the hold corners (slow fast)
    hold swaps: 186
    clock swaps for hold: 40
    after        slow     setup    -61.3 ps  tns    -918.8 ps  hold      2.8 ps  hold tns       0.0 ps
    after        typical  setup     90.0 ps  tns       0.0 ps  hold      1.8 ps  hold tns       0.0 ps
    after        fast     setup    129.5 ps  tns       0.0 ps  hold    -31.8 ps  hold tns    -436.7 ps
    worst clock pin slew at the typical corner: 95.4 ps

The clock root step took hold at the slow corner from -161.9 to -45.6 ps and setup from -85.6 to
-61.3 ps; the flavour swaps on the data paths and at the clocks took slow-corner hold to +2.8 ps.
The setup step did not run: its window was then on the worst slack (-50 ps), meant for a top with
a thousand endpoints short, where this one had a few dozen. The window now counts endpoints
(``2a205b8``); this database was not run again with it, so its setup misses stand. The clock
slew at the typical corner (95.4 ps on clock-gate copies) is over sign-off's 60 ps after 56
drivers went one flavour faster.

Hold routing round (flow ``2514e7c``)
-------------------------------------

::

    hold endpoints under 0 ps at the hold corners (slow fast): 101
    endpoints left without delay cells: 0
    clock drivers one size up: 33
    ECO delay cells: 144, in build/mpp_top/eco_route_changes.tcl     (111 delay cells and 33 resizes)
    (apply) nets named in the route's violations: 1 {in_data\[801\]}
    (apply) cells beside the new ones: 152
    (apply) nets routed again: 609

The round puts delay cells in front of the 101 endpoints still short (chains of up to four, as the
miss needs) and, new in ``2514e7c``, takes each clock driver still over 56 ps at the typical corner
one drive size up (``ICGx3`` to ``ICGx4``, ``BUFx8`` to ``BUFx10``), which its detailed route then
reconnects.

Its detailed route stopped three times, 4 min into its first pass, on one pin::

    [ERROR DRT-1231] Pin u_store/g_save\[1\].u_buffer/g_entry\[1\].low_bits\[7\]$_DFF_P_/SE does not have access point

first with the new cells legalized against their neighbours, then with one free site each side of
them and that pin's net routed again (``70dbeaa``), then with two free sites. The third attempt's
log places no new or resized cell within 3 um of that register, and its row has six free sites
beside it, so the cause is not a new neighbour; it is not found yet. A fourth attempt, rerouting
every signal net of the cells around the pin (``a7f1894``), was stopped to free the machine for the
sign-off run below.

Final database without the routing round
----------------------------------------

So that every check could be run once, the ECO's database was filled and written as the final one
(``FINISH_FROM=eco``, flow ``039c7b7``), its GDS merged with the partition's, and its views and
parasitics written one corner a session. It carries the route's one marker, the ECO's hold misses
at the fast corner and its clock slews.

The same pass ran the partition's stages from its ECO onward again after flow edits (no delay cell,
no violation net): its final database came out byte-identical (the same SHA-256), and its GDS,
rewritten with a new date, was signed off again (``pe_signoff_6``: SIGNOFF PASS, 28 checks).

Own checks on the final databases
---------------------------------

::

    check_floorplan mpp_top (final): 0 failed      (M7: 0 signal and clock nets on reserved tracks)
    VT SHARE PASS: mpp_top: SLVT 20.6% of cells, at most 32.0%
    PASS every scan_in port named reaches only SI pins, whose SE pins follow scan_en, and every
         scan_out port named comes from a partition's scan_out, which test_mode gates
    SCAN SHIFT PASS: mpp_top, 20 chains, 35442 flops shifted, 389 s

Flat timing across the hierarchy (``make flat-timing``, at 1.0416 ns, the top's and the
partition's final netlists and extracted parasitics)::

    FLAT TIMING FAIL: slow func: setup -143.2 ps (TNS -8458.6), hold -93.7 ps (TNS -5080.0), 2 failures
    FLAT TIMING FAIL: slow shift: setup -1601.8 ps (TNS -20611.1), hold -93.7 ps (TNS -5080.0), 2 failures
    FLAT TIMING FAIL: fast func: setup +132.8 ps (TNS 0.0), hold -47.4 ps (TNS -2719.1), 1 failures
    FLAT TIMING FAIL: fast shift: setup -1223.6 ps (TNS -15855.3), hold -47.4 ps (TNS -2719.1), 2 failures

    partition direction     setup_ps      hold_ps        (slow, func)
    u_pe0    input            117.6        -93.7
    u_pe0    output           106.3        220.1
    u_pe2    input            219.2        -86.7
    u_pe2    output          -143.2        203.9
    u_pe3    input            -23.6        -16.5
    u_pe3    output          -106.2        171.6

The worst hold is inside the partitions, at their input registers (``u_pe0/u_io/beat_data[40]``),
and the worst setup on partition outputs into the merge (``u_merge/g_hold[0].saved_bits[3]``): the
mirror of the clock root step, which moved the top's registers earlier. The partitions' views gave
the ECO neither miss. In shift mode, ``scan_out`` misses its 5 ns budget by up to 1.6 ns through the
partitions' chains; not yet diagnosed.

Sign-off
--------

``signoff run signoff/mpp_top.toml -j 8`` on that database, at 1.0416 ns (flow ``039c7b7``,
configuration before ``e459ee1``)::

    FAIL  size         fail cells: 49100 cells (at most 48000), buffers and ties aside; 32000 planned
    FAIL  structure    fail unread_input: 13 unread inputs not listed under [[allow]]: ahb_haddr[0], ahb_haddr[1], ahb_hburst[0] ...
    PASS  equiv        6 of 6
    PASS  bench        16 of 16
    PASS  coverage     3 of 3
    PASS  gatesim      24 of 24
    PASS  mutants      2 of 2
    FAIL  rtl          fail registers: 2631 of 14135 registers' next states differ from the RTL
                       fail macros: 38 of 2782 macro inputs differ from the RTL
                       note: 25 registers of the RTL have no partner: u_store.high_select[6], release_tag[7], ...
    PASS  lvs          7 of 7
    FAIL  crossings    fail unlisted/func: 107 crossings with no [[crossing]] entry
    PASS  placement    4 of 4
    PASS  power        4 of 4
    FAIL  electrical   fail slew/func/SS: 127 pins over; worst place16334/A 0.606 ns (at most 0.32)
                       fail port_buffers: 57 ports meet logic with no buffer or pad between
    PASS  parasitics   3 of 3
    FAIL  slack        fail setup/func/SS: -0.030659 ns, pkt_in_tdata[483] to u_ingress/beat_data[483]/D; 4 of 31486 endpoints miss
                       fail output_setup/func/SS: -0.000168 ns, u_egress/u_queue/out_data[155] to vec_out_data[155]
                       fail hold/func/FF: -0.031766 ns, u_pe3/out_data[157] to u_merge/late_data[157]/D; 114 of 31498 endpoints miss
    PASS  corners      11 of 11
    PASS  drc          3 of 3
    FAIL  clocks       fail port_skew/func/SS/pkt_clk: 0.085414 ns (at most 0.05208); 17 of 1770 port registers over
                       fail slew/func/TT: 95.441 ps (at most 60), u_merge/g_hold[1].tag_bits[3]/CLK; 161 of 14142 pins over
    PASS  constrained  19 of 19
    PASS  exceptions   3 of 3
    PASS  sdc          21 of 21
    PASS  grid         7 of 7
    PASS  macros       11 of 11
    FAIL  ir           fail drop/VDD: 3.6179 % (at most 1.5), 22.8 mV at u_store/g_word[2].u_rf/u_macro (196.096, 272.4)
                       fail drop/VSS: 3.2129 % (at most 1.5), 20.2 mV at u_store/g_word[2].u_rf/u_macro (196.096, 272.016)

``routing``, ``levels`` and ``record`` had not finished when this pass ended (after 1 h
30 min), so the run has no verdict line; with the failures above it is a SIGNOFF FAIL.

``structure`` and ``crossings`` failed on the configuration: the AHB-Lite attributes that the port
ignores by specification, and the configuration port's crossings, had no entries. With them added
(``e459ee1``, ``49d4fbc``), ``signoff run signoff/mpp_top.toml --only structure,crossings`` on the
same database passed both (7 and 7 items; the scan inputs' entry is listed with its reason and not
verified by the command). Every other failing item stands in ``signoff/pending``.

What the run decided
--------------------

- The top's clock tree must be balanced against the routed partition (its views' insertion), not
  the abstract after its tree: the ECO's clock root step moves the whole register tree, which
  traded the partitions' outputs' hold for their inputs' (flat timing) and moved port registers
  off the mean arrival (port skew).
- The hold routing round's DRT-1231 on a pin with no new neighbour is not understood yet.
- The band's power grid does not carry the context register files' current.
- The top's synthesis should keep register names (``rtl``), and the top's ports need buffers.
