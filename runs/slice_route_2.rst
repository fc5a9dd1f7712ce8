Slice routed with the miss queue upright, and its first whole sign-off
======================================================================

This run rebuilt the slice from its macro placement with the miss-queue SRAM
standing upright (``slice_route_1.rst``), on the netlist of ``synthesis_5``,
through placement, the tree, global and detailed route, fill, GDS and the
hand-off views, on 8 threads. ``signoff run signoff/rcc_slice.toml`` then ran
whole, both modes at SS, TT and FF, on 8 cores in about 20 minutes.

Detailed routing converged in 1 hour 16 minutes, where the run with the SRAM
on its side had stopped at 730 markers after 2 hours 17 minutes on 14
threads::

  [INFO DRT-0199]   Number of violations = 19884.
  [INFO DRT-0199]   Number of violations = 2799.
  [INFO DRT-0199]   Number of violations = 2088.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 09:27:11, elapsed time = 01:15:48, memory = 19575.36 (MB)

Before detailed routing, the stage found ``scan_out[0]`` and ``scan_out[1]``
wired straight from their chains' last flops (``Ports: 2 output ports given a
buffer``), which the first sign-off had failed under ``port_buffers``. It
buffered them and routed them globally again. The stitcher now buffers
every output and scan input port at placement and after the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Overflow or markers
   * - Tree, after repair
     - -1.5
     - -1.5
     - 14.5
     - 1,047
     -
   * - Global route, after repair
     - -47.2
     - -243.7
     - 8.8
     - 306 more
     - 0 overflow
   * - Detailed route
     -
     -
     -
     -
     - 0 markers
   * - Sign-off, SS, func
     - -28.5
     - -61.2
     - -1.2
     -
     - 0 router markers, DRC passed

Global route used 28.6% of the capacity left after the adjustments (M2
51.4%, M3 40.9%, M4 30.2%, M5 7.0%, M6 15.3%) for 471,352 um of wire. The
routed slice has 381,932 um of wire, 605,977 vias and 54,182 placed cells of
7,665 um2.

Sign-off
--------

``SIGNOFF FAIL rcc_slice``: 22 checks passed (among them routing, drc, lvs,
equiv, crossings, clocks, power, bench, coverage and gatesim), four failed
and one is open. Each stands in ``signoff/pending``.

* ``slack``: setup -28.5 ps at SS in the functional mode, 6 endpoints, from
  ``u_notice_queue.read_ptr[1]`` through the S0 request select into
  ``u_state.stage_row[4]``. Hold -1.2 ps at SS and TT, from ``scan_in[3]``,
  which reached the first flop of its chain without a buffer.
* ``electrical``: the same ``scan_in[3]`` under ``port_buffers``.
* ``ir``: 1.25% on VSS and 1.22% on VDD against the slice's 1%, at the
  miss-queue SRAM. The run with the SRAM on its side read 0.60%. Upright,
  its M4 supply pins meet only the one or two M5 straps that cross its
  8.36 um width.
* ``rtl``: 9 registers reported different, ``u_miss.mshr_set[1][0..7]`` and
  one more, and 6 miss-queue SRAM inputs undecided. Yosys turned the 8 by 8
  ``mshr_set`` array into two 32-bit words, so the netlist's
  ``mshr_set[1][0..7]`` holds the RTL's ``mshr_set[4]``, and the check pairs
  the bits by their names. A register-by-register proof of the miss queue
  with the words mapped found no difference (``SAT proof finished - no model
  found: SUCCESS!``), and so did 1,000,000 cycles of the slice netlist
  against the RTL with 33,914 installs into MSHR 1. The same simulation on an
  RTL copy that drops the write of ``mshr_set[1]`` failed within 3,229
  cycles. ``make rtl-check`` repeats the proof and the simulation.
* ``mutants`` (open): 23 of 30, unchanged (``mutants_2.rst``).

The run with the SRAM on its side had also listed 47 unread inputs. They
are the 31 upper bits of ``cfg_wdata`` and the 16 offset and count bits of
``notice_req_data``, now listed under ``[[allow]]`` with their reasons.

A timing ECO on the routed database was tried and stopped. It buffered
``scan_in[3]``, resized 27 cells, added 21 hold buffers and took the wires off
the 79 nets that changed, but the detailed router then routed every net
again over the existing wires and stood at 751,306 markers at 30% of its
first pass. The ECO script was taken out of the flow, and the slack misses
stay open.

Whole sign-off run with the bench of ``mutants_3``
--------------------------------------------------

``signoff run signoff/rcc_slice.toml -j 3 --record`` ran again on this
database with signoff 1.6d and the bench that catches 27 of the 30 slice
mutants (35 min 38 s on 3 threads): ``SIGNOFF OPEN rcc_slice``, 23 checks
passed, among them mutants (2 of 2 items), coverage, gatesim, drc, lvs and
routing. Open, each in ``signoff/pending``: ``rtl`` (the same 9 registers
and 6 SRAM inputs, a ``tool:`` row), ``ir`` (1.2496% on VSS, 1.2197% on
VDD), ``slack`` and ``electrical`` (``scan_in[3]``). The 17 recorded figures
equal those in ``runs/signoff.csv``.

