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
have been idle for three visits. Evicted lines that changed since their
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
round robin. A hole goes straight to the output register only when its
queue and SRAM are empty and ``rtx_valid`` is low, and otherwise it passes
through its queue SRAM.

The four slices' fill requests and evictions (memreq) merge in the south
strip into one westbound stream of 64-bit beats. Each slice's beats enter a
four-beat buffer under its pins, and the merge takes whole messages, so every
slice's messages reach the fill engine in the order that the slice sent them
and no slice waits forever. An eviction goes into the victim buffer. A fill
request searches the victim buffer for its QP. A hit returns the line of the
QP's newest slot and marks the slot returned, and a miss issues an AXI4 read.
Fill reads have priority over write-back on the victim SRAM port.

The victim SRAM has no write mask. A pairing register therefore joins two
evicted lines into one word, which is written whole, read once for both W
beats and freed when both write responses are back. A lone line waits 16
cycles for a partner and is then written with an empty one. Words are
allocated, written back and freed in ring order. The buffer takes an eviction
only while it has a free word or a line waiting for a partner, and the
slices' memreq credits hold them back otherwise.

Three rules keep the latest copy of every line reachable. Each answers a
fault in which a protocol model returned a stale line (section *Protocol
models*).

* Every slot is searched from the cycle its eviction is taken, including the
  lines in the pairing register. Otherwise a fill request that arrives within
  16 cycles of a lone eviction misses and reads the old line from context
  memory.
* Only the newest slot of a QP is returned. A slot stops being the newest
  when a later eviction of its QP is taken, and it leaves the search when its
  word is freed. From then on a fill of the QP reads context memory, which
  by the next rule already holds the newest line.
* AXI4 does not order writes with different ids, even to one address. A word
  that holds a slot whose QP had an older slot returned from the buffer is
  therefore written back only while no other write is outstanding, so an
  older line never reaches memory after a newer one.

After a fabric reset the core side re-issues every write without a response,
oldest word first, and every read without a response, lowest id first.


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
     - Way mux of four 128-bit buses, forward select, range align and OR.
       The dirty line of an eviction leaves for the memreq buffer
     -
   * - S3 advance
     - Counts the leading ones, shifts the bitmap, merges the part of the
       SACK range beyond the old window, moves ``base_psn``, reduces the
       high-water and ``posted_end`` offsets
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

S2 builds the range mask over the WINDOW bits above the source's base and
passes the part of the SACK range beyond them to S3, which merges it after
the shift. S3 never leaves ``base_psn`` below the update's ``ack_psn``. An ack
more than WINDOW beyond the base, as when a QP was idle while many packets
were acknowledged, starts a fresh window at the ack that holds the SACK range
above it, because the leading ones alone would move the base by at most
WINDOW. The advance therefore keeps every received PSN inside the new window,
as the Realgar-RCC Interface, section *Line updates*, requires.

Two holds are the only stalls of a hit:

* S1 holds for one cycle when its line read meets an S4 write to the same way
  SRAM for a different line. For the same line the read is skipped and the
  line is forwarded.
* When an update takes its line from the S2 register, S2 holds it for one
  cycle and merges it with the advanced line in the next cycle if its reach
  (the end of its SACK range, or its ``ack_psn`` alone) lies more than WINDOW
  beyond that register's base, or if the update in the S2 register still
  carries a part of its range beyond the window or starts a fresh window.
  S0 and S1 hold with it.

S4 never stalls. It takes the larger of the line's ``posted_end`` and that of
the same line's write-backs in the two previous cycles, moved to the current
base, because the S2 register still carries the value read before those
posts. Without this, two updates of one line in consecutive cycles post the
same hole twice.

A miss, and every later request of a QP that already has entries in the miss
queue, is appended to that QP's chain in the 64-entry miss queue. There is one
chain per QP, so each QP has at most one fill, and the slice has 24 chain
slots. The first request of a chain takes one of eight MSHRs. If no MSHR is
free the chain is marked unfilled, and unfilled chains take MSHRs in the
order of their first miss. After the fill is installed the chain replays in
arrival order with S0's top priority, one chain at a time, and new requests
for the QP join its tail until it is empty. A miss never stalls S1.

