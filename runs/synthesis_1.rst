First synthesis of both levels
==============================

The first synthesis ran on the first complete RTL of the slice and the top,
with the settings in ``flow/rcc_slice/config.mk`` and ``flow/rcc_top/config.mk``
(ORFS synthesis at the WC corner, LVT, RVT and SLVT, no adder map, ``-noabc``
and ABC's speed script, DFFHQx4 excluded). It took 2 min 20 s for both levels
at once. Each level is far larger than the plan's estimate:

.. code-block:: text

   rcc_slice   47873 cells   Chip area 12549.05 (SRAMs included)
               of which used for sequential elements: 2346.51 (18.70%)
   rcc_top     43987 cells   Chip area  8051.93 (SRAMs included, slices not)
               of which used for sequential elements: 2778.07 (34.50%)

.. list-table::
   :header-rows: 1

   * - Figure
     - rcc_slice
     - rcc_top
   * - Planned cells
     - 22,000
     - 14,000
   * - Cells
     - 47,873
     - 43,987
   * - Cells without buffers and ties
     - 44,027
     - 40,577
   * - Flops (DFFHQNx1)
     - 8,047
     - 9,527
   * - Clock gates (ICGx1)
     - 338
     - 207
   * - Standard-cell area, um2
     - 6,132
     - 5,982
   * - Standard-cell area with SDFH scan flops, um2
     - 6,411 (after buffer removal)
     - about 6,680
   * - SLVT share
     - 17.5%
     - 9.9%

The slice keeps the age and dirty bits of all 1,024 lines in 3,072 flops
behind 256 row clock gates, and its miss queue chains and MSHRs add most of
the rest. The slice count is at the specification's ceiling of 44,000 cells,
buffers and ties aside. The top holds 9,527 flops, against the plan's total of
14,000 cells.

Outline
-------

The slice outline was re-derived from this netlist so that utilization
(standard-cell area over the core less the SRAMs) is 46% after placement.
The scan swap raises the cell area to 6,411 um2, and placement repair added
8.7% in the first placement run (``slice_placement_1.rst``), which gives
6,970 um2. At 46% that needs 15,150 um2 of free core area, or 21,700 um2 of
core with the 6,554 um2 of SRAMs. The plan's 153 by 92 um slice has 13,600 um2
of core, so both sides grow. The top must stay near 6 to 1 with four slices
in a row, 12 um channels, a 48 um west end, a 16 um south strip and a 9 um
north strip, which sets the slice width near 1.5 times its height plus 15 um.
The slice was therefore set to 190 by 118 um (core 187.8 by 115.8 um) and
the top to 850 by 143 um (5.94 to 1). The same rule was applied to each
later netlist:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Slice cells
     - Cell area after scan swap, um2
     - Slice, um
     - Top, um
     - Record
   * - first, WINDOW 90
     - 47,873
     - 6,411
     - 190 x 118
     - 850 x 143
     - ``slice_placement_2.rst``
   * - WINDOW 64
     - 44,477
     - 6,065
     - 188 x 115
     - 842 x 140, then 874 x 140
     - ``slice_placement_3.rst``
   * - S1 and S2 changes
     - 48,320
     - 6,597
     - 188 x 121
     - 874 x 146
     - ``slice_placement_4.rst``

Not checked
-----------

The RTL was still changing while this ran. The first placement used a
second netlist of 47,534 slice cells, and the table above lists the later
ones.
