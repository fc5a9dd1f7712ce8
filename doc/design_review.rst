=========================
Realgar-RCC Design Review
=========================

The architecture was reviewed before any design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets,
clock and power plans and the design's own hazards. Each finding below was
shown with a failing case, and each was fixed in the architecture before the
specification was written. A second review of the corrected architecture,
before the RTL, found C1 to C6, which were fixed in the specification before
the RTL was written. The protocol models then found M1 to M6, which the
specification and the RTL now cover.

Testbench runs are named by their plusargs (``+test=NAME``). The Murphi
models run with ``make model``, and ``make model-broken`` checks that each
of their rules gives a counterexample when it is removed. ``make xprop`` is a
four-state Icarus simulation of the top that checks every control output for
unknown values in every cycle after reset.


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
       an eviction of its own line in S1 to S4 becomes a miss. A fill request
       reaches memreq behind every eviction ahead of it in the pipeline (see
       M4).
     - ``+test=eviction`` (SACKs 0 to 47 cycles behind a replacement
       eviction and around sweep evictions, then flush and reload),
       ``make model``
   * - R2
     - PSN 100 is lost. Its retransmission notice cleared the posted flag, so
       each of the next 40 SACKs posted hole 100 again.
     - serious
     - A retransmission notice changes nothing. A lost retransmission is left
       to the sender's retransmission timer (Realgar-RCC Integration Notes,
       section *TX scheduler*).
     - ``+test=ordering`` (one lost PSN, 40 later SACKs and a retransmission
       notice, as hits and as replays, exactly one request)
   * - R3
     - Three updates of one line in consecutive cycles with base 100 missing.
       The second and third take the line from the S2 register, which still
       carries the value before the first post, and post 100 again.
     - serious
     - S4 takes ``posted_end`` from the same line's write-backs in the two
       previous cycles.
     - ``+test=ordering`` (two and three updates, as hits and as replays),
       ``make model``
   * - R4
     - ``rtx_ready`` stays low for a few hundred cycles. A queue SRAM fills, S4
       cannot stall, and a hole is marked posted but lost, so its QP stops.
       Slices 0 and 1 can also post in one cycle into one write port.
     - serious
     - Hole credits per slice. A hole without a credit is not posted and stays
       unmarked. Staging at the write port (made deeper by C3).
     - ``+test=rtx_stall`` (``rtx_ready`` low for 1,000 cycles, slices 0 and
       1 posting together, every hole exactly once, SACKs and notices keep
       flowing)
   * - R5
     - From a cold cache the 8 MSHRs are taken within about 16 cycles while
       the top still holds credits. A miss without an MSHR either waits
       forever or stalls S1 and with it the fill installs that would free one.
     - serious
     - A miss without an MSHR waits in the miss queue as unfilled. A miss
       never stalls S1, S0 serves fills and replays first, and credits return
       only while the miss queue and the chain slots hold the reserve
       (Realgar-RCC Specification, section *Credits*).
     - ``+test=cold_miss`` (all misses, slow AXI4 reads, one hot QP,
       watchdog), ``make model``
   * - R6
     - After power-up, scan or a core reset in mid-traffic, the tag SRAM holds
       random valid bits. The first SACK hits a garbage line and ``rtx_valid``
       goes unknown.
     - serious
     - The slice clears its 256 tag words after core reset before its first
       credits. A core reset must follow scan test.
     - ``+test=resets +seed=3`` and ``+seed=4`` (every flop starts at a random
       value), ``make xprop``
   * - R7
     - At SRAM A a 12 um south strip leaves about 262 M4 and M6 tracks
       against at least 268 crossing wires.
     - serious
     - Fills and evictions cross the top as two 64-bit beats, the evictions
       on one merged stream, and the south strip is 16 um (Realgar-RCC
       Specification, section *Strip capacity*).
     - the top's global route, not run yet, so this case is still open
   * - R8
     - A 138 by 92 um slice leaves 6,142 um2 beside its macros, and 46% of
       that is 2,825 um2. The 5,400 flops that the architecture names take
       1,960 um2, which leaves 0.052 um2 for each other cell, less than any
       two-input gate.
     - serious
     - The slice and die outlines are derived from the synthesized cell area
       (Realgar-RCC Specification, sections *Size* and *Floorplan*).
     - ``runs/synthesis_1.rst``, ``runs/window_sizing.rst``, the utilization
       check of ``runs/slice_placement_3.rst``
   * - R9
     - Two evicted lines share a victim word, but the macro has no write mask.
       Writing the second line overwrites the first, or needs a read first,
       which caps write-back below AXI4's rate.
     - serious
     - A pairing register writes each word whole, reads it once for both W
       beats and frees it when both write responses are back. A lone line is
       written with an empty partner after 16 cycles.
     - ``+test=victim`` (single and paired evictions, fills hitting either
       slot), ``make model``


