# Realgar-RCC top level: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 14,000 cells of the top's own logic
cells = 28000

# Static drop at the top; each slice takes the other 1% of the 3%
[limits]
ir_drop_pct = 2.0

# Top signals on M1 to M7, M8 and M9 for power alone
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power figures
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x256 = 3.5

# Functional clocks: 900 and 450 MHz, setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.0667]

# Scan shift clock: 100 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, from the mean clock arrival at the port registers
[[timing.port]]
name = "sack_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "notice_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "rtx_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# AXI4 on fabric_clk; context memory sits far off
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.22]
output_ns = [0.0, 1.22]

# Sustained throughput: one SACK and one transmit notice per cycle
[[goal]]
figure = "bench_sack_per_cycle"
min = 1.0

[[goal]]
figure = "bench_notice_per_cycle"
min = 1.0

# A SACK hit reaches the retransmit port within 14 cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max = 14
