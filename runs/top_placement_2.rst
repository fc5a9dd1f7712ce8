Top placement with an 80 um west end
====================================

The top of ``top_placement_1.rst`` was placed again in an 874 by 140 um die
(6.24 to 1). The slices sit at x = 80.016, 279.984, 479.952 and 679.920 um,
so the west end is 80 um wide, and an inclusive region west of slice 0 holds
the 6,979 registers of ``u_victim_buffer``, ``u_axi_master``,
``u_fill_engine`` and ``u_sweep``. The scan enable and test_mode are now
buffered. The slice abstracts came from the placement in the second part of
``slice_placement_3.rst``. Slice and top together took 15 min 43 s on 8
threads.

.. code-block:: text

   Region west_end: x 1.08 to 78.02 um, 6979 registers of u_victim_buffer u_axi_master u_fill_engine u_sweep
   Timing: rcc_top,func,-271.3,-355392.8,34.2,46734,7122.1,6.8
   Timing: rcc_top,shift,1061.5,0.0,34.2,46734,7122.1,6.8
   check: outline 874.0 x 140.0 um, 6.24 to 1 (target about 6): pass
   13 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Run
     - Die, um
     - WNS func, ps
     - TNS func, ps
     - Failing endpoints
     - Worse than -56 ps
   * - ``top_placement_1.rst``
     - 842 x 140
     - -295.1
     - -728,281
     - 3,591
     - 3,424
   * - this run
     - 874 x 140
     - -271.3
     - -355,393
     - 3,246
     - 2,504

The region halved the total negative slack, and the victim buffer's own
paths improved most (``words_used`` no longer starts a failing path). The
misses that remain cross from the AXI4 master's read response registers on
fabric_clk into the victim buffer on core_clk, which the plan times as one
core period:

.. list-table::
   :header-rows: 1

   * - Start
     - Failing endpoints
     - Worst slack, ps
   * - ``u_axi_master.r_entry_id`` (fabric_clk)
     - 3,181
     - -271.3
   * - ``u_victim_buffer.head``
     - 8
     - -151.0
   * - ``rtx_ready`` (port, 445 ps outside)
     - 45
     - -125.1
   * - ``u_retransmit_queue.rtx_valid``
     - 12
     - -21.0

The worst path runs from ``u_axi_master.r_entry_id[0][1]`` to
``u_victim_buffer.g_staging[1].stored[127]``, 27 cells of which 15 are
buffers:

.. code-block:: text

     63.3  r_entry_id[0][1]/QN      SDFHx1, clock to output (fabric_clk)
    228.1  2 buffers, 3 gates       response id match
    396.3  3 buffers                110 ps in one hop
    609.6  6 gates                  slot and staging choice
    788.1  5 buffers                fanout of 17 and more
   1007.6  2 gates, 2 buffers       staging write select
   1324.8  3 buffers                125 and 156 ps hops to the staging register
   1053.5  required                 1111 - 33.4 uncertainty - 24.1 setup
   -271.3  slack

The victim buffer ends (``g_slot[*].stored``, 2,042 endpoints, worst
-197.6 ps) all take the same path. Registering the read response in the
core domain before the victim buffer decodes it would give these paths a
cycle of their own. Two nets remain above the slew limit by up to 61 ps
(``place14924/A``, 381 ps).

Not checked
-----------

The slices are timed by placement-stage views with ideal clocks. The
outline is 6.24 to 1, wider than the plan's 6 to 1, because the west-end
units need about 4,800 um2 beside the victim SRAM. Whether the strips carry
the top's east-west buses is not known before global routing.
