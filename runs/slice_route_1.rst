Slice detailed route with the miss queue on its side
====================================================

This run continued ``slice_route_1`` (the slice of commit ``89aaaf4``) from
its global route to detailed route, fill, GDS and the hand-off views, on 14
threads for the router and 4 for the rest.

The router stopped after its 64 passes with 730 violations, all on M4 along
one line at y = 9.42 um, between x = 80.1 and 105.7 um::

  [INFO DRT-0199]   Number of violations = 730.
  [INFO DRT-0267] cpu time = 12:09:32, elapsed time = 02:16:57, memory = 19708.64 (MB)

    399 violation type: Lef58EolKeepOut
    133 violation type: Lef58SpacingEndOfLine
    133 violation type: Metal Spacing
     65 violation type: Min Area

That line is the pin edge of the miss-queue SRAM (fakeregfile_64x64), which
lay on its side (R270) along the south edge of the centre. Its pins are 24 nm
squares on M4 at 48 nm pitch along the SRAM's west edge. Turned, they form a
row across the M4 tracks, and each access wire on M4 broke the end-of-line
rules of its neighbours. The net with most markers is the tie-high net of the
write mask (59), the rest are the SRAM's data and address nets (10 each).
The count fell by about 10 a pass over the last passes, so more passes would
not have cleared it.

The same fault had stopped the tag SRAM on its side in global routing
(``slice_clock_tree_2.rst``) and stops the top's retransmit SRAM A. The miss
queue now stands upright (R0) at the south end of the centre, pins facing
west, and the top's two retransmit SRAMs stand upright in the slice 0-1 and
2-3 channels above the south strip (``top_route_1.rst``).

The database was still taken through fill, GDS and the abstract, so that the
top could start its tree on views with the slice's final pins and insertion
delay (305.9 ps at SS). A whole ``signoff run`` of it (``-j 2``) gave these
misses besides the routing markers, each of which the next run takes up:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Action
   * - structure
     - 47 unread inputs, among them ``cfg_wdata[10]`` to ``cfg_wdata[14]``
     - listed under ``[[allow]]`` with the reason for each group
   * - electrical
     - ``scan_out[0]`` and ``scan_out[1]`` driven straight from the chain's
       last flop
     - the stitcher buffers every output port that logic drives directly
   * - slack
     - setup -10.7 ps (SS, func, 3 endpoints), hold -3.2 ps (FF, both modes,
       ``sack_req_data[0]``, 2 endpoints)
     - judged again on the next run
