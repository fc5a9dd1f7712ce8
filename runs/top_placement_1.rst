Top placement, first outline
============================

The top netlist of the same RTL copy as ``slice_placement_3.rst`` (43,725
cells, 9,527 flops, 207 clock gates) was placed in an 842 by 140 um die,
with the four slice abstracts at x = 48.000, 247.968, 447.936 and 647.904 um
and y = 16 um, the retransmit SRAMs under the slice 0-1 and 2-3 channels and
the victim SRAM in the 48 um west end. The slice abstracts and the top's
floorplan, grid, taps, scan swap and placement took 6 min 56 s on 8 threads.

.. code-block:: text

   Floorplan: forecast utilization 23.7%
   Timing: rcc_top,func,-295.1,-728280.5,33.9,48698,7386.9,6.8
   Timing: rcc_top,shift,1055.4,0.0,33.9,48698,7386.9,6.8
   check: outline 842.0 x 140.0 um, 6.01 to 1 (target about 6): pass
   13 passed, 0 failed

Two faults of the flow showed in the report. The test_mode net ran from the
east pins to all three SRAMs unbuffered (7.5 ns of slew), because
``buffer_ports`` and ``repair_design`` leave an input under case analysis
alone. Global placement now releases both scan_en and test_mode from their
case analysis until the repair is done. Second, 3,591 endpoints fail, 3,424
of them by more than 56 ps, and most lie in the west-end units, whose
registers were spread along the strips:

.. list-table::
   :header-rows: 1

   * - Start
     - Failing endpoints
     - Worst slack, ps
   * - ``u_victim_buffer.words_used``
     - 1,767
     - -295.1
   * - ``u_axi_master.r_entry_id`` (fabric_clk to core_clk)
     - 1,611
     - -289.2
   * - ``u_victim_buffer.wb_ptr``, ``head``
     - 42
     - -262.4
   * - ``u_notice_ingress.read_ptr``
     - 106
     - -150.8
   * - ``rtx_ready`` (port, 445 ps outside)
     - 43
     - -148.7

The worst path runs from ``u_victim_buffer.words_used[0]`` to
``u_victim_buffer.g_slot[40].stored[9]``, 24 cells: two gates, then five
buffers that carry the slot write enable 445 ps across the die (single hops
of 142 and 121 ps), 13 gates of slot choice and write decode, and three
more buffers to the slot register (arrival 1344.6 ps, required 1049.5 ps).
The west-end units hold 6,800 of the top's 9,527 flops (victim buffer
3,431, fill engine 2,157, AXI4 master 1,141, sweep 71), about 4,800 um2 with
their gates, which the 48 um west end of the plan cannot hold beside the
victim SRAM.

The west end was therefore widened to 80 um (die 874 by 140 um, 6.24 to 1)
and an inclusive region there now holds the registers of the four west-end
units (``top_placement_2.rst``).

The ``rtx_ready`` path leaves 666 ps inside the top after the 445 ps budget,
and 10 cells from the port buffer to ``u_retransmit_queue.rtx_data[61]``
take 742 ps, with 253 ps in one buffer hop. The notice path from
``u_notice_ingress.read_ptr[1]`` to ``req_valid[1]`` has 21 cells.

Not checked
-----------

The slices are timed by their placement-stage views with ideal clocks, so
paths into the slices are estimates. In shift mode OpenSTA leaves the
registers behind clock gates untimed (5,976 endpoints).
