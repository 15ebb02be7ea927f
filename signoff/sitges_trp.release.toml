# Sign-off inputs of the base layout, the same for both speed grades
design = "design.json"

[files]
synth = "build/synth/sitges_trp.v"
def = "build/layout/final/sitges_trp.def"
gds = "build/layout/final/sitges_trp.gds"

# A second bench of the same top, for cases that the locked bench does not
# reach: a calendar line whose bank is clocked for another lap before the
# drain reads it, the word offered in the cycle after a short forward
# resync, bookings kept across drain jumps, the sustained rate in dense
# traffic, and the function revision in PARAM, which must be the one the
# build was made for
[[extra_bench]]
top = "sitges_trp_extra_tb"
files = ["tests/sitges_trp_extra_tb.sv"]
plusargs = ["+test=lap", "+test=jump", "+test=backward", "+test=forward", "+test=alias", "+test=rate",
            "+test=revision"]
defines = ["TRP_EXPECT_METAL_REV=3"]
