Four-state reset simulation
===========================

``make xprop`` builds ``tests/xprop/rcc_xprop_tb.sv`` with the whole RTL in
Icarus Verilog 13, where every flip-flop and SRAM word starts unknown. Both
resets are held low for 16 core cycles, then the bench checks sack_ready,
notice_credit, rtx_valid and the AXI4 valid and ready outputs in every cycle
through the tag clear, 16 SACKs and the misses they cause. The run on the RTL
of the commit "Declare the S1 outcome before use" passed:

.. code-block:: text

   XPROP: reset applied for 16 core cycles
   XPROP: checking control outputs every cycle
   XPROP: 1016 cycles checked, 0 with an unknown control output
   XPROP PASS

``make xprop-broken`` runs the same simulation without the reset, and the
check fails as it must:

.. code-block:: text

   XPROP: unknown control output xxx00x0x at 22000 (after reset)
   XPROP: 50 cycles checked, 50 with an unknown control output
   XPROP FAIL

The first build of this simulation failed on the slice with 48 elaboration
errors (a signal used before its declaration, a cast of a genvar expression,
adder outputs bound to an unpacked array element), which that commit fixed.
Icarus takes about 17 minutes to elaborate the design, so the check runs
outside CI.
