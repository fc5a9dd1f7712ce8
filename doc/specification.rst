=========================
Realgar-RCC Specification
=========================

Realgar-RCC is the retransmission context cache of a multipath RDMA SmartNIC.
It keeps the selective-repeat send window of up to 65,536 queue pairs (QPs),
whose packets spray across paths, and caches 4,096 of them in four identical
slices. The RX pipeline delivers SACK records, and the TX scheduler delivers
transmit notices. From these the block finds the packets that are missing while
later ones have arrived, and it asks the TX scheduler to resend them. Idle
windows are written back to context memory over AXI4 and are read back on a
miss.

The block is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V,
100 C). It has two hardened levels. ``rcc_slice`` is placed four times
(``u_slice0`` to ``u_slice3``, west to east, all R0), and ``rcc_top`` holds the
slices and the shared logic. This document describes how the block works and
how its sizes were derived. The ports, records and registers that you see
from outside are specified in the Realgar-RCC Interface, and what you must
provide at the chip in the Realgar-RCC Integration Notes.


Function
========

A QP is identified by its 16-bit QPN. A bijective hash maps it to one slice,
one of 256 sets in that slice and a 6-bit tag, so consecutive QPNs land on
consecutive slices and every QP has exactly one home line. Each slice is a
4-way set-associative cache of 1,024 lines.

A line holds the window of one QP: the lowest PSN not yet received
(``base_psn``), a bitmap of the next WINDOW PSNs, the high-water offset of the
highest PSN sent and the ``posted_end`` offset, below which every missing PSN
has already been requested. A SACK marks every PSN below its cumulative
acknowledgement and those in its range. The window then advances past the
leading run of received PSNs, which moves ``base_psn`` and shifts the bitmap. A
new-send notice raises the high-water offset, and a QP open notice starts a
fresh window.

After each update the slice looks for a hole, the first run of missing PSNs
at or beyond ``posted_end`` that lies below a received PSN. It posts the hole
to the top's retransmit queue and moves ``posted_end`` past it, so each
missing PSN is requested once while the base stays below it. A retransmission
notice changes nothing, and a retransmission that is lost again is left to
the sender's retransmission timer. A hole that finds no hole credit, or meets
``SLICE_CONTROL.post_enable`` at 0, is not posted and is retried by the next
update or sweep visit of its line. The exact update and hole rules are in the
Realgar-RCC Interface, section *Line updates*.

A request that misses waits in the slice's miss queue while the top fetches
the line, first from the victim buffer and otherwise from context memory. An
aging sweep visits one set of every slice at a time and evicts lines that
have been idle for three visits. Evicted lines that were written since their
fill go through the victim buffer to context memory.


Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 22 50 10 18

   * - Unit
     - Work
     - Clock
     - Place
   * - ``rcc_ingress``
     - SACK skid buffer at the north pins, kind decode, configuration split,
       hash, SACK request credits of each slice
     - core
     - north strip, centre
   * - ``rcc_notice_ingress``
     - 16-entry notice queue, notice credits, hash, notice request credits of
       each slice
     - core
     - south strip, left of centre
   * - ``rcc_retransmit_queue``
     - A staging FIFO of four holes for each slice, SRAM A (slices 0 and 1)
       and SRAM B (slices 2 and 3), hole credits, round-robin output with
       configuration responses, bypass when empty
     - core
     - south strip
   * - ``rcc_fill_engine``
     - Merged memreq stream, victim lookup or AXI4 read, fill return, fill
       credits
     - core
     - west end, fill return along the north strip
   * - ``rcc_victim_buffer``
     - Pairing register, 64 words of two line slots, slot CAM on QPN,
       write-back order
     - core
     - west end
   * - ``rcc_axi_master``
     - AR, R, AW, W and B channels, outstanding tracking, re-issue after a
       fabric reset, drain after a core reset
     - fabric
     - west end
   * - ``rcc_sweep``
     - Aging sweep sequencer
     - core
     - west end
   * - ``rcc_config``
     - Top registers, slice register access, read responses
     - core
     - north strip, centre
   * - ``rcc_reset``
     - Reset synchronizers and the per-slice reset flops
     - both
     - south centre and west end

The SACK port takes one record a cycle. The ingress hashes each SACK and sends
it to its slice when it holds a SACK request credit for that slice. A SACK
that waits for a credit blocks the SACKs behind it, which is accepted because
QPs normally spread over the four slices. Configuration packets go to
``rcc_config``, which serves one at a time and answers on the retransmit port.
Notices enter a 16-entry queue under credit flow and leave it for their slice
with the same rule.

