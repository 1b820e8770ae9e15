Verification
============

The block is verified at its ports by one self-checking testbench,
``mpp_tb``, written from the interface specification and not from the RTL.
The design stands once as ``dut`` of ``mpp_top``. The bench drives every port
from its own models, checks every vector, crypto request and register read
against a reference model, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
It runs under Verilator (``--binary --timing``), once for each ``+test``
entry, with ``+period_ns`` setting the ``pkt_clk`` period. ``ahb_clk`` runs
at 2.0 ns with its edges offset from ``pkt_clk``.

Bench
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/ref_model.sv``
     - Reference model: parse function, merge, context lifecycle
   * - ``tb/parse_graph.sv``
     - Parse graph programmed into all four engines
   * - ``tb/packet_factory.sv``
     - Packet and inner-byte builders, random number generator
   * - ``tb/scoreboard.sv``
     - Expected vectors in arrival order, request and return checks
   * - ``tb/packet_source.sv``
     - ``pkt_in`` source
   * - ``tb/crypto_engine.sv``
     - Crypto engine: takes requests, returns inner bytes after a latency
   * - ``tb/vector_sink.sv``
     - ``vec_out`` consumer
   * - ``tb/ahb_manager.sv``
     - AHB-Lite manager
   * - ``tb/mpp_tb.sv``
     - Clocks, resets, the design and the runs

The files are compiled in the order of the table, because each package must
precede its users.

Every run starts with both resets low, programs the tables of all four
engines through the AHB port, writes ``START`` and sets ``CTRL`` to 0xF.
Nothing is judged before the resets have acted, so the same bench runs on
netlists with a random initial state. The bench draws its stimulus from its
own generator seeded by ``+seed``, never from ``$urandom``, so a run repeats
exactly. A watchdog ends a run that passes 100 us of simulated time.

Parse graph
~~~~~~~~~~~

The bench builds its tables from the formats of the specification. Every
class uses at most six extract commands and leaves commands 6 to 11 zero, so
the expected vectors hold for any extractor count from 6 to 12.

.. list-table::
   :header-rows: 1

   * - State
     - Header
     - Length
     - Branches on
   * - 4, 5
     - Ethernet, outer and inner
     - 14
     - ethertype: IPv4, IPv6, VLAN (0x8100, 0x88A8 outer only), no default
       rule outer, end inner
   * - 8
     - VLAN
     - 4
     - ethertype
   * - 12
     - IPv4
     - IHL times 4
     - protocol: TCP, UDP, ESP, end
   * - 16, 20 to 23, 24 to 27
     - IPv6 in three steps
     - 8, 0, 32
     - next header in state 16, carried in the state number after it
   * - 52
     - IPv6 hop-by-hop options
     - 8-bit field times 8 plus 8
     - next header, 253 to the lookahead probe (rule 2)
   * - 184
     - probe selector
     - 0
     - first byte: 1, 15, 16 or 31 is the probe's lookahead offset, no
       default rule
   * - 188
     - lookahead probe
     - 0
     - the field at that offset equal to 0x5A3C ends the pass, else no rule
       matches
   * - 28
     - TCP
     - data offset times 4
     - none, end
   * - 32
     - UDP
     - 8
     - port 4789 VXLAN, 7 loop, 4500 ESP, end
   * - 36
     - VXLAN
     - 8
     - I flag: save to state 5 on rule 3, else end
   * - 40
     - ESP
     - 8
     - save with the trailer flag to state 44
   * - 44
     - protocol dispatch
     - 0
     - next header from the trailer: TCP, UDP, IPv4, IPv6, no default rule
   * - 48
     - loop
     - 0
     - itself, so the pass ends at the loop limit

The IPv6 addresses fill containers 9 to 24 over states 16, 20 to 23 and 24
to 27. State 48 has two commands on container 31, so the later one must win.
State 188 copies window bytes 31 and 32 into container 31, so both its
lookahead at offset 31 and its extract reach the byte past the first 32.
The probe states sit above 127, so that every rule of the selector, and
rule 2 of the options header, leads to a state number with bit 7 set.

