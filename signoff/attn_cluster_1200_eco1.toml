include = ["signoff/attn_cluster_1200_eco1.limits.toml", "signoff/attn_cluster_common.toml"]
design = "designs/attn_cluster_1200_eco1.json"
# The top reads eight routed tiles in its GDS, so layout checks get more time.
patience = 4

# The tile of the 1.2 GHz grade, unchanged
[[macro]]
name = "attn_tile"
lef = "build/attn_tile_1200/views/attn_tile.lef"
gds = "build/attn_tile_1200/final/attn_tile.gds"
lib = { slow = "build/attn_tile_1200/views/attn_tile_ss.lib", typical = "build/attn_tile_1200/views/attn_tile_tt.lib", fast = "build/attn_tile_1200/views/attn_tile_ff.lib" }

# files.synth is the revision's RTL synthesized, the reference of the equivalence check. The layout
# is the released grade's with spare cells wired in metal.
[files]
synth = "build/attn_cluster_1200_eco1/synth/attn_cluster.v"
def = "build/attn_cluster_1200_eco1/final/attn_cluster.def"
gds = "build/attn_cluster_1200_eco1/final/attn_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_cluster_func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/attn_cluster_shift.sdc"]
vars = { CORE_PERIOD = "833" }

# A metal-only change: every cell, its place, the fill and the taps as released, and the wiring on V4
# and above (the M5 grid, the supply pins on M6 and M7, the clock trunks) unchanged.
[frozen]
start = "build/attn_cluster_1200/final/attn_cluster.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]

# ERROR.NAN's held bit (u_crossing.held_nan in the RTL) is a spare flop in the layout
[[crossing]]
scheme = "qualified"
from = ["spare_16_flop"]
reason = "ERROR.NAN's bit of the held status, loaded with the status word and copied under the same capture, after the acknowledge has passed its synchronizer"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[2]",
  "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
  "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
  "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
  "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
  "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable fields are bit 0 of CTRL and bits 0 and 1 of ERROR, both in byte 0, so the other write data and strobe bits have nothing to write; PPROT is ignored by the specification"

