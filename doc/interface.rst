=====================
Realgar-RCC Interface
=====================

This document gives what you see at the ports of ``rcc_top`` and of
``rcc_slice``: the handshakes, the records, the registers, what a SACK or a
notice does to a QP's window and which retransmit requests follow. It also
gives the outcome wherever two requests meet on one line, slot, queue or
register, and what each reset does. Cycle counts inside the block are in the
Realgar-RCC Specification, section *Timing figures*. Names of sizes (WINDOW,
MSHRS and so on) are the localparams of ``rcc_pkg``.


Conventions
===========

Bit ranges are written [msb:lsb] and fields are listed most significant first.
All ports are synchronous to ``core_clk`` except the AXI4 port and
``fabric_rst_n``, which belong to ``fabric_clk``.

A valid/ready port transfers at a rising edge at which both are high. Once the
block raises a valid it keeps it and its data unchanged until the transfer,
except when a reset of its own domain begins. A credit port carries single-cycle
pulses, and each pulse grants the receiver one transfer. A sender never
transfers without a credit.

Every output of both levels comes from a register. A data output (every
output except the valids, readies, credit pulses and ``scan_out``) loads only
with a new transfer. It holds its value while its valid is low and while its
valid is high without ready, and it is zero after the reset of its domain. This
holds for the fixed AXI4 fields as well (``axi_awlen``, ``axi_awsize``,
``axi_wstrb``, ``axi_wlast`` and the like), which read zero after a fabric
reset until the first transfer on their channel.

PSNs are 24-bit and wrap. "a < b" means that the 24-bit difference a - b,
taken as a signed number, is negative, and "a - b" is that signed difference.


Top ports
=========

Clocks, resets and test
-----------------------

==================  ===  =====  ====  ==================================================
Port                Dir  Width  Edge  Use
==================  ===  =====  ====  ==================================================
``core_clk``        in   1      S     900 MHz, or ``scan_clk`` in the shift mode
``core_rst_n``      in   1      S     core reset, active low
``fabric_clk``      in   1      W     450 MHz, divided by 2 from the core_clk source
``fabric_rst_n``    in   1      W     AXI4 master reset, active low
``scan_en``         in   1      E     scan shift enable, also the clock gates' test enable
``test_mode``       in   1      E     holds every SRAM enable low while high
``scan_in``         in   20     E     scan chain inputs
``scan_out``        out  20     E     scan chain outputs
==================  ===  =====  ====  ==================================================

``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]`` serve slice i, and ``[19:16]`` the
top's own chains. Chain 19 holds the fabric_clk flops alone. In the RTL the
chain outputs are tied to 0.

SACK port
---------

==================  ===  =====  ====  ==================================================
Port                Dir  Width  Edge  Use
==================  ===  =====  ====  ==================================================
``sack_valid``      in   1      N     a SACK record or configuration packet is offered
``sack_ready``      out  1      N     the block takes it
``sack_data``       in   88     N     the record
==================  ===  =====  ====  ==================================================

The port takes one record a cycle. ``sack_data[87:86]`` gives its kind.

====  ===================================================
Kind  Meaning
====  ===================================================
0     SACK
1     configuration write
2     configuration read
3     reserved, accepted and dropped
====  ===================================================

``sack_ready`` falls when the ingress cannot take another record. This happens
when the SACK at its head waits for a request credit of its slice, which blocks
the SACKs behind it, and while a configuration access is in progress. A
configuration packet holds the port from its acceptance until its response has
entered the retransmit output, and an access to a slice also waits for that
slice's tag clear. ``sack_ready`` falls when the core reset reaches the logic,
a few cycles after ``core_rst_n`` falls (Realgar-RCC Specification, section
*Timing figures*), and stays low until the reset ends. A record accepted in
between is lost with the rest of the block's state.

Notice port
-----------

==================  ===  =====  ====  ==================================================
Port                Dir  Width  Edge  Use
==================  ===  =====  ====  ==================================================
``notice_valid``    in   1      S     a transmit notice is sent, one credit is used
``notice_data``     in   48     S     the notice
``notice_credit``   out  1      S     pulse, one notice credit granted
==================  ===  =====  ====  ==================================================

