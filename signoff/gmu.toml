# ============================================================================
# gmu.toml : signoff configuration of the top level
# ============================================================================

include = "signoff/gmu.limits.toml"
design  = "design.json"

[files]
synth = "build/gmu/synth.v"
odb   = "build/gmu/results/asap7/gmu/base/6_final.odb"
gds   = "build/gmu/results/asap7/gmu/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gmu/func.sdc"]
vars = { scan_en_held = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/gmu/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macro/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macro/fakeram7_128x64.sv"]

[[macro]]
name = "gmu_lane"
lef  = "build/gmu_lane/abstract/gmu_lane.lef"
gds  = "build/gmu_lane/results/asap7/gmu_lane/base/6_final.gds"

[macro.lib]
slow    = "build/gmu_lane/abstract/gmu_lane_slow.lib"
typical = "build/gmu_lane/abstract/gmu_lane_typical.lib"
fast    = "build/gmu_lane/abstract/gmu_lane_fast.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump sites on a 50 um grid for each rail: VSS at x = 10 + 50i and VDD at
# x = 35 + 50i, with bump rows at y = 30 + 50j. Each lies on the centre of
# an M9 strap of the grid script and between the straps of an M8 pair. The
# VDD column at x = 485, on the east edge of the die, gets no bump.
[power]
sources.VDD = [
  ["M9",  35.0,  30.0], ["M9",  85.0,  30.0], ["M9", 135.0,  30.0], ["M9", 185.0,  30.0], ["M9", 235.0,  30.0], ["M9", 285.0,  30.0], ["M9", 335.0,  30.0], ["M9", 385.0,  30.0], ["M9", 435.0,  30.0],
  ["M9",  35.0,  80.0], ["M9",  85.0,  80.0], ["M9", 135.0,  80.0], ["M9", 185.0,  80.0], ["M9", 235.0,  80.0], ["M9", 285.0,  80.0], ["M9", 335.0,  80.0], ["M9", 385.0,  80.0], ["M9", 435.0,  80.0],
  ["M9",  35.0, 130.0], ["M9",  85.0, 130.0], ["M9", 135.0, 130.0], ["M9", 185.0, 130.0], ["M9", 235.0, 130.0], ["M9", 285.0, 130.0], ["M9", 335.0, 130.0], ["M9", 385.0, 130.0], ["M9", 435.0, 130.0],
  ["M9",  35.0, 180.0], ["M9",  85.0, 180.0], ["M9", 135.0, 180.0], ["M9", 185.0, 180.0], ["M9", 235.0, 180.0], ["M9", 285.0, 180.0], ["M9", 335.0, 180.0], ["M9", 385.0, 180.0], ["M9", 435.0, 180.0],
  ["M9",  35.0, 230.0], ["M9",  85.0, 230.0], ["M9", 135.0, 230.0], ["M9", 185.0, 230.0], ["M9", 235.0, 230.0], ["M9", 285.0, 230.0], ["M9", 335.0, 230.0], ["M9", 385.0, 230.0], ["M9", 435.0, 230.0]
]
sources.VSS = [
  ["M9",  10.0,  30.0], ["M9",  60.0,  30.0], ["M9", 110.0,  30.0], ["M9", 160.0,  30.0], ["M9", 210.0,  30.0], ["M9", 260.0,  30.0], ["M9", 310.0,  30.0], ["M9", 360.0,  30.0], ["M9", 410.0,  30.0], ["M9", 460.0,  30.0],
  ["M9",  10.0,  80.0], ["M9",  60.0,  80.0], ["M9", 110.0,  80.0], ["M9", 160.0,  80.0], ["M9", 210.0,  80.0], ["M9", 260.0,  80.0], ["M9", 310.0,  80.0], ["M9", 360.0,  80.0], ["M9", 410.0,  80.0], ["M9", 460.0,  80.0],
  ["M9",  10.0, 130.0], ["M9",  60.0, 130.0], ["M9", 110.0, 130.0], ["M9", 160.0, 130.0], ["M9", 210.0, 130.0], ["M9", 260.0, 130.0], ["M9", 310.0, 130.0], ["M9", 360.0, 130.0], ["M9", 410.0, 130.0], ["M9", 460.0, 130.0],
  ["M9",  10.0, 180.0], ["M9",  60.0, 180.0], ["M9", 110.0, 180.0], ["M9", 160.0, 180.0], ["M9", 210.0, 180.0], ["M9", 260.0, 180.0], ["M9", 310.0, 180.0], ["M9", 360.0, 180.0], ["M9", 410.0, 180.0], ["M9", 460.0, 180.0],
  ["M9",  10.0, 230.0], ["M9",  60.0, 230.0], ["M9", 110.0, 230.0], ["M9", 160.0, 230.0], ["M9", 210.0, 230.0], ["M9", 260.0, 230.0], ["M9", 310.0, 230.0], ["M9", 360.0, 230.0], ["M9", 410.0, 230.0], ["M9", 460.0, 230.0]
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "shift"]
reason = "each reset pin passes a two-flop synchronizer of its own clock; shift mode leaves scan_en free, so the pin reaches that first stage there too"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_run*", "u_ring.commit_req*", "u_ring.clear_req*"]
to     = ["u_config.u_ring_sync.meta_q*", "u_config.u_req_sync.meta_q*", "u_config.u_clear_sync.meta_q*"]
reason = "ring run flag, commit request and clear request, each a level held until its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.commit_k*", "u_ring.commit_chunk*", "u_ring.commit_mask*", "u_ring.commit_arm*",
          "u_ring.commit_kind*", "u_ring.commit_lane*", "u_ring.commit_peer*", "u_ring.clear_mask*"]
