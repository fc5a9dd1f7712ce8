Slice clock tree and global route
=================================

This run is the slice of commit ``89aaaf4`` (tag SRAM upright, link
registers with a plain enable, queue gate enables without the stall), built
from synthesis to global route on 8 threads.

Each SRAM clock pin now gets its own chain of BUFx4 cells. The first chains
landed 37 to 48 ps later than predicted, because the legalized chain and the
SRAM pin add a wire that the prediction left out. With 45 ps added to the
prediction, every SRAM lands within 14 ps of its target (the register mean,
317.2 ps at SS, plus 60 ps for the line SRAMs)::

  Clock tree: g_way\[0\].u_line.u_macro/clk arrives at 365.5 ps against 377.2
  Clock tree: g_way\[3\].u_line.u_macro/clk arrives at 381.6 ps against 377.2
  Clock tree: u_tag.u_macro/clk arrives at 315.8 ps against 317.2

The first hold repair with the chains in placement order put in 7,218 hold
buffers (3.7% of the area), nearly one on every shift path, because
neighbouring flops often sit on leaves up to 85 ps apart. The chains are now
stitched again after the tree, leaf by leaf, and the same repair needed 247.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Overflow
   * - Tree, before repair, chains in placement order
     - -84.5
     - -37,991
     - -57.4
     - 7,218
     -
   * - Tree, after repair, chains in leaf order
     - -10.0
     - 
     - 11.7
     - 247
     -
   * - Global route, after repair
     - -4.9
     - -38.8
     - 5.0
     - 218 more
     - 0 on every layer

Global route needs 27.7% of the capacity left after the adjustments (M2
51.6%, M3 39.5%, M4 30.8%, M5 5.4%, M6 13.7%) for 460,781 um of wire. Its
first attempt stopped at the supply check: the repair buffers of the stage
had no supply connection (952 pins), and ``global_connect`` now runs after
repair.

The router found no access point for ``rd_out[0]`` of the tag SRAM when it
lay turned on its side (R90), in every position and mirror that was tried
(moved 1 and 5 M5 tracks either way, MXR90, R270, MYR90). It now stands
upright at the north end of the centre. The same fault stops the top:
``u_rtx_sram_a.u_macro/rdata_out[0]`` (fakeregfile_128x64, R270) has no access
point at its position, moved by 1 or 5 tracks or mirrored, while the same
SRAM in the other channel has one. The top is therefore not routed yet.