The block has a queue of NOTICE_DEPTH (16) notices. After a core reset ends it
pulses ``notice_credit`` in 16 consecutive cycles, and from then on once for
every notice that leaves the queue, reserved kinds included. The TX scheduler
clears every credit it holds when ``core_rst_n`` falls and sends nothing until
it receives a new pulse. A notice that arrives while the core reset is active
is dropped and is not credited. The effect of a notice sent without a credit is
not specified.

Retransmit port
---------------

==================  ===  =====  ====  ==================================================
Port                Dir  Width  Edge  Use
==================  ===  =====  ====  ==================================================
``rtx_valid``       out  1      S     a retransmit request or configuration response
``rtx_ready``       in   1      S     the TX scheduler takes it
``rtx_data``        out  64     S     the record
==================  ===  =====  ====  ==================================================

Holes of one slice leave in the order that the slice posted them, so holes of
one QP keep their order. Holes of different slices, and configuration
responses, are taken in round robin, and their order is free. Every
configuration packet gets exactly one response. While ``rtx_ready`` is low the
block holds up to 128 holes in each queue SRAM (SRAM A for slices 0 and 1,
SRAM B for slices 2 and 3) and 4 in each slice's staging FIFO.
Beyond that, the slices hold their holes unposted in their lines and post them
on later updates or sweep visits, so no hole is lost. ``rtx_valid`` falls
when the core reset reaches the logic and stays low until it ends, and a
request that was offered then is withdrawn.

AXI4 port
---------

All AXI4 signals belong to ``fabric_clk`` and sit on the west edge.