The ``table_update`` run also points ``START`` at other states of the same
graph, and at state 192, whose extract row it rewrites. That state is
programmed into engine 0 only, and only for that phase.

Reference model
---------------

``ref_model`` is a package written from the specification's parse function
and table formats. ``parse`` runs one pass from a state at offset 0. Each
transition takes the header length from the class's length rule, runs every
enabled extract command whose bytes are all below ``len``, compares the
lookahead field with the four rules and takes the first hit. The pass ends at
the first of truncation, no match, end or save, and the loop limit of 16
transitions, in that order. The offset is held at 127. On the first
transition of a resume after a save with the trailer flag, the compare uses
``{8'h00, tuser[8:1]}`` and is never truncated. ``merge`` replaces a saved
container where the inner one is valid and ORs the masks. A decrypt error
releases the saved vector with cause 5.

The context lifecycle follows the ring. Arrival *n* after ``pkt_rst_n`` holds
context *n* mod 128 with lap bit *n* / 128 mod 2, which fixes every tag. A
return is accepted only when its context is in flight, waiting and of the
same lap, and is otherwise counted as a drop. The ports show that a context
waits only once its request is valid, so a return sent earlier carries the
bench's knowledge of its timing. A return sent while the first pass surely
still runs must be dropped. One sent near the save may go either way, and the
model accepts it, so that the later copy is the one counted as a drop. Both
outcomes give the same vector and the same ``DROP_COUNT``. Vectors must leave
in arrival order, and each must be final when it leaves.

During a table commit a first pass has two admissible results, from the old
and the new graph. The scoreboard keeps both and accepts either, and only
while the commit is in flight.

Checks in every run
-------------------

* Every vector taken on ``vec_out`` equals the model's vector, status and
  mask included, for plain, truncated, merged and failed packets.
* ``vec_out`` and ``crypto_req`` hold while they wait, and every AHB ERROR
  response has its first cycle with ``hreadyout`` low.
* Every crypto request names a saved context, once, with the model's
  payload offset.
* From 3 cycles after ``pkt_rst_n`` falls until 2 cycles after it rises,
  ``pkt_in_tready``, ``crypto_rsp_tready``, ``vec_out_valid`` and
  ``crypto_req_valid`` are low. From 3 cycles into ``ahb_rst_n``,
  ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
* ``scan_out`` is low.
* At the end of each phase, ``STATUS``, ``DROP_COUNT``, ``DECRYPT_COUNT``
  and ``VECTOR_COUNT`` equal the model's.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Back-to-back packets of two beats and four transitions, one in four
       resuming (VXLAN or ESP), returns in order after 24 cycles. Then every
       packet resumes. Then every packet resumes while ``vec_out_ready``
       falls for 4 cycles in 64.
     - ``FIGURE mpps`` and ``FIGURE mpps_resume`` at least 480 at 960 MHz.
       With the pauses, the ring never fills, the backlog does not grow, and
       vectors leave back to back.
     - DR-01, DR-02, DR-03, DR-08, DR-19, DR-20, throughput rule
   * - ``resets``
     - ``pkt_rst_n`` for 16 AHB cycles with a staging write, packets and
       returns in flight, then a 3-cycle pulse. A 3-cycle pulse with all 128
       contexts done and unreleased, then 130 packets one at a time.
       3-cycle pulses right after a write to ``CTRL`` and right after one to
       ``START``. ``ahb_rst_n`` cut into a staging write and into a table
       read after 1 to 13 cycles, under traffic.
     - AHB ERROR windows after the fall and in the first cycle after the
       rise, normal accesses from 16 cycles. Registers cleared, even one
       written by the last access before the reset, tables kept,
       ``pkt_in_tready`` low until ``CTRL`` is written, a stale return
       dropped. Every context freed by the reset, so no vector leaves ahead
       of its packet. A cut write lands whole or not at all. The first
       access in the cycle after ``ahb_rst_n`` rises is performed. Every
       later access gets its own answer.
     - DR-09, DR-10, DR-21, Resets
   * - ``crypto_errors``
     - Returns with the wrong lap, for a context never requested, duplicated
       while resuming, done and after release, a decrypt error, a return
       while the request is held. Three rounds of three plain packets and
       120 decrypt errors with ``vec_out_ready`` low until the returns are
       consumed, which puts a failed context behind a full output on each of
       the 128 contexts. Then mixed traffic with reordered and failed returns
       and stray tags.
     - Drops and failures in ``DROP_COUNT`` and ``DECRYPT_COUNT``. A failed
       packet leaves with its saved vector, cause 5 and ``resumed``, also
       when it could not be released in the cycle of its tag check.
     - DR-10, Crypto return
   * - ``runts``
     - Runts cut inside the TCP data offset (44 and 46 bytes), the
       ethertype (13) and the IPv4 lookahead (24), each after a full 96-byte
       packet and zero to two others. A 60-byte TCP frame. Empty, one-byte,
       long and option-carrying packets, then random cuts. Then, on ``pkt_in``
       and in VXLAN and ESP returns, with each pair of engines alone: IPv6
       with no next header cut 8 or 9 bytes in, UDP to port 7 cut at its end,
       TCP cut 13 or 14 bytes in. Headers and returns of every length from
       64 to 96 bytes, with a TCP field ending at or next to the last byte.
     - Cause 2 and no stale bytes. The 60-byte frame has its whole TCP
       header and cause 0. A lookahead past the end in a state whose masks
       are all zero does not truncate (cause 0, or 3 in the loop), nor does
       a cut after the length field's byte. The length counts every kept
       byte of a second beat.
     - DR-12, DR-18
   * - ``esp``
     - ESP in transport mode with inner TCP source port 0x4A10, tunnel mode,
       ESP behind UDP 4500, an unknown next header. Next headers one bit
       away from each dispatched value, with engine 2 alone and its first
       two header buffers held by returns that run to the loop limit. Then
       ESP under back-pressure.
     - Inner TCP containers from the trailer's next header. Every bit of
       the next header is compared, from the third header buffer too.
     - DR-05
   * - ``ipv6``
     - IPv6 with TCP, UDP, hop-by-hop options and no transport header, then
       random IPv6 packets and runts. IPv6 behind 0 to 10 VLAN tags.
       Lookahead probes at offsets 1, 15, 16 and 31, matching and with one
       bit off, in first passes and in VXLAN and ESP returns, then 120 back
       to back to fill every header buffer. The same probes behind an
       options header of one unit, at offset 70 of a 96-byte header.
     - Addresses in containers 9 to 24, every branch, from windows at
       offsets up to 62. The lookahead field and a two-byte extract at every
       probed offset. A window past the header's end neither stalls nor
       takes the missing bytes.
     - DR-07, DR-12
   * - ``table_update``
     - Accesses to unused and read-only addresses, an engine word through
       address bit 18, address phases while the bus holds ``hready`` low.
       Then staging writes and commits of the IPv4 state on both first-pass
       engines under full traffic. Idle cycles keep ``hsel`` high with a
       write to ``CTRL`` on the address lines. Then ``START`` at IPv4, at
       IPv6 and at the lookahead probe with offsets 1 and 31, each with
       packets that begin at that header, back to back and of lengths 0,
       31, 32, 33, 64 and 96. Then 64 extract rows committed in turn to
       state 192 with ``START`` there, two packets each, the second the
       first with every bit inverted. Then engine 0 alone, with passes that
       end in a save held by ``crypto_req_ready`` low so that their last
       transition is made again, and a commit that moves a command from
       container 0 to container 5 while they wait. Then 80 walks back to
       back through one looping state (16 steps, one byte each into
       container 1) on both first-pass engines, with a commit among them
       that ends the walk at its first step.
     - Address map rules. Vectors before the commits match the old graph,
       vectors of packets that arrive after them the new one, and every
       vector one of the two. ``LOAD`` reads back the new and the old rows.
       The start state's lookahead offset, a first transition that waits
       for byte 32, and a byte 32 past the header's end. Every extract
       command writes every bit of every container, and of two commands on
       one container the higher-numbered wins. A held pass keeps container
       0 or container 5, never both. Every walk has all sixteen steps of
       the old rows or the one step of the new.
     - DR-08, DR-11, commit outcome, Address map
   * - ``backpressure``
     - ``CTRL`` with no first-pass engine, with no resume engine, and with
       one engine of each pass. ``vec_out_ready`` low until all 128 contexts
       are in use, with and without waiting contexts. The full ring then
       taken one vector at a time for 128 steps, each step refilled. Four
       saves whose requests ``crypto_req_ready`` holds, answered before they
       are taken, then 60 plain packets. Random stalls on every port with
       slow, reordered returns. Returns after 700 cycles. ``CTRL`` written
       0xE, 0xD, 0xB and 0x7, each at 16 points of a burst of 20 saves.
       One-beat packets back to back with ``vec_out`` stopped, then one
       vector taken at a time with packets waiting.
     - ``pkt_in_tready`` and ``crypto_rsp_tready`` low while their engines
       are off. Exactly 128 packets taken, ``pkt_in_tready`` low,
       ``STATUS`` 128. A vector taken frees its own context only. All 64
       vectors leave while the four requests wait. After each ``CTRL``
       write every packet of the burst leaves within 1,000 cycles. Never
       more than 128 one-beat packets in the block.
     - DR-19, ``tready`` rules
   * - ``latency``
     - Single resumes of 2, 3 and 4 transitions with nothing else in flight.
     - ``vec_out_valid`` against the count by register.
     - DR-04
   * - ``models``
     - The three counterexamples of the context protocol models.
     - As each one states.
     - DR-10, models
   * - ``random``
     - Mixed traffic with stalls on every port, reordered and failed
       returns, stray returns and table reads under traffic.
     - Everything above.
     - coverage

Throughput
----------

The rate is taken at ``vec_out``, from the cycle of each vector's handshake.
Each throughput phase sends 3,400 packets of two beats, so ``pkt_in`` cannot
take more than one every two cycles, and measures vectors 200 to 3,200 of the
phase. The figure is the number of vectors over the cycles between the first
and the last of them, times 1000 and divided by ``+period_ns``. The spacing of
vectors jitters by a cycle, so each end of the window may lose one cycle, and
the run fails when the window needs more than twice its vector count plus
two cycles. Over 3,000 vectors that jitter stays below the printed digit.

The phase with ``vec_out_ready`` falling samples the contexts in use at every
pause. It fails when the ring fills or when the sample late in the phase
exceeds an early one by more than four.

Resume latency
--------------

The specification bounds the latency from the resume engine's last
transition, which the ports do not show. The ``latency`` run therefore sends
one resumed packet at a time and measures from the cycle in which the last
beat of the crypto return is taken to the cycle in which ``vec_out_valid``
rises. It prints ``FIGURE resume_latency`` for a resume of four transitions,
and one figure for each transition count.

The bound at the ports adds the count by register up to the first
transition. The top pipeline puts the first beat on the resume engine's pins
three cycles after the last beat of a two-beat return is taken, and four
after a one-beat return. The engine then registers the pin, loads its header
buffer and runs Stage A, so its first transition is six cycles after the last
beat (seven for one beat). Each further transition adds two, and the
specification allows five more.

.. list-table::
   :header-rows: 1

   * - Resume
     - Return beats
     - Bound (cycles)
   * - 2 transitions (ESP transport)
     - 1
     - 7 + 2 + 5 = 14
   * - 3 transitions (VXLAN, untagged inner frame)
     - 2
     - 6 + 4 + 5 = 15
   * - 4 transitions (VXLAN, tagged inner frame)
     - 2
     - 6 + 6 + 5 = 17

The bound itself is measured by ``make latency``, which builds the bench with
``RESUME_PROBE`` defined and runs the ``latency`` and ``workload`` entries. The
define adds a probe on ``result_valid`` of the transition loop in ``u_pe2`` and
``u_pe3``, which is high in the cycle of a pass's last transition, and on the
tag of that result, by which the top matches results to contexts. A vector on
``vec_out`` is matched by the tag of the context at the head of the ring. The
sign-off bench keeps to the ports, so its runs are built without the probe.

The interface specification does not define contention for this bound. We
count a resumed vector as free of contention when, from the cycle of its last
transition until the cycle in which its ``vec_out_valid`` rises, no other
vector is valid on ``vec_out`` and ``vec_out_ready`` stays high. Only those
vectors are measured. Each run prints
``FIGURE resume_to_out_max`` (cycles) and ``FIGURE resume_to_out_vectors``, and
fails when the maximum exceeds 5 or no vector was measured.
``+resume_latency_limit`` sets another limit, and ``make latency-bad`` sets it
to 2, so it must fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Vectors measured
     - ``resume_to_out_max``
   * - ``latency``
     - 12
     - 3
   * - ``workload``
     - 427
     - 3

Runs
----

The design description lists the bench files in the order of the table
above and these entries, each with ``+period_ns`` added last:

.. code-block:: text

   +test=workload +seed=1        +test=table_update +seed=7
   +test=resets +seed=2          +test=backpressure +seed=8
   +test=crypto_errors +seed=3   +test=latency +seed=9
   +test=runts +seed=4           +test=models +seed=10
   +test=esp +seed=5             +test=random +seed=11
   +test=ipv6 +seed=6            +test=random +seed=12

Together they take about 15 s of Verilator time on RTL.

Coverage and mutants
--------------------

Coverage and mutants are measured by the sign-off command on these runs.
Since RTL freeze, CI runs the coverage check with the bench and the mutants
(``signoff run signoff/mpp_top.toml --only lock,design,bench,coverage,mutants``),
so that a change that drops lines or branches below 90% fails CI. In the
top's first whole sign-off run (``top_route_1``) the top's draw caught 30
of 30 mutants and 18 of 20 in control logic; the two survivors are the
``high_read`` and ``low_read`` enables below.
On the RTL of commit ``e2be0b2`` the runs reach 99.8% of lines and 99.0% of
branches. With the tests added for the partition's draw (below), they catch
30 of 30 of the top's drawn mutants and 18 of 20 in control logic.

The RTL change to the top's clock-gate enables (``doc/top_pipeline.rst``)
moved the ring's tag-check marks a cycle later. Its first draw left a new
survivor: the index compare of the failed mark stuck at 0, which leaves a
failed context waiting whenever it cannot be released in the cycle after
its tag check. The ``crypto_errors`` run now puts a decrypt error behind a
full output on every context, and catches it. On that RTL (``signoff run
--only lock,design,bench,coverage,mutants``, 3 jobs) the runs reach 99.8%
of lines (926 of 928) and 99.0% of branches (403 of 407), and catch 29 of
30 drawn mutants and 18 of 20 in control logic. The one survivor of the
first draw is the extract table's ``ce_in`` below, whose proof ran out of
time on the loaded machine.

Two survivors are left, and no test has been found that can show them at the
ports:

- ``high_read`` and ``low_read`` of ``ctx_store`` stuck at 1 make the
  context macros read every cycle. Each user of the read data (state
  fetch, merge read, release read) samples it exactly one cycle after its
  own read, and in that cycle the stuck enable reads the same index with
  the same forwarding hits. The extra reads change only data that nothing
  samples, so these are power-saving enables that the proof did not
  settle in its time.

One more mutant (the extract table's ``ce_in`` stuck at 1) is set aside by
the command as an idle RAM pin when its proof ends in time, and counts as a
survivor when the machine is loaded and the proof runs out of time.

The partition's own draw puts its mutants in every copy of ``parse_engine``
and runs the same bench. It caught 22 of 30 and 19 of 20 in control logic
before the tests below were added, and now catches 29 of 30 and 20 of 20.

.. list-table::
   :header-rows: 1

   * - Behaviour that went unchecked
     - Test now
   * - A window that passes the end of a header whose length is a multiple
       of 32 must neither stall nor wait for a beat that is never sent
     - Probes at offset 70 of a 96-byte header (``ipv6``), probes of 32
       bytes with ``START`` at the probe (``table_update``)
   * - Every command writes every bit of every container
     - Extract sweep (``table_update``)
   * - Lookahead offset of the start state with bit 3 clear
     - ``START`` at IPv6 and at the probe with offset 1
   * - Rule 2 leading to a state above 127
     - Probe states at 184 and 188
   * - Window bytes 28 to 32 seen from offsets 59 to 63
     - IPv6 behind up to ten VLAN tags (``ipv6``)
   * - Trailer flag of a save on rule 3
     - VXLAN saves on its rule 3, in every run
   * - ESP next header held in the third header buffer of a resume engine
     - Next headers one bit off each dispatched value (``esp``)
   * - Beat counts of one header buffer while another is parsed
     - ``START`` at the probe with offset 31, back to back
   * - Each staging word keeps its own value while the others are written
     - Every staging word of every engine written from the highest down,
       then all read back (``table_update``, ``staging_sweep``)

On the RTL of ``0549588`` the partition's draw (``pe_signoff_9``) catches
28 of 30 and 18 of 20 in control logic, with 100% of its lines and 99.2% of
its branches. Four survivors are left, and no test has been found that
shows them at the ports:

- ``extract_keep`` stuck at 1 at a container's clock gate (two draws, one
  in each container set) lets a transition that is made again write its
  containers. A commit is now made only while the engine has no pass in
  flight, so every attempt of a transition reads the same rows and writes
  the same values, and a byte still loading is not valid and is not
  written. The change guards the containers should rows ever change
  within a pass, which no port access can cause.
- ``cfg_valid`` stuck at 1 as the load condition of the engine's request
  fields makes them follow the ``cfg_*`` pins in every cycle. The top
  holds those pins from the request until its next one, which starts only
  after the response, so the fields hold all the same while a commit
  waits.

- ``load`` stuck at 0 in the engine's response makes a ``LOAD`` answer in
  the cycle of its table read as well as in the cycle after, when the
  staging registers take the rows. The top completes the transfer on the
  first answer and ignores the second. The staging registers are loaded
  one packet cycle later, long before the next access can reach the engine
  through the handshake, so the only effect at the ports is a ``LOAD`` that
  may end one ``ahb_clk`` cycle sooner. The specification does not fix the
  number of wait states, so no check can rest on it.

On the RTL of ``1fbfea1`` (the tag check on the free clock; behaviour
unchanged) the top's draw (``signoff run --only lock,design,coverage,mutants``,
3 jobs, before the staging test below) reaches 99.8% of lines and 99.1% of
branches and catches 29 of 30 drawn mutants and 16 of 20 in control logic.
Its survivors:

