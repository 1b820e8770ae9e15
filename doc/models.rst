Models of the context protocol
==============================

The ordering rules of the top (context ownership, the tag check, arrival-order
release and the context store's write queue and forwarding) are checked with
two Murphi models before the top's RTL is written. Both are explicit-state
models for rumur, in ``model/murphi``. ``make model`` runs them through
``model/murphi/run.sh``, which generates each verifier under
``build/murphi``, compiles it with ``-O2 -mcx16``, runs it on four threads
with a time-out of 600 s, and fails when a model reports an error, does not
compile or runs out of time.

.. list-table::
   :header-rows: 1

   * - Model
     - Contexts
     - Lap bits
     - Engines
     - States
     - Run time
   * - ``ctx_messages.m``
     - 2
     - 1
     - 2 first pass (one packet each), 1 resume slot
     - 225,273
     - 6 s
   * - ``ctx_store.m``
     - 3
     - 1
     - 2 first pass (two packets each), 1 resume engine with 2 slots
     - 172,264
     - 115 s

Run times are on four threads and include the liveness proof.

Message model
-------------

``ctx_messages.m`` follows every message of a packet: arrival at the tail,
the first-pass result, the context write, the crypto request, the crypto
engine's jobs, the return and its tag check, the state fetch, the resume,
the merge with its direct path or write-back, the release read and the
transfer on ``vec_out``. The crypto engine may hold, return, fail or
duplicate any job in any order, and a packet-domain reset may come at any
point, once per run. Each context carries its packet identity (its tag and
the reset epoch) as a model-only field, so the data that reaches the output
can be traced to the packet that wrote it.

A message that the receiving state does not expect is an assertion:

* a first-pass result or a context write for a context that is not parsing,
* a merge or write-back for a context that is not resuming,
* a vector for a context that is not done, or out of arrival order,
* an allocation of a context in use.

The properties are:

* ownership: every context is held by at most one pipeline stage, by exactly
  one while parsing or resuming, and by none while free or waiting,
* data: the released vector is the one saved by that packet, merged with its
  own inner result, with the decrypt-error status, or plain,
* order: vectors leave in arrival order, and the release pointer stays
  between the head and the tail and at most three ahead of the head,
* deadlock: from every reachable state the ring can drain to empty (a rumur
  liveness property).

Context store model
-------------------

``ctx_store.m`` advances the ``ctx_store`` pipeline one ``pkt_clk`` cycle per
rule firing. Its inputs in each cycle are an arrival, a first-pass result per
engine (save or another cause), a crypto return for any waiting context, the
first result beat of any resume slot, and ``vec_out_ready``. It holds these
tables and registers:

* the ring (states, lap bits, head, tail and release pointer),
* the two first-pass result buses and a save buffer of two entries per
  engine, the write-back buffer, the write arbiter (write-backs first, then
  the save buffers in turn) and the write on the macro pins,
* the read port with its priorities (state fetch, then the merge read, then
  the release read, which needs all nine macros),
* the registered read data of the macros (a read on the edge of a write
  returns the old word),
* forwarding, youngest first, from the write-back buffer, the save buffers and
  the write on the macro pins,
* the crypto return register and its tag check, the mask buffer of two
  entries and the resume slots,
* the merge holding register, the direct path to the output, and the output
  register with its queue (three entries in all).

It checks that every state fetch, merge read and release read returns the
context's current data, that no buffer overflows and no write is lost, that
vectors leave in arrival order with their merge, and that the ring can always
drain. Both times at which the ring may change a context's state are checked
in one run (two start states): when the write is accepted into a save buffer
or the write-back buffer, and when it lands in the macros.

Decisions
---------

Each decision below is a rule that the RTL must follow.

* The ring marks a context waiting or done when its write is accepted into a
  save buffer or the write-back buffer. Every read (state fetch, merge read,
  release read) must then take its data from the youngest queued write of
  that context, or from the write on the macro pins in that cycle, ahead of
  the macro. The model passes with this rule and with forwarding. Without
  forwarding it fails (counterexample 3). Marking on landing passes even
  without forwarding (83,238 states), but the design keeps the earlier marking
  because it lets a done context be read in the cycle after its write is
  accepted.
* The crypto request of a save is queued when the ring marks the context
  waiting. A save that cannot queue its request stays in its save buffer.
* A return is decided by the ring state in the cycle of its tag check. A
  return whose context became waiting before that cycle is accepted, also
  before its request has been taken on ``crypto_req``.
* A decrypt error is kept as a per-context flag in the ring, set by the
  return and cleared at allocation. It adds no write to the write queue, and
  the release replaces the status with cause 5 and ``resumed``.
* A state fetch is issued only when a resume slot and a mask buffer entry are
  free, counting the fetch whose data is still on its way. Otherwise
  ``crypto_rsp_tready`` stays low and the return waits in its register.
* The mask buffer entry is written from the state fetch data and freed when
  the merge leaves the holding register.
* The direct path is taken only when the merged context is at the release
  pointer and an output entry is free. The release pointer then advances
  past it, and no release read is issued for it. Otherwise the merge waits
  in its holding register until the write-back buffer is free.
* A release read reserves its output entry when it is issued, and its data
  fills that entry a cycle later. The output queue is in the order of
  reservation, so a direct merge never overtakes a release read in flight.
* A duplicate or late return must arrive within one lap of the ring (128
  allocations) of its original. The single lap bit covers no more.
* At ``pkt_rst_n`` the crypto engine must drop every job it holds. The ring
  pointers and lap bits restart at zero, so the tag check alone cannot tell
  an old job from a new packet with the same tag (counterexample 2).

Counterexamples
---------------

**1. Unexpected return held while the save is accepted.** In the first
version of the message model the return was checked some time after it
reached the port. A return with a tag that named a parsing context was held,
the save was accepted, the context became waiting, and the held return was
merged as if it were the packet's own. The fix is the rule that the tag check
decides with the ring state of its own cycle. A return that nothing
requested cannot be told from a real one once its context waits, so the
crypto engine never sends one.

Bench test: enable all engines, ``vec_out_ready`` and ``crypto_req_ready``
high. Send packet P0, whose first pass ends at a save (tag 0x00). In the
cycle after P0's last beat is accepted on ``pkt_in``, start a return with
``tid`` 0x00 and ``tuser`` 0. Expect ``DROP_COUNT`` 1. Then answer the
request on ``crypto_req`` with P0's inner bytes, and expect P0's vector with
the inner containers merged and ``resumed`` set.

**2. Stale job after a packet-domain reset.** With the crypto engine keeping
its jobs over ``pkt_rst_n``: P0 saves in context 0 (tag 0x00) and its request
is taken. ``pkt_rst_n`` is pulsed. P0' arrives, saves in context 0 with tag
0x00 again, and waits. The crypto engine returns P0's job with tag 0x00, which
passes the tag check, and P0' is released with P0's inner headers. The model
passes once the crypto engine drops its jobs at the reset.

Bench test: P0 as above, request taken. Pulse ``pkt_rst_n`` for 3 cycles.
Right after the reset, before any new packet, return a job with ``tid`` 0x00.
Expect ``DROP_COUNT`` 1 and no vector. Then send P0' with a save and return
only its own job. Expect P0' merged with its own inner bytes.

**3. State fetch without forwarding.** With the ring marking at acceptance
and no forwarding, in ``ctx_store.m``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - P0 allocated in context 0, sent to first-pass engine 0
   * - 1
     - first result beat of P0, cause save
   * - 2
     - second beat, the save is accepted into the save buffer, context 0
       waits, its request is queued
   * - 3
     - the save moves to the macro write pins, the return for tag 0x00 is
       registered
   * - 4
     - tag check passes, the state fetch reads word 8 on the edge that writes
       it and gets the old word

The fix is forwarding from the write on the macro pins and from the queues.
The model passes with it in both marking modes.

Bench test: P0 with a save. Drive the return for its tag starting in each
cycle from the first cycle in which ``crypto_req_valid`` for it is high, down
to 4 cycles before it (one run of the test per start cycle, with
``crypto_req_ready`` low until the return has ended). In every run expect
either ``DROP_COUNT`` 1 and a later merge, or P0's vector merged with the
inner containers and the saved containers of P0, never those of an earlier
packet in context 0. Run it after a first packet has used context 0 with
other contents.

What the models leave out
-------------------------

* Sizes: 2 and 3 contexts in place of 128, one packet per first-pass engine
  in the message model and two in the store model, one resume engine.
  Two merge reads in the same cycle from two resume engines are not modelled.
* The beat level of the crypto return (1 to 3 beats) and of the beat buses
  to the engines, and the ``in_*`` permission rule.
* The ``out_*`` permission rule is replaced by letting an engine start a
  result only when its save buffer has room. The depth needed under the real
  rule is not derived here.
* Table commits, the AHB port and ``ahb_rst_n``.
* In ``ctx_store.m``: decrypt errors, the tag check's drop path, duplicate,
  stale and unexpected returns, and resets. These are in ``ctx_messages.m``.
* In ``ctx_messages.m``: cycle timing, the macros and forwarding, which are in
  ``ctx_store.m``. The release pointer distance of three is reached only in
  ``ctx_store.m``.
* Ingress sends packets to the first-pass engines in strict turn in
  ``ctx_store.m``, and each engine ends its packets in arrival order.
* Data generations are kept modulo 2 in ``ctx_store.m``. A read of data two
  packets old would not be caught, but the packet in between would have
  failed first.
* Throughput and latency are not checked.
