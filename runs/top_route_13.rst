Top floorplan mends, placed and globally routed (top_route_13)
==============================================================

``top_route_13`` is a scratch run of the top from its macro stage to
global route, on 4 threads, made to judge four mends that
``top_route_12``'s sign-off called for before they go into a full run. It
reads ``slice_route_2``'s slice views and the top netlist of
``top_route_12`` (RTL before commit ``4a8752f``), so its slack shows the
floorplan and not the new fill engine pick or the new slice views.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Called for by (``top_route_12``)
   * - Each retransmit SRAM stands 0.5 um from the slice east of it
       (``QUEUE_EAST_GAP``), so that its 210 west-facing pins escape
       through one 3.1 um gap instead of two of 1.8 um
     - 219 of the 486 router markers at the mouth of the 0-1 channel's
       east gap, on ``u_rtx_sram_a.rdata`` nets
   * - Each load of a tie cell gets a tie of its own (``pins.tcl``): 256
       ties, of which 127 feed write-mask bits of the two retransmit SRAMs,
       64 slice inputs and 38 ports
     - ``electrical``: one TIELO drove 34 AXI4 port buffers at 4.34 ns
   * - ``scan_in[19]``, the fabric_clk chain's input, is budgeted against
       fabric_clk
     - ``constrained``: the false setup path from a core_clk-budgeted port
       into fabric_clk left a crossing without a bound
   * - The top's power grid (``pdn.tcl``): M8 at 5.4 um pitch, M7 straps
       over the slices' middles, 1 um keep-out above the slices
     - ``ir``: 5.2% and 3.17% against 2%; not part of this run, see below

A first attempt bounded every scan input with ``set_max_delay 2222`` in
place of the false path. The clock tree's fabric balance then read the
unbuffered 800 um scan path as a core-to-fabric path of -622 ps, added 42
delay buffers to the fabric root and stopped with ``Scan: no clock port
found behind u_axi_master.ar_took``; the budget on fabric_clk replaced it.

Global route
------------

::

  [INFO GRT-0102] Start extra iteration 18/100
  M2  33.99%  M3 17.76%  M4 39.04%  M5 5.91%  M6 24.19%  M7 0.26%   overflow 0
  [INFO GRT-0303] Global routing runtime = 00:03:47
  Detours: 4 nets routed over twice their half perimeter plus 40 um, 0 of them clock nets
  tns max -7357.4
  worst slack max -347.6
  worst slack min -7.6
  Stage 5_1_global_route: 61269 instances

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_11``
     - ``top_route_13``
   * - Extra passes to 0 overflow
     - 34
     - 18
   * - Detoured nets after repair
     - about 25
     - 6
   * - Setup WNS / TNS, global-route parasitics
     - -192.6 ps / -15.83 ns
     - -347.6 ps / -7.36 ns
   * - Hold WNS
     - -17.5 ps
     - -7.6 ps
   * - Instances
     - 60,331
     - 61,269

The worst path is the synchronous core reset into
``u_sweep.g_credit[2].pipe[1]``: two hold buffers at the reset register's
output (140 ps) and a last net of 93.8 fF whose far end sees 1.86 ns of
slew and 624 ps of wire delay. The repair reads the first route, and the
incremental route after it gives some repaired nets longer wires than it
assumed; nothing repairs them again. The next worst are the victim
buffer's search (-155 ps, which commit ``4a8752f`` shortens) and the reset
into ``u_slice3`` (-106 ps). Slack was read by ``report_checks`` on the
saved database with the stage's own settings.

Not run: detailed route, sign-off. The grid change was measured apart,
with sign-off's own IR script on ``top_route_12``'s routed database with
only the grid rebuilt: VDD 1.34% and VSS 1.21% (slice pins 0.93% and 1.07%,
the row at y 139.05 um 0.29%); without the M7 straps over the slices'
middles the slice pins read 1.80% and 1.83%. The bump feed points come out
the same for the new grid.
