kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the estimate of 24,000

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% static drop

[power]
macro_mw.fakeregfile_128x64 = 3.0   # 128x64 1R1W at full activity
macro_mw.fakeram7_128x64 = 3.0      # 128x64 1RW at full activity

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# OUTLINE
# Frozen at RTL freeze: the routed cell area at 56% utilization, about 2:1
# (83.808 x 166.32 um).
[[goal]]
figure = "die_area_um2"
max = 13939
