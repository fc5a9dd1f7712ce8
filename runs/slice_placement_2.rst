Slice placement, 190 by 118 um
==============================

The second netlist of the slice (47,534 cells) was placed in the 190 by
118 um outline, with its SRAMs, pins, grid and scan flops as the flow
scripts describe. Synthesis and placement took 10 min 47 s on 8 threads.
Timing is read at the SS corner after detailed placement, with ideal clocks,
placement parasitics, 5% derates (10% on the SRAMs), the specification's
uncertainty and the scan flops in place.

.. code-block:: text

   Timing: level,mode,wns_ps,tns_ps,hold_ps,cells,cell_area_um2,slvt_pct
   Timing: rcc_slice,func,-168.3,-488395.4,36.0,49947,6976.1,13.0
   Timing: rcc_slice,shift,6195.0,0.0,36.0,49947,6976.1,13.0
   check: utilization 45.9% (6976 um2 of cells over 15200 um2, target 46 +/- 2): pass
   11 passed, 0 failed

Setup misses
------------

``repair_timing`` could not close the functional mode (``RSZ-0062``): 5,305
endpoints fail, 3,792 of them by more than 56 ps. Nearly all start at the S1
set register, and the rest at the line SRAM outputs:

.. list-table::
   :header-rows: 1

   * - Start
     - Failing endpoints
     - Worst slack, ps
   * - ``s1_set`` (S1 set register)
     - 5,168
     - -168.3
   * - ``g_way[*].u_line.u_macro`` (line SRAM read data)
     - 120
     - -125.7
   * - ``u_merge.merge_bitmap``, ``u_advance.advance_prev_frame``, ``u_merge.merge_base``
     - 17
     - -18.4

.. list-table::
   :header-rows: 1

   * - End
     - Failing endpoints
     - Worst slack, ps
   * - ``u_state.g_row[*].row_data`` (age and dirty rows)
     - 3,033
     - -108.4
   * - ``u_miss.chain_qpn``, ``fifo_chain``, ``chain_head``, ``chain_tail``, ``mshr_*``, ``entry_free``
     - 1,124
     - -166.6
   * - ``u_state.g_row[*].u_gate.u_icg/ENA`` (row clock gates)
     - 256
     - -158.5
   * - ``u_merge.merge_bitmap``
     - 90
     - -125.7
   * - ``u_config.miss_count``, ``hit_count``, ``evict_count``
     - 96
     - -168.3
   * - ``tag_write_word``, ``s1_req``, ``s2_req``, ``s2_high_*``, ``s2_range_*``, tag SRAM address
     - about 400
     - -160

The worst path runs from ``s1_set[0]`` to ``u_config.miss_count[23]``, with
27 cells after the flop (arrival in ps):

.. code-block:: text

     57.4  s1_set[0]/QN           SDFHx1, clock to output
    266.4  4 buffers              fanout of about 130 loads a bit
    525.2  7 gates from XOR2      set compares against S2, S3 and S4 (same line, way busy)
    895.6  10 gates               victim choice and miss decision
   1217.4  6 gates OR4, OR5, XOR  32-bit miss counter increment
   1049.2  required               1111 - 33.4 uncertainty - 28.4 setup
   -168.3  slack

The same head (to 593 ps) feeds the age and dirty row write, whose data then
fans out to 256 rows through three more buffers and reaches
``u_state.g_row[191].row_data[9]`` at 1142.6 ps (slack -108.4), and the
row clock gate enables (slack -158.5).

The second family is the same-line loop in S2, from
``g_way[0].u_line.u_macro/rd_out[113]`` to ``u_merge.merge_bitmap[77]``,
27 cells:

.. code-block:: text

    239.8  SRAM clock to output   typical view with the 10% derate
    345.5  AND2, AO211            way select
    608.2  buffer, 2 gates, 6 MAJ carry chain of the range alignment
   1168.6  13 gates               forward select, mask and OR
   1042.9  required               1111 - 33.4 uncertainty - 34.7 setup
   -125.7  slack

Needed from the RTL
-------------------

The S1 stage holds about 27 levels of logic after a set register that drives
130 loads a bit, so placement cannot close it. Registering less in S1 would
close it, for example by copying ``s1_set`` for its separate uses, by making
the set compares against S2 to S4 in S0 and registering the match bits, and
by counting hits, misses and evictions one cycle later. The S2 loop needs
its range alignment arithmetic (the MAJ chain) before S2, from the request
alone, so that S2 keeps only the way select, forward select and OR.

Scan enable
-----------

The slew report of this run showed the scan enable unbuffered, with 47 ns
at the SE pins of all 8,047 scan flops:

.. code-block:: text

   u_state.g_row[115].row_data[2]$_DFF_P_/SE  320.00 47475.22 -47155.22 (VIOLATED)

``repair_design`` leaves a net under case analysis alone, and the functional
constraints hold ``scan_en`` at 0. The global placement stage now releases
that case analysis for its repair and sets it again afterwards; the next run
has no slew violation (``slice_placement_3.rst``).

Not checked
-----------

Clocks are ideal, so hold (36 ps) is only indicative. In shift mode OpenSTA
leaves the registers behind clock gates untimed, because the gates' test
enable is held at 1 (4,640 endpoints in the slice report). The chains are
not stitched yet, so each SI pin takes its own flop's QN.
