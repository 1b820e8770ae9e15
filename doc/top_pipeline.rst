Top pipeline
============

The top moves every packet through the same short chain of registers:
ingress, a first-pass engine, the context store, the crypto engine, a resume
engine, the merge and egress. All of it runs on ``pkt_clk``. Cycle numbers
below count ``pkt_clk`` cycles, and "the end of cycle *n*" is the rising edge
that closes it. Every partition pin is registered on the partition side, and
the top registers what it drives toward a partition or a top port, so a
signal that crosses between the two always spends one cycle on the pins.

Units and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Storage
     - Size and reason
   * - ``ingress``
     - input register, two header buffers of 96 bytes, two beat-bus
       registers
     - a buffer holds a header for four cycles, and packets arrive every two
   * - ``ctx_ring``
     - 128 context states, tail, head and release pointers
     - the release pointer runs at most three contexts ahead of the head
   * - ``ctx_store``
     - three save-buffer entries per first-pass engine, nine
       ``rf_128x64``, a copy of the write-back for forwarding
     - see the save buffers below
   * - ``crypto_if``
     - request queue of four, input register, two header buffers, two
       beat-bus registers
     - as ingress
   * - ``mask_buffer``
     - eight entries of tag and saved mask
     - about eight packets lie between a state fetch and their first result
       beat at full rate, and a return waits while all are taken
   * - ``merge``
     - one holding register per resume engine, one late register, the
       write-back register
     - a result is merged one or two cycles after its first beat
   * - ``egress``
     - output register and a queue of two
     - the refill loop below

Every wide bank that holds its value between loads (the input registers,
header buffers, save-buffer entries, holding registers, the write-back
register and its copy, and the output queue) is clocked through a
``clock_gate`` instance in place of a load enable.

A gate's enable must settle a setup time ahead of the gate's clock, which
comes earlier than its registers' clock, so an enable that came through the
tag check or from a port missed the 1.000 ns clock by up to 116 ps after the
top's clock tree (``top_cts_2``). Where the bank can take any value while it
is free, its gate instead opens in every cycle in which it is free, and the
enable comes from registers:

- the input registers of ``pkt_in`` and the crypto return, while their
  ``tready`` is high (ready is high only when the register is empty or its
  beat moves on in that cycle);
- a header buffer's bytes 0 to 63 and tag, while the buffer is free;
- a save-buffer entry's first half while it is under the write pointer and
  not every entry is in use, and its second half while it is under the fill
  pointer and not complete;
- an output-queue entry while it is under the write pointer and the queue
  is not full;
- the copy of the write-back, in every cycle in which the write-back is
  valid.

The ports see no difference: each bank holds the same value whenever it is
read.

Ingress
-------

A header is the first one or two beats of ``pkt_in``. Ingress takes a
packet every two cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *a* - 1
     - First beat taken on ``pkt_in`` into the input register
   * - *a*
     - A first-pass engine is chosen in turn among the enabled ones with a
       free header buffer. The ring gives the tail context. Bytes 0 to 63 and
       the tag go into that engine's header buffer. The second beat is taken.
   * - *a* + 1
     - Bytes 64 to 95 and ``len`` go into the buffer. The header is complete.
   * - *a* + 2
     - The first 32-byte beat is loaded into the beat-bus register, if
       ``in_ready`` is high and the bus started no packet in the two cycles
       before
   * - *a* + 3 to *a* + 5
     - Beats 0 to 2 on the ``in_*`` pins
   * - *a* + 4
     - The third beat leaves, so the buffer takes the next packet's first beat

``pkt_in_tready`` is a register. It promises that whatever the input register
holds in the next cycle can move on, so it counts the enabled engines' free
header buffers one cycle ahead and ignores contexts that may be freed in the
current cycle. It is low in reset, with no first-pass engine enabled and with
all 128 contexts in use.

First pass and save
-------------------

