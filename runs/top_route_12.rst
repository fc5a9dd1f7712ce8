Top detailed route, GDS and whole sign-off (top_route_12)
==========================================================

``top_route_12`` is the detailed route of ``top_route_11``'s global route
(the database with every detoured net drawn direct,
``runs/top_route_9.rst``), with the router's passes bounded
(``DETAIL_ROUTE_END_ITER = 10`` in ``flow/rcc_top/config.mk``; OpenROAD
stops after the pass numbered 10, so eleven passes ran). It ran on 12
threads with ``make stage-route LEVEL=rcc_top`` (the same command through
``flow/level.mk``), and then the final database, the GDS and a whole
``signoff run``.

The first attempt was killed by the kernel for memory 35 min into its
second pass: a scratch detailed route of the slice (17.5 GB) ran beside it,
and the top's router holds up to 23 GB. The run was started again from the
same database and repeated the first passes marker for marker, as a run
at a fixed thread count does.

Detailed route
--------------

::

  pass    markers   minutes
     0     42,648     15.0
     1     10,076     19.0
     2      7,987     15.0
     3      2,249     14.6
     4      1,527     12.6
     5      1,270     12.2
     6      1,052     11.6
     7        925     11.1
     8        765      8.1
     9        689     11.5
    10        486     12.3

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6     V6
  CutSpcTbl            0      0      0     12      0     10      0      0      1
  EOL                 13      0     12      0      9      0      1      0      0
  Metal Spacing       18      0     44      0     18      0      4      4      0
  Recheck              2      0      1      0      0      0      0      0      0
  Short               78      4     38      0     40      0      3     11      0
  eolKeepOut          57      0     40      0     54      0      6      6      0

The stage took 2 h 27 min (pin access 1.4 min; peak memory 23.0 GB) and
saved its database with 486 markers in ``reports/route_drc.rpt``. The
routed top has 772,829 um of wire. The late passes again used about two of
the twelve threads.

Where the markers lie
---------------------

Binned by position (``scripts/marker_map.py``, and a finer count of the
final report in a scratch script),
the markers of the report after pass 2 (7,987) and of the final report
(486) lie almost all in the south strip (y under 16 um)::

  after pass 2   south strip 5,914, slice row 1,897 (1,332 of them in the west end, x < 40 um), north strip 176
                 south strip by 40 um column: x 280-320 2,750, 320-360 824, 480-520 610, 240-280 410
  final          south strip 467, slice row 19
                 x 280-284, y 12-16     219   slice 1's south-west corner, at the mouth of the 0-1 channel
                 x 480-484, y 6-10      121   the mouth of the 1-2 channel
                 x 312-320, y 4-10       60   under slice 1

The nets named most often in the final report are the read data of the
retransmit SRAM that stands in the 0-1 channel (``u_rtx_sram_a.rdata``),
gated clock nets of the notice ingress, a core_clk leaf net and buffer
nets of the south strip. So the two channel mouths under slices 0 to 2,
where the strip's east-west buses meet the SRAM's pins and the slices'
south pins, hold the markers, as the cell density along the strip
(``runs/top_route_9.rst``) pointed to.

Final database and GDS
----------------------

``final.tcl`` saved ``6_final.odb`` (167,377 instances with fill), its
netlist, SPEF and pin file; the top's registers' mean core_clk arrival is
648.8 ps at the slow corner. ``make stage-gds LEVEL=rcc_top`` merged the
cells' and the slice's layouts under the routed DEF in 25 s (175 MB). The
picture is ``runs/pictures/rcc_top_routed.png`` (``make gds-pictures``).

Whole sign-off run
------------------

``signoff run signoff/rcc_top.toml -j 13 --record`` took 31 min 35 s
(drc 31 min of it, the mutants 20 min beside it)::

  SIGNOFF FAIL rcc_top (not signed off): 18 passed; failed: structure,
  crossings, routing, ir, drc, lvs, slack, clocks, electrical, constrained;
  open: levels

Passed among others: size (44,306 cells at synthesis), bench, coverage,
mutants, gatesim, equiv, rtl, power (206.7 mW on the sustained workload),
grid, placement, macros, corners, parasitics, sdc and exceptions.

Two failures were the configuration's, and are mended in
``signoff/rcc_top.toml``:

* ``crossings``: 10,698 unlisted crossings, 10,682 of them between core_clk
  and fabric_clk, which the specification's Clocks section makes one
  synchronous pair (the SDC times them together); they are now
  ``related_clocks``. The other 16 are ``scan_in[0..15]`` into the slices'
  scan ports, asynchronous to the check because the functional SDC drops
  their setup; they are listed as scheme ``other`` for the functional mode,
  since with ``scan_en`` at 0 they reach no register state.
