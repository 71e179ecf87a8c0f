# ============================================================================
# gmu_lane.toml : signoff configuration of the lane partition
# ============================================================================

include = "signoff/gmu_lane.limits.toml"
design  = "designs/gmu_lane.json"

[files]
synth = "build/gmu_lane/synth.v"
odb   = "build/gmu_lane/results/asap7/gmu_lane/base/6_final.odb"
gds   = "build/gmu_lane/results/asap7/gmu_lane/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gmu_lane/func.sdc"]
vars = { scan_en_held = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/gmu_lane/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The partition's share of each boundary cycle, as its SDCs derive it. The
# scan ports come from the die's south edge and leave more of it outside.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macro/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Only the arm with carry_wrap set is out of reach, but the text match takes
# both arms of each line.
[[coverage.exclude]]
module = "gmu_lane_fp32_add"
text   = ["norm_exp  = carry_wrap ? exp_up2 : exp_up;",
          "norm_over = carry_wrap ? (exp_up2 >= 10'sd255) : (exp_up >= 10'sd255);"]
reason = "carry_wrap is always 0 because two significands of at most 2^24 - 1 sum to at most 2^25 - 2, so a carry-form sum never rounds up out of its mantissa"
