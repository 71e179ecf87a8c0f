# gmu: top level of Damietta-GMU, the specification's limits

kind = "block"
kit  = "asap7"

# planned 14,000 cells of the top's own, corrected to 42,000 by the first
# synthesis at eight peers a lane; the ceiling is twice that
cells = 84000

[limits]
# 3% per rail, shared: 2.3% at the top, 0.7% inside a partition. The shares
# were 2.0% and 1.0% until the partition measured 0.68% with its memories
# counted above the specification's figure (see [power.macro_mw]); the sum
# stays at 3%.
ir_drop_pct = 2.3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The specification counts 3 mW per active fakeram_256x128. The power check
# adds macro_mw to the power of the kit's model, whose clock pin draws
# 1.345 pJ a rising and a falling edge, 2.82 mW for a bank clocked in every
# cycle at 1.05 GHz; 0.2 mW more brings an active bank to at least 3 mW.
# The partitions count at their own runs.
[power.macro_mw]
fakeram_256x128 = 0.2

# clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# west edge: the receive pipeline abuts, both directions
[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]

# east edge: the transmit pipeline sits across a channel, both directions
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.475]
load_ff   = 10.0

# north edge: 40% of the ring period outside
[[timing.port]]
name       = ["ring_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port and mode, scan shift included
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

# sustained workload: four input elements accepted every cycle
[[goal]]
figure = "bench_input_elements_per_cycle"
min    = 4.0

# outline at RTL freeze: partitions of 403.92 x 60.48 um at 52% in a column,
# 15.12 um ingress strip, 75.6 um east region, 7.56 um of edge margin, and
# the three channels at their limit of 12 um: 494.64 x 285.48 um
[[goal]]
figure = "die_area_um2"
max    = 141210.0
