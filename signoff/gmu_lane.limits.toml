# gmu_lane: one lane partition of Damietta-GMU, the specification's limits

kind = "block"
kit  = "asap7"

# planned 27,000 cells; the ceiling is twice that
cells = 54000

[limits]
# 3% per rail, shared: 0.7% inside a partition, 2.3% at the top (shares of
# 1.0% and 2.0% until the partition measured 0.68%); the sum stays at 3%
ir_drop_pct = 0.7

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# The specification counts 1.2 mW per active fakeram7_128x64. The power
# check adds macro_mw to the power of the kit's model, whose clock pin draws
# 1.345 pJ a rising and a falling edge, 2.82 mW for a macro clocked in every
# cycle at 1.05 GHz, above that count already, so nothing is added.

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
