WINDOW from the first synthesis
===============================

The first complete slice RTL was synthesised by the ORFS synthesis step of
``make slice-synth`` (WC corner, LVT, RVT and SLVT, DFFHQx4 excluded) once at
the largest window that the line word holds and once at the smallest that
the specification accepts. Every other setting was the same.

.. list-table::
   :header-rows: 1

   * - WINDOW
     - Cells (6 SRAMs included)
     - Flip-flops
     - Clock gates
     - Standard-cell area (um2)
     - Chip area (um2)
   * - 90
     - 47,534
     - 8,047
     - 338
     - 6,113
     - 12,533.9
   * - 64
     - 44,477
     - 7,839
     - 338
     - 5,761
     - 12,182.2

The line word holds base_psn, the bitmap, high_water and posted_end, so
WINDOW can be at most 90. WINDOW = 64 comes nearest to the planned 22,000
cells a slice and is set in ``rcc_pkg``. The window moves 3,057 cells, 6.9%
of the slice. The slice stays about twice the planned size at either window:
the age and dirty flops of 1,024 lines with their read mux, the miss queue's
chains and MSHRs, the two input queues and the five pipeline stages make up
most of it, and none of it can go without cutting function.
