# Sign-off inputs of derivative B: the sources synthesized in full and laid
# out in B's outline (make b-signoff), the same for both speed grades
design = "design.json"

[files]
synth = "build/b/synth/sitges_trp.v"
def = "build/b/layout/final/sitges_trp.def"
gds = "build/b/layout/final/sitges_trp.gds"

[[extra_bench]]
top = "sitges_trp_extra_tb"
files = ["tests/sitges_trp_extra_tb.sv"]
plusargs = ["+test=lap", "+test=jump", "+test=backward", "+test=forward", "+test=alias", "+test=rate",
            "+test=revision"]
defines = ["TRP_EXPECT_METAL_REV=3"]