reason = "configuration word and clear mask, held while their request is high and taken once it is synchronized"

[[crossing]]
scheme = "synchroniser"
from   = ["east_rst_n_q*", "u_config.commit_ack*", "u_config.clear_ack*", "u_config.status*"]
to     = ["u_ring.u_core_sync.meta_q*", "u_ring.u_ack_sync.meta_q*", "u_ring.u_clear_ack_sync.meta_q*", "u_ring.u_status_sync.meta_q*"]
reason = "core run flag, both acknowledges and the sticky status bits, each a level that stays until the ring has seen it"

[[crossing]]
scheme = "qualified"
from   = ["u_config.commit_apply*", "u_config.commit_accepted*"]
reason = "apply chunk and accepted flag, held while the acknowledge is high and taken once it is synchronized"

# ----------------------------------------------------------------------------
# Reserved flit bits
# ----------------------------------------------------------------------------

# Bits 50 to 63 of each lane slot are reserved, ignored on input and driven
# low on output, and the peer tag (bits 252 to 255) is read and driven.
[[allow]]
what   = "constant_output"
names  = [
  "out_flit[50]", "out_flit[51]", "out_flit[52]", "out_flit[53]", "out_flit[54]", "out_flit[55]",
  "out_flit[56]", "out_flit[57]", "out_flit[58]", "out_flit[59]", "out_flit[60]", "out_flit[61]",
  "out_flit[62]", "out_flit[63]", "out_flit[114]", "out_flit[115]", "out_flit[116]", "out_flit[117]",
  "out_flit[118]", "out_flit[119]", "out_flit[120]", "out_flit[121]", "out_flit[122]", "out_flit[123]",
  "out_flit[124]", "out_flit[125]", "out_flit[126]", "out_flit[127]", "out_flit[178]", "out_flit[179]",
  "out_flit[180]", "out_flit[181]", "out_flit[182]", "out_flit[183]", "out_flit[184]", "out_flit[185]",
  "out_flit[186]", "out_flit[187]", "out_flit[188]", "out_flit[189]", "out_flit[190]", "out_flit[191]",
  "out_flit[242]", "out_flit[243]", "out_flit[244]", "out_flit[245]", "out_flit[246]", "out_flit[247]",
  "out_flit[248]", "out_flit[249]", "out_flit[250]", "out_flit[251]"
]
reason = "reserved bits of the output flit, driven low as the interface specifies"

# A slot carries only elements whose index bits 1 and 0 are its lane number,
# and the output stage drives the index low in an empty slot
[[allow]]
what   = "constant_output"
names  = ["out_flit[16]", "out_flit[17]", "out_flit[81]", "out_flit[144]"]
reason = "index bits 1 and 0 of slots 0 to 2 that are 0 in the lane's number and low in an empty slot"

[[allow]]
what   = "unread_input"
names  = [
  "in_flit[50]", "in_flit[51]", "in_flit[52]", "in_flit[53]", "in_flit[54]", "in_flit[55]",
  "in_flit[56]", "in_flit[57]", "in_flit[58]", "in_flit[59]", "in_flit[60]", "in_flit[61]",
  "in_flit[62]", "in_flit[63]", "in_flit[114]", "in_flit[115]", "in_flit[116]", "in_flit[117]",
  "in_flit[118]", "in_flit[119]", "in_flit[120]", "in_flit[121]", "in_flit[122]", "in_flit[123]",
  "in_flit[124]", "in_flit[125]", "in_flit[126]", "in_flit[127]", "in_flit[178]", "in_flit[179]",
  "in_flit[180]", "in_flit[181]", "in_flit[182]", "in_flit[183]", "in_flit[184]", "in_flit[185]",
  "in_flit[186]", "in_flit[187]", "in_flit[188]", "in_flit[189]", "in_flit[190]", "in_flit[191]",
  "in_flit[242]", "in_flit[243]", "in_flit[244]", "in_flit[245]", "in_flit[246]", "in_flit[247]",
  "in_flit[248]", "in_flit[249]", "in_flit[250]", "in_flit[251]"
]
reason = "reserved bits of the input flit, ignored as the interface specifies"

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