- ``high_read`` and ``low_read`` stuck at 1, as above.
- The extract table's ``ce_in`` stuck at 1 (``u_pe1``), as above.
- ``cfg_valid`` inverted as the load condition of the engine's request
  fields (``u_pe3``), which then load in every cycle without a request.
  ``cfg_access`` sets ``cfg_wdata``, ``cfg_addr`` and ``cfg_write`` when an
  access starts, at least two cycles before its ``cfg_valid`` pulse, and
  holds them until the next access starts, so the fields hold the same
  values at every request. No test at the ports can show it.
- ``load_capture`` stuck at 1 in the enable of staging word 15's clock gate
  (``u_pe0``), which makes the word take every later write's value (or a
  read's). The bench wrote each engine's staging words in order, word 15
  last, and read them back only after a ``LOAD``. ``table_update`` now
  writes every staging word of every engine from the highest down and reads
  them all back (``staging_sweep``). On a copy of the RTL with that mutant
  it fails (``staging word after writes to the others at 8003c reads
  00000000, expected 000f5a33``); on the RTL it passes (bench 16 of 16).
  With the new test the command's draw (``--only lock,design,mutants``, 3
  jobs) catches 29 of 30 and 17 of 20 in control logic; the other three
  survivors above remain.

``cfg_access`` takes the address, direction and data of an access when it
starts and holds them, without reset, until the next access starts. A
register write enabled in every state but ``DECODE`` therefore writes late
and then again in every idle cycle, which leaves no trace at the ports
until ``pkt_rst_n`` clears the registers and the held write lands on them
again. The ``resets`` run now pulses ``pkt_rst_n`` right after a write to
``CTRL`` and right after one to ``START`` and reads both back. On a copy of
the RTL with that change it fails (``CTRL after pkt_rst_n that follows a
CTRL write at 00000 reads 0000000f, expected 00000000``, and the same for
``START``); on the RTL it passes.