A result is two beats on the ``out_*`` pins in cycles *f* and *f* + 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *f*
     - First beat into a free save-buffer entry
   * - *f* + 1
     - Second beat into the same entry. The result is complete.
   * - *f* + 2
     - Acceptance: one complete save a cycle, in turn between the engines.
       The ring marks the context waiting (cause 1) or done, and a waiting
       context's request ``{tag, payload offset}`` enters the request queue
       in the same cycle.
   * - *f* + 3
     - Write of all nine macros, if no write-back is due. ``crypto_req_valid``
       rises for a request that found the queue empty.

A save that ends waiting is accepted only when the request queue has room,
so it stays in its save buffer, unmarked and unwritten, while
``crypto_req_ready`` holds the queue full.

``out_ready`` toward each first-pass engine is a register, high when at most
one of the three entries is in use. An entry is taken at the end of a first
beat, and a first beat in cycle *c* needs ``out_ready`` in cycle *c* - 2. In
the four cycles from the one that decides ``out_ready`` to the first beat it
permits, at most two first beats can arrive, so two free entries cover every
result that the engine may start. The third entry absorbs the write port's
contention with write-backs, which are written first.

Crypto request and return
-------------------------

The request queue drives ``crypto_req_*`` from its output register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *r* - 1
     - First return beat taken into the input register
   * - *r*
     - Tag check against the ring state of this cycle: the context is
       waiting and the lap bit of ``tid`` equals its own. On a pass, with a
       free resume header buffer and a free mask-buffer entry, the ring marks
       the context resuming, word 8 is read (the state fetch), a mask-buffer
       entry is reserved for the tag and bytes 0 to 63 go into the header
       buffer. The mark (resuming, or failed) is written into the ring state
       at the end of *r* + 1; in *r* + 1 the tag check and the release read
       already see it.
   * - *r* + 1
     - Word 8 arrives. ``in_state`` is formed from ``tuser[8:1]`` and bits
       23:0 of the saved state word, and the saved mask is written into the
       mask buffer. The second beat, if any, completes the header.
   * - *r* + 2
     - First beat loaded into the resume engine's beat-bus register
   * - *r* + 3
     - First beat on the ``in_*`` pins

A one-beat return completes its header in *r* + 1 with the state word, so
its first beat also reaches the pins in *r* + 3. The first beat is on the
resume engine's pins three cycles after the last beat of a two-beat return is
taken, and four cycles after a one-beat return is taken.

A return that fails the tag check is consumed to ``tlast`` and pulses the
``DROP_COUNT`` event. A return that passes with ``tuser[0]`` set is consumed,
marks the context failed (done, with the decrypt-error flag) and pulses the
``DECRYPT_COUNT`` event. Neither needs a header buffer. While a passing
return waits for a header buffer or a mask-buffer entry, it stays in the
input register and ``crypto_rsp_tready`` is low.

Resume result and merge
-----------------------

The merge read of words 0 to 7 is issued straight from the ``out_tag`` pins
in the cycle of the first result beat, and the saved mask is looked up by
the same tag. The merged vector loads into the output register from the
second beat as it stands on the partition pins.

.. list-table:: Resume-to-output latency with no contention
   :header-rows: 1

   * - End of cycle
     - Register loaded
   * - *L* (last transition)
     - Partition output register: first result beat, from the last Stage B
   * - *L* + 1
     - Top holding register: first beat, its valid bits, tag, cause and the
       saved mask. Read register inside macros 0 to 7: the saved vector.
   * - *L* + 2
     - Output register: containers from the second beat on the pins, the
       held first beat and the saved vector, ORed masks, status
       ``{1, 000, cause}``

``vec_out_valid`` is high in cycle *L* + 3, three cycles after the cycle of
the resume engine's last transition. The specification allows five.

The merge takes the inner container where its valid bit is set and the
saved one otherwise. The engines deliver a container whose valid bit is
clear as zero, and the top does not clear it again.

Two cases add cycles:

- When both resume engines put out a first beat in the same cycle, ``u_pe2``
  reads first. ``u_pe3`` reads a cycle later from its holding register, and
  its second beat is kept in the late register. Its vector is one cycle
  later. A resume engine starts results at most every two cycles, so a
  holding register is always free again in time, and ``out_ready`` toward
  the resume engines stays high.
