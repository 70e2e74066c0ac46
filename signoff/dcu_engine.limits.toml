# Engine partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 22,000 cells at W = 8; the bar is twice that
cells = 44000

[limits]
# 3% in all, shared as 0.5% inside the engine and 2.5% in the top grid.
# The specification takes 2 mW a 64x64 and 3 mW a 128x64 register file.
# Sign-off can only add a figure to a file's Liberty power, which is already
# higher, so nothing is added here.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# At most the outline at RTL freeze, 88.992 x 127.980 um
[[goal]]
figure = "die_area_um2"
max = 11390
