# Derivative B: the sources synthesized in full and laid out in B's outline,
# by the base's layout rules on B's settings

B_WORK ?= build/b
B_SYNTH = $(B_WORK)/synth
B_LAYOUT_WORK ?= $(B_WORK)/layout
B_SETTINGS = LAYOUT_WORK=$(B_LAYOUT_WORK) LAYOUT_FINAL=$(B_LAYOUT_WORK)/final \
	SYNTH_NETLIST=$(B_SYNTH)/sitges_trp.v LAYOUT_CONFIG=$(abspath flow/config_b.mk) \
	VIEWS_PIN_ARGS=--sides=derivative-b
B_RESULTS = $(abspath $(B_LAYOUT_WORK))/results/ihp-sg13g2/sitges_trp/base
B_REPORTS = $(abspath $(B_LAYOUT_WORK))/reports/ihp-sg13g2/sitges_trp/base

.PHONY: b-synth b-place b-layout b-stage

# The sources synthesized with the frozen settings into B's own folder, so
# that B runs beside the base
b-synth:
	rm -rf $(B_SYNTH)
	mkdir -p $(B_WORK)
	TRP_GRADE=$(SYNTH_GRADE) gatesyn tools/synth.tcl $(B_SYNTH) $(SYNTH_RTL) $(SYNTH_THREADS) > $(B_WORK)/synth.log 2>&1 \
	    || { tail -20 $(B_WORK)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(B_WORK)/synth.log

b-place:
	@test -s $(B_SYNTH)/sitges_trp.v || { echo "derivative B: no netlist, run make b-synth first"; exit 1; }
	$(MAKE) --no-print-directory $(B_SETTINGS) layout-netlist layout-floorplan layout-place

b-layout:
	@test -s $(B_SYNTH)/sitges_trp.v || { echo "derivative B: no netlist, run make b-synth first"; exit 1; }
	$(MAKE) --no-print-directory $(B_SETTINGS) layout

# Any layout rule on B's settings, named by B_TARGET
b-stage:
	$(MAKE) --no-print-directory $(B_SETTINGS) $(B_TARGET)
