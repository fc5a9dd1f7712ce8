Slice placement, first outline
==============================

The first placement of the real slice used a 188 by 115 um outline, derived
from the first synthesis before any placement repair was known. The flow
ran from the floorplan to detailed placement in 6 min 3 s on 8 threads.

Utilization came out above the band. Placement repair (port buffers,
``repair_design`` and ``repair_timing``) grew the cell area from 6,411 to
6,970 um2, 8.7%:

.. code-block:: text

   check: utilization 48.5% (6970 um2 of cells over 14367 um2, target 46 +/- 2): FAIL

The outline was widened to 190 by 118 um, which keeps the top near 6 to 1
(``slice_placement_2.rst``).

.. list-table::
   :header-rows: 1

   * - Outline
     - Core, um2
     - Cell area, um2
     - Utilization
     - WNS func, ps
     - TNS func, ps
   * - 188 x 115 um
     - 20,921
     - 6,970
     - 48.5%
     - -160.1
     - -492,440
   * - 190 x 118 um
     - 21,754
     - 6,976
     - 45.9%
     - -168.3
     - -488,395

The power grid first stopped at this size with ``PDN-0179 Unable to repair
all channels``: rows above and below the line SRAM columns still ran under
the macro halos when the grid was drawn. The taps, which cut the rows around
each macro, now run before the grid.

The setup misses are the RTL's and are described in ``slice_placement_2.rst``.
