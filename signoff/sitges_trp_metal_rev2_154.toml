# Sign-off of the revision 2 dry run of sitges_trp, 153.8 MHz speed grade

# The supplies are fed where the chip's TopMetal2 straps cross ours, at the
# pitch of the integration notes (100 um); -D feed_pitch=200 takes twice it.
include = ["signoff/sitges_trp_154.limits.toml", "signoff/sitges_trp.common.toml",
           "signoff/sitges_trp_metal_rev2.common.toml", "signoff/feed_points_$feed_pitch.toml"]
name = "sitges_trp_metal_rev2_154"

[[mode]]
name = "func"
sdc = ["constraints/sitges_trp.sdc"]
vars = { TRP_GRADE = "154" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/sitges_trp.sdc"]
vars = { TRP_GRADE = "154" }

# The workload's activity at this grade's period (axi_clk follows at twice it)
[power]
workload = "test=workload +period_ns=6.5"

[vars]
feed_pitch = "100"
