Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who worked concrete cases through it. Each finding below is fixed in the
plan and the specification, and each serious one has a bench run or a flow
run that shows the fix. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - One shared 32-byte beat bus for all engines drops ``pkt_in_tready`` one
       cycle in three: 320 Mpps.
     - serious
     - Every engine has its own beat bus; ingress feeds the first-pass pair
       and ``crypto_if`` the resume pair.
     - ``workload``, ``FIGURE mpps`` at least 480
   * - DR-02
     - Fetching the saved vector at the crypto return keeps a holding
       register for 14 to 16 cycles: 240 to 274 Mpps when every packet
       resumes.
     - serious
     - Only the state word is read at the return. The vector is read when
       the resume engine's first result beat appears.
     - ``workload``, ``FIGURE mpps_resume`` at least 480
   * - DR-03
     - Reading the head context only after the previous handshake lets plain
       packets leave one every three cycles.
     - serious
     - A release pointer runs up to three contexts ahead of the head.
     - ``workload``, back-to-back vectors one per cycle
   * - DR-04
     - Counted by register, the resume-to-output latency was six cycles.
     - serious
     - The first output beat loads in the last Stage B and the merge loads
       the second beat from the partition pins. Counted by register in the
       top pipeline note.
     - ``latency``, ``FIGURE resume_latency``
   * - DR-05
     - ESP transport keeps its next header in the encrypted trailer, so an
       inner TCP header with source port 0x4A10 was parsed as IPv4.
     - serious
     - ``crypto_rsp_tuser[8:1]`` returns the next header, and the trailer
       flag of the save rule makes the first resume compare use it.
     - ``esp``
   * - DR-06
     - 512 + 32 + 64 bits do not fit a 576-bit context, so status and mask
       of a plain packet had no home.
     - serious
     - A 32-bit state word beside the 32-bit mask: exactly nine words.
     - every run checks ``vec_out_cvalid`` and ``vec_out_status``
   * - DR-07
     - IPv6 is 40 bytes and the window 32, so address bytes 32 to 39 were
       never visible.
     - moderate
     - Headers over 32 bytes are split into states of at most 32 bytes.
     - ``ipv6``
   * - DR-08
     - Waiting for the whole header before a slot starts settles at about
       443 Mpps.
     - moderate
     - A slot starts once its first beat is loaded and stalls on a missing
       byte.
     - ``workload``
   * - DR-09
     - A short ``pkt_rst_n`` during an AHB write made every later
       acknowledge belong to the wrong access.
     - serious
     - Packet reset state handshaked into ``ahb_clk``, ERROR window stated
       in AHB cycles, packet side disarmed after reset, held fields without
       reset.
     - ``resets``
   * - DR-10
     - After ``pkt_rst_n`` an old crypto return tagged 4 landed on a new
       packet in context 4.
     - serious
     - The tag carries the ring's lap bit. A return is taken only for a
       waiting context of the same lap, else consumed, dropped and counted.
     - ``crypto_errors``, ``resets``, message model
   * - DR-11
     - A 32-bit write to a table row without a write mask cleared the rest
       of the row, and an update between two writes mixed two graphs.
     - serious
     - Staging registers and a commit that writes all three tables in one
       table cycle, made only while the engine has no pass in flight.
     - ``table_update``
   * - DR-12
     - A 44-byte runt after a 96-byte packet read TCP's data offset from
       the old packet's bytes.
     - serious
     - Byte-valid mask from the header length, truncation on a lookahead or
       length field past the end, extraction only of valid bytes.
     - ``runts``
   * - DR-13
     - ``scan_en`` and ``test_mode`` registered at the partition pin break
       shift.
     - moderate
     - These pins and the scan ports are not registered.
     - scan shift simulation
   * - DR-14
     - The crossing buses need about 2,184 tracks at the die's centre line
       against about 2,085.
     - serious
     - Fixed role pairs (first pass west, resume east), crypto pins above
       ``crypto_if``, context store mid-band.
     - top global route, usage at the cut through the macro row
   * - DR-15
     - A0 repaired at 1.0416 ns leaves B0 about 15 ps short at 1.0 GHz.
     - moderate
     - A0 repairs against 1.000 ns through global route.
     - routed A0 timed at 1.000 ns (partition -12.7 ps, ``pe_signoff_5``);
       B0 ECO and its sign-off (``pe_b0_1``)
   * - DR-16
     - The estimates left out scan flop area.
     - moderate
     - Sizes are derived bottom-up from the first synthesis.
     - first synthesis, cells by unit
   * - DR-17
     - Selecting the pass end after the priority pick made Stage B about
       0.94 ns.
     - moderate
     - Each rule's candidate address is formed in parallel with the
       compares.
     - placed timing of the loop at the slow corner

