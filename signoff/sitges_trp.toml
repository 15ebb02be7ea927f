# Sign-off configuration of sitges_trp: paths and lists that follow the implementation

# The supplies are fed where the chip's TopMetal2 straps cross ours, at the
# pitch of the integration notes (100 um); -D feed_pitch=200 takes twice it.
include = ["signoff/sitges_trp.limits.toml", "signoff/sitges_trp.common.toml",
           "signoff/feed_points_$feed_pitch.toml"]
design = "design.json"

[files]
synth = "build/synth/sitges_trp.v"
def = "build/layout/final/sitges_trp.def"
gds = "build/layout/final/sitges_trp.gds"

# A second bench of the same top, for cases that the locked bench does not
# reach: a calendar line whose bank is clocked for another lap before the
# drain reads it, the word offered in the cycle after a short forward
# resync, and the metal revision in PARAM, which must be the one the build
# was made for
[[extra_bench]]
top = "sitges_trp_extra_tb"
files = ["tests/sitges_trp_extra_tb.sv"]
plusargs = ["+test=lap", "+test=jump", "+test=revision"]
defines = ["TRP_EXPECT_METAL_REV=0"]

[vars]
feed_pitch = "100"