* ``structure``: 34 constant outputs and 9 unread inputs, every one fixed
  by the interface specification's AXI4 port and SACK record tables (low
  address bits, length, size, burst bit 1, id bits 5 to 7 of reads and 7 of
  writes; ``axi_bid[7]`` and the reserved ``sack_data[7:0]``), now under
  ``[[allow]]`` with those reasons.

A partial run with the mended configuration (``--only
structure,crossings,constrained`` into a scratch folder, 12 min on 3
threads) passed ``structure`` and ``crossings``; ``constrained`` failed as
before. The rest stand in ``signoff/pending``:

* ``slack``: setup -191.5 ps at SS (336 endpoints, TNS -17.83 ns), the AXI4
  read ids into the victim buffer's search, as the global route had read
  (-192.6 ps); hold -25.5 ps at FF (502 endpoints, notice ingress) and -8.4
  ps at TT (9 endpoints, fill engine).
* ``routing``, ``lvs`` (52 shorts) and ``drc`` (47 markers in six rules):
  the router's 486 markers, at the same two places.
* ``ir``: 5.2% on VDD at the north strip (x 396, y 139 um) and 3.17% on VSS
  over slice 3, against 2%.
* ``clocks``: core_clk port register skew 77.9 ps at SS against 55.6 ps
  (240 of 314), fabric_clk 111.7 against 111.1 ps, and clock slew 133.4 ps
  at TT on 135 fill-engine clock pins against 60 ps.
* ``electrical``: 34 pins at 4.34 ns of slew behind one TIELO cell that
  drives every constant AXI4 output's port buffer, and 291 pins at 0.33 to
  0.48 ns on buffers of long nets.
* ``constrained``: ``scan_in[19]`` is budgeted against core_clk and feeds
  the first flop of the fabric_clk chain (``u_axi_master.axi_awid[1]``, SI),
  and the functional SDC drops the setup check of every scan input, so that
  core_clk to fabric_clk path has no bound. It still failed with
  ``related_clocks`` set. A ``set_max_delay`` on the scan inputs in place of
  the false path would bound it; that changes the flow's constraints and
  waits for the next run.
* ``levels``: the slice's own whole run is OPEN.

A second whole run with the mended configuration and these rows
(``signoff run signoff/rcc_top.toml -j 13 --record``, 30 min 28 s) gave::

  SIGNOFF OPEN rcc_top (not signed off): 20 passed; open: routing, ir, drc,
  lvs, slack, clocks, electrical, constrained, levels

with the same figures as the first run.

Flat timing
-----------

``make flat-timing`` (OpenSTA, the top's and the slice's final netlists and
sign-off parasitics, the slice's read once per copy with ``-path``, 2
threads, 13 min)::

  mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  unannotated status
  func   slow      -342.9     -20352.0        5.0          0.0            0 FAIL
  func   fast        13.2          0.0      -25.5      -3077.6            0 FAIL
  shift  slow       360.7          0.0        5.0          0.0            0 PASS
  shift  fast       642.3          0.0      -25.5      -3037.2            0 FAIL

Beside the hierarchical figures (setup -191.5 ps at SS, hold -25.5 ps at
FF), the flat hold matches and the flat setup is 151 ps worse. The flat
worst path runs from the notice ingress (``req_data_west[63]``) into slice
0's ``notice_req_data[63]`` port: the top's net and the slice's first
buffer inside together take 894 ps. The net is real: in the top's sign-off
parasitics it has 100 fF and 11.7 kOhm in 54 segments from a BUFx24 in the
south strip to the slice's pin, while the slice's own part (pin to its
first buffer) has 3.8 fF and 445 Ohm. Why the top's hierarchical analysis,
which times the same wire into the slice's timing view, reports this port
path as passing was not looked into.

Own checks and scan
-------------------

``make own-checks`` (2 threads): 32 items, 12 failed. New at the top:
channels 11.968 um (pass), outline 5.986 to 1 (pass), pin edges and
routing layers 0 misplaced (pass), SLVT 6.96% at the top and 14.15% over
all (pass), static drop 5.2% at the top and 6.45% in all (FAIL), core_clk
skew 142.3 ps at SS and 132.9 ps at FF against the own bound of 33.4 ps
(FAIL), fabric_clk 128.3 and 80.0 ps against 66.7 ps (FAIL), skew across
the hierarchy 145.7 and 132.9 ps (FAIL), and the mean fabric_clk arrival
against the mean core_clk arrival 5.8 and 25.3 ps (pass). Insertion
delay at SS: core_clk 656.5 ps, fabric_clk 650.7 ps.

``make scan-sim LEVEL=rcc_top`` traced the 20 chains (43,076 flops; chains 0 to
15 run through the slices' netlists, 16 to 19 are the top's own) and flushed every one
with two seeds, on the final netlist (the same bytes as the netlist that
the global route stage wrote); ``make scan-sim-broken LEVEL=rcc_top``
failed as it must, on chain 16 of the broken copy.
