Slice placement after the S1 and S2 changes
===========================================

The RTL then moved the S1 and S2 work as ``slice_placement_3.rst`` asked,
which added registers: the slice netlist has 48,320 cells (8,342 flops, 338
clock gates, 3,977 buffers and ties), and its cell area after the scan swap
rose from 6,065 to 6,597 um2. CI's floorplan check on the 188 by 115 um
outline failed at global placement:

.. code-block:: text

   check: utilization 48.3% (6940 um2 of cells over 14367 um2, target 46 +/- 2): FAIL
   10 passed, 1 failed

The slice grew to 188 by 121 um (core 185.8 by 118.8 um), and the top to
874 by 146 um (5.99 to 1), with the slices still at y = 16 um. Synthesis of
both levels took about 2 min and the slice placement 6 min on 8 threads.

.. code-block:: text

   Floorplan: core 22074.7 um2, macros 6554.2 um2, cells after scan swap 6597.0 um2
   Timing: rcc_slice,func,-2.5,-16.1,36.3,48371,6968.9,10.6
   Timing: rcc_slice,shift,6108.2,0.0,36.3,48371,6968.9,10.6
   check: utilization 44.9% (6969 um2 of cells over 15520 um2, target 46 +/- 2): pass
   11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Run
     - Outline, um
     - Cells
     - Utilization
     - WNS func, ps
     - TNS func, ps
     - SLVT
   * - ``slice_placement_3.rst``, repeat
     - 188 x 115
     - 47,732
     - 46.5%
     - -178.3
     - -456,431
     - 14.1%
   * - this run
     - 188 x 121
     - 48,371
     - 44.9%
     - -2.5
     - -16.1
     - 10.6%

The few remaining misses are within 2.5 ps and start at the tag SRAM read
data (``u_tag.u_macro/rd_out[15]``, 239.8 ps clock to output with the 10%
derate) and end at ``s2_range_first[19]`` and ``s2_range_end[0]``, or
start at an S1 register and end at ``u_miss.chain_head[13..14][4]``
(-2.1 ps). They are left to timing repair after the clock tree.

Not checked
-----------

Clocks are ideal and the parasitics are placement estimates. The chains are
not stitched, and in shift mode OpenSTA leaves the registers behind clock
gates untimed. The run used a copy of the RTL taken while the RTL was still
changing.
