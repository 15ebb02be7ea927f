# Sign-off inputs of the revision 2 dry run on revision 1's layout (make
# eco-dry-run), the same for both speed grades
design = "build/metal_rev2/design.json"

[files]
synth = "build/metal_rev2/synth/sitges_trp.v"
def = "build/metal_rev2/final/sitges_trp.def"
gds = "build/metal_rev2/final/sitges_trp.gds"

# A metal fix may change the signal layers, Metal1 to Metal5 and their vias.
# Every cell stays where the release put it, fill and decap included, and
# the supply straps' layers listed here stay as released.
[frozen]
start = "build/metal_fix/final/sitges_trp.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix keeps the base layers, the block's pins, its outline and the supply straps"

[[extra_bench]]
top = "sitges_trp_extra_tb"
files = ["tests/sitges_trp_extra_tb.sv"]
plusargs = ["+test=lap", "+test=jump", "+test=revision"]
defines = ["TRP_EXPECT_METAL_REV=2"]
