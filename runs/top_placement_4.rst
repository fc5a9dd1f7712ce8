Top placement after the victim-buffer register
==============================================

``top_placement_3.rst`` left the top at -155.2 ps: the fill engine's message
pick drove the write enable of all 128 victim slots (2,048 bits) through 14
buffers. The RTL change of the commit "Close top setup timing at placement"
gives an accepted eviction its own register before the slot CAM and store,
holds a fill request picked right after an eviction for one cycle so its
search still finds the line, takes rtx_ready out of the output word select,
and gives the AXI address adders a fabric-domain copy of the context base.

The run used ``make top-synth`` and ``make top-place top-timing`` at 3
threads in a scratch build folder, with the slice abstract of
``slice_placement_4.rst`` and the placement density of 0.70. Clocks are
ideal and parasitics are from placement.

.. code-block:: text

   44313 cells   Chip area for module '\rcc_top': 8120.892700   (synthesis, SRAMs included)
   Timing: rcc_top,func,-13.1,-44.8,33.7,45785,7013.3,6.1
   Timing: rcc_top,shift,1042.7,0.0,35.0,45785,7013.3,6.1

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Before, ps
     - After, ps
   * - WNS / TNS (func)
     - -155.2 / -349,489
     - -13.1 / -44.8
   * - Failing endpoints
     - 3,271
     - 5
   * - ``u_victim_buffer.g_slot[*].stored``
     - -155.2
     - +582.3
   * - ``rtx_data``
     - -46.8
     - +59.3
   * - ``axi_awaddr``
     - -49.3
     - +240.7

The five endpoints still failing are ``u_victim_buffer.slots_used[3..7]``,
from ``head`` through the 128-to-1 ``slot_valid`` select, within the
-56 ps that placement may leave. The new eviction register has +5.0 ps.
Routing congestion at the west end was not checked: no global route was run.
