# Realgar-RCC

Realgar-RCC is the selective-repeat retransmission context cache of a multipath
RDMA SmartNIC. It tracks the send windows of up to 65,536 queue pairs, caches
4,096 of them in four identical slices (`rcc_slice`, placed as `u_slice0` to
`u_slice3`), finds the packets that are missing while later ones have arrived,
and asks the TX scheduler to resend them. Idle windows are written back to
context memory over AXI4. The block is built in ASAP7 for 900 MHz at the SS
corner. The specification is in `doc/`.

![The top level after detailed placement](runs/pictures/rcc_top_placed.png)

The top after detailed placement (`top_placement_3.rst` database): the four
slices, the victim buffer SRAM at the west end and the two retransmit queue
SRAMs in the south strip. The slice alone is in
`runs/pictures/rcc_slice_placed.png`.

## Status

The design is **not signed off**. It has complete RTL at full size for both
levels, a passing self-checking testbench, two protocol models, and both levels
placed at 900 MHz. Clock trees, routing, GDS and a whole `signoff run` are not
done yet. The figures below come from commit `c150d20` and later, as each row
says.

| Target | Specification | Measured | Source |
|---|---|---|---|
| SACK records accepted per cycle, sustained | 1.0 | 1.000 | `+test=workload`, `signoff run --only bench` |
| Transmit notices accepted per cycle, sustained | 1.0 | 1.000 | `+test=workload` |
| SACK hit to retransmit request | 14 cycles at most | 11 cycles | `+test=latency` |
| Slice setup slack at placement, SS, func | within 5% of the period (-56 ps) | -2.5 ps | `runs/slice_placement_4.rst` |
| Top setup slack at placement, SS, func | within 5% of the period (-56 ps) | -13.1 ps | `runs/top_placement_4.rst` |
| S4 setup slack kept for the hole threshold change | 150 ps | about +38 ps, not met | placement of commit `1711a86` (scratch build) |
| Slice size | about 22,000 cells | 48,320 cells at synthesis | `runs/runs.csv`, `synthesis_4` |
| Top size, own logic | about 14,000 cells | 44,313 cells at synthesis | `runs/top_placement_4.rst` |
| Slice utilization | 46% | 44.9% | `runs/slice_placement_4.rst` |
| Outline | about 6 to 1 | 874 x 146 um (5.99 to 1) | `flow/rcc_top/config.mk` |
| Mutants caught, all modules / control | 85% / 70% | 76.7% / 65% | `runs/mutants_1.rst` |
| No control output unknown after reset | none | none in 1,016 cycles | `make xprop` |
| Protocol models | no error | no error (1,476,718 and 4,668,404 states) | `make model` |

Both levels are about two to three times the planned cell counts. Nothing was
padded and no function was cut. `runs/window_sizing.rst` gives the counts at
WINDOW 90 and 64 that set WINDOW to 64.

Open items, each also listed in `signoff/pending` where the sign-off command
judges it:

- Mutant scores of the top are below the bars; the survivors need better
  tests (`runs/mutants_1.rst`).
- S4 keeps about 38 ps of setup slack, not the 150 ps asked for.
- Clock trees, scan stitching, routing, GDS, the hand-off views and a whole
  `signoff run` of both levels have not been run. The top's global route (the
  strip capacity finding R7 of the design review) is open.
- Coverage has not been measured.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and Debian's `rumur`
for the protocol models.

## Use

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: sign-off lock, design and bench of both levels and mutants of the top, beside the flow through the slice's global placement with the floorplan check and early sign-off of both levels | about 25 minutes on 15 cores (the flow on 8 threads, sign-off on 6) |
| `make slice-place`, `make slice-abstract`, `make top-place` | Synthesis and placement of each level, each stage saving a database under `build/` | about 8, 2 and 10 minutes on 8 threads |
| `make slice-timing`, `make top-timing` | Setup and hold at placement in both modes | under a minute each |
| `make model` | Both Murphi models, outside CI | about 4 minutes on 2 threads |
| `make xprop` | The four-state reset simulation in Icarus; `make xprop-broken` is its failing case without reset | about 20 minutes, most of it Icarus elaboration |
| `make pictures` | The layout pictures under `runs/pictures` | under a minute |

`make xprop` is kept out of `make ci` because Icarus takes about 17 minutes to
elaborate the full design.

`build/` holds every result and is never committed. `runs/` keeps the table of
runs (`runs/runs.csv`) and a short record of each run that decided something.
