Interface specification
=======================

Petrolina-MPP parses the first 96 bytes of every packet of one 200G port and
delivers a header vector of 32 16-bit containers for each packet, in arrival
order. This document defines what is seen at the block's ports and registers.
It is the reference for the testbench and for the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``pkt_clk``
     - Packet clock, 960 MHz (A0) or 1.0 GHz (B0). Every port except the AHB
       port is sampled on its rising edge.
   * - ``ahb_clk``
     - Fabric clock, 500 MHz, asynchronous to ``pkt_clk``. The AHB port is
       sampled on its rising edge.
   * - ``pkt_rst_n``
     - Asynchronous active-low reset of the packet domain.
   * - ``ahb_rst_n``
     - Asynchronous active-low reset of the AHB subordinate.
   * - ``scan_en``, ``test_mode``
     - Held low in functional operation.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - Scan chains. ``scan_out`` is low in functional operation.

Each reset is synchronized in its own domain, so assertion and release both
take effect two to three cycles of that domain's clock after the port
changes. A reset must be held low for at least 3 cycles of its domain's
clock.

Packet input
------------

``pkt_in`` is an AXI4-Stream subordinate with a 512-bit data bus. Byte *i* of
a beat is ``pkt_in_tdata[8*i+7:8*i]`` and its keep bit is ``pkt_in_tkeep[i]``.
Byte *i* of the packet is byte *i* mod 64 of beat *i* / 64.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pkt_in_tvalid``
     - in
     - Beat valid
   * - ``pkt_in_tready``
     - out
     - Beat accepted when both are high
   * - ``pkt_in_tdata[511:0]``
     - in
     - Header bytes
   * - ``pkt_in_tkeep[63:0]``
     - in
     - Byte valid, contiguous from bit 0
   * - ``pkt_in_tlast``
     - in
     - Last beat of the packet

- The header of a packet is its first 96 bytes, or the whole packet if it is
  shorter. Its length ``len`` is the number of kept bytes among the first 96.
- Beats after the second are accepted and discarded.
- ``tkeep`` is all ones on every beat but the last. On the last beat it is a
  run of ones from bit 0, which may be empty. Other patterns are not
  supported.
- A packet of length 0 (a single beat with ``tkeep`` zero) is parsed like any
  other and ends as truncated at its first lookahead.
- ``pkt_in_tready`` is low while ``pkt_rst_n`` is asserted, while no
  first-pass engine is enabled, and while all 128 contexts are in use.

Vector output
-------------

``vec_out`` is a valid/ready source. One transfer carries the whole vector of
one packet. Vectors leave in the order in which their packets' first beats
were accepted on ``pkt_in``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``vec_out_valid``
     - out
     - Vector valid
   * - ``vec_out_ready``
     - in
     - Vector taken when both are high
   * - ``vec_out_data[511:0]``
     - out
     - Container *k* is ``vec_out_data[16*k+15:16*k]``
   * - ``vec_out_cvalid[31:0]``
     - out
     - Bit *k* is set when container *k* was written
   * - ``vec_out_status[7:0]``
     - out
     - Pass result, see below

A container whose valid bit is clear reads as zero. While
``vec_out_valid`` is high and ``vec_out_ready`` is low, the outputs hold.

.. list-table:: Vector status
   :header-rows: 1

   * - Bits
     - Name
     - Values
   * - 3:0
     - ``cause``
     - 0 end action, 2 truncated, 3 loop limit, 4 nested save, 5 decrypt
       error, 6 no rule matched
   * - 6:4
     - reserved
     - zero
   * - 7
     - ``resumed``
     - set for a packet that was saved and returned by the crypto engine

For a resumed packet, ``cause`` is that of the resume pass, or 5 for a decrypt
error. Cause 1 (save) never appears at the port.

Crypto request
--------------

