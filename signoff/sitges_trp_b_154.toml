# Sign-off of derivative B, 153.8 MHz speed grade (core clock 6.5 ns)

# The supplies are fed where the chip's TopMetal2 straps cross ours, at the
# pitch of the integration notes (100 um); -D feed_pitch=200 takes twice it.
include = ["signoff/sitges_trp_154.limits.toml", "signoff/sitges_trp.common.toml",
           "signoff/sitges_trp_b.common.toml", "signoff/feed_points_b_$feed_pitch.toml"]
name = "sitges_trp_b_154"

[[mode]]
name = "func"
sdc = ["constraints/sitges_trp.sdc"]
vars = { TRP_GRADE = "154" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/sitges_trp.sdc"]
vars = { TRP_GRADE = "154" }

# Targets of derivative B at this grade
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0

# The cap of 46.0 mW on the 800-line workload, scaled by release 1.5's
# derivative B on the 13,200-line one (111.95 mW against 43.08); design review row R6-9
[[goal]]
figure = "power_mw"
max = 119.5

[[goal]]
figure = "lines_percent"
min = 90

[[goal]]
figure = "branches_percent"
min = 90

# The workload's activity at this grade's period (axi_clk follows at twice it)
[power]
workload = "test=workload +period_ns=6.5"

[vars]
feed_pitch = "100"
