# Sign-off configuration of sitges_trp: paths and lists that follow the implementation
include = "signoff/sitges_trp.limits.toml"
design = "design.json"

# axi_clk is divided from clk's root outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/sitges_trp.v"
def = "build/layout/final/sitges_trp.def"
gds = "build/layout/final/sitges_trp.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sitges_trp.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/sitges_trp.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains stitched after global placement"