Second timing ECO on this database
----------------------------------

``flow/scripts/route_eco.tcl`` repeats the round in a form of its own:
parasitics extracted from the routed wires and read for each corner,
``remove_fillers``, ``global_route -start_incremental``, a buffer for each
bare scan input, setup repair with ``scan_en`` and ``test_mode`` at 0, hold
repair with them released, legalisation with every unchanged cell locked,
the wires destroyed of each net whose pins changed or whose cells moved or
changed, ``global_route -end_incremental``, fill and ``detailed_route``.
On this database (a scratch copy, 2 threads, margins of 10 ps)::

  ECO before, functional: tns max -61.2, worst slack max -28.5, worst slack min -1.4
  Ports: 1 input ports given a buffer
  [INFO RSZ-0051] Resized 27 instances: 7 up, 0 up match, 0 down, 20 VT
  [INFO RSZ-0032] Inserted 18 hold buffers.
  ECO repaired, on the old wires, functional: tns max 0.0, worst slack max 11.0, worst slack min 10.2
  ECO: 95 nets changed, 0 nets with markers rerouted

The extracted slack before the repair equals sign-off's (-28.5 ps, TNS
-61.2 ps). The detailed router then ran its first pass in the mode that
keeps routed nets (OpenROAD skips every net with wires in its first
three passes), and stood at 0 markers at 20% of the pass and 752,467 at
30%, as in the first try, so the run was stopped. A run of
``detailed_route`` alone on the untouched database (the same scratch copy,
3 threads) stood at 0, 0 and 374 markers at 10, 20 and 30% of its first
pass, and was stopped there for memory (it held 17.5 GB beside the top's
detailed route). So the jump comes from a step of the round, not from the
router's reading of a routed database. The round with its fill moved after
the detailed route jumped the same way (0 markers at 20%, 752,455 at 30%),
so the fill is not the cause either. A plain detailed route on the untouched
database with ``extract_parasitics`` run just before it in the same session
stood at 0, 0 and 755,632 markers at 10, 20 and 30%: the extraction is the
step at fault; why it changes what the router then reads was not looked
into. The round now extracts in a session of
its own (``flow/scripts/route_eco_extract.tcl``) and reads that SPEF. On
the same scratch copy (4 threads) it repaired the same way (+11.0 ps setup,
+10.2 ps hold on the old wires), and its detailed route stood at 0, 0 and
494 markers at 10, 20 and 30% of the first pass, against 752,467 before.
The first pass ended at 1,298 markers after 31 min (409 M1 and 600 M2
metal spacing among them), and the run was stopped in its second pass at
the end of the session.

A third round (commit ``d734901``, 4 threads) placed the fill after the
detailed route instead of before it. The first pass again ended at exactly
1,298 markers in 29 min, with the same 409 M1 and 600 M2 spacing markers,
so the fill is not their cause. M1 carries no routed wire here, so those
markers lie between cell shapes, which points at the legalised new and
resized cells; the marker file is written only at the end of the route, so
their places were not read. The second pass stood at 1,218, 1,163 and
1,091 markers at 30, 60 and 80% when the kernel ended the run for memory
(21 GB, beside the slice's own detailed route and a global route of the
top; the round ran with the highest OOM score so that they were spared).
The round thus converges slowly and has no routed result. The router's
own checker (``drt::check_drc``, 3 threads, 40 GB) on the database right
after the round's legalisation, with every old wire still in place, found
696 markers against 622 on the routed database before the round (which the
router had closed at 0; the bare checker's tile-edge markers), the 74 more
being 38 shorts and 32 minimum-area markers where legalised cells met old
wires, and no M1 spacing marker at all. So the 409 M1 markers arise in the
router's own ECO pass, most likely at new pin accesses; destroying every
wire and keeping the guides, a full detailed route of about 70 minutes
here, is the next thing to try. The script is
not part of any level's flow (``ECO_ROUTE`` is unset at both levels).

Own checks
----------

``make own-checks`` ran on this database and the sign-off run's parasitics.
The top's items are missing, since the top is not routed (``top_route_1.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Measured
     - Bound
     - Verdict
   * - Slice utilization (cells over core less macros)
     - 49.4%
     - 44 to 48%
     - FAIL
   * - SLVT share
     - 16.0%
     - 32% at most
     - pass
   * - Pin edges, routing layers
     - 0 misplaced
     - 0
     - pass
   * - Static drop
     - 1.25%
     - 1%
     - FAIL
   * - Clock skew at SS and FF
     - 75.2 and 46.9 ps
     - 33.4 ps
     - FAIL
   * - Insertion delay at SS and FF
     - 317.9 and 196.8 ps
     - measured
     -
   * - Hit latency, SACK and notice rates
     - 11 cycles, 1.000, 1.000
     - 14, 1.0, 1.0
     - pass

Utilization rose from 45.9% at global placement to 49.4% with the tree, the
hold buffers and repair. The skew bound of 33.4 ps is the project's own, the
setup uncertainty. The sign-off clocks check, which holds registers on port
paths to its own bounds, passed.

The scan shift simulation traced and flushed the four chains of this
netlist (2,085, 2,086, 2,085 and 2,086 flops).