The install chooses its way by searching for an invalid way starting at way
``set[1:0]``, so lightly filled sets spread over the four way SRAMs. Without an
invalid way it evicts the oldest valid way that has no request in S1 to S4,
no MSHR and no queued request, with ties going to the first such way from
``set[1:0]`` upward. If no way qualifies, the install waits in the one-line
fill buffer and its fill credit stays with the slice until a way qualifies.
An eviction clears its way's valid bit from S1 on, and a request that meets an
eviction of its own line in S1 to S4 becomes a miss.

A fill request must reach memreq behind every eviction ahead of it in the
pipeline, or it overtakes the eviction of its own line and reads the old
line. The dirty line of an eviction therefore enters a two-line memreq buffer
from S2, and the buffer sends its evictions ahead of any waiting fill
request. A request that meets the eviction of its own line becomes a miss in
S1, when the eviction is already in S2 or beyond, so its fill request always
follows it. An install or sweep visit, either of which may evict, enters S0
only while the buffer has room and no other install or sweep visit is in S1
or S2.

The slice sends a fill request only after the previous fill has left its
fill buffer. The top holds a fill request in the memreq stream until the
slice's fill credit is back, so a second fill request would block the
evictions that a waiting install needs. Each slice therefore has one fill at
the top at a time.

Age (2 bits) and dirty (1 bit) of the 1,024 lines are kept in flops, because
they change on every access and the tag SRAM has one port. An access sets age
0. Every update that hits or replays and every sweep visit that runs the hole
rule sets dirty, and an install clears it. A sweep visit first ages the four
ways of its set (saturating at 3), then evicts at most one way that has
reached 3, is valid and has no request in S1 to S4, no MSHR and no queued
request, the first such way from ``set[1:0]`` upward. Otherwise the visit
runs the hole rule, with path 0, on the first valid way from the slice's
2-bit visit pointer, and the pointer moves on by one after each such visit. A
clean victim is dropped without a memreq message.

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

WINDOW is a localparam of ``rcc_pkg`` and is 64. The requirement plans 96
packets and accepts 64 to 104, and this word covers 64 to 90. A wider window
would need a wider line macro and four wider way buses, in a slice that is
already bound by its wiring. The first synthesis of the complete slice was
run at both ends of the range (``runs/window_sizing.rst``). WINDOW 90 cost
3,057 cells (6.9%) more than WINDOW 64, and the slice stayed about twice its
planned size at either window (section *Size*). WINDOW is therefore 64, the
value nearest the planned size, and the top 26 bits of the word are zero.

The tag word holds four 16-bit way entries, each a valid bit, a 6-bit tag and
nine zero bits.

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

