Slice from a clean build, the first part of make signoff (slice_route_4)
======================================================================

``slice_route_4`` is the slice built from an empty build folder on a clean
clone of commit ``d734901`` with the committed flow (stitcher that buffers
every scan port, the new clock tree script), on 8 threads, by the first two
steps of ``make signoff``::

  make slice-gds slice-abstract NUM_CORES=8     6,990 s
  make stage-handoff LEVEL=rcc_slice              53 s

The timing views came from commit ``e29e48d``'s ``abstract.tcl``, which
gives every input a 320 ps transition limit (pulled into the clone before
that stage ran; no earlier stage reads it). ``make signoff NUM_CORES=12``
then started on the same build at commit ``2b16dc6``: its slice steps found
every stage current (``signoff: slice_flow (0 s)``), since the stages now
compare the content of the files they read, and it judged the slice beside
the top's flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 2.2
     - 45,376 instances after the floorplan's buffer removal
   * - Floorplan to scan
     - 1.0
     - 47,656 instances with taps
   * - Placement
     - 4.2
     - 52,686 instances
   * - Clock tree and repair
     - 13.4
     - setup -1.5 ps, hold +14.5 ps; 1,043 hold buffers
   * - Global route and repair
     - 23.1
     - setup -32.9 ps (TNS -222.5 ps), hold +10.7 ps
   * - Detailed route
     - 70.1
     - 20,158, 2,814, 2,132, 42, 11, 11, 0 markers (1 h 07 min in the router, 21.4 GB peak)
   * - Final database, GDS, views
     - 2.5
     - mean core_clk register arrival 332.1 ps

Sign-off
--------

``signoff run signoff/rcc_slice.toml -j 12 --record``, run by ``make
signoff`` beside the top's flow::

  SIGNOFF FAIL rcc_slice (not signed off): 23 passed; failed: electrical;
  open: rtl, ir, slack

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_route_2``
     - ``slice_route_4``
   * - Setup at SS, func
     - -28.5 ps, 6 endpoints, -61.2 ps in all
     - -18.5 ps, 4 endpoints, -26.1 ps in all
   * - Hold
     - -1.2 ps (``scan_in[3]``)
     - +2.1 ps at FF
   * - Static drop
     - 1.25% VSS, 1.22% VDD
     - the same
   * - Power
     - 43.9 mW
     - 43.9 mW
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Clock skew, latency, slew (sign-off's figures)
     - not recorded
     - 58.6 ps, 332.1 ps, 34.2 ps

``electrical`` failed only on its pending row: ``nothing fails under the
pending row rcc_slice:electrical:port_buffers: remove the row``. The
stitcher now buffers ``scan_in[3]``, so the row was removed. The two worst
setup paths are the notice queue's read pointer into the state row stage
and the merge bitmap into the advance bitmap. ``rtl`` reports the same 9
registers and 6 SRAM inputs as before (the ``tool:`` row).

Not yet run on this build: the own checks, the scan shift simulation and
flat timing, which ``make signoff`` runs after the top.
