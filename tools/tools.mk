# Tool rules for the top Makefile: synthesis, equivalence, layout, four-state simulation

include tools/synth.mk
include tools/layout.mk
include tools/eco.mk
include tools/derivative_b.mk
include tools/views.mk
include tools/gls.mk
-include tools/sim.mk
include tools/clock.mk
-include tools/power.mk
include tools/reset.mk
include tools/reset_spread.mk
