Top placement at 874 by 146 um and placement density
====================================================

The top netlist of the same RTL copy as ``slice_placement_4.rst`` (43,604
cells, 9,527 flops, 207 clock gates, 3,332 buffers and ties) was placed with
the slices at y = 16 um in an 874 by 146 um die (5.99 to 1) and the
west-end region of ``top_placement_2.rst``. At the flow's first placement
density of 0.50 the top missed setup by far more than before, because the
new RTL moves the victim buffer's writes behind the fill engine's buffer:

.. code-block:: text

   Timing: rcc_top,func,-469.6,-1294967.0,34.1,46352,7059.4,6.8
   check: outline 874.0 x 146.0 um, 5.99 to 1 (target about 6): pass

Its worst path had single buffer hops of 150 to 225 ps, so the west-end
logic was spread too thin. Global placement was repeated at two higher
densities, each in 5 to 10 minutes on 8 threads:

.. list-table::
   :header-rows: 1

   * - Placement density
     - WNS func, ps
     - TNS func, ps
     - Cell area, um2
     - Time
   * - 0.50
     - -469.6
     - -1,294,967
     - 7,059
     - 11 min 33 s with the slice
   * - 0.70
     - -155.2
     - -349,489
     - 6,986
     - 4 min 56 s
   * - 0.80
     - -193.0
     - -446,214
     - 6,959
     - 9 min 30 s

The top keeps 0.70. A repeat at 0.70 gave the same figures, to 0.1 ps. 3,271 endpoints still fail there, 3,072 of them by more
than 56 ps, and 3,197 start at ``u_fill_engine.buffer_read_ptr``:

.. list-table::
   :header-rows: 1

   * - End
     - Failing endpoints
     - Worst slack, ps
   * - ``u_victim_buffer.g_slot[*].stored``
     - 2,048
     - -155.2
   * - ``u_victim_buffer.g_staging[*].stored``
     - 256
     - -127.7
   * - ``u_victim_buffer.slot_*`` and slot clock gates
     - about 900
     - -127.2
   * - ``u_retransmit_queue.rtx_data`` from the ``rtx_ready`` port
     - 51
     - -46.8
   * - ``u_axi_master.axi_awaddr`` from ``u_config.ctx_base``
     - 21
     - -49.3

The worst path runs from ``u_fill_engine.buffer_read_ptr[3][0]`` to
``u_victim_buffer.g_slot[47].stored[3]``, 26 cells of which 14 are buffers:

.. code-block:: text

     63.5  buffer_read_ptr[3][0]/QN  SDFHx1, clock to output
    153.8  buffer, 3 gates           fill buffer read select
    434.9  3 buffers, 2 gates        118 ps in one hop
    736.5  2 buffers, 4 gates        AO221, AND2, OA21, OR3
    893.1  4 buffers, 1 gate
   1070.1  AO21x2                    177 ps into a wide fanout
   1208.7  4 buffers                 slot write data to 2,048 slot bits
   1053.5  required                  1111 - 33.4 uncertainty - 24.1 setup
   -155.2  slack

The fill engine's buffered memory request is read out and written into the
victim buffer's slots in the same cycle, across the whole west end.
Registering the request between the fill engine's buffer and the victim
buffer would give the slot write a cycle of its own.

Not checked
-----------

The slices are timed by placement-stage views with ideal clocks. A density
of 0.70 may crowd the west end for routing, which global routing must show.
