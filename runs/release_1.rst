make signoff from an empty build (release_1: slice_route_5, top_route_14)
==========================================================================

``release_1`` is ``make signoff NUM_CORES=14`` on a clean clone of commit
``a483174``, with ``build/`` a link to an empty folder, on a machine with
no earlier build at all (15 cores, 48 GB). It is the first run of the whole
command from a clean checkout: the slice's part is ``slice_route_5``, the
top's ``top_route_14``. An earlier start at commit ``2b16dc6`` (on 12
threads, over the kept slice ``slice_route_4``) was ended by a machine
restart during its top global route's hold repair and left nothing.

Steps of ``scripts/signoff.sh``, as it printed them (seconds from its
start at 15:18 UTC)::

  signoff: slice_flow (0 s)
  signoff: slice_handoff (7348 s)
  signoff: top_flow (7424 s)
  signoff: signoff run of rcc_slice (7424 s)      beside the top's flow
  signoff: top_handoff                             (22903 s)
  signoff: signoff run of rcc_top (23085 s)
  signoff: scan_slice (24737 s)              ended here

The top's flow (synthesis to GDS) took 4 h 18 min and its views 3 min, so
the build of both levels from an empty folder took 6 h 25 min on 14
threads. The top's sign-off run followed (28 minutes, to 6 h 53 min).
The run was then ended in the slice's scan shift simulation, so the scan
shift simulations, flat timing and the own checks (about 30 minutes from
their parts) did not run. The command as a whole thus takes about 7 h
25 min here.