Second review
-------------

A second reading of the plan against the requirements found these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-18
     - A 60-byte TCP frame has its window at bytes 34 to 65, past the header
       length, and the plan's rule truncated it before TCP was extracted.
     - serious
     - Window bytes past the header length are invalid. Only the lookahead
       or length field past the end truncates, and only a missing byte below
       the header length stalls.
     - ``runts``
   * - DR-19
     - With ``out_ready`` registered at the partition pin, a withdrawn
       ready reaches the engine after it has loaded both beats, so half a
       vector could be lost.
     - serious
     - ``out_ready`` is a permission for a whole two-beat result, checked
       two cycles ahead, and the top keeps room for every result so
       permitted.
     - ``backpressure``, ``workload``
   * - DR-20
     - The mask shares the ninth context word with the state word, so a
       resumed packet that is written back reads that word three times:
       320 Mpps.
     - serious
     - The mask read by the state fetch is kept in a small buffer until the
       merge, so the merge reads only the eight vector words.
     - ``workload``, phase with ``vec_out_ready`` falling now and then
   * - DR-21
     - After ``ahb_rst_n`` alone, the old access's late acknowledge could
       complete a new access that was never performed.
     - serious
     - After its reset the AHB side holds new transfers in wait states until
       a reset handshake shows that the packet side is idle.
     - ``resets``

Changes since the reviews
-------------------------