====================  ===  =====  ===========================================
Port                  Dir  Width  Value
====================  ===  =====  ===========================================
``axi_awid``          out  8      ``{1'b0, slot[6:0]}``, the victim slot
``axi_awaddr``        out  40     CTX_BASE + qpn x 16, modulo 2^40
``axi_awlen``         out  8      0
``axi_awsize``        out  3      4 (16 bytes)
``axi_awburst``       out  2      1 (INCR)
``axi_awvalid``       out  1
``axi_awready``       in   1
``axi_wdata``         out  128    the context word of the QP
``axi_wstrb``         out  16     all ones
``axi_wlast``         out  1      1
``axi_wvalid``        out  1
``axi_wready``        in   1
``axi_bid``           in   8
``axi_bresp``         in   2
``axi_bvalid``        in   1
``axi_bready``        out  1
``axi_arid``          out  8      ``{3'b0, slice[1:0], mshr[2:0]}``
``axi_araddr``        out  40     CTX_BASE + qpn x 16, modulo 2^40
``axi_arlen``         out  8      0
``axi_arsize``        out  3      4 (16 bytes)
``axi_arburst``       out  2      1 (INCR)
``axi_arvalid``       out  1
``axi_arready``       in   1
``axi_rid``           in   8
``axi_rdata``         in   128    the context word of the QP
``axi_rresp``         in   2
``axi_rlast``         in   1
``axi_rvalid``        in   1
``axi_rready``        out  1
====================  ===  =====  ===========================================

Every burst is a single beat of 16 bytes. The master raises ``axi_awvalid`` and
``axi_wvalid`` of a write in the same cycle, so W beats follow the order of
their AWs. At most 4 reads (one per slice) and 128 writes (one per victim
slot) are outstanding, and no id is used twice while outstanding. A read is
issued only once every write of the QP's line has its write response, so no
read is outstanding together with a write to the same address. A write is
issued only after the write response of every earlier write to the same
address. Responses may come back in any order. A response
other than OKAY sets ``TOP_STATUS.axi_error`` and is otherwise treated as OKAY.
``axi_rlast`` is not used. The master may hold ``axi_rready`` and ``axi_bready``
low for back-pressure.


Records
=======

SACK record
-----------

=============  =========  ======================================================
Field          Bits       Meaning
=============  =========  ======================================================
kind           [87:86]    0
qpn            [85:70]    queue pair
path           [69:64]    path of the acknowledged packets
ack_psn        [63:40]    cumulative, every PSN below it is received
sack_first     [39:16]    first PSN of the SACK range
sack_count     [15:8]     PSNs in the range, 0 for no range
reserved       [7:0]      ignored
=============  =========  ======================================================

Configuration packet
--------------------

=============  =========  ======================================================
Field          Bits       Meaning
=============  =========  ======================================================
kind           [87:86]    1 write, 2 read
target         [85:83]    0 to 3 slice 0 to 3, 4 top, 5 to 7 no target
address        [82:71]    byte address of a 32-bit register, bits [1:0] ignored
wdata          [70:39]    write data
tag            [38:31]    returned in the response
reserved       [30:0]     ignored
=============  =========  ======================================================

An access with no target is answered with data 0 and changes nothing.

Transmit notice
---------------

=============  =========  ======================================================
Field          Bits       Meaning
=============  =========  ======================================================
kind           [47:46]    0 new send, 1 retransmission, 2 QP open, 3 reserved
qpn            [45:30]    queue pair
psn            [29:6]     PSN sent, or the first PSN of an opened QP
path           [5:0]      path of the packet
=============  =========  ======================================================

Retransmit request and configuration response
---------------------------------------------

A retransmit request asks the TX scheduler to resend ``count`` PSNs from ``psn``.

=============  =========  ======================================================
Field          Bits       Meaning
=============  =========  ======================================================
kind           [63:62]    0
qpn            [61:46]    queue pair
psn            [45:22]    first missing PSN
count          [21:14]    missing PSNs in the run, 1 to WINDOW
path           [13:8]     path of the update that found the hole, 0 for a sweep
reserved       [7:0]      0
=============  =========  ======================================================

=============  =========  ======================================================
Field          Bits       Meaning
=============  =========  ======================================================
kind           [63:62]    1
tag            [61:54]    tag of the configuration packet
data           [53:22]    read data, 0 for a write
zero           [21:0]     0
=============  =========  ======================================================

Context word
------------

The window of a QP is one 128-bit word, the same in a line SRAM and in context
memory at CTX_BASE + qpn x 16. With L = WINDOW (64):

===============  ==============  ==============================================
Field            Bits            Meaning
===============  ==============  ==============================================
zero             [127:L+38]      0 (26 bits at WINDOW 64)
base_psn         [L+37:L+14]     lowest PSN not yet received
bitmap           [L+13:14]       bit i set when PSN base_psn + i is received
high_water       [13:7]          highest PSN sent, plus one, above base_psn,
                                 saturating at 127
posted_end       [6:0]           every missing PSN below base_psn + posted_end
                                 has been requested
===============  ==============  ==============================================

A QP that was never written reads as zero from context memory (base 0, empty
bitmap). Eviction and refill move the word unchanged.


Line updates
============

Updates of one QP that arrive on one port are applied in their arrival order.
Each update changes the window (b, M, h, e) of its QP as follows, where b' is
the new base and d = b' - b, saturating at 127.

SACK (ack a, range first f, count n)
   The received set R is every PSN below a, every b + i with M[i] set, and, when
   n > 0, the PSNs from f up to but not including f + n. Then b' = max(b, a),
   advanced past every consecutive PSN in R. M'[i] is set when b' + i is in R,
   for i below WINDOW, and PSNs at or beyond b' + WINDOW are dropped.
   h' = max(h - d, 0) and e' = max(e - d, 0).
New send (psn q)
   If q - b >= 0, h' = max(h, min(q - b + 1, 127)). Otherwise nothing changes.
Retransmission
   Nothing changes. A retransmission never re-arms a hole.
QP open (psn q)
   The window becomes (q, 0, 0, 0), whatever it held.

After every update, and at every sweep visit on the valid line that the
visit picks, the hole rule runs on the new window:

#. Let top be the highest i with M'[i] set. If there is none, there is no hole.
#. Let s be the lowest i with e' <= i < top and M'[i] clear. If there is none,
   there is no hole.
#. Let r be the lowest j > s with M'[j] set, and count = r - s.
#. If there is a hole, ``SLICE_CONTROL.post_enable`` is 1 and the slice holds a
   hole credit, the slice posts (qpn, b' + s, count, path) and sets e' = r.
   Otherwise nothing is posted, e' stays, and a later update or sweep visit of
   the line tries again.

So each missing PSN is requested at most once while the base stays below it. A
multi-packet hole is not requested again when its first packet arrives,
because e only shrinks by the advance, and the holes beyond the first are
posted by later updates, each once. The path is that of the update, and 0 for
a sweep visit.


Configuration
=============

You read and write the registers with configuration packets on the SACK port.
Each packet is answered on the retransmit port with its tag, and the block
serves one at a time. Accesses to the top work from the end of core reset, and
accesses to a slice after that slice's tag clear. A write to a read-only or
unlisted address is ignored, and an unlisted address reads 0. Every write is
answered with data 0. Bits not listed read 0, in RW registers as well, so a
read returns only the defined bits of the value written.

Top registers (target 4)
------------------------

=======  ===================  ======  =======  ===============================================
Address  Name                 Access  Reset    Fields
=======  ===================  ======  =======  ===============================================
0x000    TOP_INFO             RO      n/a      [7:0] revision (1), [11:8] slices (4),
                                               [23:16] WINDOW
0x004    TOP_CONTROL          RW      0x1      [0] sweep_enable
0x008    SWEEP_INTERVAL       RW      64       [15:0] core cycles between set visits,
                                               values below 8 act as 8 and
                                               read back as written
0x00C    CTX_BASE_LO          RW      0        [31:4] context base address bits [31:4]
0x010    CTX_BASE_HI          RW      0        [7:0] context base address bits [39:32]
0x014    TOP_STATUS           RO      n/a      [7:0] victim slots in use,
                                               [13:8] AXI4 reads outstanding,
                                               [16] axi_error, sticky
0x018    FILL_COUNT           RO      0        fill requests served
0x01C    VICTIM_HIT_COUNT     RO      0        fills served from the victim buffer
0x020    WRITEBACK_COUNT      RO      0        lines written back (write responses)
0x024    reserved             RO      0        held for the ECO 2 counter
=======  ===================  ======  =======  ===============================================

Slice registers (targets 0 to 3)
--------------------------------

=======  ===================  ======  =======  ===============================================
Address  Name                 Access  Reset    Fields
=======  ===================  ======  =======  ===============================================
0x000    SLICE_INFO           RO      n/a      [7:0] WINDOW, [11:8] MSHRS (8),
                                               [23:16] MISSQ_DEPTH (64)
0x004    SLICE_CONTROL        RW      0x1      [0] post_enable
0x008    SLICE_STATUS         RO      n/a      [0] tag clear done, [4:1] MSHRs busy,
                                               [11:5] miss-queue entries used,
                                               [15:12] hole credits held
0x00C    HIT_COUNT            RO      0        requests that found their line on their
                                               first pass through S1
0x010    MISS_COUNT           RO      0        entries written to the miss queue from S1
0x014    HOLE_COUNT           RO      0        holes posted
0x018    EVICT_COUNT          RO      0        lines evicted, dirty and clean
0x01C    reserved             RO      0        held for the ECO 1 hole threshold
=======  ===================  ======  =======  ===============================================

Counters are 32 bits and wrap. A request that meets an eviction of its own line
after its replay enters the miss queue again and is counted again in
MISS_COUNT, and a replay is not counted in HIT_COUNT. Without evictions,
HIT_COUNT plus MISS_COUNT equals the requests that the slice received. Status
fields show their value in some cycle between the acceptance of the read and
its response.

The reserved addresses belong to the late changes. In the ECO 1 revision slice
address 0x01C holds the hole threshold T in bits [1:0], reset to 3, and a hole
is posted only when top - s >= T. In the ECO 2 revision top address 0x024
holds, in bits [7:0], the count of evicted lines whose bitmap still had a set
bit, saturating at 255, and in bit [8] a flag set by the first such eviction.
Both are cleared only by core reset. In the base revision both addresses read
0 and ignore writes.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two updates of one line in consecutive cycles, or two or three cycles
       apart
     - The second sees the window left by the first. With the same hole
       credits, the result, the holes posted and their order equal applying
       the updates one at a time in their order at the slice, and no missing
       PSN is posted twice. An update that reaches more than WINDOW beyond
       the pre-advance base costs one more cycle.
   * - Updates of different lines of one way SRAM in consecutive cycles
     - The later one waits one cycle. The outcome is unchanged.
   * - SACKs of one QP, or notices of one QP
     - Applied in their order on their port.
   * - A SACK and a notice of one QP, in one cycle or close together
     - The order between them is free, and either result is correct. With a
       new-send or retransmission notice both orders give the same base,
       bitmap and high-water offset, except where high_water saturates. The
       holes posted by the pair may differ in number and path, and any hole
       that one order leaves unposted is posted by a later update or sweep
       visit.
   * - A QP open notice and a SACK of the same QP in flight together
     - The order is free. Open a QP only when no SACK for it is in flight if
       you need a defined result.
   * - An eviction (sweep or replacement) and a request of the same QP
     - The request becomes a miss and waits in the miss queue. Its fill
       request reaches the fill engine after the eviction and returns the
       evicted word. The window is the same as without the eviction.
   * - An eviction and a fill of the same QP
     - A line with an MSHR is never evicted, so in a slice the two never
       overlap. A fill request that follows an eviction of its QP returns the
       evicted word, as in the next row.
   * - A fill request of a QP that has one or more victim slots, or a line
       still in the pairing register
     - The fill returns the word of the QP's newest slot and marks the slot
       returned. Once that slot's victim word has been freed, the fill reads
       context memory, which then holds the newest word. Every slot is still
       written back, in eviction order.
   * - An install that needs a way while every way has work in flight
     - The install waits in the fill buffer, and the fill credit stays with
       the slice until a way can be evicted.
   * - A sweep visit and an update of the same line
     - Served in S0 order like two updates. A line with a request in S1 to
       S4, an MSHR or a queued request is not evicted.
   * - Two or more slices post holes in one cycle
     - Every post is taken into its slice's staging FIFO and requested
       exactly once. The order between slices is free.
   * - A hole and a configuration response ready in one cycle
     - Round robin, the order is free.
   * - Two evictions of one QP in the victim buffer
     - Written back in eviction order, the second AW only after the first
       write response.
   * - A write to SLICE_CONTROL against traffic
     - Takes effect between two updates of the slice. Which updates in
       flight see it is free.
   * - A write to TOP_CONTROL or SWEEP_INTERVAL against traffic
     - A visit already sent completes. The new value governs the next visit.
   * - A write to CTX_BASE_LO or CTX_BASE_HI
     - Write them only while no fill or write-back is outstanding. Otherwise
       the addresses of those in flight are free.
   * - A read of a counter or status field against traffic
     - Which events in flight it includes is free.


Resets
======

=================  ===========================  ====================================
Reset              Minimum low                  Resets
=================  ===========================  ====================================
``core_rst_n``     8 core_clk cycles            everything except the AXI4 master
``fabric_rst_n``   8 fabric_clk cycles          the AXI4 master
                   (16 core_clk cycles)
=================  ===========================  ====================================

Each reset may be asserted and released in any cycle of either clock. It
passes a two-flop synchronizer on its own clock, and a core reset then reaches
each slice through one more flop. Every flop behind a reset is cleared in its
first active cycle. The minimum length allows one cycle lost to
synchronization and keeps the reset active across at least two edges of the
other clock, so that the other domain sees it, with margin beyond that.

Each reset clears every handshake behind it in its first active cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Handshakes cleared
   * - Core
     - SACK port, notice credits, retransmit port, and between the top and
       each slice the SACK and notice requests, fills, sweep visits,
       configuration accesses, holes, memreq beats and all their credits,
       and the core side of every transfer to or from the AXI4 master
   * - Fabric
     - The five AXI4 channels and the fabric side of every transfer to or
       from the core

Core reset alone
----------------

While it is active, ``sack_ready``, ``rtx_valid`` and ``notice_credit`` are low,
notices are dropped, and every slice holds ``core_rst``. Every cached line, the
miss queues, the retransmit queues, the victim buffer, a configuration access
in progress and every register are lost, so software re-opens its QPs
afterwards. After the reset, each QP's window comes from context memory at
its first update. The AXI4 master, whose domain is not in reset, completes
every handshake it has started, including the W beat of an accepted AW. It
stops taking new transfers from the core side, accepts and drops the
responses of every transaction outstanding at the reset, and resumes once
they are all in and the core reset has ended.

After it ends, ``sack_ready`` rises and the 16 notice credits follow. Top
registers can be accessed at once. Each slice clears its 256 tag words, one a
cycle, then pulses ``sack_req_credit`` and ``notice_req_credit`` together in
the same 8 consecutive cycles, and only then does the top send it SACKs,
notices and configuration accesses. Records accepted meanwhile wait in the ingress and the
notice queue. Both resets must follow scan test, because the flops hold scan
data, and the core reset also clears the tag SRAM's valid bits.

Fabric reset alone
------------------

While it is active, every AXI4 valid and ready is low and the AXI4 data outputs
are zero. The core side keeps working. SACKs, notices and hits go on, and
misses wait for their fills. After it ends, the core side re-issues every read
that had no R response, lowest id first, and every write that had no B
response, oldest victim word first, keeping the order of writes to one
address. Victim slots stay until their write response, so no line is lost.

Both together
-------------

Everything restarts as after a core reset, and nothing is re-issued. The order
in which the two resets end is free. Fills wait until the fabric reset has
ended.

The outcome of every reset is the same whichever core cycle of a fabric cycle
it begins or ends in.


Slice ports
===========

``rcc_slice`` is placed four times. Each of its ports is driven by a flop or
captured by one next to its pin.

======================  ===  =====  ====  =============================================
Port                    Dir  Width  Edge  Use
======================  ===  =====  ====  =============================================
``core_clk``            in   1      S     clock
``core_rst``            in   1      S     synchronous reset, active high
``scan_en``             in   1      S     scan shift enable
``test_mode``           in   1      S     holds every SRAM enable low while high
``scan_in``             in   4      S     scan chain inputs
``scan_out``            out  4      S     scan chain outputs, 0 in the RTL
``sack_req_valid``      in   1      N     SACK request, one credit used
``sack_req_data``       in   64     N     request word
``sack_req_credit``     out  1      S     pulse, one SACK request credit
``notice_req_valid``    in   1      S     notice request, one credit used
``notice_req_data``     in   64     S     request word
``notice_req_credit``   out  1      S     pulse, one notice request credit
``fill_valid``          in   1      N     fill beat
``fill_last``           in   1      N     0 for beat 0, 1 for beat 1
``fill_id``             in   3      N     MSHR of the fill request
``fill_data``           in   64     N     beat 0 line[63:0], beat 1 line[127:64]
``fill_credit``         out  1      S     pulse, the fill buffer is free again
``sweep_valid``         in   1      N     sweep visit, one credit used
``sweep_set``           in   8      N     set to visit
``sweep_credit``        out  1      S     pulse, the visit has been taken
``cfg_valid``           in   1      N     configuration access, one cycle
``cfg_write``           in   1      N     1 for a write
``cfg_addr``            in   12     N     byte address
``cfg_wdata``           in   32     N     write data
``cfg_resp_valid``      out  1      S     response, one cycle
``cfg_resp_data``       out  32     S     read data, 0 for a write
``hole_valid``          out  1      S     hole post, one credit used
``hole_data``           out  54     S     {qpn 16, psn 24, count 8, path 6}
``hole_credit``         in   1      S     pulse, one hole credit returned
``memreq_valid``        out  1      S     memreq beat, one credit used
``memreq_kind``         out  1      S     0 fill request, 1 eviction
``memreq_last``         out  1      S     last beat of the message
``memreq_qpn``          out  16     S     QP of the message
``memreq_id``           out  3      S     MSHR of a fill request, 0 for an eviction
``memreq_data``         out  64     S     eviction beat, 0 for a fill request
``memreq_credit``       in   1      S     pulse, one memreq beat credit returned
======================  ===  =====  ====  =============================================

Credits
-------

==================  ======================  ======================================
Credit              After reset             Returned
==================  ======================  ======================================
SACK request        8, pulsed after the     one per SACK request that S0 takes,
                    tag clear               under the miss-queue and chain
                                            reserve
Notice request      8, pulsed after the     one per notice request that S0
                    tag clear               takes, under the same reserve
Fill                1, held by the top      when the install leaves the fill
                                            buffer
Sweep               1, held by the top      when the visit is taken
Hole                4, held by the slice    by the top, when the entry leaves the
                                            slice's staging FIFO
Memreq              4 beats, held by the    by the top, when the beat leaves the
                    slice                   slice's buffer
==================  ======================  ======================================

"Held by the top" means that the top's counter starts full at the end of
reset, and "held by the slice" likewise for the slice. The reserve is
derived in the Realgar-RCC Specification, section *Credits*.

Transfers
---------

A fill is two beats in consecutive cycles, beat 0 with ``fill_last`` 0 and beat
1 with ``fill_last`` 1, both with the same ``fill_id``. A fill request is one
memreq beat with kind 0 and ``memreq_last`` 1. An eviction is two memreq beats
in consecutive cycles with kind 1, ``memreq_last`` 0 and then 1, the same
``memreq_qpn``, and line[63:0] and then line[127:64]. A clean victim sends
nothing. The slice sends its evictions ahead of any waiting fill request, so a
fill request never reaches the top before the eviction of its own line. It
sends a fill request only after the previous fill has left its fill buffer,
so it has one fill request at the top at a time.

The top sends at most one configuration access to a slice at a time, and the
slice answers each one with exactly one ``cfg_resp_valid`` pulse, a fixed
number of cycles after ``cfg_valid`` (Realgar-RCC Specification, section
*Timing figures*).

Request word
------------

===========  =========  ========================================================
Field        Bits       Meaning
===========  =========  ========================================================
kind         [63:62]    0 SACK, 1 new send, 2 retransmission, 3 QP open
qpn          [61:46]    queue pair
psn          [45:22]    ack_psn of a SACK, the notice's PSN otherwise
offset       [21:14]    start of the SACK range above ack_psn, 0 for a notice
count        [13:6]     PSNs in the SACK range, 0 for a notice or no range
path         [5:0]      path
===========  =========  ========================================================

The ingress turns the SACK range into offset and count relative to ack_psn.
Let f = sack_first, n = sack_count and end = f + n.

* If n = 0 or end - ack_psn <= 0, offset = 0 and count = 0.
* Else if f - ack_psn < 0, offset = 0 and count = end - ack_psn, saturating
  at 255.
* Else if f - ack_psn > 255, offset = 0 and count = 0.
* Else offset = f - ack_psn and count = n, cut so that offset + count <= 255.

Every PSN dropped here lies below ack_psn or beyond any window, so the result
matches the rule in Line updates.

Hash and tag word
-----------------

With ``index = qpn[9:0] ^ {qpn[15:10], qpn[15:12]}``, a QP lives in slice
``index[1:0]``, set ``index[9:2]``, with tag ``qpn[15:10]``. The inverse is
``qpn[15:10] = tag`` and ``qpn[9:0] = {set, slice} ^ {tag, tag[5:2]}``. A tag SRAM
word holds way w in bits [16w+15:16w] as valid [16w+15], tag [16w+14:16w+9]
and zero [16w+8:16w].
