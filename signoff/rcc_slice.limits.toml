# Realgar-RCC slice partition: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 22,000 cells
cells = 44000

# Static drop inside the slice; the top takes the other 2% of the 3%
[limits]
ir_drop_pct = 1.0

# Slices route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power figures
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# Functional clock: 900 MHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]

# Scan shift clock: 100 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
