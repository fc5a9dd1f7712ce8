Top clock tree and first global route
=====================================

This run took the top from synthesis (the netlist of ``top_placement_4``)
through a new floorplan, placement, the clock tree and its repair, and
stopped in global routing. It used the slice views of ``slice_route_1``
(LEF, Liberty at each corner, GDS and an insertion delay of 305.9 ps), whose
pins and outline the final slice keeps. The flow ran on 5 and 6 threads.

Retransmit SRAMs
----------------

The retransmit SRAMs (fakeregfile_128x64, 8.36 by 33.6 um) no longer lie on
their sides in the south strip. Turned, their M4 pins cross the M4 tracks:
the router found no access point for ``u_rtx_sram_a.u_macro/rdata_out[0]``,
and the slice's miss queue, turned the same way, left 730 violations after
detailed routing (``slice_route_1.rst``). Each now stands upright in the
slice 0-1 and 2-3 channel, just above the south strip, pins facing west::

  Macro u_rtx_sram_a.u_macro: R0 at (269.820, 15.984) to (278.180, 49.584) um
  Macro u_rtx_sram_b.u_macro: R0 at (669.756, 15.984) to (678.116, 49.584) um

The 11.968 um channel leaves 1.8 um to the slice on each side, less than the
2 um halo that the other macros keep from each other. The floorplan check
still holds every placement row 2 um away from each SRAM.

Clock tree
----------

Three faults stopped or spoiled the first attempts.

* Timing repair stopped on reading the constraints again after the tree::

    Error: clock_repair.tcl, 9 func.sdc: [WARNING STA-1062] generated clock
    fabric_clk source pin fabric_clk missing paths from master clock core_clk.

  fabric_clk was a clock generated from the core_clk port on its own port,
  and with propagated clocks no path joins the two ports. It is now a clock
  of its own on that port, with the same period and edges, and the two are
  still timed as one synchronous pair.
* SRAM B's clock pin had no tree buffer within the 40 um reach (the nearest
  was 43.2 um away). The reach now widens to the nearest tree buffer.
* The fabric tree was first delayed to the mean arrival of all core_clk
  registers (21 delay buffers, 616 ps). The west-end core registers that
  capture from the fabric are clocked about 150 ps earlier than that mean,
  so paths from the AXI4 read buffer into the victim buffer and fill engine
  missed by 166 ps, while the paths the other way had 206 ps to spare.
  Delaying the fabric tree to the west-end registers' mean made it worse
  (-219.6 ps). It is now delayed until the worst path each way has the same
  slack. Before repair that came at 17 delay buffers::

    Clock tree: fabric_clk to core_clk slack 31.8 ps, back 42.2 ps

The slice trunk arrives at each slice pin at 302 to 304 ps, so that with the
slice's own 305.9 ps the slice registers meet the top's core_clk mean of
616.2 ps. The top's insertion delay is high and its skew wide: the west-end
core registers range from about 520 to 700 ps.

The scan ports lost their setup checks in the functional mode (section
*Scan* of the specification). The chains run about 800 um from the east
edge to the west end, and before that change repair strung up to 15 BUFx16f
cells on each scan input.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - Fabric tree at the die mean
     - -392.7
     - -28,806
     - 9.3
     - 6,890
   * - Fabric tree at the west-end mean
     - -219.6
     - -36,230
     - 10.3
     - 7,190
   * - Fabric tree at equal slack each way
     - -90.1
     - -11,324
     - 12.6
     - 7,548

The worst path is still a fabric-to-core path into ``u_victim_buffer.eviction_line``.
Three hold buffers, 120 ps, sit on its shared first segment, most likely for
the hold of the same register's paths to core registers clocked later.

Global route
------------

Global routing did not converge. After 32 of its 100 extra passes in 42
minutes it still had overflow, and a short diagnostic pass with
``-allow_congestion`` kept dropping the non-default rules of clock nets to
make room, around the fill engine's staging buffers in the west end and the
notice ingress in the south strip::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fill_engine.g_slice\[2\].g_entry\[3\].u_gate.gated_clk
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_notice_ingress.g_entry\[10\].u_gate.gated_clk

Both runs were stopped before writing their congestion maps, so no overflow
figure is recorded. The cell count by region after the tree repair shows why
the west end is the first suspect:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um2)
     - Hold buffers
   * - West end, x 0 to 40 um, between the strips
     - 18,444
     - 2,500
     - 2,983
   * - West end, x 40 to 80 um, beside the victim SRAM
     - 7,628
     - 1,149
     - 295
   * - South strip, x 360 to 400 um (notice ingress)
     - 2,029
     - 252
     - 863

The first 40 um of the west end holds cells at 52% of its area, a third of
them hold buffers, under the AXI4 buses. The next run must give the west end
more room or fewer cells (the hold buffers come mostly from the top tree's
skew) before the top can be routed. The top is therefore not routed, has no
GDS, and had no ``signoff run`` beyond the early checks.

A wider west end
----------------

A second placement moved the four slices 43.2 um east (x = 123.216 to
723.120 um, eight M5 strap pitches, so that the slice pins keep clear of the
straps) on a die of 917.2 by 146 um (6.28 to 1). At placement the west end's
cells spread over its first 80 um at a third of their area. The trunk
buffers of ``BLOCK_TRUNK`` were left at their old places, so the slice pins
were clocked 33 ps apart (279.4 to 313.4 ps). The run also found a fault in
the tree script: a second delay buffer on the slice trunk stopped it with
``Empty command name``, now mended.

.. list-table::
   :header-rows: 1

   * - Die
     - Setup WNS after the tree's repair (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Global route
   * - 874 by 146 um
     - -90.1
     - -11,324
     - 12.6
     - 7,548
     - 32 extra passes in 42 minutes, not converged
   * - 917.2 by 146 um
     - -210.9
     - -30,001
     - 10.1
     - 8,110
     - 25 extra passes in 19 minutes, not converged, stopped

More room did not route the top, so the die stays 874 um wide. The hold
buffers are the larger fault. Of the 8,110, 4,536 drive further hold buffers,
so many paths need a chain of them. Their endpoints are D pins (2,326), SI
pins (599) and cell inputs, mostly in the fill engine (956), the notice
ingress (805), the retransmit queue (615) and the victim buffer (338). The
worst hold paths at FF before repair show why: a register's clock through
the ``core_clk_regs`` tree arrives about 140 ps before the clock of a
clock-gated register next to it, whose gate hangs on a branch of
``max_length`` and ``wire`` buffers that repair put in the main tree::

  313.0 ^ u_notice_ingress.in_data[21]$_DFFE_PP_/CLK
  341.5 ^ wire16368/Y (BUFx16f_ASAP7_75t_SL)
  410.3 ^ u_notice_ingress.g_entry[2].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
  455.4 ^ u_notice_ingress.g_entry[2].stored[21]$_DFF_P_/CLK
        -81.5   slack (VIOLATED)

The next run must balance the gated branches of the top's tree with its
plain leaves before timing repair, then judge the west end again.