Flat timing
-----------

Sign-off times each level against the other's abstract, so a path from a
partition to the top or to another partition is not timed with both
netlists at once. We therefore also time the block flat, from both levels'
final netlists and SPEFs. ``scripts/flat_timing.tcl`` runs in OpenSTA, one
session for each corner and mode, and ``make flat-timing`` runs the slow and
fast corners in ``func`` and ``shift`` at ``PKT_PERIOD_PS=1041.6``
and ``make flat-timing-b0`` the same at 1.000 ns on both levels' B0 netlists and
SPEFs. Each session reads:

- the ASAP7 cell Liberty of its corner, and the register file and SRAM
  Liberty, which is typical only and the same file at every corner;
- ``build/mpp_top/final.v`` and ``build/parse_engine/final.v``, linked as
  ``mpp_top`` with ``u_pe0`` to ``u_pe3`` taken from the partition's netlist;
- ``build/mpp_top/mpp_top_CORNER.spef``, then
  ``build/parse_engine/parse_engine_CORNER.spef`` once for each copy with
  ``read_spef -path``;
- ``constraints/mpp_top/MODE.sdc``, with propagated clocks.

The top's SPEF must be read first. A partition net that reaches a port is
joined to the parasitics of the top net, and a later read of the top's SPEF
would clear them. Derates are 5% early and late on cells and nets, and 10%
on the register file and SRAM cells. The partition's SDC is not read, so the
script sets the SRAMs' derate itself. Note that the port budgets of the SDC
count from the mean clock arrival over every register of the flat design,
so they differ slightly from those of the top's sign-off.

