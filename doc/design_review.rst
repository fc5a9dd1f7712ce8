=========================
Realgar-RCC Design Review
=========================

The architecture was reviewed before any design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets,
clock and power plans and the design's own hazards. Each finding below was
shown with a failing case, and each was fixed in the architecture before the
specification was written. A second review of the corrected architecture,
before the RTL, found C1 to C6, which were fixed in the specification.

Testbench runs are named as ``+test=NAME``. The Murphi models run with
``make model``.


Architecture review
===================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sweep eviction of QP A is in S0 while a SACK for A is one cycle
       behind. The SACK reads the tag before the invalidation and writes back
       a line that has already left, so its marks are lost. If it misses
       instead, its fill request can reach the west end before the eviction
       and read stale context.
     - serious
     - An eviction clears its valid bit from S1 on, and a request that meets
       an eviction of its own line in S1 to S4 becomes a miss. Fill requests
       and evictions leave the slice in order on one memreq port.
     - ``r1_evict`` (SACK 0 to 6 cycles behind a sweep or replacement
       eviction), pipeline and message models
   * - R2
     - PSN 100 is lost. Its retransmission notice cleared the posted flag, so
       each of the next 40 SACKs posted hole 100 again.
     - serious
     - A retransmission notice changes nothing. A lost retransmission is left
       to the sender's retransmission timer (Integration Notes, *TX
       scheduler*).
     - ``r2_storm`` (one lost PSN, 40 later SACKs and a retransmission notice,
       exactly one request)
   * - R3
     - Three updates of one line in consecutive cycles with base 100 missing.
       The second and third take the line from the S2 register, which still
       carries the value before the first post, and post 100 again.
     - serious
     - S4 takes ``posted_end`` from the same line's posts in the two previous
       cycles.
     - ``r3_back_to_back`` (two and three updates, as hits and as replays),
       pipeline model
   * - R4
     - ``rtx_ready`` stays low for a few hundred cycles. A queue SRAM fills, S4
       cannot stall, and a hole is marked posted but lost, so its QP stops.
       Slices 0 and 1 can also post in one cycle into one write port.
     - serious
     - Hole credits per slice. A hole without a credit is not posted and stays
       unmarked. Staging at the write port (made deeper by C3).
     - ``r4_rtx_backpressure`` (``rtx_ready`` low for 1,000 cycles, slices 0 and 1
       posting together, every hole exactly once, notices keep flowing)
   * - R5
     - From a cold cache the 8 MSHRs are taken within about 16 cycles while
       the top still holds credits. A miss without an MSHR either waits
       forever or stalls S1 and with it the fill installs that would free one.
     - serious
     - A miss without an MSHR waits in the miss queue as unfilled. A miss
       never stalls S1, S0 serves fills and replays first, and credits return
       only while 21 miss-queue entries are free.
     - ``r5_cold_miss`` (all misses, slow AXI4 reads, one hot QP, watchdog),
       pipeline model
   * - R6
     - After power-up, scan or a core reset in mid-traffic, the tag SRAM holds
       random valid bits. The first SACK hits a garbage line and ``rtx_valid``
       goes unknown.
     - serious
     - The slice clears its 256 tag words after core reset before its first
       credits. A core reset must follow scan test.
     - ``r6_core_reset``, ``resets``, four-state simulation after reset, gate
       simulation from random starts
   * - R7
     - At SRAM A a 12 um south strip leaves about 262 M4 and M6 tracks
       against at least 268 crossing wires.
     - serious
     - Fills and evictions cross the top as two 64-bit beats, the evictions
       on one merged stream, and the south strip is 16 um (Specification,
       *Strip capacity*).
     - the top's global route run
   * - R8
     - A 138 by 92 um slice leaves 6,142 um2 beside its macros, and 46% of
       that is 2,825 um2. The 5,400 flops that the architecture names take 1,960 um2,
       which leaves 0.052 um2 for each other cell, less than any two-input
       gate.
     - serious
     - The slice is 153 by 92 um and the die about 702 by 117 um, both
       re-derived from the first synthesis.
     - the first synthesis, the utilization check of the placed slice
   * - R9
     - Two evicted lines share a victim word, but the macro has no write mask.
       Writing the second line overwrites the first, or needs a read first,
       which caps write-back below AXI4's rate.
     - serious
     - A pairing register writes each word whole, reads it once for both W
       beats and frees it when both write responses are back. A lone line is
       written with an empty partner after 16 cycles.
     - ``r9_victim`` (single and paired evictions, fills hitting either slot),
       message model, write-back rate of ``workload``


Specification review
====================

Each case was fixed in the specification before the RTL was written, and each
has a directed case in ``review_cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - PSNs 100 to 103 are lost and hole (100, 4) is posted. The retransmitted
       100 arrives, the base moves to 101 and clears the posted flag, so
       (101, 3) is posted, then (102, 2) and (103, 1). Every packet of the hole
       is requested again.
     - serious
     - The flag became the 7-bit ``posted_end`` offset, which the advance
       reduces. Only missing PSNs at or beyond it are posted.
     - ``review_cases``, ``r2_storm``
   * - C2
     - The S2 register holds a line with base 100. The update in S2 moves the
       base to 150, and the next update's SACK range reaches 195. Merged
       against base 100, PSNs 190 to 195 fall outside the window and are lost,
       so they are requested again later.
     - serious
     - S2 holds such an update one cycle and merges it with the advanced line.
     - ``review_cases``, pipeline model
   * - C3
     - Slices 0 and 1 post into SRAM A in every cycle. The two-entry staging
       buffer fills after two cycles while the slices still hold credits, and
       a hole already marked as posted is dropped.
     - serious
     - A staging FIFO for each slice, as deep as its 4 hole credits. A credit
       returns only when an entry moves into the SRAM or the bypass.
     - ``review_cases``, ``r4_rtx_backpressure``
   * - C4
     - Two misses of QP A both wait for an MSHR, and each starts a fill when
       one frees. The first fill is installed and updated, then the second
       installs the old context over it.
     - serious
     - One chain per QP in the miss queue, so one fill per QP. Later requests
       join the chain.
     - ``review_cases``, ``r5_cold_miss``, pipeline model
   * - C5
     - The TX scheduler holds 5 credits when a core reset empties the notice
       queue. After the reset it has 5 plus whatever the block grants, and
       overflows the queue, or it waits for credits that never come.
     - serious
     - The scheduler clears its credits when ``core_rst_n`` falls and sends
       nothing until a new credit. After reset the block grants exactly 16.
       Notices during reset are dropped.
     - ``review_cases``, ``r6_core_reset``, ``resets``
   * - C6
     - After reset the invalid-way search starts at way 0, so a lightly
       filled slice keeps every line in W0. Each pair of consecutive updates
       then meets on one SRAM, and about half of the requests hold a cycle.
     - moderate
     - The search starts at way ``set[1:0]``, so consecutive sets fill
       different way SRAMs.
     - ``review_cases``, throughput of ``workload``
