=============================
Realgar-RCC Integration Notes
=============================

Realgar-RCC sits between the RX pipeline to the north and the TX scheduler to
the south, with context memory reached over AXI4 from its west edge. This
document gives what the chip around it must provide and what software must do
with it. Port behaviour is specified in the Realgar-RCC Interface, and sizes
and timing in the Realgar-RCC Specification.


Placement and pins
==================

The block is a rectangle of about 6 to 1, whose size and pin positions are
given in the Realgar-RCC Specification, section *Floorplan*. You place it so
that its pins face their neighbours:

=====  ==================================================================
Edge   Pins
=====  ==================================================================
North  ``sack_valid``, ``sack_ready``, ``sack_data``, centred over the channel
       between slices 1 and 2
South  ``notice_valid``, ``notice_data``, ``notice_credit`` left of centre,
       ``core_clk`` and ``core_rst_n`` at the centre,
       ``rtx_valid``, ``rtx_ready``, ``rtx_data`` right of centre
West   ``fabric_clk``, ``fabric_rst_n`` and the AXI4 port (428 pins with
       the clock and reset)
East   ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
=====  ==================================================================

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so no
chip signal may route over it.


Clocks
======

``core_clk`` runs at 900 MHz and ``fabric_clk`` at 450 MHz. The chip's clock
controller must divide fabric_clk by 2 from the source of core_clk, with rising
edges aligned at the block's pins. The block times the two clocks together,
and each transfer between them is a one-period path of core_clk, so the chip
must balance the two pins as one tree. There are no asynchronous clocks. The
block's constraints declare fabric_clk on its own port with a 2.222 ns period
and rising edges at 0, aligned with core_clk's.

In the shift mode you drive ``scan_clk`` (100 MHz) on both clock pins, in phase.


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and
released asynchronously, because each passes a synchronizer inside the block.
Hold ``core_rst_n`` low for at least 8 core_clk cycles and ``fabric_rst_n`` for at
least 8 fabric_clk cycles. Assert both at power-up and after every scan test.
A core reset loses every cached window and the victim buffer, so software must
re-open its QPs afterwards.

``fabric_rst_n`` must also reset the block's port of the AXI4 interconnect, or
the interconnect must otherwise ensure that no response to a transaction
issued before a fabric reset arrives after it ends. The block re-issues those
transactions itself. Around a core reset alone the interconnect keeps running
and must return every outstanding response, which the block accepts and drops.


RX pipeline
===========

The RX pipeline offers one SACK record or configuration packet a cycle on a
valid/ready handshake. Its outputs must arrive within 500 ps of the core_clk
edge. ``sack_ready`` can stay low for some time, after a core reset until the
slices have cleared their tags (Specification, section *Timing figures*),
while a configuration access is served, and while a slice runs out of request
credits.


TX scheduler
============

Notice credits
--------------

Transmit notices use credit flow, and the TX scheduler must keep these
rules:

#. Send a notice only while holding a credit, and count one credit for every
   ``notice_credit`` pulse.
#. When ``core_rst_n`` falls, clear every credit held and send nothing until a
   new pulse arrives. The block drops any notice that arrives during its core
   reset.
#. After the core reset the block grants exactly 16 credits, one a cycle, and
   then one for every notice that leaves its queue.

The scheduler keeps one notice a cycle flowing when its own part of the
credit loop, from ``notice_credit`` to the next ``notice_valid``, is no longer
than 16 cycles less the block's part (Specification, section *Timing
figures*). Notices must arrive within 445 ps of the core_clk edge.

Retransmit requests
-------------------

Retransmit requests and configuration responses leave on one valid/ready port,
and ``rtx_valid`` holds until ``rtx_ready``, except that a core reset withdraws a
pending request. The scheduler must take ``rtx_data`` within 445 ps of the
core_clk edge, and must pass configuration responses (kind 1) to software.

The block requests each missing PSN once while the window's base stays below
it. A retransmission notice does not re-arm the request, so a retransmission
that is lost again must be covered by the sender's own retransmission timer.
The same timer covers a window that is evicted while a hole in it has not yet
been posted, since that hole is posted only once the QP's line is back in the
cache and updated. You can hold ``rtx_ready`` low for as long as needed, and
the block keeps every hole unposted in its window until there is room.


Software
========

All registers are reached with configuration packets on the SACK port, and
each packet is answered on the retransmit port with the tag that you gave it.
After reset:

#. Write CTX_BASE_LO and CTX_BASE_HI with the 16-byte aligned base of the
   context region, 65,536 words of 16 bytes (1 MiB), before any SACK or notice
   is sent.
#. Change SWEEP_INTERVAL if idle windows should leave the cache sooner or
   later than the default. A line idle for three visits is evicted.
#. Open every QP with a QP open notice before its first packet. The
   region then needs no initialization.

Change CTX_BASE only while TOP_STATUS shows no victim slot in use and no read
outstanding, and no traffic is flowing. Windows still cached are written back
to the new region when they are evicted, so move the base only after a core
reset or to a copy of the old region. Clearing ``SLICE_CONTROL.post_enable``
stops hole posts of that slice, and the holes found meanwhile are posted once
you set it again. TOP_STATUS.axi_error records any AXI4 error response until
the next core reset.


Context memory and AXI4
=======================

The AXI4 master uses single-beat 16-byte INCR bursts, 8-bit ids, a 40-bit
address and a 128-bit data bus, at up to one read and one write per fabric
cycle (7.2 GB/s each way). The interconnect must:

* accept responses out of order across ids, with as many reads and writes
  outstanding as the Realgar-RCC Interface, section *AXI4 port*, allows,
* return a write response only when a later read from the block sees the
  written data, because the block issues a read for a QP as soon as its last
  write response is back,
* tie the AXI4 signals that the block does not have (AxLOCK, AxCACHE, AxPROT,
  AxQOS, AxREGION) to values that meet the previous point, for example AxCACHE
  0b0000,
* give its outputs at the block's pins within 1,220 ps of the fabric_clk
  edge and take the block's outputs with 1,220 ps of its own delay.

An error response is counted in TOP_STATUS and its data is used as it came.


Scan and test_mode
==================

The block has 20 scan chains with flops of the ASAP7 scan library.
``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]`` serve slice i, and ``[19:16]`` the
top's own chains, where chain 19 holds the fabric_clk flops alone. Hold
``test_mode`` at 1 for the whole scan test and ``scan_en`` at 1 during shift. The
clock gates are enabled by ``scan_en``.

While ``test_mode`` is 1 every SRAM enable is low, so the 27 macros are not
tested by scan and their outputs are unknown. Your ATPG must mask the flops
that capture from them. The block has no memory BIST.


Power
=====

The block has one supply, with no power gating. It is fed at bump sites on M9
over the whole die, through an M8 and M9 mesh and M7 straps, and each slice
takes its supply on M6. The static IR drop limit of 3% per rail is divided as
2% in the top and 1% in each slice, so the chip's own grid adds its drop on
top of that. The 27 SRAM macros draw 68.5 mW by the figures of the
Specification, section *Power*. Standard-cell power is estimated from the
activity of the testbench run ``+test=workload``.