Holes from a slice enter that slice's staging FIFO. Each FIFO is as deep as
the slice's hole credits (4), and a credit returns to the slice only when an
entry moves into its SRAM or into the bypass, so a credited post always finds
room. Each queue SRAM takes one write a cycle, round robin between its two
FIFOs. The output takes queue A, queue B and the configuration response in
round robin, and a hole goes straight to the output register when its queue
and SRAM are empty.

The four slices' fill requests and evictions (memreq) merge in the south
strip into one westbound stream of 64-bit beats. Each slice's beats enter a
four-beat buffer under its pins, and the merge takes whole messages, so every
slice's messages reach the fill engine in the order that the slice sent them
and no slice waits forever. An eviction goes into the victim buffer. A fill
request first searches the victim buffer for its QP, including the pairing
register. A hit returns the newest slot of that QP and marks it returned. A
miss issues an AXI4 read. A slot is freed only by its write response, so a
read is issued only for a QP that has no slot and never passes a write to the
same line. The AXI4 master issues a write to a context word only after the
write response of any earlier write to that word, because AXI4 does not order
writes with different ids.

The victim SRAM has no write mask. A pairing register therefore joins two
evicted lines into one word, which is written whole, read once for both W
beats and freed when both write responses are back. A lone line is written
with an empty partner after 16 cycles.


Slice pipeline
==============

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Stage
     - Work
     - SRAM access
   * - S0 arbitrate
     - Picks a miss-queue replay, fill install, sweep visit, SACK request or
       notice request, in that priority, and drives the tag address
     - tag read
   * - S1 tag
     - Compares four tags, reads age and dirty, finds misses, same-line
       hazards with S2 to S4, evictions of the same line and way conflicts,
       and drives the hit way's line address
     - one line read
   * - S2 merge
     - Way mux of four 128-bit buses, forward select, range align and OR
     -
   * - S3 advance
     - Counts the leading ones, shifts the bitmap, moves ``base_psn``, reduces
       the high-water and ``posted_end`` offsets
     -
   * - S4 post
     - Finds the hole, writes the line back and posts the hole
     - line write

The same-line loop closes in S2. The S2 register holds the merged line before
the advance, so the forward select, range align and OR of a next-cycle update
to the same line fit in one cycle and the advance stays outside the loop.
S2 also forwards from the S3 register and from the register after S4, whose
base has already moved. Each source carries its own ``base_psn``, and the range
mask for each is built against that base in parallel and selected together
with the line, youngest source first.

Two holds are the only stalls of a hit:

* S1 holds for one cycle when its line read meets an S4 write to the same way
  SRAM for a different line. For the same line the read is skipped and the
  line is forwarded.
* When an update takes its line from the S2 register and its reach (the end
  of its SACK range, or its ``ack_psn`` alone) lies more than WINDOW beyond
  that register's base, S2 holds it for one cycle and merges it with the
  advanced line in the next cycle. S0 and S1 hold with it.

S4 never stalls. It takes the larger of the line's ``posted_end`` and that of
the same line's posts in the two previous cycles, moved to the current base,
because the S2 register still carries the value read before those posts.

A miss, and every later request of a QP that already has entries in the miss
queue, is appended to that QP's chain in the 64-entry miss queue. There is one
chain per QP, so each QP has at most one fill. The first request of a chain
takes one of eight MSHRs and sends a fill request. If no MSHR is free the chain
is marked unfilled and takes the first MSHR that frees, oldest unfilled chain
first. After the fill is installed the chain replays in arrival order with
S0's top priority, and new requests for the QP join its tail until it is
empty. A miss never stalls S1.

The install chooses its way by searching for an invalid way starting at way
``set[1:0]``, so lightly filled sets spread over the four way SRAMs. Without an
invalid way it evicts the oldest valid way that has no request in S1 to S4,
no MSHR and no queued request, with ties going to the first such way from
``set[1:0]`` upward. If no way qualifies, the install waits in the one-line
fill buffer and its fill credit stays with the slice until a way qualifies.
An eviction clears its way's valid bit from S1 on, and a request that meets an
eviction of its own line in S1 to S4 becomes a miss. Fill requests and
evictions leave on the one ordered memreq port, so the victim buffer always
holds an eviction before a later fill request of the same QP is searched.