A valid/ready source. One request is sent for each packet whose first pass
ends at a save action. While ``crypto_req_valid`` is high and
``crypto_req_ready`` is low, the request holds.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``crypto_req_valid``
     - out
     - Request valid
   * - ``crypto_req_ready``
     - in
     - Request taken when both are high
   * - ``crypto_req_tag[7:0]``
     - out
     - Context tag: bit 7 the ring's lap bit, bits 6:0 the context number
   * - ``crypto_req_offset[6:0]``
     - out
     - Byte offset of the payload in the header

Requests leave in the order in which first passes end, which need not be the
arrival order. Up to four requests, the one on ``crypto_req`` included, wait
inside the block while ``crypto_req_ready`` is low. Packets that end without a save keep flowing
meanwhile; a further save waits, and holds its first-pass engine once that
engine's result buffer is full. The crypto engine must return the payload bytes that follow
``offset`` in the packet, decrypted or decapsulated, tagged with ``tag``.

Crypto return
-------------

An AXI4-Stream subordinate laid out as ``pkt_in``. Only the first 96 inner
bytes of a return are used. Further beats are accepted and discarded, as on
``pkt_in``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``crypto_rsp_tvalid``, ``crypto_rsp_tready``
     - in, out
     - Beat handshake
   * - ``crypto_rsp_tdata[511:0]``, ``crypto_rsp_tkeep[63:0]``
     - in
     - Inner bytes
   * - ``crypto_rsp_tlast``
     - in
     - Last beat
   * - ``crypto_rsp_tid[7:0]``
     - in
     - Tag of the request, constant within a return
   * - ``crypto_rsp_tuser[8:0]``
     - in
     - First beat only: bit 0 decrypt error, bits 8:1 ESP next header

- A return is accepted when its context is waiting for a return and the lap
  bit matches. The inner bytes are then parsed by a resume engine, starting
  at the state that the save rule named, and the inner containers are merged
  into the saved vector: an inner container replaces the saved one where its
  valid bit is set, and the valid masks are ORed.
- A return whose tag names a context that is not waiting, or whose lap bit
  differs, is consumed to its last beat, changes nothing else and increments
  ``DROP_COUNT``. This covers late, duplicate and unexpected returns. A late
  or duplicate return must arrive within 128 allocations of the original,
  since one lap bit tells only two laps apart. A return
  may arrive before its request has been taken on ``crypto_req``.
- A return with ``tuser[0]`` set on its first beat is consumed. The saved
  vector is released with its saved containers and mask, ``cause`` 5 and
  ``resumed`` set, and ``DECRYPT_COUNT`` is incremented.
