# gmu_lane: one lane partition of Damietta-GMU, the specification's limits

kind = "block"
kit  = "asap7"

# planned 27,000 cells; the ceiling is twice that
cells = 54000

[limits]
# 3% per rail, shared: 1.0% inside a partition, 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 1.2

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze: 403.92 x 60.48 um, the rows at 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 24430.0
