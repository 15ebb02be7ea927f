# Sign-off of the revision 2 dry run on derivative B's layout (make
# eco-dry-run), 153.8 MHz speed grade

# The supplies are fed where the chip's TopMetal2 straps cross ours, at the
# pitch of the integration notes (100 um)
include = ["signoff/sitges_trp_154.limits.toml", "signoff/sitges_trp.common.toml",
           "signoff/feed_points_b_100.toml"]
name = "sitges_trp_b_rev2_154"
design = "build/b/metal_rev2/design.json"

[files]
synth = "build/b/metal_rev2/synth/sitges_trp.v"
def = "build/b/metal_rev2/final/sitges_trp.def"
gds = "build/b/metal_rev2/final/sitges_trp.gds"

# A metal fix may change the signal layers, Metal1 to Metal5 and their vias.
# Every cell stays where B's layout put it, fill and decap included, and the
# supply straps' layers listed here stay as they are.
[frozen]
start = "build/b/layout/final/sitges_trp.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix keeps the base layers, the block's pins, its outline and the supply straps"

[[mode]]
name = "func"
sdc = ["constraints/sitges_trp.sdc"]
vars = { TRP_GRADE = "154" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/sitges_trp.sdc"]
vars = { TRP_GRADE = "154" }

[[extra_bench]]
top = "sitges_trp_extra_tb"
files = ["tests/sitges_trp_extra_tb.sv"]
plusargs = ["+test=lap", "+test=jump", "+test=revision"]
defines = ["TRP_EXPECT_METAL_REV=2"]

# The workload's activity at this grade's period (axi_clk follows at twice it),
# from B's own copy of the cases
[power]
workload = "+test=workload +cases=build/b/src/tests/cases/ +period_ns=6.5"

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0
