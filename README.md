# Realgar-RCC

Realgar-RCC is the selective-repeat retransmission context cache of a multipath
RDMA SmartNIC. It tracks the send windows of up to 65,536 queue pairs, caches
4,096 of them in four identical slices (`rcc_slice`, placed as `u_slice0` to
`u_slice3`), finds the packets that are missing while later ones have arrived,
and asks the TX scheduler to resend them. Idle windows are written back to
context memory over AXI4. The block is built in ASAP7 for 900 MHz at the SS
corner. The specification is in `doc/`.

![The routed slice](runs/pictures/rcc_slice_routed.png)

The routed slice (run `slice_route_5`, drawn from its GDS by
`scripts/gds_picture.py`): the four line SRAMs stand in two pairs at the
ends, the tag SRAM at the north end of the centre and the miss queue at its
south end. The top after its clock tree and its repair (run `top_route_8`)
is in `runs/pictures/rcc_top_clock_tree.png`: the west end, the four slices
in one row and the two retransmit SRAMs in the slice 0-1 and 2-3 channels.
The routed top (run `top_route_14`) is in `runs/pictures/rcc_top_routed.png`.

## Status

The design is **not signed off**. The RTL is frozen at commit `68c99b0`
(`runs/rtl_freeze.rst`; one change since, `4a8752f`, with its reason).
`make signoff` has built both levels from an empty build folder to routed
databases, GDS and hand-off views in 6 h 25 min on 14 threads (run
`release_1`, `runs/release_1.rst`: the slice `slice_route_5`, the top
`top_route_14`). In the same run the slice's whole sign-off is `SIGNOFF
OPEN` (rtl, ir and slack, each in `signoff/pending`). The top's detailed
route stops after its 11 bounded passes with 281 router markers, all in
the south strip. The top's whole sign-off in the same run passed 19 checks; routing, drc,
lvs, slack, clocks, electrical and levels are open, each a row of
`signoff/pending` with `top_route_14`'s figure. The run was then ended in
its scan shift simulations, so flat timing, the own checks and the scan
shift simulations did not run on these builds: figures below that name
`top_route_12` or `slice_route_2` come from the last build that had them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| SACK records accepted per cycle, sustained | 1.0 | 1.000 | `+test=workload`, sign-off bench of `slice_route_2` |
| Transmit notices accepted per cycle, sustained | 1.0 | 1.000 | same |
| SACK hit to retransmit request | 14 cycles at most | 11 cycles | `+test=latency`, same |
| Hole credit loop | 4 cycles | 5 cycles, not met | `make known-misses` (`+test=hole_credit_loop`) |
| Slice setup slack, SS, func, routed | 0 or more | -18.5 ps, 4 endpoints, -26.1 ps in all | `slice_route_5` sign-off (`make signoff`, `runs/release_1.rst`) |
| Slice hold slack, routed | 0 or more | +2.1 ps at FF | `slice_route_5` sign-off |
| Top setup slack, SS, func, routed | 0 or more | -180.0 ps, 350 endpoints, -13.71 ns in all (notice ingress) | `top_route_14` sign-off (`make signoff`) |
| Top hold slack, routed | 0 or more | -24.4 ps at SS and -17.1 ps at FF, func (notice and SACK inputs into the ingress registers); AXI4 output hold in shift mode -12.8 ps at FF | `top_route_14` sign-off |
| Flat timing, SS setup / FF hold, func | 0 or more | -342.9 ps (notice ingress into slice 0's notice port) / -25.5 ps | `make flat-timing` on `top_route_12` |
| S4 setup slack kept for the hole threshold change | 150 ps | about +38 ps, not met | placement of commit `1711a86` (scratch build) |
| Slice routing | no marker | 0 router markers, DRC and LVS passed | `slice_route_5` sign-off |
| Top global route | no overflow | 0 overflow (11 extra passes); after repair and with the detoured nets drawn direct, -146.6 ps setup and -16.2 ps hold on global-route parasitics | `top_route_14` |
| Top routing | no marker | 281 router markers after 11 bounded passes, 230 of them at the mouth of the slice 1-2 channel (486 in `top_route_12`, with 52 LVS shorts and 47 DRC markers) | `top_route_14` (`make signoff`) |
| Slice size | 44,000 cells at most | 49,477 cells at synthesis, size check passed | `slice_route_5` sign-off |
| Top size, own logic | 28,000 cells at most | 44,306 cells at synthesis, size check passed | `top_route_12` sign-off |
| Slice utilization | 46% (44 to 48) | 49.4%, not met | `make own-checks` on `slice_route_2` |
| Outline | about 6 to 1 | 874 x 146 um (5.99 to 1) | `flow/rcc_top/config.mk` |
| Top channels | 12 um at most | 11.968 um | `flow/rcc_top/config.mk` |
| SLVT share | 32% at most at each level | slice 16.0%, top 7.0%, 14.2% over all | `make own-checks` on `slice_route_2` and `top_route_12` |
| Static IR drop | 1% in the slice, 2% at the top | slice 1.25%, not met (2.62% with denser straps, `slice_route_3`, not kept); top 1.34% on VDD and 1.86% on VSS, met (5.2% in `top_route_12`, before the new top grid) | `slice_route_5` and `top_route_14` sign-off |
| Slice clock | skew 33.4 ps at most (own bound) | skew 75.2 ps at SS and 46.9 ps at FF, insertion 317.9 ps at SS | `make own-checks` on `slice_route_2` |
| Top clock | skew 33.4 ps at most (own bound) | core_clk 142.3 ps at SS, 145.7 ps across the hierarchy; insertion 656.5 ps (`top_route_12`); port register skew within sign-off's bound, clock slew up to 118.6 ps against 60 ps on 120 pins (`top_route_14`) | `make own-checks` on `top_route_12`, sign-off on `top_route_14` |
| Scan chains | 20, each flushed | all 20 traced and flushed on the top's final netlist (43,076 flops), the slice's 4 on its own | `make scan-sim` on `slice_route_2` and `top_route_12` |
| Coverage of lines and branches | 90% | slice 100% / 99.72%, top 99.39% / 99.31% | `mutants_3`, `runs/mutants_3.rst` |
| Mutants caught, all / control | 85% / 70% | slice 90% / 95%, top 96.7% / 90% | `mutants_3`, `runs/mutants_3.rst` |
| No control output unknown after reset | none | none in 1,016 cycles | `make xprop`, `runs/xprop_1.rst` |
| Protocol models | no error | no error (1,476,718 and 4,668,404 states) | `make model` |

Both levels are two to three times the planned cell counts. Nothing was
padded and no function was cut. `runs/window_sizing.rst` gives the counts
at WINDOW 90 and 64 that set WINDOW to 64.

Open items, each also in `signoff/pending` where the sign-off command
judges it:

- The top's router leaves 281 markers after its 11 bounded passes
  (`top_route_14`), 230 of them at the mouth of the slice 1-2 channel in
  the south strip and 51 at slice 1's south-west corner, which held most
  of `top_route_12`'s 486. The floorplan mends (a tie cell for each load,
  the retransmit SRAMs against the east slice, the new grid) took the
  global route from 34 extra passes to 11.
- Top timing: setup -180.0 ps at SS, now worst in the notice ingress
  (`top_route_14`; `top_route_12` read -191.5 ps from the AXI4 read ids,
  which commit `4a8752f` shortened), hold -24.4 ps at SS and -17.1 ps at
  FF at the ingress inputs, and the flat path of -342.9 ps into slice 0's
  `notice_req_data[63]`. That path takes a 1.83 ns edge, which the slice's
  timing views did not see: their arcs are constants taken at an ideal
  edge, and they set no transition limit. The views now limit every input
  to 320 ps, and flat timing counts pins over their limit and fails on any.
  At global route, `top_route_13`'s worst path is the core reset into the
  sweep's credit pipeline (-347.6 ps), on a net that the incremental route
  after repair made longer than the repair assumed.
- The top's static drop is met with the new grid: 1.34% on VDD and
  1.86% on VSS (`top_route_14`, against 5.2% and 3.17% in `top_route_12`);
  the own IR split over both levels did not run on it.
- Top clocks: 120 clock pins over the clock slew limit (118.6 ps against
  60 ps, `top_route_14`), and skew of 142.3 ps against the own bound
  (`top_route_12`).
- Slew: with a tie cell for each load the 4.34 ns tie net of
  `top_route_12` is gone; 143 pins at SS still exceed 0.32 ns, up to
  0.607 ns on wire buffers of long nets (`top_route_14`).
- `scan_in[19]`, the fabric_clk chain's input, is budgeted against
  fabric_clk, and `constrained` passes (`top_route_14`).
- A timing ECO stage on the routed database (`make stage-eco`, not in either
  level's flow) repaired the slice to +11.0 ps setup and +10.2 ps hold on
  the old wires. Its detailed route starts at 1,298 markers after the first
  pass (409 M1 and 600 M2 spacing, with or without fill in place) and
  converges slowly (1,091 at 80% of the second pass, when it was ended for
  memory); `runs/slice_route_2.rst`.
- Slice setup (-28.5 ps), hold on `scan_in[3]` and its missing port buffer,
  and the slice's static drop of 1.25% at the upright miss-queue SRAM
  (`runs/slice_route_2.rst`).
- The sign-off `rtl` check pairs the slice's widened `mshr_set` memory
  words by name and reports 9 registers different. `make rtl-check` stands
  in for it (a `tool:` row in `signoff/pending`; tried again with signoff
  1.6d, same result). It proves the miss queue
  register by register with the words mapped and compares the slice netlist
  with the RTL over random cycles.
- The hole credit loop takes 5 cycles, not 4. `make known-misses` runs the
  failing test.
- S4 keeps about 38 ps of setup slack, not the 150 ps asked for.
- The slice's utilization and clock skew miss their targets.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Where the command cannot serve the design, a row
of `signoff/pending` starts with `tool:` and an own check stands in; today
that is the `rtl` check of the slice, with `make rtl-check` in its place. It also needs OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and Debian's `rumur`
for the protocol models.

## Use

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: sign-off lock, design and bench of both levels and mutants of the top, beside the flow through the slice's global placement with the floorplan check and early sign-off of both levels | about 25 minutes on 15 cores (the flow on 8 threads, sign-off on 6) |
| `make slice-place`, `make slice-abstract`, `make top-place` | Synthesis and placement of each level, each stage saving a database under `build/` | about 8, 2 and 10 minutes on 8 threads |
| `make slice-timing`, `make top-timing` | Setup and hold at placement in both modes | under a minute each |
| `make top-cts` | The top's clock tree and its timing repair, after placement | about 15 minutes on 6 threads (`top_route_8`) |
| `make top-grt` | The top's global route, its repair and the direct guides of detoured nets | about 42 minutes on 8 threads (`top_route_11`) |
| `make top-route` | The top's detailed route (bounded at 11 passes) and final database | 3 h 19 min on 14 threads, 281 markers left, up to 24.6 GB (`top_route_14`); 2 h 27 min on 12 threads in `top_route_12` |
| `make top-gds` | The top's GDS with the cells' and the slice's layouts | under a minute |
| `signoff run signoff/rcc_top.toml -j 13 --record` | The whole sign-off of the routed top | about 32 minutes on 13 cores, most of it drc (`top_route_12`) |
| `make flat-timing`, `make flat-timing-broken` | Flat timing of the top with the four slice netlists and both levels' sign-off parasitics, both modes at SS and FF; and the same with a tighter clock, which must fail | about 13 minutes on 2 threads (`top_route_12`) |
| `make stage-eco LEVEL=...` | The timing ECO round on the routed database (`flow/scripts/route_eco.tcl`), in neither level's flow yet | not finished (`runs/slice_route_2.rst`) |
| `make model` | Both Murphi models, outside CI | about 4 minutes on 2 threads |
| `make xprop` | The four-state reset simulation in Icarus; `make xprop-broken` is its failing case without reset | about 20 minutes, most of it Icarus elaboration |
| `make slice-route`, `make slice-gds`, `make stage-handoff LEVEL=rcc_slice` | The slice's tree, routing, fill, final database, GDS and hand-off views (GDS, LEF, Liberty at each corner written in a session of its own, netlist, SPEF, SDC of each mode, pin file) under `build/rcc_slice/handoff` | about 2 hours 10 minutes on 8 threads after placement, 76 minutes of it in detailed routing (`slice_route_2`) |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each, the scan shift simulations, flat timing and the own checks | about 7 h 25 min on 14 threads: the slice 2 h 4 min, the top 4 h 21 min (3 h 19 min of it in detailed routing, up to 24.6 GB), the top's sign-off 28 min and the own steps about 30 min; `release_1` ran through the top's sign-off and was ended in the own steps (`runs/release_1.rst`) |
| `signoff run signoff/rcc_slice.toml -j 8 --record` | The whole sign-off of the routed slice | about 20 minutes on 8 cores, 36 minutes on 3 (`slice_route_2`) |
| `make own-checks`, `make own-checks-broken` | The targets that the sign-off command does not measure, and the same checks on faulty inputs | about 5 minutes on 2 threads |
| `make scan-sim LEVEL=rcc_slice`, `make scan-sim-broken LEVEL=rcc_slice` (or `LEVEL=rcc_top`) | Traces and flushes every chain of a final netlist, and the same on a copy with one link moved | about 4 minutes each for the slice, 5 and 9 for the top on 1 thread |
| `make rtl-check` | The slice netlist against the RTL where the sign-off `rtl` check pairs widened memory words by name | about 10 minutes on 2 threads |
| `make known-misses` | The listed miss `+test=hole_credit_loop`, which passes only while it fails as listed | about 11 minutes to build the bench, under a second to run |
| `make pictures`, `make gds-pictures` | The layout pictures under `runs/pictures` | under a minute |

`make xprop` is kept out of `make ci` because Icarus takes about 17 minutes to
elaborate the full design.

`build/` holds every result and is never committed. `runs/` keeps the table of
runs (`runs/runs.csv`) and a short record of each run that decided something.
