# Sign-off of the revision 2 dry run of sitges_trp, 142.9 MHz speed grade

# The supplies are fed where the chip's TopMetal2 straps cross ours, at the
# pitch of the integration notes (100 um); -D feed_pitch=200 takes twice it.
include = ["signoff/sitges_trp.limits.toml", "signoff/sitges_trp.common.toml",
           "signoff/sitges_trp_metal_rev2.common.toml", "signoff/feed_points_$feed_pitch.toml"]
name = "sitges_trp_metal_rev2"

[[mode]]
name = "func"
sdc = ["constraints/sitges_trp.sdc"]
vars = { TRP_GRADE = "143" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/sitges_trp.sdc"]
vars = { TRP_GRADE = "143" }

[vars]
feed_pitch = "100"