Specification review
====================

Each case was fixed in the specification before the RTL was written. The run
named for each sends the failing case to the RTL and checks every update and
hole against the testbench's reference.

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
     - ``+test=review`` (multi-packet hole, then its first packet)
   * - C2
     - The S2 register holds a line with base 100. The update in S2 moves the
       base to 150, and the next update's SACK range reaches 195. Merged
       against base 100, PSNs 190 to 195 fall outside the window and are lost,
       so they are requested again later.
     - serious
     - S2 holds such an update one cycle and merges it with the advanced line.
     - ``+test=review`` (same-line forwarding with ranges beyond the window)
   * - C3
     - Slices 0 and 1 post into SRAM A in every cycle. The two-entry staging
       buffer fills after two cycles while the slices still hold credits, and
       a hole already marked as posted is dropped.
     - serious
     - A staging FIFO for each slice, as deep as its 4 hole credits. A credit
       returns only when an entry moves into the SRAM or the bypass.
     - ``+test=rtx_stall``
   * - C4
     - Two misses of QP A both wait for an MSHR, and each starts a fill when
       one frees. The first fill is installed and updated, then the second
       installs the old context over it.
     - serious
     - One chain per QP in the miss queue, so one fill per QP. Later requests
       join the chain.
     - ``+test=review`` (two misses of one QP waiting for an MSHR, exactly one
       read)
   * - C5
     - The TX scheduler holds 5 credits when a core reset empties the notice
       queue. After the reset it has 5 plus whatever the block grants, and
       overflows the queue, or it waits for credits that never come.
     - serious
     - The scheduler clears its credits when ``core_rst_n`` falls and sends
       nothing until a new credit. After reset the block grants exactly 16.
       Notices during reset are dropped.
     - ``+test=review`` (notice credits across a core reset)
   * - C6
     - After reset the invalid-way search starts at way 0, so a lightly
       filled slice keeps every line in W0. Each pair of consecutive updates
       then meets on one SRAM, and about half of the requests hold a cycle.
     - moderate
     - The search starts at way ``set[1:0]``, so consecutive sets fill
       different way SRAMs.
     - ``+test=review`` (256 sets of one line in slice 0, at least 0.75
       updates a cycle)


Protocol model findings
=======================

The Murphi models found these cases in the rules as first specified. Each
fix is a rule of the Realgar-RCC Specification. ``make model-broken`` shows
the counterexample of each of M1 to M5 again by changing one rule in a
model. M6 has no such switch. Where the RTL meets a rule by other means than the
model, the Realgar-RCC Specification, section *Protocol models*, says so.

.. list-table::
   :header-rows: 1
   :widths: 5 37 33 25

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - M1
     - QP A has an older slot A1, returned once, and a newer slot A2. A2 is
       written back and its word freed while A1's word still waits for its
       partner. The next fill of A finds only A1 and installs a stale line.
     - Only the newest slot of a QP is returned (section *Top level*).
     - ``make model``, ``+test=victim``
   * - M2
     - Two slots of QP A are written back. AXI4 does not order writes with
       different ids, so memory completes the newer first and keeps the
       older.
     - A word whose QP had an older slot returned is written back only while
       no other write is outstanding (section *Top level*).
     - ``make model``, ``+test=victim``
   * - M3
     - A lone dirty line waits in the pairing register, and a fill request
       for it arrives within 16 cycles. It misses the buffer and reads the old
       line from memory.
     - Slots are searched from the cycle their eviction is taken, including
       the pairing register (section *Top level*).
     - ``make model``, ``+test=eviction``
   * - M4
     - A SACK meets the sweep eviction of its line. Its fill request, sent
       when the miss is found in S1, overtakes the eviction, reads the old
       line, and the eviction is then dropped as clean.
     - Evictions leave S2 ahead of any waiting fill request (section *Slice
       pipeline*).
     - ``make model``, ``+test=eviction``
   * - M5
     - A SACK range reaches beyond the old base plus WINDOW while the ack
       moves the base. A pipeline that merges only the old window drops the
       PSN and later requests it again.
     - S3 merges the part of the range beyond the old window after the shift
       (section *Slice pipeline*).
     - ``+test=review``, ``+test=ordering`` (ranges that end beyond the
       window)
   * - M6
     - A line with base 0 receives a SACK with ack 200. The leading ones
       alone move the base to WINDOW, not to 200.
     - S3 never leaves ``base_psn`` below ``ack_psn`` (section *Slice
       pipeline*).
     - ``+test=ordering`` and ``+test=workload`` (acks 100 to 300 beyond the
       base)
