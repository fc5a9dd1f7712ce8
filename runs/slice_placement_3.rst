Slice placement with WINDOW 64
==============================

``rcc_pkg`` lowered WINDOW from 90 to 64, which shrank the slice netlist to
44,477 cells (7,839 flops, 338 clock gates). The cell area after the scan
swap fell from 6,411 to 6,065 um2, so the 190 by 118 um outline would have
given about 43%. The slice returned to 188 by 115 um and the top to 842 by
140 um (6.01 to 1). This run also buffers the scan enable
(``slice_placement_2.rst``). Synthesis and placement took 13 min 41 s on
8 threads, of which synthesis took about 2 min and placement with
``repair_timing`` about 8.

.. code-block:: text

   Floorplan: core 20920.8 um2, macros 6554.2 um2, cells after scan swap 6065.4 um2
   Floorplan: forecast utilization 42.2%
   Timing: rcc_slice,func,-231.1,-863011.3,36.1,47493,6713.1,12.8
   Timing: rcc_slice,shift,6139.8,0.0,36.1,47493,6713.1,12.8
   check: utilization 46.7% (6713 um2 of cells over 14367 um2, target 46 +/- 2): pass
   11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Run
     - WINDOW
     - Outline, um
     - Utilization
     - WNS func, ps
     - TNS func, ps
     - Failing endpoints
     - SLVT
   * - ``slice_placement_2.rst``
     - 90
     - 190 x 118
     - 45.9%
     - -168.3
     - -488,395
     - 5,305
     - 13.0%
   * - this run
     - 64
     - 188 x 115
     - 46.7%
     - -231.1
     - -863,011
     - 5,321
     - 12.8%

Setup misses
------------

``repair_timing`` resized 463 cells and stopped (``RSZ-0062``). The misses
have the same cause as before, and they are now worse. 5,276 endpoints miss
by more than 56 ps. 5,208 start at ``s1_set`` and 90 at the line SRAM read
data. The ends are the age and dirty rows (3,072, worst -219.0 ps), their
256 row clock gates (-208.6), the miss queue chains and MSHRs (about 1,100,
worst -219.7 at ``u_miss.mshr_qpn``), ``s1_req``, ``s2_req``,
``tag_write_word``, the hit, miss and eviction counters and
``u_merge.merge_bitmap`` (-211.6).

The worst path, from ``s1_set[0]`` to ``u_config.evict_count[28]``, has 31
cells after the flop (7 of them buffers):

.. code-block:: text

     63.0  s1_set[0]/QN             SDFHx1, clock to output
    212.0  2 buffers                s1_set fanout
    612.0  10 gates, 1 buffer       OA211, then OR3 and AND3 in turn: the
                                    256-row read of the age and dirty array
    778.3  5 gates                  OR4, OA222, OA31, AND4, OR4: victim choice
   1022.2  4 gates, 3 buffers       eviction decision
   1277.9  5 gates, 1 buffer        OR2, OR4, OR4, OR5, OAI21: 32-bit
                                    eviction counter increment
   1046.8  required                 1111 - 33.4 uncertainty - 30.8 setup
   -231.1  slack

The same first 600 ps lead through the age update and a three-buffer fanout
to ``u_state.g_row[199].row_data[5]`` (arrival 1251.7 ps, slack -219.0).

The S2 loop path runs from ``g_way[0].u_line.u_macro/rd_out[87]`` to
``u_merge.merge_bitmap[51]``, 27 cells:

.. code-block:: text

    239.8  SRAM clock to output     typical view with the 10% derate
    340.2  AND2, AO211, buffer      way select
    579.2  AO33, AO31, 3 MAJ        range alignment carry
   1253.5  19 gates, 2 buffers      mask, forward select and OR
   1041.9  required                 1111 - 33.4 uncertainty - 35.7 setup
   -211.6  slack

Repeat with buffered test inputs
--------------------------------

After the first top placement (``top_placement_1.rst``) the global placement
stage also buffers the test_mode port. The slice was placed again from the
same netlist, which moved its figures within the spread of placement:

.. code-block:: text

   Timing: rcc_slice,func,-178.3,-456431.1,36.2,47732,6687.3,14.1
   Timing: rcc_slice,shift,6175.9,0.0,36.2,47732,6687.3,14.1
   check: utilization 46.5% (6687 um2 of cells over 14367 um2, target 46 +/- 2): pass

5,207 endpoints fail, 3,710 by more than 56 ps. 5,095 start at ``s1_set``
(worst -178.3 ps, to the tag SRAM address ``u_tag.u_macro/addr_in[5]``)
and 92 at the line SRAM read data (-167.9 ps). The slice abstract for the
top was written from this placement.

Needed from the RTL
-------------------

S1 reads the age and dirty row with the S1 set (``rcc_slice_state``,
``rows[read_set]``) and then chooses the victim, decides the miss or
eviction, writes the row back and counts, all in one cycle. Reading the row
with the S0 set and registering it at the S0 to S1 boundary, as the tag SRAM
read is, takes about 400 ps off these paths (a same-set write in S1 is then
forwarded). Counting hits, misses and evictions one cycle later, and
registering the row write, take the rest. The S2 loop needs its range
alignment arithmetic before S2.

Not checked
-----------

Clocks are ideal and the parasitics are placement estimates. The chains are
not stitched, and in shift mode OpenSTA leaves the registers behind clock
gates untimed. The run used a copy of the RTL taken while it was still
changing, so the current RTL may differ.