Age (2 bits) and dirty (1 bit) of the 1,024 lines are kept in flops, because
they change on every access and the tag SRAM has one port. An access sets age
0 and an update sets dirty. A sweep visit first ages the four ways of its set
(saturating at 3), then evicts at most one evictable way that has reached 3,
the first from ``set[1:0]`` upward. Otherwise the visit runs the hole rule on
the valid way named by the slice's 2-bit rotating pointer. A clean victim is
dropped without a memreq message.

Valid bits live in the tag SRAM, which no reset clears. After core reset the
slice writes the 256 tag words with zero, one a cycle, and nothing else enters
S0 until the clear is done. Only then does it return its first SACK and
notice request credits.


Memories
========

Line word
---------

A line is one 128-bit word of its way SRAM, and context memory holds the same
word for each QP. Its fields are, from the most significant end, an unused
zero field, ``base_psn`` (24 bits), the bitmap (WINDOW bits), the high-water
offset (7 bits) and ``posted_end`` (7 bits). Both offsets must reach WINDOW,
which needs 7 bits for any WINDOW from 64 upward. The word therefore holds

   24 + WINDOW + 7 + 7 <= 128, so WINDOW <= 90.

WINDOW is a localparam of ``rcc_pkg`` and is set to 90, which fills the word
exactly. The requirement accepts 64 to 104, and this format covers 64 to 90.
A wider window would need a wider line macro and four wider way buses, in a
slice that is already bound by its wiring. WINDOW may be
lowered within 64 to 90 after the first synthesis if the merge stage does not
close timing. The tag word holds four 16-bit way entries, each a valid bit, a
6-bit tag and nine zero bits.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 20 22

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram_256x128
     - line SRAM, one per way
     - 16
     - 16.72 x 84.0
     - 1,404.5 each
   * - fakeram_256x64
     - tag SRAM
     - 4
     - 16.72 x 42.0
     - 702.2 each
   * - fakeregfile_64x64
     - miss queue (two-port)
     - 4
     - 8.36 x 28.0
     - 234.1 each
   * - fakeregfile_128x64
     - retransmit queue A and B (two-port)
     - 2
     - 8.36 x 33.6
     - 280.9 each
   * - fakeram7_64x256
     - victim buffer
     - 1
     - 33.25 x 46.8
     - 1,556.1

Each slice holds six macros with 6,554.2 um2, and the top holds three with
2,117.9 um2. The 27 macros cover 28,334.9 um2. Every macro blocks M1 to M4 and
has its pins on M4 along one long edge, so M5 and M6 pass over it.
Macros are instantiated only through the wrappers ``rcc_sram_line``,
``rcc_sram_tag``, ``rcc_sram_miss``, ``rcc_sram_rtx`` and ``rcc_sram_victim``.


Timing figures
==============

The figures below are planned values. They are the only place where the
specification gives cycle counts inside the block, and the testbench takes
its limits from here. Cycle n means n rising edges of core_clk after the
reference event.

A SACK that hits reaches the retransmit port as follows, counted from the
edge at which ``sack_valid`` and ``sack_ready`` are both high.

==================================================  =====
Register                                            Cycle
==================================================  =====
Ingress skid register at the north pins             0
Decode and hash                                     1
North-strip repeater (``sack_req_valid`` at slice)  2
Slice input register                                3
Tag SRAM captures the address (S0)                  4
Line SRAM captures the address (S1)                 5
S2 merge register                                   6
S3 advance register                                 7
S4 hole register (``hole_valid`` at the slice)      8
South-strip repeater into the staging FIFO          9
Output register (``rtx_valid``), queue bypassed     10
==================================================  =====