- The merged vector goes to the output only when its context is at the
  release pointer and an output entry is free. Otherwise it loads into the
  write-back register, the ring marks the context done at that edge, and the
  write-back takes the write port in the next cycle ahead of any save. The
  vector then leaves through the release path.

Release and output
------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *q*
     - The context at the release pointer is done or failed, fewer than three
       contexts lie between the head and the release pointer, and no state
       fetch or merge read wants the read port. All nine macros are read and
       the release pointer advances, which reserves an output entry.
   * - *q* + 1
     - Data into the output register, or behind it in the queue. A failed
       context gets status 0x85.
   * - *q* + 2
     - ``vec_out_valid``
   * - *t*
     - Vector taken on ``vec_out``. The head pointer advances at the end of
       the cycle and ``VECTOR_COUNT`` is pulsed. The context's state is set
       idle at the end of *t* + 1, so that the 128 state registers do not
       wait for ``vec_out_ready``. In *t* + 1 it is still done or failed,
       which changes nothing: the release pointer is ahead of the head, and
       the tag check finds it not waiting either way.

A handshake in cycle *t* frees an entry that the release logic can see in
*t* + 1. The read issued then lands in the queue at the end of *t* + 2, while
the two entries ahead of it leave in *t* + 1 and *t* + 2, so three entries
keep back-to-back vectors leaving one per cycle. Entries fill in the order
in which they were reserved. A direct merge and the data of a release read
never arrive in the same cycle, because the release read needs a cycle with
no merge read.

Forwarding
----------

The ring marks a context waiting or done when its write is accepted into a
save buffer or the write-back register, so a read can reach a context whose
write has not landed. Every read (state fetch, merge read, release read)
compares its index with each queued save and with the write-back register in
the cycle it is issued, and registers which one holds its context. In the
next cycle that write replaces the macro data. This also covers the write on
the macro pins, since the macros return the old word for a read of the
address being written. A save entry keeps its contents through that cycle
even when it is written, but the write-back register may load the next
merge, so a write-back that is hit is copied at the read.

The register that notes which write holds the context is kept once for each
of the nine 64-bit words, so that each copy drives only its own word's
multiplexers: as one register over all 576 bits, each select bit drove its
multiplexers through four levels of repeaters (``runs/top_rebuild_4.rst``).

A context has at most one queued write. A save can still be queued when its
own merge happens, if write-backs held the write port for that long. The
write-back then cancels the save, which leaves its buffer without a write,
so an old save never lands over the merged vector.

Throughput at 480 Mpps
----------------------

At 960 MHz, 480 Mpps is one packet every two cycles with four transitions a
pass. We check each resource at that rate with every packet resuming.

.. list-table::
   :header-rows: 1

   * - Resource
     - Use per packet
     - Capacity
   * - ``pkt_in`` and ``crypto_rsp``
     - two beats
     - one beat a cycle
   * - Header buffers, two per side
     - one buffer for four cycles
     - two packets every four cycles
   * - Each beat bus
     - three beats every four cycles
     - one start in three cycles
   * - Each engine
     - one packet every four cycles
     - two slots, eight cycles per pass
   * - Write port
     - one save, and a write-back only off the direct path
     - one context a cycle
   * - Read port, word 8
     - one state fetch, and a release only off the direct path
     - one read a cycle
   * - Read port, words 0 to 7
     - one merge read, and a release only off the direct path
     - one read a cycle
   * - Output
     - one vector
     - one a cycle

When returns come back in order and ``vec_out_ready`` is high, a resumed
packet is next in order when its merge happens and leaves on the direct
path, so each macro sees one write and one read every two cycles. A plain
packet needs one write and one release read. A release needs a cycle with
neither a state fetch nor a merge read, and a resumed packet takes at most
two such cycles. With a share *s* of the packets resuming, the read port is
busy for 1 + *s* of every two cycles, so mixed traffic fits as well.