A session ends with ``FLAT TIMING PASS`` or ``FLAT TIMING FAIL`` and exits
non-zero when it fails. It fails when:

- an input is missing, a cell other than a tap, filler or decap has no
  Liberty view, or ``parse_engine`` is not linked from its netlist as four
  instances;
- reading a SPEF gives a warning;
- ``report_parasitic_annotation`` lists a driver that has loads but no
  parasitics, or any partially annotated driver (drivers without loads, such
  as dummy clock-tree loads and unused inputs, have no wire and are only
  counted);
- ``check_setup`` finds an unconstrained endpoint;
- the worst setup or hold slack is negative;
- OpenSTA stops without a verdict or runs for more than 30 minutes.

.. list-table::
   :header-rows: 1

   * - File in ``build/flat_timing/CORNER_MODE/``
     - Contents
   * - ``flat_timing.rpt``
     - Inputs, annotation, unconstrained endpoints, worst slack and TNS,
       worst slack across each partition's inputs and outputs, and the ten
       worst endpoints of each path group
   * - ``flat_timing_paths.rpt``
     - The worst setup and hold paths in full
   * - ``flat_timing.log``
     - The session's log

``make flat-timing-bad`` gives ``u_pe2`` a copy of the partition's SPEF with
every tenth net left out (``tests/cases/flat_timing_spef_gap.tcl``), and must
fail on annotation.