A hole that passes through a queue SRAM takes 2 more cycles, 12 in all. The
bound is 14, which leaves 2 cycles for repeater flops that layout may add.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Planned value
   * - SACK hit, ``sack_valid`` accepted to ``rtx_valid``, queue bypassed
     - 10 cycles
   * - Same, through a queue SRAM
     - 12 cycles
   * - Slice alone, ``sack_req_valid`` to ``hole_valid``
     - 6 cycles
   * - SACK request credit loop (``sack_req_valid`` to the next request on
       the same credit)
     - 7 cycles
   * - Notice request credit loop
     - 6 cycles
   * - Hole credit loop (``hole_valid`` to the next post on the same credit)
     - 4 cycles
   * - Memreq credit loop
     - 4 cycles
   * - Fill credit loop (first beat to the next fill's first beat)
     - 6 cycles
   * - Notice port, ``notice_valid`` to the ``notice_credit`` that replaces it
       (queue empty, slice credit held)
     - 3 cycles
   * - ``core_rst_n`` rising to ``sack_ready`` and to the first
       ``notice_credit``
     - at most 4 cycles
   * - Slice ``core_rst`` falling to the first ``sack_req_credit`` and
       ``notice_req_credit``
     - 257 to 264 cycles
   * - ``core_rst_n`` rising to the first SACK request sent to a slice
     - at most 272 cycles
   * - Configuration access accepted to its response on ``rtx_valid``, no
       back-pressure, top register
     - at most 8 cycles
   * - Same, slice register after its tag clear
     - at most 16 cycles


Throughput and sizing
=====================

Slice throughput
----------------

With QPs spread over the slices, each slice receives a quarter of the SACKs
and a quarter of the notices, half a request a cycle. It completes one a cycle
less its holds. A line read finds an S4 write in about half the cycles, and
with the ways in use spread evenly that write is to the same way SRAM in a
quarter of them, so about 12.5% of requests hold one cycle. A sweep visit takes one S0 slot in SWEEP_INTERVAL
cycles (1/64 at reset). A miss takes two more slots, its fill install and its
replay. The slice keeps up while

   0.5 x (1.125 + 2m) + 1/64 <= 1,

that is for a miss rate m up to 0.42. The SACK and notice ports each take one
record a cycle. The merged memreq stream carries one 64-bit beat a cycle, so
the block sustains one dirty miss (a fill request and a two-beat eviction)
every three cycles, against AXI4's one line each way every two cycles.

Credits
-------

The request, hole and memreq pools are at least as deep as their loops in
Timing figures, so a single slice can take one transfer of each of these
kinds a cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Credit
     - Count
     - Sizing
   * - SACK requests, per slice
     - 8
     - covers the 7-cycle loop
   * - Notice requests, per slice
     - 8
     - covers the 6-cycle loop
   * - Holes, per slice
     - 4
     - covers the 4-cycle loop, equals the staging FIFO depth
   * - Memreq beats, per slice
     - 4
     - covers the 4-cycle loop into the slice's buffer
   * - Fills, per slice
     - 1
     - one fill buffer, and the 6-cycle loop matches AXI4's read rate once
       fills spread over three or more slices
   * - Sweep visits, per slice
     - 1
     - visits are at least 8 cycles apart
   * - Notices, at the notice port
     - 16
     - the queue depth, with 3 cycles of the loop inside the block and up to
       13 in the TX scheduler

A credited request must always find room in the miss queue, because a miss
never stalls S1. The slice counts the credits that it has returned and not
yet received back as requests (at most 16, held by the top or in flight),
the entries in its two input queues and the requests in S0 to S4 (at most 5).
Each of the 16 credits is either outstanding, or held by a request in an
input queue, or waiting to be returned, so the first two terms together never
exceed 16. The slice returns a credit only while

   free miss-queue entries >= outstanding credits + input queue entries
   + requests in S0 to S4 + 1,

so the reserve is at most 16 + 5 = 21 entries, and 43 of the 64 entries are
available to waiting misses before credits are held back.

Misses and write-backs
----------------------

Eight MSHRs per slice, 32 in all, keep AXI4's read channel busy (one read
every two core cycles) with misses spread over the slices, while a fill's
round trip is up to 64 core cycles (71 ns). The victim buffer's 128 slots keep the write channel busy at one line
every two core cycles while a slot is held up to 256 core cycles (284 ns)
from eviction to its write response. The two retransmit SRAMs hold 256 holes,
and the four staging FIFOs 16 more, before slices run out of hole credits.

The sweep visits one set every SWEEP_INTERVAL cycles. At the reset value of
64 a pass over the 256 sets takes 16,384 cycles (18.2 us), and a line idle for
three visits is evicted between 32,768 and 49,152 cycles after its last
access.


Floorplan
=========

Die
---

The die is a rectangle of about 702 by 117 um (6 to 1), pinned between the RX
pipeline to the north and the TX scheduler to the south. The four slices sit
in one row at x = 48, 213, 378 and 543 um and y = 16 um, each 153 by 92 um,
with 12 um channels between them. The west end (x 0 to 48 um) holds the AXI4
master, victim buffer, fill engine and sweep. The south strip (y 0 to 16 um)
holds the notice ingress, the retransmit queue and output, and the memreq
merge. The two retransmit SRAMs lie along it under the channels between
slices 0 and 1 and between slices 2 and 3, pins facing north. The north strip
(y 108 to 117 um) holds the SACK ingress, configuration, the request
distribution and the fill return.