- When the save rule had the trailer flag set (ESP transport mode), the first
  transition of the resume pass compares ``{8'h00, tuser[8:1]}`` in place of
  its lookahead field, and that comparison is never truncated.
- ``crypto_rsp_tready`` is low while ``pkt_rst_n`` is asserted and while no
  resume engine is enabled.

AHB configuration port
----------------------

An AHB-Lite subordinate with 32-bit data on ``ahb_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hready``
     - in
     - A transfer starts when ``hsel``, ``htrans[1]`` and ``hready`` are high
   * - ``ahb_haddr[19:0]``, ``ahb_hwrite``, ``ahb_hwdata[31:0]``
     - in
     - Address, direction and write data (data phase)
   * - ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - Ignored; every transfer is a 32-bit access at ``haddr[19:2]``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - Wait states, response, read data

Every transfer crosses into the packet domain, so it takes wait states,
typically 5 to 14 ``ahb_clk`` cycles. Only one transfer is in progress at a
time. ERROR is the usual two-cycle AHB-Lite response.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``haddr``
     - Register
     - Access
     - Reset
     - Description
   * - 0x00000
     - ``CTRL``
     - RW
     - 0
     - Bits 3:0 enable engines 0 to 3. Engines 0 and 1 are first-pass
       engines, 2 and 3 resume engines. An engine whose bit is cleared
       takes no new packet and finishes those already given to it. Other
       bits read as zero.
   * - 0x00004
     - ``START``
     - RW
     - 0
     - Bits 7:0 start state, bits 12:8 its lookahead offset. Other bits
       read as zero.
   * - 0x00008
     - ``STATUS``
     - RO
     - 0
     - Bits 7:0 contexts in use (0 to 128)
   * - 0x0000C
     - ``DROP_COUNT``
     - RO
     - 0
     - Crypto returns dropped
   * - 0x00010
     - ``DECRYPT_COUNT``
     - RO
     - 0
     - Crypto returns with a decrypt error
   * - 0x00014
     - ``VECTOR_COUNT``
     - RO
     - 0
     - Vectors taken on ``vec_out``
   * - 0x80000 + 0x10000 *e* + 4 *a*
     - engine *e* word *a*
     - see below
     -
     - Table access of engine *e* (``haddr[17:16]``), word address *a*
       (``haddr[15:2]``)

Other addresses below 0x80000 read as zero and ignore writes. Bit 18 of an
engine address is ignored. Counters are 32 bits, wrap, and are cleared only
by ``pkt_rst_n``. Writes to read-only registers are ignored. All registers
are in the packet domain and are cleared by ``pkt_rst_n``.

Engine words
~~~~~~~~~~~~

Each engine holds three tables, written and read through staging
registers. A commit writes one state's match and next rows and its class's
extract row in the same table cycle. It is made only when the engine has no
pass in flight: the engine starts no new pass from the commit's request on,
and the commit waits until the passes that it holds have ended. Every pass
of the engine therefore reads the rows wholly from before or wholly from
after the commit.

.. list-table::
   :header-rows: 1

   * - Word *a*
     - Name
     - Access
     - Description
   * - 0 to 3
     - ``MATCH_STAGE``
     - RW
     - Match row, word *j* holds bits 32 *j* + 31 to 32 *j*
   * - 4, 5
     - ``NEXT_STAGE``
     - RW
     - Next row, word 4 + *j* holds bits 32 *j* + 31 to 32 *j*
   * - 8 to 15
     - ``EXTRACT_STAGE``
     - RW
     - Extract row, word 8 + *j* holds bits 32 *j* + 31 to 32 *j*
   * - 16
     - ``COMMIT``
     - WO
     - Bits 7:0 state *s*. Bit 8 writes the match and next rows of *s*,
       bit 9 writes the extract row of class *s*\[7:2\]. Reads as zero.
   * - 17
     - ``LOAD``
     - WO
     - Bits 7:0 state *s*: copies the three rows of *s* into the staging
       registers. Reads as zero.
   * - other
     -
     -
     - Read as zero, writes ignored

The staging registers are not reset. A transfer to an engine word completes
after the table access, so a read of the staging registers after ``LOAD``
returns the table contents. The tables are not initialized: software must
write every state that it uses, and the start state, before enabling an
engine.

Table formats
~~~~~~~~~~~~~

There are 256 states. The class of a state is its number divided by four
(bits 7:2), so the four states of a class share one extract row.

.. list-table:: Match row (128 bits), rule *r* = 0 to 3 at bits 32 *r* + 31 to 32 *r*
   :header-rows: 1

   * - Bits of the rule
     - Field
   * - 15:0
     - ``value``
   * - 31:16
     - ``mask``, a set bit compares that bit

Rule *r* hits when ``((lookahead ^ value) & mask) == 0``. The lowest-numbered
rule that hits is taken. A rule with a zero mask always hits.

.. list-table:: Next row (64 bits), rule *r* at bits 16 *r* + 15 to 16 *r*
   :header-rows: 1

   * - Bits of the rule
     - Field
   * - 7:0
     - ``next_state``
   * - 12:8
     - ``next_lookahead``, lookahead offset of the next state
   * - 13
     - ``end``, the pass ends after this header
   * - 14
     - ``save``, the pass ends and the packet waits for the crypto engine
   * - 15
     - ``trailer``, with ``save``: the resume's first compare uses the ESP
       next header from the crypto return

When ``end`` and ``save`` are both set, ``save`` applies.

.. list-table:: Extract row (256 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 16 *i* + 15 to 16 *i*, *i* below ``EXTRACTORS``
     - extract command *i*
   * - 207:192
     - length rule
   * - other
     - ignored

.. list-table:: Extract command (16 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - ``source``, byte offset in the window
   * - 9:5
     - ``container``, 0 to 31
   * - 10
     - ``byte``: 1 takes one byte into bits 7:0 (bits 15:8 zero), 0 takes two
   * - 11
     - ``enable``
   * - 15:12
     - ignored

.. list-table:: Length rule (16 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - ``mode``: 0 or 3 fixed, 1 a 4-bit field, 2 an 8-bit field
   * - 6:2
     - ``field``, byte offset of the length field in the window
   * - 7
     - ``high``, with mode 1: the field is bits 7:4 of the byte, else 3:0
   * - 8
     - ``scale``: 0 multiplies the field by 4, 1 by 8
   * - 15:9
     - ``base``, added to the scaled field, or the whole length in mode 0

The engine has ``EXTRACTORS`` extract commands, six in this design (the
parameter accepts 6 to 12). Commands above that number are ignored.

Parse function
--------------

A pass walks the headers of one packet from a state and an offset. Byte *i*
of the header is valid when *i* is below ``len``. Multi-byte fields are in
network order: the 16-bit field at byte *p* is ``{byte[p], byte[p+1]}``.

Each transition of a pass, in state *s* at offset *o*:

1. The window is bytes *o* to *o* + 31. The lookahead field is the 16-bit
   field at *o* + ``lookahead``, where ``lookahead`` is the lookahead offset
   of *s*. A 16-bit field that starts at window byte 31 takes byte *o* + 32
   as its second byte.
2. The header length is taken from the length rule of class *s*\[7:2\].
3. Each enabled extract command of the class copies its field from the
   window into its container when all the field's bytes are valid, and sets
   the container's valid bit. Otherwise the command does nothing. When two
   commands of one transition name the same container, the higher-numbered
   command that copies its field wins.
4. The rules of *s* are compared against the lookahead field. The pass then
   ends, or continues at the hit rule's ``next_state`` and ``next_lookahead``
   at offset *o* + length (held at 127 when the sum exceeds 127).

A pass ends, and its ``cause`` is set, at the first of these in one
transition:

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
   * - 2 truncated
     - A byte of the lookahead field is not valid while some mask of *s* is
       non-zero, or the length field's byte is not valid in mode 1 or 2.
       The extraction of this transition still takes place.
   * - 6 no match
     - No rule hits.
   * - 0 end, 1 save
     - The hit rule's ``end`` or ``save`` bit is set.
   * - 3 loop limit
     - The pass has made 16 transitions without ending.

Bytes of the window past the header's end are simply invalid: a window that
reaches past ``len`` does not end the pass.

A first pass starts at ``START`` with offset 0 and an empty vector. When it
ends with ``save``, the packet waits for the crypto engine with the payload
offset (the next offset) as ``crypto_req_offset``. A resume pass starts at
the save rule's ``next_state`` and ``next_lookahead`` at offset 0 of the
inner bytes, with an empty vector. A ``save`` in a resume pass ends it with
cause 4.

Latency and throughput
----------------------

- The block accepts a packet every two cycles on ``pkt_in`` and delivers a
  vector every two cycles on ``vec_out`` when every pass takes four
  transitions, with or without a resume for every packet, so long as
  ``vec_out_ready`` and ``crypto_req_ready`` stay high and the crypto engine
  returns every request at the same rate.
- Back-to-back vectors leave one per cycle while ``vec_out_ready`` is high.
  A vector behind one that leaves straight from its merge may follow it after
  idle cycles, since it is read from the context store only after the merge.
- For a resume with no contention, ``vec_out_valid`` rises at most five
  cycles after the cycle of the resume engine's last transition. The count
  by register is given in the plan.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A commit while the engine parses
     - The commit waits until the engine's passes in flight have ended, and
       the engine starts no pass meanwhile. The transfer completes after the
       commit, so its wait states include the rest of those passes and, with
       ``vec_out_ready`` low, the time until their results can leave.
   * - A commit while traffic flows
     - Every pass of the engine matches its rows wholly before or wholly
       after the commit. The two passes of a resumed packet are made by two
       engines, each with the rows that its engine holds at that pass.
   * - A load and a transition read the table in one cycle
     - The load takes the table cycle and the transition reads again two
       cycles later.
   * - Both first-pass engines end a pass in the same cycle
     - Both results are kept. The order of their context writes is free; the
       vector order at the port stays the arrival order.
   * - A save and the release of the same context
     - Cannot occur: a context is released only after its vector is final.
   * - A crypto return for a context whose first pass has not ended
     - The context is not yet waiting, so the return is dropped and counted.
   * - A crypto return in the cycles after the first pass has ended with a
       save, before the request is taken on ``crypto_req``
     - The context waits from the cycle in which its save is accepted, so
       the return is taken and merged with the saved vector.
   * - Two accepted returns in a row for different contexts
     - Both are parsed. Merge order is free, vector order is arrival order.
   * - A duplicate return for a context that is already resuming or done
     - Dropped and counted.
   * - An AHB access during ``pkt_rst_n``
     - ERROR, see below.
   * - An AHB access to an engine word while that engine parses
     - Performed between transitions. A commit waits for the passes in
       flight, as above.
   * - ``CTRL`` clears an engine's bit while packets flow
     - The engine takes no new packet. A header already loaded for it is
       still sent to it, and every packet that it holds is parsed and
       leaves in arrival order.

Resets
------

``pkt_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

Every packet in flight is dropped, every context is freed, the registers and
counters are cleared and the engines' slots are emptied. The tables and the
staging registers keep their contents. The packet source, the crypto engine
and the vector consumer share this reset and restart at a packet boundary.
The crypto engine must drop every job that it holds when the reset is
asserted: the ring restarts at context 0 with lap 0, so a job from before the
reset can carry the tag of a new packet. A return that arrives while no
context of its tag is waiting is still dropped and counted.

On the AHB side, for a reset held low for at least 8 ``ahb_clk`` cycles:

- An access whose address phase is taken 6 or more ``ahb_clk`` cycles after
  ``pkt_rst_n`` falls, and while it is low, gets ERROR.
- An access waiting in its data phase when the reset is seen is ended with
  ERROR. Its write may or may not have been performed before the reset.
- An access whose address phase is taken within 2 ``ahb_clk`` cycles after
  ``pkt_rst_n`` rises gets ERROR.
- An access whose address phase is taken 16 or more ``ahb_clk`` cycles after
  ``pkt_rst_n`` rises is performed normally.
- Between those bounds the access gets either ERROR or a normal completion.

A shorter reset, down to the minimum of 3 ``pkt_clk`` cycles, has the same
effect in the packet domain. On the AHB side every access then ends with
either ERROR or a normal completion, and accesses are performed normally
again from 16 ``ahb_clk`` cycles after ``pkt_rst_n`` rises.

``ahb_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

The AHB subordinate and its half of the handshake are reset. Parsing goes on
undisturbed. The subordinate is in reset from the third rising edge of
``ahb_clk`` after ``ahb_rst_n`` falls through the second rising edge after it
rises. While in reset it drives ``hreadyout`` high and ``hresp`` low and takes
no transfer, so the manager, which shares the reset, must start none before
the third rising edge after the rise. An access that was in progress is
performed in the packet domain exactly once or not at all, and never with a
mix of old and new address or data. The first transfer whose address phase
is taken after the reset ends is held with wait states until the packet
side has confirmed the reset, and is then performed normally.

Scan
----

In ``shift`` mode (``scan_en`` and ``test_mode`` high) every flip-flop of the
block is on one of 20 chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 15 run through the engines, four each, and chains 16 to 19 through the
top. ``test_mode`` bypasses both reset synchronizers and enables every clock
gate.