The table below is the only place where the specification gives cycle counts
inside the block, and the testbench takes its limits from here. Cycle n means
n rising edges of core_clk after the reference event. A figure that a
testbench run measures names that run. Figures marked "planned" are design
values that no run measures on its own, and figures marked "RTL" are read
from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Figure
     - Value
     - Source
   * - SACK hit, ``sack_valid`` accepted to ``rtx_valid``, queue bypassed
     - 11 cycles (planned 10, bound 14)
     - ``+test=latency``, FIGURE ``hit_latency_cycles``
   * - Same, through a queue SRAM
     - 2 cycles more
     - RTL
   * - Slice alone, ``sack_req_valid`` to ``hole_valid``
     - 6 cycles
     - planned
   * - SACK request credit loop (``sack_req_valid`` to the next request on
       the same credit)
     - 7 cycles
     - planned
   * - Slice request credit, S0 taking the request to the credit pulse
     - 2 cycles
     - RTL
   * - Notice request credit loop
     - 6 cycles
     - planned
   * - Hole credit loop (``hole_valid`` to the next post on the same credit)
     - 4 cycles
     - planned
   * - Memreq credit loop
     - 4 cycles
     - planned
   * - Fill credit loop (first beat to the next fill's first beat)
     - 6 cycles
     - planned
   * - Notice port, ``notice_valid`` to the ``notice_credit`` that replaces it
       (queue empty, slice credit held)
     - 3 cycles
     - planned
   * - ``core_rst_n`` falling to the core reset reaching the logic and
       ``sack_ready`` low
     - 3 cycles
     - RTL, ``+test=resets`` allows at most 4
   * - ``core_rst_n`` rising to ``sack_ready`` and to the first
       ``notice_credit``
     - at most 4 cycles
     - planned
   * - Slice ``core_rst`` falling to the first ``sack_req_credit`` and
       ``notice_req_credit``
     - 257 to 264 cycles
     - planned
   * - ``core_rst_n`` rising to the first SACK request sent to a slice
     - at most 272 cycles
     - planned
   * - Slice ``cfg_valid`` to ``cfg_resp_valid``
     - 2 cycles
     - RTL
   * - Configuration access accepted to its response on ``rtx_valid``, no
       back-pressure, top register
     - at most 8 cycles
     - planned
   * - Same, slice register after its tag clear
     - at most 16 cycles
     - planned
   * - Sustained SACKs and notices over 1,024 warm QPs of all slices
     - 1.000 of each a cycle
     - ``+test=workload``, FIGURE ``sack_per_cycle`` and ``notice_per_cycle``

The planned hit latency counts these registers, from the edge at
which ``sack_valid`` and ``sack_ready`` are both high.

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

The current RTL takes one cycle more than this chain. Through a queue SRAM
the hit takes 13 cycles, which leaves 1 cycle of the bound of 14 for repeater
flops that layout may add.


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
     - one fill buffer
   * - Sweep visits, per slice
     - 1
     - visits are at least 8 cycles apart
   * - Notices, at the notice port
     - 16
     - the queue depth, with 3 cycles of the loop inside the block and up to
       13 in the TX scheduler

A credited request must always find room in the miss queue and a free chain
slot, because a miss never stalls S1. The slice counts the credits that it
has returned and not yet received back as requests (at most 16, held by the
top or in flight), the entries in its two input queues and the requests in
S0 to S4 (at most 5). Each of the 16 credits is either outstanding, or held
by a request in an input queue, or waiting to be returned, so the first two
terms together never exceed 16, and the slice tracks their sum as 16 less the
credits it still owes. It returns a credit only while

   free miss-queue entries >= outstanding credits + input queue entries
   + requests in S0 to S4 + 1,

and the same holds for its free chain slots. The reserve is at most
16 + 5 = 21, so 43 of the 64 entries, but only 3 of the 24 chain slots, are
available to waiting misses before credits are held back.

Misses and write-backs
----------------------

Each slice has one fill at the top at a time (section *Slice pipeline*), so a
slice completes at most one fill per round trip, which is planned at up to
64 core cycles (71 ns). The
eight MSHRs of a slice hold the chains that wait their turn. Misses are
therefore bound by the round trip rather than by the read channel, and a
slice whose QPs miss faster than one a round trip holds back its request
credits until its chains drain.

The victim buffer's 128 slots keep the write channel busy at one line every
two core cycles while a slot is held up to 256 core cycles (284 ns) from
eviction to its write response. The two retransmit SRAMs hold 256 holes, and
the four staging FIFOs 16 more, before slices run out of hole credits.

The sweep visits one set every SWEEP_INTERVAL cycles. At the reset value of
64 a pass over the 256 sets takes 16,384 cycles (18.2 us), and a line idle for
three visits is evicted between 32,768 and 49,152 cycles after its last
access.


Size
====

Both levels are far larger than planned. The slice is about twice its
planned 22,000 cells, and the top's own logic about three times its planned
14,000. Nothing was padded and no function was cut. Most of the slice is the
age and dirty flops of the 1,024 lines with their 256-row read, the miss
queue's chains and MSHRs, the two input queues and the five pipeline stages.
Most of the top's logic is in the west-end units, which hold 6,800 of its
9,527 flops (victim buffer 3,431, fill engine 2,157, AXI4 master 1,141 and
sweep 71, ``runs/top_placement_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Level
     - Planned cells
     - Cells at synthesis
     - Cells at placement (estimate)
   * - ``rcc_slice``, WINDOW 64
     - 22,000
     - 44,477 (``runs/slice_placement_3.rst``)
     - 47,732 (``runs/slice_placement_3.rst``)
   * - ``rcc_top``, own logic
     - 14,000
     - 43,725 (``runs/top_placement_1.rst``)
     - 46,734 (``runs/top_placement_2.rst``)
   * - Block, four slices and the top
     - about 102,000
     - 221,633
     - 237,662

The counts include the SRAM macros. The synthesis counts come from the RTL
copy that those runs used, and the RTL has changed since, so the current
netlists may differ.


Floorplan
=========

Die
---

The die is 874 by 146 um (5.99 to 1), pinned between the RX pipeline to the
north and the TX scheduler to the south, with the core 1.08 um inside it. The
four slices sit in one row, all R0, at x = 80.016, 279.984, 479.952 and
679.920 um and y = 16 um, each 188 by 121 um, with 11.968 um channels between
them. Each x is a multiple of the 48 nm M5 pitch, so the slice pins stay on
the top's tracks. The west end (x 0 to 80 um) holds the AXI4 master, victim
buffer, fill engine and sweep, and an inclusive region keeps their registers
there. It is wider than the planned 48 um because these units need about
4,800 um2 of cells beside the victim SRAM (``runs/top_placement_1.rst``). The
victim SRAM stands next to slice 0, pins facing west towards the AXI4 master.
The south strip (y 0 to 16 um) holds the notice ingress, the retransmit queue
and output, and the memreq merge. The two retransmit SRAMs stand upright in
the channels between slices 0 and 1 and between slices 2 and 3, just above
the strip, pins facing west, with 1.8 um to the slice on each side. Laid
along the strip on their sides, as first planned, their M4 pins crossed the
M4 tracks and had no clean router access (``runs/slice_route_1.rst``). The north strip (y 137 to 146 um) holds the SACK ingress,
configuration, the request distribution and the fill return.

Slice outline
-------------

W0 and W1 stand upright (84 um) at the west end facing east, W2 and W3 at the
east end facing west. A 5 um channel in front of W0 and W3, kept free of
cells, lets their buses pass over W1 and W2 on M5 and M6, so each end takes
16.72 + 5 + 16.72 = 38.4 um. The centre between them holds the merge logic,
where the four way buses meet, with the tag SRAM at its north end and the
miss queue at its south end, both upright with their pins facing west,
since the SRAMs' pins have no clean router access with the macro turned.
Slice pins sit over the centre.

The outline is set by the cell area, not by the SRAMs. Utilization is
standard-cell area (no fill, decap or tap) over the core area less the macro
area, and the target is 46%. At WINDOW 64 the slice had 6,065 um2 of cells
after the scan swap, and placement repair raised this to 6,713 um2
(``runs/slice_placement_3.rst``, estimate at placement). At 46% that needs
14,590 um2 beside the slice's SRAMs (section *Macros*), or 21,150 um2 of
core. The 188 by 115 um outline has 20,921 um2 of core and 14,367 um2 beside
the SRAMs, and gave 46.7% in the same run. The flow now draws the slice 188 by 121 um,
6 um taller (about 22,080 um2 of core), and the die 146 um high to match. No
recorded run has placed this outline yet, so its utilization is still open.
Every 100 um2 of cell area beyond the target widens the slice by
100 / (0.46 x 118.8) = 1.8 um, and the die by four times that.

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
and the 16 um strip are both needed. The top has not been globally routed
yet, so these counts are not yet checked against a route.

Pins and layers
---------------

The SACK pins are centred over the channel between slices 1 and 2 (x about
474 um). The notice pins sit left of the south centre, ``core_clk`` and
``core_rst_n`` at the centre, and the retransmit pins right of it. The west edge
carries the 428 AXI4, ``fabric_clk`` and ``fabric_rst_n`` pins, and the east edge
the 42 scan and test pins. North and south pins are on M5, west and east pins
on M4. Slices route on M1 to M6 and the top on M1 to M7.
M8 and M9 carry power alone.


Clocking
========

``core_clk`` (1.111 ns) clocks everything but the AXI4 master, which runs on
``fabric_clk`` (2.222 ns). The chip's clock controller divides fabric_clk from
the source of core_clk with rising edges aligned, and the constraints declare
it on its port with a 2.222 ns period and those edges. As a generated clock
of core_clk it had no path from its master once the clocks were propagated,
because the two arrive on separate ports. The two clocks are timed together
with no exception. A transfer between them is a one-period path of core_clk.
The core side knows which of its cycles starts a fabric cycle from a toggle
flop in the fabric domain that it samples, so it launches towards the fabric
only in the second core cycle of a fabric cycle and samples the fabric only in
the first. The fill engine reads one level of the fabric side in both core
cycles, since it transfers nothing. It holds back a fill request of the slice
whose read response heads the master's read queue, taken or not, so that the
read and the lookup never spend the slice's fill credit in one cycle.

The core_clk root is the south-centre pin. The top trunk drives each slice's
clock pin earlier than the top's own leaves by the slice's insertion delay, so
that the flops on both sides of a slice port see the same arrival. The
fabric_clk tree stays in the west end and is balanced to the core_clk leaves
it exchanges data with. Those are the west-end registers, which the top's tree
clocks up to 150 ps before its mean, so the fabric tree is delayed until the
worst path from fabric_clk to core_clk and the worst path back have the same
slack. Clock gates are instances of ``rcc_clock_gate``, an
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

At placement the slice meets setup within 2.5 ps (``runs/slice_placement_4.rst``)
and the top within 13.1 ps (``runs/top_placement_4.rst``), both estimates from
placement parasitics and ideal clocks. S4 keeps only about 38 ps, measured in a
placement of the slice during its timing change and not recorded as a run, so
the 150 ps margin is not met yet.

Scan
----

There are 20 scan chains, four in each slice and four in the top. Chain 19
holds the fabric_clk flops alone. In the shift mode ``scan_clk`` (10 ns) drives
the core_clk pin and, at the top, the fabric_clk pin. ``test_mode`` holds every
SRAM enable low.

In the functional mode the scan ports keep their budgets and hold checks,
but not their setup checks. With ``scan_en`` at 0 every scan flop takes D, so
``scan_in`` reaches no register state and ``scan_out`` is not read, while the
top's chains run about 800 um from the east edge to the west end.

Every flop is an SDFH scan flop, swapped in after the floorplan. Its only
output is QN, so the data inverts at each stage of a chain. The chains are
stitched by location after global placement, split evenly, and stitched
again after the clock tree in the order of the clock leaves, so that most
shift paths join flops of one leaf and need no hold buffer. The second stage
of each reset synchronizer follows its first stage in the same chain, so the
first stage drives nothing else. Chains 0 to 15 run through the slices
(slice k holds chains 4k to 4k+3), and each chain's length is in
``build/LEVEL/scan_chains.txt`` after the flow.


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
standard-cell power comes from the activity of ``+test=workload``.
The static IR drop limit of 3% per rail is divided as 1% inside a slice and 2%
at the top. Each slice has M1 and M2 rails and M5 and M6 straps, with its
supply pins on M6. The top adds M7 straps over the whole die and an M8 and M9
mesh fed at bump sites on M9.

The bumps sit on every M9 strap of the top, 50 um apart along it and
staggered by 25 um on the next strap of the same net, which gives 123 bumps a
rail. Each has a 16 um pad, and sign-off feeds the grid at points 4 um apart
on the strap under each pad (``signoff/rcc_top.bumps.toml``, written by
``make bump-sources`` from the top's power grid). A slice is fed at its M6
pins.


Protocol models
===============

The miss and write-back protocol and the slice pipeline are model-checked in
Murphi with ``make model``, which runs both models to completion and fails on
any error. Each model checks its invariants and assertions, that every state
can still finish its work, and that no state is stuck. ``make model-broken``
changes one rule at a time, six in all, and expects a counterexample from
each. Every change gives one, so each rule in the table is needed even at
the model's size.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 44

   * - Model
     - States
     - Time (2 threads)
     - Rules shown to be needed
   * - ``messages.m``
     - 1,476,718
     - about 2 minutes
     - staging register searched, an answered slot leaves the search, write
       ordering of one QP (section *Top level*)
   * - ``pipeline.m``
     - 4,668,404
     - about 1.5 minutes
     - fill request behind the eviction, ``posted_end`` taken from the
       previous two write-backs (section *Slice pipeline*)

The message model holds one slice's memreq stream, the fill engine, the
pairing register, a victim buffer of three words (six slots) and an AXI4
memory that completes requests in any order across ids. It checks that a
fill returns the latest value of its QP, that no read passes a write of its
line, that no write-back passes an older one of its QP and that every line
has one owner. It leaves out a second slice, whose stream is ordered on its
own, and core reset. It has two QPs and two MSHRs, takes the slice pipeline
as atomic steps, does not merge updates (each copy of a line only carries
whether it is the latest), allows one queued update per QP, evicts only by
the sweep, folds beats and channel handshakes into messages and allows at
most two fabric resets a run. A fabric reset in the model also resets the
interconnect, so every request and response in flight is lost, which is
what the Realgar-RCC Integration Notes, section *Resets*, require.

The pipeline model runs S0 to S4 cycle by cycle with the forwarding paths and
the two holds of section *Slice pipeline*, the miss queue, the memreq port and
an atomic top that answers fills from context memory in memreq order. It
checks the line after every write-back against the updates applied one at a
time, that no missing PSN is posted twice while the base stays below it, that
a fill never returns a stale line, that no update is lost, repeated or
reordered and that memreq never overflows. It has two QPs in two sets of one
way, so every back-to-back access of the other QP meets a way conflict, but
there is no replacement eviction and no victim choice. WINDOW is 4, PSNs run
from 0 to 8, and each run has two SACKs with a one-PSN range and three sweep
visits while SACKs remain. It leaves out notices, high_water, path,
configuration, core reset and PSN wrap, and has a one-bit age, one MSHR, four
miss-queue entries and one hole credit.

The models check the rules, and in three places the RTL meets the rule by a
different means than the model:

* The message model drops a slot from the search when its own write response
  returns. The RTL returns only the newest slot and drops a slot when its word
  is freed.
* The message model holds a write while an older slot of its QP has no write
  response. The RTL holds such a word until no write at all is outstanding.
* The pipeline model sends the fill request from S4. The RTL sends
  evictions from S2 ahead of any waiting fill request.

The pipeline model's reference also keeps a SACKed PSN only below the old
base plus WINDOW, because its pipeline does not carry the range beyond the
old window into S3. The RTL and the testbench's reference keep every
received PSN inside the new window. The sixth change of
``make model-broken`` gives the model's reference the full rule, and its
counterexample shows the PSN that the model's pipeline drops. The merge of
the range beyond the old window is therefore covered only in simulation
(``+test=review`` and ``+test=ordering``).
A pipeline run with three SACKs a run did not finish within its 290 s limit
(44.5 million states explored, no error), so three back-to-back updates of
one line are checked only in simulation (``+test=ordering``).


Late changes
============

ECO 1 lands in S4 and adds the 2-bit hole threshold T at slice address 0x01C,
and ECO 2 lands where evicted lines enter the victim buffer and adds its
counter at top address 0x024. Both addresses read 0 in the base revision. The
placement keeps free sites and clock-leaf fanout near S4 and the victim buffer
input, because each ECO may add at most 150 cells and move at most 400 at each
level, and its new flops join existing leaves and chains.
