# Celandine LSU: the specification's limits for level lsu (both revisions)
kind = "block"
kit = "ihp-sg13g2"

# about 30,000 cells planned; the bar is twice that
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# functional port budgets
[[timing.port]]
name = "m_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "fault_*"
modes = ["func"]
output_ns = [0.0, 4.1]
load_ff = 25

# scan ports in functional mode, and every port in scan shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained load-hit bandwidth, 8 bytes a cycle at 133.33 MHz
[[goal]]
figure = "bench_load_gbps"
min = 1.06

# outline at RTL freeze: 562,263 um2 of standard cells at 47% of the core
# less 951,177 um2 of SRAMs, 1.6:1, with the core-to-die ring; the narrower
# revision B lies under it
[[goal]]
figure = "die_area_um2"
max = 2220000
