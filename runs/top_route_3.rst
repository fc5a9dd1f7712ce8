Top clock tree: leaf trim, clock gates and the fabric tree
=========================================================

These runs rebuilt the top's clock tree from the placement of
``top_route_1`` (874 by 146 um die, netlist of ``top_placement_4``), on
the slice views of ``slice_route_2`` (insertion delay 339.1 ps), and each
stopped after the tree's timing repair. They ran on 6 threads (the last one
on 4). The question was why ``top_route_1`` needed 7,548 hold buffers,
which left global routing without a solution.

What the first tree did
-----------------------

A script run on the database of ``top_route_1`` (not kept in the
repository) measured, at the slow corner:

* the 3,290 registers on the tree's register branch arrived from 588 to
  695 ps, 627 ps on average, with leaf nets up to 100 ps apart;
* the tree builder put the 207 clock gates on a branch of their own, which
  it calls the macro tree: clustered four at a time over up to 376 um and
  strung with ``wire`` buffers by the net repair. The gated registers
  arrived 47 ps after the plain ones on average, up to 95 ps.

The hold paths before repair, with both corners loaded, fell in two
groups. About 3,400 endpoints were fabric_clk to core_clk paths: the
fabric tree was delayed until the longest paths each way had equal setup
slack, and at that point its registers were clocked about 190 ps before
the west-end core registers, so that every short path from the AXI4 read
buffer needed about 125 ps of hold buffers::

  Startpoint: u_axi_master.fabric_toggle$_SDFF_PN0_ (fabric_clk), clock at 500.5
  Endpoint: u_axi_master.phase_sample$_DFF_P_ (core_clk), clock at 690.7
  -125.1   slack (VIOLATED)

The rest were core_clk paths from plain registers to gated ones.

Changes, one run each
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup WNS after repair (ps)
     - Setup TNS (ps)
   * - ``top_route_1``
     - first tree (previous record)
     - 7,548
     - -90.1
     - -11,324
   * - ``top_route_3``
     - leaf trim to the 90th percentile (299 delay buffers on 139 of 168
       leaf nets, leaves then 688 to 731 ps); early clock gates delayed
       (204 gates, gated registers then -12 to +28 ps from the plain mean);
       the balancing loops add as many buffers a round as the measured
       step calls for, which cut the tree stage from 54 to about 10 minutes
     - 6,772
     - -84.8
     - -7,024
   * - ``top_route_4``
     - the 16 AXI4 read-id registers, which launch the fabric's only long
       paths into core_clk (to the victim buffer's search), keep the fabric
       arrival of equal slack on a branch of their own; the rest of the
       fabric tree was to be delayed until its paths into core_clk meet
       hold, but its setup floor stopped that after one buffer (the phase
       toggle also launches a long path)
     - 6,445
     - -84.8
     - -7,024
   * - ``top_route_5``
     - clock gates hung on register-tree nets near them, chosen by a
       predicted arrival: the gated registers came 57 ps late on average
       (-24 to +135), 72 ps after a second pass, and -94 to +95 ps when
       hung directly. The prediction misses the load that each gate adds
       to a shared tree net. Stopped at the tree stage, not kept.
     - not run
     -
     -
   * - ``top_route_6``
     - gates back on their own tree, clustered eight at a time within 40 um
       (``CTS_MACRO_CLUSTER_SIZE``, ``CTS_MACRO_CLUSTER_DIAMETER``):
       register insertion 649 ps on average, gated registers -14 to +24 ps
       from it after 200 gates were delayed; SRAM clocks within 34 ps of
       their target
     - 5,221
     - -80.0
     - -5,959
   * - ``top_route_7``
     - the phase toggle and the fabric reset synchronizer join the early
       fabric registers; the rest of the fabric tree is delayed by three
       more buffers, and the worst fabric_clk to core_clk hold slack before
       repair goes from -105.6 to -62.4 ps
     - 4,943
     - -80.0
     - -5,959

The setup misses after repair are core_clk paths, most from the fill
engine's gated entries into ``u_victim_buffer.eviction_line`` and
``search_qpn`` (121 and 16 of 212 endpoints in ``top_route_3``).

What is left
------------

In ``top_route_6`` 2,578 endpoints still missed hold before repair. Most
are paths from plain registers (``pipe_beat``, ``repeater_data``,
``lookup_done_qpn``, ``in_data``, ``eviction_qpn``) into gated ones
(``g_entry[].stored``, ``g_slot[].stored``). At the slow corner::

  559.8 ^ u_fill_engine.g_slice[0].pipe_beat[0][81]$_DFFE_PP_/CLK  (register tree)
  701.1 ^ u_fill_engine.g_slice[0].g_entry[1].stored[79]$_DFF_P_/CLK  (gate tree)
   -8.9   clock reconvergence pessimism

The two branches part just after the clock port, so only the first 80 ps
are common, and the 5% derate on the remaining 550 ps of each branch costs
about 55 ps of hold on every such path; the leaf spread adds the rest.
Moving the gates onto the register tree, near their registers, is the
fix, but it needs a placement of each gate that is measured, not
predicted (``top_route_5``). ``top_route_7`` went on to global routing
with its 4,943 hold buffers.

Global route of ``top_route_7``
-------------------------------

Global routing of ``top_route_7`` (8 threads) had not converged after 34
extra passes in about 35 minutes and was stopped. A diagnostic route of
the same database (non-default rules of 424 clock nets taken off, three
passes, congestion allowed; script not kept) reported where the overflow
lies::

  Layer    Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
  M2         886015   360844     40.73%       4 /  0 / 3673
  M3        1224200   264008     21.57%       1 /  3 / 2781
  M4         944057   387410     41.04%       5 /  0 / 2016
  M5         928234    70068      7.55%       0 /  2 / 32
  M6         706301   224667     31.81%       3 /  0 / 728
  M7         691055     3013      0.44%       0 /  1 / 1
  Total     5379862  1310010     24.35%      13 /  6 / 9231

The west end carried none of it. 3,182 of the 9,231 lay between x = 280
and 320 um, under 30 um in y: the south strip below the west corner of
slice 1, next to retransmit SRAM A. The 2,746 cells there included 393
registers of the fill engine's per-slice pipeline (``g_slice[1..3]``),
which belong in the west-end region. Counting the region's members on each
stage's database showed why they were not there::

  REGION 2_5_pdn.odb: 7160 members
  REGION 2_6_scan.odb: 179 members

The scan swap creates each scan flop as a new instance, which joined no
region. The swap now keeps each flop in its region (6,981 kept), and the
next run (``top_route_8``) starts again from the scan swap.

``top_route_8``: the region kept through the scan swap
------------------------------------------------------

From the scan swap on, with the same tree settings: 4,147 hold buffers
after the tree's repair, setup WNS -81.2 ps, TNS -3,816 ps, hold 10.4 ps
(58,741 instances); the picture ``runs/pictures/rcc_top_clock_tree.png``
is of this database. The diagnostic route (same script, three passes)
still overflowed by 8,927, again under slice 1's west corner (3,624 between
x = 280 and 320 um), with the same nets: ``memreq_data``,
``u_rtx_sram_a.rdata``, ``memreq_qpn`` and the fill engine's gated clocks.
Global routing proper was stopped after 18 extra passes.

