Design plan
===========

Petrolina-MPP is a two-pass packet header parser for one 200G port of a
400G SmartNIC. Two first-pass engines walk the outer headers of each packet.
A packet whose outer headers end at an encrypted or tunneled payload has its
header vector and parser state saved in a context, and the crypto and decap
engine later returns the inner bytes to one of two resume engines, which
continue from the saved state. The top merges the inner containers into the
saved vector and releases every vector in arrival order. The ports, registers
and the parse function are specified in the interface specification
(``interface.rst``).

The block is built in ASAP7 as two levels: four copies of one hardened
partition, ``parse_engine`` (``u_pe0`` to ``u_pe3``), and the top,
``mpp_top``, which holds the context store and all shared logic.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Logic
   * - ``pkt_clk``
     - 1.0416 ns (A0), 1.000 ns (B0)
     - 10 ns
     - everything but the AHB subordinate
   * - ``ahb_clk``
     - 2.0 ns, asynchronous
     - 10 ns
     - AHB subordinate and its half of the handshake

- ``pkt_rst_n`` and ``ahb_rst_n`` each pass through a ``reset_sync`` of two
  flip-flops, and every flip-flop takes a synchronous reset from it, because
  the ASAP7 scan flop has no asynchronous reset. Assertion is synchronous
  too, two to three cycles after the port falls, so that the raw port
  reaches nothing but the synchronizer's first stage. In ``test_mode`` the
  synchronizer output follows the port.
- Modes: ``func`` (``scan_en`` 0, ``test_mode`` 0) and ``shift``
  (``scan_en`` 1, ``test_mode`` 1, both clocks at 10 ns).
- Clock gates are instances of ``clock_gate`` around the kit's ICG cell,
  with the test enable on ``test_mode``. Synchronizers are instances of
  ``sync_2ff``.
- Every partition input and output is registered at its pin, except the
  clock, ``scan_en``, ``test_mode``, the scan ports and the tied ``role``.
  The partition's reset input is the top's synchronized reset, retimed once
  inside.

Partition interface
-------------------

The partition ports are those of the architecture. Because both sides
register them, the two streams use a permission rule in place of a plain
valid/ready handshake.

Beat bus (``in_*``, top to engine)
    A packet is one to three beats of 32 bytes (``ceil(len/32)``, one beat
    for ``len`` 0), on consecutive cycles, with ``in_first`` on the first beat
    and ``in_last`` on the last. ``in_len``, ``in_tag`` and ``in_state`` are
    held on every beat of a packet. The top may start a packet in cycle *c*
    only if ``in_ready`` was high in cycle *c* - 1 and it started no packet
    in cycles *c* - 2 and *c* - 1. The engine keeps ``in_ready`` low unless it
    has a free header buffer that no packet has been started to, counting
    every first beat that it has seen, and low while ``enable`` is low or it
    is in reset.

Result bus (``out_*``, engine to top)
    A result is two beats on consecutive cycles: containers 0 to 15 with
    ``out_cvalid`` bits 0 to 15, then containers 16 to 31 with bits 16 to 31
    and ``out_last``. ``out_tag`` and ``out_state`` are held on both beats.
    The engine may put a first beat on its pins in cycle *c* only if
    ``out_ready`` was high at its pins in cycle *c* - 2. The top must accept
    every result so permitted.

Configuration bus (``cfg_*``)
    One request at a time: a one-cycle ``cfg_valid`` with ``cfg_write``,
    ``cfg_addr`` (the engine word address) and ``cfg_wdata``, sent only while
    ``cfg_ready`` is high and no response is pending. The engine answers
    every request, read or write, with a one-cycle ``cfg_rvalid`` and
    ``cfg_rdata`` (zero for a write) once the access is complete. A commit
    is complete only after the engine's passes in flight have ended, since
    the engine starts no pass while it waits. ``cfg_ready`` is high when the
    engine is out of reset.

State word (``in_state``, ``out_state``, and word 8 of a context)

    .. list-table::
       :header-rows: 1

       * - Bits
         - Field
       * - 7:0
         - next state
       * - 12:8
         - lookahead offset of that state
       * - 19:13
         - payload offset (the offset at which the pass ended)
       * - 23:20
         - flags: bit 20 trailer (ESP next header in the crypto return)
       * - 31:24
         - status (``vec_out_status`` encoding, ``cause`` 1 for a save)

    A first pass receives ``START`` in bits 12:0 and zero elsewhere. A resume
    pass receives the saved state word with bits 31:24 replaced by the ESP
    next header (``crypto_rsp_tuser[8:1]``).