Neither level has a final netlist yet, so the check has not run on its real
inputs. We ran it on development inputs instead: netlists written from the
partition after global route and from the placed top with a plain clock
tree, with SPEFs estimated from placement. A session took three to five and a
half minutes for 198,000 timed cells on two threads and used 3.3 GB. About
two minutes go to reading the SDC, whose port budgets need a full timing
update, and one to the table of boundary slacks. The gap case failed with
3,356 drivers that have loads but no parasitics, against none on the
complete SPEFs. These runs also showed three faults that will fail the check
on the final inputs:

- Scan stitching leaves the synthesized tie-low buffer of each scan-out port
  (``_5_`` to ``_8_`` at the top, ``_6_`` to ``_9_`` in the partition)
  driving a net named after the port. ``write_verilog`` writes that net by
  the port's name, so in the netlist the buffer drives the port together
  with the last register of its chain. The check reports these 20 drivers as
  partially annotated.
- The top's ``func`` SDC bounds ``pkt_rst_n`` and ``ahb_rst_n`` with
  ``set_max_delay`` but gives them no input delay. The first stages of both
  reset synchronizers then have no clocked arrival, and ``check_setup``
  counts them as unconstrained. The partition's SDC gives its reset an input
  delay.
- In ``shift``, with ``test_mode`` held at 1, OpenSTA disables the
  unconditional CLK to GCLK arc of ``ICGx1_ASAP7_75t_R`` and passes only the
  falling edge. Registers behind a clock gate then launch nothing, which
  leaves 4,956 endpoints unconstrained in the partition alone and 38,614 in
  the flat block. The check therefore leaves ``test_mode`` free in
  ``shift``. Its own paths are then made false in that mode, since the SDC
  holds it at 1 for the whole test: left timed, it reached ``scan_out``
  through each chain's output gate against an input and an output budget
  that add up to the whole shift period, and read -1601.8 ps at the slow
  corner (``top_route_1``).