The region is only part of the cause: after global placement 2,245 of its
7,160 members still lay east of it (counted on ``3_1_global_place.odb``),
since the placer keeps region members inside only through a group. A run
with the members also in a group (``odb::dbGroup_create``) placed the
west end itself at 0.23 density, but the rest of the top did not converge:
after 4,250 iterations its overflow was 0.84 and its density penalty
1.7e30, and it was stopped. That change is not kept.

The south strip under slice 1 has to carry the memory request buses of
all four slices and the fill engine's per-slice pipelines, beside
retransmit SRAM A's read data, on M2, M4 and M6 alone (the vertical M5 and
M7 are under 8% used). The next attempt gives that traffic more room:
a taller south strip, or the fill engine's per-slice pipeline registers
placed by script near their own slice's pins.

The same diagnostic route with less capacity held back on each layer
(adjustments of 0.15 on M2 and 0.1 on M3 to M7, against 0.3, 0.25, 0.25
and 0.2) left 3,835 overflow after three passes, against 8,927::

  Layer    Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
  M2        1087617   361274     33.22%       2 /  0 / 689
  M3        1437819   263011     18.29%       1 /  1 / 2121
  M4        1062743   413616     38.92%       1 /  0 / 380
  M5        1039470    55517      5.34%       0 /  1 / 636
  M6         805055   201968     25.09%       1 /  0 / 9
  M7         786739     1712      0.22%       0 /  0 / 0
  Total     6219443  1297098     20.86%       5 /  2 / 3835

The strip under slice 1 kept only 53 of it. What remains is mostly
vertical: 816 in one column at x = 420 to 440 um across slice 1, from the
south strip to the north strip, and small spots of 35 along the south
strip. These settings are now the top's; the column over slice 1 is the
next thing to read, on the slice's abstract, before a full global route.

Global route of ``top_route_8`` with the new adjustments
--------------------------------------------------------

The flow's own global route stage (``make grt``, 4 threads), with the
adjustments above and nothing else changed, converged for the first time
on the top, after 28 extra passes, 6 min 22 s of routing after pin
access::

  Layer    Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
  M2        1087617   382913     35.21%       0 /  0 / 0
  M3        1437819   260300     18.10%       0 /  0 / 0
  M4        1062743   398193     37.47%       0 /  0 / 0
  M5        1039470    57887      5.57%       0 /  0 / 0
  M6         805055   202775     25.19%       0 /  0 / 0
  M7         786739     2246      0.29%       0 /  0 / 0
  Total     6219443  1304314     20.97%       0 /  0 / 0
  [INFO GRT-0018] Total wirelength: 854031 um

With global-route parasitics, hold repair then found 2,708 endpoints
missing hold, the worst -102.9 ps on the AXI4 read data into the fill
engine's upper beat (fabric_clk to core_clk), against 10.4 ps met with
placement parasitics. It inserted 1,837 hold buffers in about 40 minutes
and ended at its margin::

  [INFO RSZ-0032] Inserted 1837 hold buffers.

The incremental route after it wrote no congestion report (none is
written without overflow), antennas were clean, and the stage saved its
database (62,883 instances). Its closing report, on global-route
parasitics with scan held off again, is far from the repair's own end
and is not explained yet::

  tns max -380226.8
  worst slack max -1584.4
  worst slack min -1498.7

A report of the saved database on global-route parasitics (one run, 4
threads) shows the setup path: a net of one load carries 115.2 fF, and
the inverter behind it takes 1.66 ns::

  Fanout   Cap   Slew   Delay    Time
       2  115.2  620.0  115.0  1187.3 ^ _44776_/Y (OA21x2_ASAP7_75t_R)
       1    0.6  500.2 1659.8  2847.1 v _49696_/Y (INVx1_ASAP7_75t_R)
  -1584.4   slack (VIOLATED)  u_retransmit_queue.fifo_used[1][2] to rtx_data[19]

With setup at -81.2 ps after the tree's repair, that load points at a
route that the incremental pass after the hold repair drew far longer
than its cells are apart, which is still to be checked on the guides. The
hold path was not read. Detailed routing has not been started.