The judged runs compare no lock: the clone stands where the locked limits
are not beside it (``N/A lock  there is no ../shared/lock``), so the
``lock`` check of these two runs was not made. The project's copies of the
limits (``signoff/*.limits.toml``) were read as usual.

Slice (slice_route_5)
---------------------

The slice came out exactly as ``slice_route_4`` on 8 threads
(``runs/slice_route_4.rst``): the same detailed route markers per pass
(20,158, 2,814, 2,132, 42, 11, 11, 0), the same slack at every stage and
the same sign-off figures, so the thread count does not change the
result. Fourteen threads did not make it faster either: 7,348 s against
6,990 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 3.0
     - 49,477 cells
   * - Floorplan to scan
     - 1.0
     -
   * - Placement
     - 4.7
     -
   * - Clock tree and repair
     - 14.5
     - setup -1.5 ps, TNS -1.5 ps, hold +14.5 ps
   * - Global route and repair
     - 26.5
     - setup -32.9 ps (TNS -222.5 ps), hold +10.7 ps, no overflow
   * - Detailed route
     - 69.0
     - 0 markers after 7 passes (1 h 06 min in the router, 23.1 GB peak)
   * - Final database, GDS, views
     - 3.7
     - mean core_clk register arrival 332.1 ps

Its sign-off (``signoff run signoff/rcc_slice.toml -j 14 --record``, 25
minutes beside the top's flow; ``runs/excerpts/release_1/signoff_rcc_slice.txt``)::

  SIGNOFF OPEN rcc_slice (not signed off): 23 passed; open: rtl, ir, slack

- slack: setup -18.5 ps at SS in the functional mode, 4 of 17,558
  endpoints, -26.1 ps in all; hold +2.1 ps at FF.
- ir: 1.2496% on VSS and 1.2197% on VDD at the miss-queue SRAM.
- rtl: the same 9 registers and 6 SRAM inputs as before (the ``tool:``
  row, tried again on this run).
- electrical passes (the port buffers that the stitcher adds).
- power 43.9 mW, 54,182 cells, 7,664 um2 of cell area.

Top (top_route_14)
------------------

The top's flow started at 7,424 s on the slice's views, with the
floorplan mends of ``top_route_13`` (a tie cell for each tie load, the
retransmit SRAMs against the east slice, ``scan_in[19]`` budgeted on
fabric_clk, the new grid) and the RTL after commit ``4a8752f``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 2.5
     -
   * - Floorplan to scan
     - 2.6
     -
   * - Placement
     - 6.9
     - 52,662 instances
   * - Clock tree
     - 7.1
     -
   * - Clock tree repair
     - 5.6
     - setup -639.1 -> -99.9 ps (TNS -7.58 ns), hold -71.5 -> +13.3 ps, 4,328 hold buffers, 59,154 instances
   * - Global route and repair
     - 30.0
     - no overflow after 11 extra passes (34 in ``top_route_11``, 18 in ``top_route_13``), 861,660 um; 7 detoured nets at the first route, 8 after repair, none of them clock nets; 1,902 hold buffers; setup -146.6 ps, TNS -5.67 ns, hold -16.2 ps on the saved guides (``top_route_11``: -192.6 ps, -15.8 ns, -17.5 ps); 61,151 instances
   * - Detailed route
     - 202.9
     - 281 markers after 11 bounded passes (486 in ``top_route_12``), 773,967 um of wire, 24.6 GB peak; final database with mean core_clk register arrival 642.3 ps; GDS

Markers after each pass of the detailed route, against ``top_route_12``'s
(``runs/top_route_12.rst``)::

  pass   top_route_14   minutes   top_route_12
     0         35,489      17.1         42,648
     1          8,283      27.9         10,076
     2          7,088      21.1          7,987
     3          1,614      24.0          2,249
     4          1,217      16.9          1,527
     5          1,017      14.9          1,270
     6            921      16.0          1,052
     7            795      16.7            925
     8            754      11.0            765
     9            647      18.5            689
    10            281      14.6            486

Passes 0 to 2 ran beside the ECO probe below, which slowed them; from pass
4 on, the router used about two of its fourteen threads.

Every one of the 281 markers lies in the south strip
(``scripts/marker_map.py``, ``runs/excerpts/release_1/top_marker_map.txt``):
230 at x 480 to 520 um, the mouth of the slice 1-2 channel, 34 at x 280
to 320 um and 17 at x 320 to 360 um, at slice 1's south-west corner. By
kind: 105 end-of-line keep-out, 75 shorts, 58 metal spacing, 30
end-of-line spacing, 10 cut spacing, 2 cut shorts, 1 recheck; by layer
M2 132, M4 71, M3 64. The west corner, which held most of
``top_route_12``'s markers, has a sixth of them now; the channel mouth
keeps its count. The picture ``runs/pictures/rcc_top_routed.png`` is
drawn from this run's GDS, and ``runs/pictures/rcc_slice_routed.png``
from ``slice_route_5``'s.

Its sign-off (``signoff run signoff/rcc_top.toml -j 14 --record``, 28
minutes, 1,643 s of it in drc;
``runs/excerpts/release_1/signoff_rcc_top.txt``)::

  SIGNOFF FAIL rcc_top (not signed off): 19 passed; failed: ir,
  constrained; open: routing, drc, lvs, slack, clocks, electrical, levels

ir and constrained failed only on their pending rows ("nothing fails under
the pending row: remove the row"), which were then removed:

- ir: 1.34% on VDD and 1.86% on VSS against 2% (5.2% and 3.17% in
  ``top_route_12``): the new top grid meets the drop.
- constrained: ``scan_in[19]``, now budgeted against fabric_clk, no longer
  leaves a crossing without a bound.
- slack: setup -180.0 ps at SS, func, 350 of 20,855 endpoints, -13.71 ns
  in all, worst from ``u_notice_ingress.read_ptr[0]`` to ``req_valid[0]``;
  hold -24.4 ps at SS and -17.1 ps at FF in func (48 and 54 endpoints,
  notice and SACK inputs into the ingress registers), -25.6 ps at SS in
  shift; output hold of the AXI4 outputs in shift mode at FF, -12.8 ps on
  116 of 325 ports (new).
- electrical: 143 pins over 0.32 ns at SS, worst 0.607 ns on wire buffers
  of long nets; the 4.34 ns tie net is gone.
- clocks: the port register skew passes now; clock slew up to 118.6 ps at
  TT on 120 of 9,708 clock pins (133.4 ps on 135 before).
- routing 281 markers, lvs 33 shorts, drc 29 markers in four rules, all
  at the router's marker places.
- levels: the slice's run is OPEN.
- Passed among the 19: rtl, equiv, coverage, gatesim, mutants, bench,
  crossings, structure, grid, power (206.0 mW), size (44,338 cells at
  synthesis).

The steps after it (the scan shift simulations, flat timing and the own
checks) were not run on this build: the run was ended during the slice's
scan shift simulation. The README's figures for them still name
``top_route_12`` and ``slice_route_2``.


ECO probe with every wire destroyed
-----------------------------------

``flow/scripts/route_eco.tcl`` may now destroy every signal wire
(``ECO_DESTROY_ALL = 1``) and let the detailed router draw every net again
along the kept guides, in place of an ECO pass over old wires, which on
the slice had started at 1,298 markers and converged slowly
(``runs/slice_route_2.rst``). It ran on a scratch copy of
``slice_route_5`` (``make -f flow/level.mk ... LEVEL=rcc_slice
ECO_DESTROY_ALL=1 eco``, 8 threads at the lowest priority, beside the top's
detailed route):

- before: setup -18.5 ps, TNS -26.1 ps, hold +2.1 ps (the same as
  sign-off's figures, from its own extraction);
- repaired on the old wires: setup +11.0 ps, TNS 0, hold +10.2 ps (10
  setup and 5 hold endpoints found); 46 nets changed; 54,980 signal wires
  destroyed;
- detailed route: 20,115 markers after the first pass (the full route had
  20,158), the second pass at 90% with 6,352 (the full route ended that
  pass at 2,814).

It was stopped there, 1 h 25 min in, because the top's router beside it had
slowed (its second pass took 28 minutes against 19 in ``top_route_12``) and
the two held 43 of the 48 GB. So the round still has no routed result and
no slack on new wires. ``ECO_ROUTE`` stays unset at both levels.