These changes to the plan were made during design. They have not been
through an independent review yet, and each is covered by the run named.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Change
     - Reason
     - Covered by
   * - Reset synchronizers assert synchronously, two to three cycles after
       the port falls.
     - The kit's scan flop has no clear, and the raw port may reach only a
       synchronizer's first stage.
     - ``resets``, four-state reset check
   * - A context is marked waiting or done when its write is accepted, and
       every read takes a queued write of its context ahead of the macros.
     - The store model showed stale reads without forwarding, and marking
       at acceptance lets a context be read the cycle after.
     - store model, ``models``
   * - ``in_ready`` and ``out_ready`` are permissions with a stated lead,
       and the top keeps three result entries per first-pass engine.
     - Both sides register the partition pins.
     - ``backpressure``, ``workload``
   * - ``EXTRACTORS`` is 6.
     - The accepted setting nearest the cell estimate.
     - every run
   * - Partition 217.67 x 88.29 um, die 449.66 x 345.87 um, band 145 um.
     - The measured sizes at 46% and 1.3:1.
     - floorplan check
   * - Each partition's clock pin is fed from ``pkt_clk`` through its own
       buffered branch, balanced so that its registers arrive with the
       top's on average, and each top clock gate is split by location into
       copies of at most 16 registers that hang on the tree's leaves.
     - The partition clocks its registers 306 to 415 ps after its pin, and
       a gate over 512 registers sat 250 ps ahead of them; copies of at
       most 72 still sat 311 ps ahead.
     - ``top_cts_1``, ``top_cts_2``; flat timing not yet run
   * - ``scan_out`` is the last flop of its chain ANDed with
       ``test_mode``.
     - ``scan_out`` must be low in functional operation.
     - ``pe_gatesim_1``, gate simulation, scan shift
   * - In the top's ``func`` mode the setup paths from ``scan_in[15:0]``
       are false; hold stays.
     - Each partition takes its ``scan_in`` through about 230 ps of hold
       delay, which left the top no time after the port's budget.
     - ``make scan-data-paths`` (proof on the final netlists); ``top_cts_2``
   * - In the top's ``func`` mode the setup paths to ``scan_out[15:0]``
       are false; hold stays.
     - The partition's timing view times its ``scan_out`` from the last
       scan flop, though ``test_mode`` holds it at 0: ``scan_out[11]`` was
       109 ps short after the top's tree.
     - ``make scan-data-paths`` (proof on the final netlists) and
       ``make scan-data-paths-cases``
   * - The last misses of a routed level are mended by swapping cells
       between threshold-voltage flavours, with no new cell or wire.
     - Clock slew at the typical corner and hold at the fast corner in the
       partition; sign-off of the routed database.
     - ``pe_signoff_3``, sign-off
   * - A top bank that may take any value while it is free loads in every
       cycle in which it is free, and the ring writes a tag check's mark
       and a freed context a cycle later, read through in that cycle.
     - Clock-gate enables through the tag check or from ports missed
       1.000 ns by up to 116 ps after the tree.
     - ``top_cts_3``; ``crypto_errors`` (a failed context behind a full
       output, on every context)
   * - The routed top's register tree is moved earlier on the routed
       database by making its shared cells (root delay chain, trunk
       levels) faster, a step at a time under a hold and setup guard.
     - The routed layout put the partitions' clock pins 60 ps and their
       registers 21.5 ps earlier than the tree's balance assumed: hold
       -161.9 ps on the partitions' outputs, setup -85.6 ps on their
       inputs.
     - ``top_route_1`` (ECO log); flat timing of the same database read
       -93.7 ps of hold inside the partitions' input registers. Withdrawn
       in ``top_eco_2``: the partitions' views had been timed without
       wires (next row), and the finding was theirs.
   * - Each view session reads its extraction back before timing, and
       stops on a driver with loads and no parasitics; the partitions'
       clock branches join the ECO's clock steps, and a step stays when
       no hold or setup figure falls and one rises.
     - The partition's views had its registers' clock at 265 ps on
       average at the slow corner, against 373 ps from its own SPEF:
       OpenROAD's extraction does not reach the timer until the SPEF is
       read back.
     - ``top_eco_2``; ``make check-views-bad``
   * - The top is built and its tree balanced on the routed partition's
       views (mean register arrival 373.1 ps at SS, from the views'
       session), not on the abstract after the partition's tree
       (435.2 ps).
     - The first routed top found its balance off by the difference.
     - ``top_rebuild_1`` (clock-tree stage)
   * - Top synthesis keeps unpacked arrays as registers
       (``--no-implicit-memories``).
     - Mapped as memories, arrays came out as words of another width,
       and sign-off's ``rtl`` found 2,631 registers' next states
       different; without memories, 68 (probe on the synthesized
       netlist).
     - ``top_route_1``; ``top_rebuild_1``
   * - Every top port but the scan ports gets a buffer of its own.
     - 57 AHB inputs met logic with no buffer (sign-off's
       ``port_buffers``).
     - ``top_rebuild_1`` (placement)
   * - Clock-gate copies over at most 8 registers, as ICGx3 or ICGx5
       (were 16, as ICGx2 to ICGx4).
     - 161 clock pins were over the 60 ps slew limit at the typical
       corner after the route, up to 95.4 ps behind copies over 10
       registers.
     - ``top_rebuild_1`` (clock-tree stage)
   * - Each placement fix round ahead of an incremental global route ends
       with electrical repair.
     - Timing repair after the first electrical repair left 127 pins over
       the 320 ps slew limit, up to 606 ps behind 188 um of bare wire.
     - ``top_rebuild_1`` (global route)
   * - Register files' M5 straps every 1.08 um, joined to M6; the chip's
       M8 straps 0.8 um wide every 6 um (12 um a net); the partition's
       supply pins in pieces of the top's strap pitch.
     - 3.62% of static drop at a register file against 1.5%; the IR
       analysis puts a macro pin's current at the centre of each of its
       shapes.
     - IR probes of the placed top (``doc/integration.rst``);
       ``top_rebuild_1``
   * - The partition's views are written a second time for each corner
       with every output's arcs moved to its earliest arrival, and the
       top's ECO and hold routing round read them as the minimum view.
     - The views carry one arc to each output, the late one, so the top's
       hold on partition outputs read optimistic by up to 24.0 ps at SS
       (flat timing read -61.2 ps of hold into the merge in
       ``top_eco_2``).
     - ``top_rebuild_1`` (ECO on the early views: -7.2 ps of hold at FF
       with its margin); ``doc/integration.rst``
   * - The hold routing round's retries destroy the wires of the pins
       that the previous attempt named, after reading them.
     - Every retry after DRT-1231 repeated the first attempt, because the
       names were read after the wires had been destroyed.
     - ``top_rebuild_1`` (sixth attempt finished)
   * - The hold routing round takes the clock tree's non-default rules
       off the wires it keeps, for its detailed route only.
     - Read back from the database, those rules made the router see 171
       of the partition's 195 rule nets as spacing violations (525
       markers after rerouting 6 nets), and its repair stopped with
       DRT-1231 on pins far from the change.
     - Trial of one clock delay cell on the rebuilt partition: 16 markers
       to none in 19 minutes (``runs/top_rebuild_2.rst``)
   * - The partition's views are written from an SDC without output
       loads, and a views session stops if an output carries one; each
       input pin of the views gets the libraries' 320 ps slew limit.
     - The SDC's 10 fF output load stayed in the output nets' reduced
       parasitics and in every clock-to-output table (67 ps at the
       median at SS, 92 ps at most): hold into the top read optimistic,
       the cause of flat timing's -48.1 ps against sign-off's -8.4 ps in
       ``top_rebuild_2``. A partition input took a 1,127 ps slew that no
       view limit showed.
     - ``runs/views_fix_1.rst`` (probes, the failing session without the
       switch); ``top_rebuild_3``
   * - The hold routing round puts each delay cell at its pin, not at the
       corner of the pin's instance.
     - In front of a partition's pins, the instance's corner is the
       partition's south-west corner: two cells landed at the die's west
       edge, 27 to 32 fF and 761 ps of slew at SS against 23 fF and
       320 ps (``top_rebuild_2``).
     - ``top_rebuild_3``
   * - The top's ECO and hold routing round read hold at all three
       corners, the round with a 6 ps margin.
     - ``top_rebuild_2`` signed off with hold -6.7 ps at SS and -4.5 ps
       at TT on input registers behind port-skew clock delay cells, which
       the round had read as met before their wires were routed, and
       -8.4 ps at FF where one cell had been given for -7.6 ps.
     - ``top_rebuild_3``
   * - The scan ports keep their port buffers.
     - Sign-off's port check found ``scan_out[4]`` to ``[7]`` driven
       straight from the chains' last gates (``top_rebuild_2``); the
       proof of the scan paths traces through buffers.
     - ``top_rebuild_3``; ``make scan-data-paths``
   * - Clock-gate copies are also split while their registers spread over
       more than 40 um.
     - Splitting by count alone left copies over 5 or 6 registers across
       95 to 113 um, and 3 clock pins at 71.5 ps at TT against 60
       (``top_rebuild_2``).
     - ``top_rebuild_3`` (2,092 copies against 2,043)
   * - The top's global-route stage holds the clock tree's buffers
       (dont-touch) through its repairs and gives clock gates back their
       masters after each repair.
     - Its setup repair swapped 35 tree buffers to SLVT, the input
       budgets' reference clock among them, which moved the top's
       registers 140 to 190 ps against the partitions and the register
       files and took setup from about 0 after the tree to -192.6 ps
       (``top_rebuild_3``, first global route). Holding the gates too
       stopped the electrical repair (RSZ-3006).
     - ``top_rebuild_3`` (second global route)
   * - The top's port registers grouped by clock net get a clock delay
       cell when early, and a faster clock driver when late.
     - Port skew 90.2 ps at SS on 37 port registers against 52.1 ps
       (``top_eco_2``); the tree does not balance port registers on
       their own.
     - Decision trial on ``top_rebuild_1``'s ECO database (15 groups
       brought within 48 ps); ``top_rebuild_2``
   * - The registers that drive ``vec_out`` are placed as a bank of two
       columns at the core's east edge, in bit order, and held through
       the timing-driven placement.
     - Each word of the output register sat under its register file, up
       to 290 um from its port: clock-to-output -72.4 ps and the enables
       of the clock gates behind ``vec_out_ready`` -51.2 ps at
       ``top_rebuild_3``'s global route, read with placement parasitics
       and the built tree.
     - ``top_rebuild_4`` (after the tree: ports +211.2 ps, enables
       +0.7 ps)
   * - The context store's forwarding selects are kept once for each
       64-bit word.
     - Each select bit drove its word multiplexers over all 512 bits
       through four levels of repeaters: 167 ps to the register's output
       and 560 ps to the last multiplexer, -2.1 ps into the output
       register (``top_rebuild_3``).
     - ``top_rebuild_4``; bench, coverage and mutants
   * - The ring's context states are one register block a context.
     - As one two-dimensional array, synthesis named bit 2 of 33 contexts
       by a flat index, which the sign-off's RTL comparison could not
       pair (68 registers compared as different, ``top_rebuild_2``).
     - ``top_rebuild_4`` (no flat ``u_ring/state`` name in the netlist);
       sign-off ``rtl``
   * - The merge wires the write-back context's fixed status bits instead
       of registering them.
     - Synthesis dropped the register of the constant 1 in the status
       word, so the context store's copy of it had no partner in the RTL
       comparison (``top_rebuild_4``: 1 register and 1 register-file
       input compared as different, down from 68 and 17 once the ring's
       states had their own names).
     - Bench, coverage and mutants on the new RTL; sign-off ``rtl`` passes
       in ``top_rebuild_6``
   * - The top's global routes use resistance-aware layer assignment for
       the worst tenth of the nets.
     - The router put long nets on M2 to M5. The tree database read
       -294.7 ps on global-route parasitics before repair, against
       -59.6 ps on the placement estimate (``top_rebuild_4``).
     - Probe on the same database (-47.2 ps); ``top_rebuild_5`` (global
       route -48.4 ps after repair, against -178.1 ps)
   * - A second M6 strap pair over the register-file row.
     - 1.67% of static drop at ``g_word[2]``, which no VDD M7 strap
       crosses, most of it on M6 (``top_rebuild_4``).
     - IR probe of the placed top (1.14%); sign-off ``ir`` 1.14% on VDD
       and 1.07% on VSS in ``top_rebuild_6``
   * - The top's hold routing round also mends signal slew read on its
       own extraction: drivers sized up, or nets split behind buffers
       placed along the path round the partitions.
     - 185 pins over 320 ps at SS in ``top_rebuild_5``, on nets that the
       detailed route took 1.5 to 3.5 times their bounding box round the
       partitions; the flow's repairs read a straight Steiner tree, and
       ``repair_design`` on the sign-off extraction left 79 of them.
     - Decision trial on ``top_rebuild_5``'s ECO database (71 resizes,
       110 split buffers); ``top_rebuild_6`` (21 pins over the limit at
       SS, against 185)
   * - An M6 obstruction over each partition's whole outline at the
       top, from its global route on.
     - Top M6 wires in a partition's 1.08 um die margin, which its
       abstract leaves open, shorted against its obstruction at the
       column channel's edges: one M6 short in ``top_rebuild_5`` and
       ``top_rebuild_6``, 28 M6 and 8 V6 shorts in ``top_rebuild_4``.
     - ``top_rebuild_7``: the detailed route and the routing round's
       reroute ended with no marker; sign-off ``routing`` found none
   * - The routing round's full reroute (third attempt) keeps the clock
       nets' wires; a fourth attempt reroutes them too.
     - ``top_rebuild_6``'s third attempt rerouted the clock nets, and
       sign-off read hold at -10.4 ps at FF on 57 scan endpoints of one
       save buffer that the decision had read at -1.8 ps or better.
     - Not exercised yet: ``top_rebuild_7``'s first apply attempt routed
       clean, so no full reroute ran (sign-off hold -4.4 ps at FF on 9
       endpoints, with no clock wire moved)
   * - Long split paths get a chain of buffers, one for each 150 um of
       the path round the partitions.
     - The worst slew pin left in ``top_rebuild_6`` was a split buffer's
       own input (569 ps at SS), behind the first half of its path.
     - Not exercised yet: no split path in ``top_rebuild_7``'s round was
       longer than 300 um (the longest 202.7 um)
   * - A commit waits until its engine's passes in flight have ended, and
       the engine starts no pass meanwhile.
     - A pass that read a looping state before and after a commit mixed
       old and new rows.
     - ``table_update`` (walks across a commit)
   * - The extractors write only in an attempt that is not made again.
     - A transition made again after a commit kept the containers that
       its first attempt had written with the old row.
     - ``table_update`` (passes held across a commit) fails without both
       changes. With commits made only between passes, every attempt of a
       transition reads the same rows, so this change alone is not seen at
       the ports.
   * - The top holds a partition's ``enable`` high while its header buffer
       holds a packet for it.
     - A header loaded just before its engine's ``CTRL`` bit was cleared
       was never sent, and every later vector waited behind it.
     - ``backpressure`` (``CTRL`` written in bursts)
   * - Ingress counts a first beat held in its input register as a
       context in use when it computes ``pkt_in_tready``.
     - A 129th one-beat packet was taken while all 128 contexts were in
       use.
     - ``backpressure`` (one-beat packets against a full ring)
   * - The B0 ECO of both levels runs with the clock tree frozen.
     - The requirements freeze the clock tree for B0, and the top's B0
       rule had named clock root groups, while the clock slew and
       hold-at-the-clocks steps ran in every ECO.
     - ``pe_signoff_9``: the partition's B0 ECO left out its clock steps
       and swapped two data path cells, and sign-off's ``frozen`` check
       passed. The top's B0 is not run yet.
   * - A second routing round at the top decides again on the first
       round's routed wires. A clock net still over the slew target behind
       a BUFx10 or larger gets a clone of its driver, and a port-skew
       clock change may take the setup slack at 1.000 ns to -20 ps.
     - ``top_rebuild_7`` signed off with hold -4.4 ps at FF and 18 slew
       pins on nets that the first round's apply had rerouted, one clock
       pin at 70.8 ps behind a BUFx10, and two port-register groups that
       the round had left for setup at 1.000 ns.
     - Not run yet
   * - The partition's A0 ECO runs the setup swaps, and its routing round
       the port-skew step (48 ps target).
     - On the RTL of ``0549588`` the partition routed at -41.6 ps at SS at
       1.000 ns (0.0 ps at A0), and its B0 missed port skew by 0.9 ps with
       the clock tree frozen.
     - ``pe_signoff_9``: +0.6 ps at 1.000 ns after 11 swaps, the port
       group from 50.9 to 18.8 ps, SIGNOFF PASS at A0 and B0
   * - A leaf of the top's tree that holds clock-gate copies is halved at
       the tree stage while its sinks spread over more than 60 um (half
       the box's perimeter), each further part on a copy of the leaf
       buffer fed from the buffer's input (``flow/mpp_top/gate_clock.tcl``).
     - ``top_rebuild_12`` kept 91.9 ps of clock slew at TT on a leaf of
       16 copies and a register over 83 um, and 66.3 and 62.1 ps on two
       more leaves with copies either side of their buffer, against 60;
       the ECO's faster flavours mended the load of the other leaves.
     - ``top_rebuild_13``: 4 leaves (61.0 to 100.8 um) in 12 parts, 8
       more buffers; -18.5 ps after the tree at 1.000 ns (-42.7 ps in
       ``top_rebuild_12``)
   * - The routing round's clock slew step reads clock gates' clock pins
       as well as registers', and makes a clone of a leaf driver only
       where both halves' setup room at the slow corner covers the
       stage's delay (all of it for the moved half, half of it for the
       other); a net it leaves is named with its figures.
     - Reading register pins alone, the clone of ``top_rebuild_12``'s
       round 2 split the one register of a leaf of gate copies and left
       the gates; another clone made the capture clock of
       ``u_store/g_forward[1].select[2]`` earlier, and its B0 ECO ended
       at -24.8 ps there with the tree frozen.
     - ``top_rebuild_13`` (routing rounds); the partition's round loads
       no typical corner, so the step does not run there