Scan data paths in the functional mode
--------------------------------------

The top's ``func`` SDC makes the setup paths from ``scan_in[15:0]``, the
ports of the partitions' chains, false (``constraints/mpp_top/func.sdc``).
Each partition takes its ``scan_in`` through some 230 ps of hold delay, so
after the port's budget of half the period the top had no time left for its
wire from the port to the partition's pin (``top_cts_2``). The exception is
true if no value on these ports is captured while ``scan_en`` is 0.
``make scan-data-paths`` proves that on the two final netlists with
``scripts/scan_data_paths.py``: in the partition, each ``scan_in`` bit must
reach only ``SI`` pins of scan flops, through buffers, delay cells and
inverters, and every such flop's ``SE`` pin must follow ``scan_en`` through
buffers and an even number of inverters; at the top, each of the sixteen
ports must reach only partitions' ``scan_in`` pins or the top's own ``SI``
pins the same way, and each partition's ``scan_en`` pin must follow the
top's ``scan_en``. Any other load, an inverted or constant ``SE``, or a
statement that the script cannot parse fails it. Hold on these paths stays
timed.

The same SDC makes the setup paths to ``scan_out[15:0]`` false. Each
partition's ``scan_out`` port is its last scan flop ANDed with
``test_mode``, which the ``func`` mode holds at 0, but the partition's
timing view cannot carry that constant and times a path from the flop: in
the probe of the top's tree on the RTL of ``fafa3c8`` it took 728 ps inside
the partition and 300 ps across the top, and left ``scan_out[11]`` 109 ps
short. The script proves this exception too: each of the partition's
``scan_out`` ports must be driven, through buffers and inverters, by an AND
gate with one input that follows ``test_mode`` with an even number of
inversions, and each of the top's ports ``scan_out[15:0]`` must come through
buffers from a partition's ``scan_out`` pin, on a partition whose
``test_mode`` pin follows the top's ``test_mode``.

``make scan-data-paths-cases`` runs it on small netlists in
``tests/cases``: a good pair must pass; a partition in which a ``scan_in``
bit also reaches a gate, one ``SE`` pin follows ``scan_en`` inverted, one
``scan_out`` comes straight from a flop and the other's gate takes
``scan_en`` must fail with all four findings; and a top whose
``scan_out[1]`` comes from its own flop and whose partition has its
``test_mode`` pin tied must fail with both. CI runs the cases. On the
partition's final netlist and the top's placed netlist (the top has no
final netlist yet) the first version of the check passed: each of the
partition's four ``scan_in`` bits reaches one ``SI`` pin, and each of the
top's sixteen ports one partition pin. With the ``scan_out`` part it passed
on both placed netlists of this build (``make`` of the RTL of ``fafa3c8``):
each of ``scan_out[15:0]`` comes from its partition's ``scan_out``.