``role`` is tied at the top: 0 for ``u_pe0`` and ``u_pe1`` (first pass), 1
for ``u_pe2`` and ``u_pe3`` (resume). ``enable`` is the engine's bit of
``CTRL``, held high by the top while the engine's header buffer holds a
packet, so that a header loaded just before the bit is cleared is still
sent.

Data flow
---------

1. Ingress takes a header of one or two 512-bit beats, allocates the next
   context from the ring and sends the header to an enabled first-pass
   engine as one to three 32-byte beats. Each engine has its own beat bus.
2. The first-pass engine walks the outer headers and returns 32 containers
   in two beats with their valid bits and a state word.
3. The top writes the context (vector, mask and state word, nine 64-bit
   words). A context that ended at a save waits for the crypto engine and
   gets a request with its tag and payload offset. Every other context is
   done.
4. A crypto return that passes the tag check has its state word fetched
   (the ninth macro only) and is sent to a resume engine with it.
5. When the resume engine's first result beat appears, the top reads the
   saved vector (the other eight macros) and merges the inner containers
   into it. The merged vector goes straight to the output register when
   its context is next in order, or is written back.
6. A release pointer runs up to three contexts ahead of the ring head and
   reads done contexts into the output register and queue, so vectors leave
   one per cycle. A context is freed when its vector is taken.

The pipeline of the top, cycle by cycle, with the resume-to-output latency
counted by register, is in the top pipeline note (``top_pipeline.rst``). The
rules that the context protocol must keep, and the models that check them,
are in ``models.rst``.

Throughput
----------

Each engine interleaves two packets on its two-cycle transition loop, so a
slot makes one transition every two cycles. With four transitions a pass,
one slot finishes a packet every eight cycles and the engine every four.
Two engines per pass finish a packet every two cycles: 480 Mpps at
960 MHz, against 298 Mpps for minimum frames at 200G. This holds for each
pass, so it holds when every packet resumes. The context store is 1R1W per
macro. With every packet resuming, a vector macro sees one save and at most
one write-back per packet, and one merge read and at most one release read,
so each port is used at most once a cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Count
     - Macro
     - Size (um)
     - Use
     - Power for analysis
   * - each partition
     - 1
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - match table
     - 6 mW
   * - each partition
     - 1
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - next table
     - 4 mW
   * - each partition
     - 1
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - extract table
     - 4 mW
   * - top
     - 9
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - context store, 1R1W
     - 3 mW

That is 21 macros. Their Liberty is typical only, so they carry a 10%
derate, and every figure that rests on them is an estimate. The kit ships
no model for ``fakeram7_64x256`` and a model with the wrong ports for
``fakeregfile_128x64``, so the project uses its own simulation models for all four
(``rtl/macros/``). A read of the address being written in the same cycle
returns the old word, and the design never relies on it. All macro pins are
on the left edge, on M4.

Sizes
-----

The estimates of the plan were 27,000 cells a partition and 16,000 at the
top. The first synthesis at the slow corner corrects them. The derivation
of the outline from these figures is in the floorplan note
(``floorplan.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Measured cells
     - Flip-flops
     - Cell area (um2)
   * - ``parse_engine``
     - 27,000
     - 29,595
     - 5,325
     - 4,097
   * - ``mpp_top`` without partitions
     - 16,000
     - 54,467
     - 14,142
     - 7,508

- Measured from Yosys's statistics after synthesis at the slow corner
  (standard cells only; the SRAMs, register files and partitions are left
  out), on the RTL of commit ``fafa3c8``. The first measurement, on the
  first full RTL, gave 29,526 and 45,901: the top has since gained the
  clock-gate copies and the registered enables (``top_cts_2``,
  ``top_cts_3``).
- The partition was measured with ``EXTRACTORS`` at 6, the accepted
  setting nearest the estimate. At 8 it had 31,782 cells.
- The top is more than three times its estimate. Its flip-flops are the
  bulk: the 512-bit input and beat registers of ingress and ``crypto_if``,
  three save-buffer entries of 576 bits per first-pass engine, the merge
  holding registers and the output queue. The forwarding that the context
  store needs (every read takes a queued save or the write-back ahead of
  the macros) takes about 10,000 cells. None of it is padding, and the
  function keeps all of it.
- Measured outline: each partition 217.67 x 88.29 um, the die
  449.66 x 345.87 um (1.300:1), with a band of 145.1 um along the north
  edge. The band is taller than planned because the outline keeps 1.3:1
  with wider partitions. The extra height eases the band's east-west
  wiring.
