kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop

[power]
macro_mw.fakeram_256x64 = 4.0       # 256x64 1RW at full activity
macro_mw.fakeram7_256x32 = 2.0      # 256x32 1RW at full activity

[routing]
top_layer = "M7"               # M8 and M9 carry only the chip grid
top_supply_layer = "M9"

# MAIN CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

# APB CLOCK
[[timing.clock]]
name = ["apb_clk", "apb_pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# DESCRIPTOR INGRESS
[[timing.port]]
name = ["desc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]         # desc_ready, budgeted as the abutting parser's inputs

# ENQUEUE PORTS
[[timing.port]]
name = ["enq*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.445]        # enqk_ready, budgeted as the abutting queue manager's outputs
output_ns = [0.0, 0.445]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SCAN
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# DRIVE AND LOAD
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# BENCH FIGURES
[[goal]]
figure = "bench_copies_per_cycle"
min = 4.0

[[goal]]
figure = "bench_descriptors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

# OUTLINE
# Frozen at RTL freeze: four frozen slices 2x2 around the list banks, with
# channels of at most 10 um (257.616 x 342.63 um).
[[goal]]
figure = "die_area_um2"
max = 88267