Slice outline
-------------

The slice height is set by the line SRAMs, which stand upright (84 um) with
4 um above and below for their keep-out and strap ends, giving 92 um. W0 and W1
stand at the west end facing east, W2 and W3 at the east end facing west. A
5 um channel in front of W0 and W3 lets their buses pass over W1 and W2 on M5
and M6, so each end takes 16.72 + 5 + 16.72 = 38.4 um. The centre between
them holds the merge logic, where the four way buses meet, with the tag SRAM
along its north edge and the miss queue along its south edge, both turned so
their pins face the centre. Slice pins sit over the centre.

Utilization is standard-cell area (no fill, decap or tap) over the core area
less macro area. The 153 by 92 um outline has 14,076 um2, of which 7,521.8 um2
remain after the macros, so 46% allows 3,460 um2 of cells. The estimate of a
slice's 22,000 cells is:

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Cells
     - Count
     - Area (um2)
   * - Age and dirty, 1,024 x 3
     - 3,072 flops
     -
   * - Input queues, 2 x 8 x 64
     - 1,024 flops
     -
   * - Port registers, S0 to S4, the register after S4, fill buffer
     - 1,500 flops
     -
   * - Miss-queue links, MSHRs, registers, counters
     - 900 flops
     -
   * - All flops, as SDFHx1 (0.3645 um2)
     - 6,500
     - 2,369
   * - Other cells, 0.07 um2 on average
     - 15,500
     - 1,085
   * - Total
     - 22,000
     - 3,454 (45.9%)

The estimate fills the outline with almost no margin, so the outline is
re-derived from the first synthesis. Every 100 um2 of cell area beyond
3,460 um2 widens the slice by 100 / (0.46 x 92) = 2.4 um, and the die by four
times that.

Strip capacity
--------------

The slices block M1 to M6 and M7 runs vertically, so every east-west wire of
the top runs in a strip on M4 or M6, and M2 is left to the strip's own cells.
Across a 16 um strip there are 159 M4 tracks beside a retransmit SRAM, which
blocks M4 over its 8.36 um height, and 250 M6 tracks, 409 in all. The 9 um
north strip has 187 M4 and 140 M6 tracks, 327 in all. To fit, the requests
to the slices travel on one bus per kind with a valid for each slice, the four
memreq streams are merged into one, and the four configuration responses are
combined onto one bus, since only one access is in flight.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Wires at the busiest crossing
     - South, at SRAM B
     - North, west of the ingress
   * - Notice requests to slice 3
     - 65
     -
   * - Queue B read data and flow control to the output
     - 66
     -
   * - Memreq stream of slice 3 (64 data, qpn, id, kind, last, slice,
       valid, credit)
     - 89
     -
   * - Configuration response of slice 3
     - 33
     -
   * - Credits of slice 3 (fill, sweep, notice)
     - 3
     -
   * - Scan, scan_en and test_mode of slices 0 to 2, core_rst of slice 3
     - 27
     -
   * - SACK requests to slices 0 and 1
     -
     - 66
   * - Configuration accesses to slices 0 and 1
     -
     - 47
   * - Fill return to slices 2 and 3
     -
     - 70
   * - Sweep visits
     -
     - 9
   * - SACK credits of slices 0 and 1
     -
     - 2
   * - Total against tracks
     - 283 of 409 (69%)
     - 194 of 327 (59%)

With 128-bit evictions the south crossing would need 347 wires, and in a
12 um strip it would have only 75 + 187 = 262 tracks, so the two-beat messages
and the 16 um strip are both needed. The top's global route run confirms these
figures.

Pins and layers
---------------

The SACK pins are centred over the channel between slices 1 and 2 (x about
372 um). The notice pins sit left of the south centre, ``core_clk`` and
``core_rst_n`` at the centre, and the retransmit pins right of it. The west edge
carries the 428 AXI4, ``fabric_clk`` and ``fabric_rst_n`` pins, and the east edge
the 42 scan and test pins. Slices route on M1 to M6 and the top on M1 to M7.
M8 and M9 carry power alone.


Clocking
========

``core_clk`` (1.111 ns) clocks everything but the AXI4 master, which runs on
``fabric_clk`` (2.222 ns). The chip's clock controller divides fabric_clk from
the source of core_clk with rising edges aligned, and the constraints declare
it as a clock generated by 2 on its port. The two clocks are timed together
with no exception. A transfer between them is a one-period path of core_clk.
The core side knows which of its cycles starts a fabric cycle from a toggle
flop in the fabric domain that it samples, so it launches towards the fabric
only in the second core cycle of a fabric cycle and samples the fabric only in
the first.

The core_clk root is the south-centre pin. The top trunk drives each slice's
clock pin earlier than the top's own leaves by the slice's insertion delay, so
that the flops on both sides of a slice port see the same arrival. The
fabric_clk tree stays in the west end and is balanced to the core_clk leaves
it exchanges data with. Clock gates are instances of ``rcc_clock_gate``, an
integrated clock gate whose test enable is ``scan_en``.

The port budgets leave the following time inside the block, after the 3%
setup uncertainty, which is why every port is registered next to its pins.

==========================  ==============  ==============================
Port                        External delay  Inside the block
==========================  ==============  ==============================
SACK and configuration      500 ps          578 ps, pin to register
Transmit notice             445 ps          633 ps, pin to register
Retransmit output           445 ps          633 ps, clock to pin
AXI4 (fabric_clk)           1,220 ps        935 ps, each way
==========================  ==============  ==============================

S4 must keep at least 150 ps of setup slack at SS in the base revision,
because ECO 1 adds its threshold compare there.

Scan
----

There are 20 scan chains, four in each slice and four in the top. Chain 19
holds the fabric_clk flops alone. In the shift mode ``scan_clk`` (10 ns) drives
the core_clk pin and, at the top, the fabric_clk pin. ``test_mode`` holds every
SRAM enable low.


Resets
======

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. ``core_rst_n`` passes a two-flop synchronizer on core_clk,
and one flop of the top drives each slice's ``core_rst``. ``fabric_rst_n``
passes its own two-flop synchronizer on fabric_clk and resets the AXI4 master
alone. The minimum lengths, what each reset does alone and together, and what
the ports show are given in the Realgar-RCC Interface, section *Resets*.


Power
=====

The SRAM power figures of the requirements give:

==================  =======  =====  ===========
Macro               Each     Count  Total
==================  =======  =====  ===========
fakeram_256x128     3.0 mW   16     48.0 mW
fakeram_256x64      2.0 mW   4      8.0 mW
fakeregfile_64x64   1.5 mW   4      6.0 mW
fakeregfile_128x64  1.5 mW   2      3.0 mW
fakeram7_64x256     3.5 mW   1      3.5 mW
==================  =======  =====  ===========

A slice draws 15.5 mW in its macros and the top 6.5 mW, 68.5 mW in all. The
standard-cell power comes from the activity of the testbench's workload run.
The static IR drop limit of 3% per rail is divided as 1% inside a slice and 2%
at the top. Each slice has M1 and M2 rails and M5 and M6 straps, with its
supply pins on M6. The top adds M7 straps over the whole die and an M8 and M9
mesh fed at bump sites on M9.


Protocol models
===============

The miss and write-back protocol and the slice pipeline are model-checked in
Murphi (``make model``), at the smallest sizes at which requests collide.

The message model holds one slice's memreq stream, the fill engine, a victim
buffer of one word with two slots, the pairing register and an AXI4 memory
that answers in any order across ids. A fabric reset may occur at any step.
A message that a state does not expect is an error. The model checks that a
fill returns the newest value of its QP, that a read never passes a write to
the same word, that a slot is freed only after its write response and that no
state deadlocks. It leaves out the merge of the four slices' streams, because
only each slice's own order matters, and core reset, after which everything
restarts.

The pipeline model runs S0 to S4 cycle by cycle with every table they read
and write, and with only the forwarding paths and the two holds stated in
Slice pipeline. It has one set of two ways, three QPs (so an install must
evict), two MSHRs, a four-entry miss queue, one hole credit and a window of
four packets, with SACKs, notices, sweep visits and fills arriving in any
cycle. It checks the line after every write-back against the updates applied
one at a time, that no missing PSN is posted twice while the base stays below
it, that a chain replays in arrival order, and that the pipeline never
deadlocks. It leaves out configuration, the credit loops to the top and PSN
wrap.

Each counterexample that a model finds becomes a directed test of the
testbench.


Late changes
============

ECO 1 lands in S4 and adds the 2-bit hole threshold T at slice address 0x01C,
and ECO 2 lands where evicted lines enter the victim buffer and adds its
counter at top address 0x024. Both addresses read 0 in the base revision. The
placement keeps free sites and clock-leaf fanout near S4 and the victim buffer
input, because each ECO may add at most 150 cells and move at most 400 at each
level, and its new flops join existing leaves and chains.
