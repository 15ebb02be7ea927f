# Reset spread check of a gate-level netlist in poppy, with the cell models of sim.mk (include from the project root)

RESET_SPREAD_OUT ?= build/reset_spread
RESET_SPREAD_RTL ?= rtl
RESET_SPREAD_NETLIST ?= $(RESET_SPREAD_OUT)/synth/sitges_trp.v
RESET_SPREAD_SEED ?= 1
RESET_SPREAD_TRIALS_AXI ?= 400
RESET_SPREAD_TRIALS_CORE ?= 400
RESET_SPREAD_THREADS ?= 3
RESET_SPREAD_TIMEOUT ?= 900

RESET_SPREAD_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_SPREAD_LIBS = $(RESET_SPREAD_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(RESET_SPREAD_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
RESET_SPREAD_RUN = $(RESET_SPREAD_OUT)/run

.PHONY: reset-spread reset-spread-synth reset-spread-test

# Netlist of RESET_SPREAD_RTL, synthesized as the flow does. The synthesis
# rule itself decides whether its sources changed.
reset-spread-synth:
	$(MAKE) --no-print-directory synth SYNTH_OUT=$(RESET_SPREAD_OUT)/synth SYNTH_RTL=$(RESET_SPREAD_RTL) \
	    SYNTH_THREADS=$(RESET_SPREAD_THREADS)

$(RESET_SPREAD_OUT)/synth/sitges_trp.v: reset-spread-synth

# Points and the netlist copy, the run without delays, then the verdict
reset-spread: $(RESET_SPREAD_NETLIST)
	@for file in $(RESET_SPREAD_NETLIST) $(SIM_MODELS) $(RESET_SPREAD_LIBS); do \
	    test -f $$file || { echo "ERROR reset spread: $$file is missing"; exit 1; }; \
	done
	rm -rf $(RESET_SPREAD_RUN)
	mkdir -p $(RESET_SPREAD_RUN)
	python3 scripts/reset_spread.py points $(RESET_SPREAD_NETLIST) $(addprefix --liberty ,$(RESET_SPREAD_LIBS)) \
	    --out $(RESET_SPREAD_RUN)
	cd $(RESET_SPREAD_RUN) && timeout $(RESET_SPREAD_TIMEOUT) poppy sim $(abspath tests/reset_spread_tb.sv) spread.v \
	    $(SIM_MODELS) -DFUNCTIONAL -nospecify -DRESET_SPREAD_POINTS=$$(cat points.count) --top reset_spread_tb \
	    --seed $(RESET_SPREAD_SEED) --threads $(RESET_SPREAD_THREADS) --build-threads $(RESET_SPREAD_THREADS) \
	    +points=points.hex +subsets=subsets.txt +seed=$(RESET_SPREAD_SEED) \
	    +trials_axi=$(RESET_SPREAD_TRIALS_AXI) +trials_core=$(RESET_SPREAD_TRIALS_CORE) > run.log 2>&1; \
	    echo $$? > status
	python3 scripts/reset_spread.py verdict --log $(RESET_SPREAD_RUN)/run.log --points $(RESET_SPREAD_RUN)/points.tsv \
	    --subsets $(RESET_SPREAD_RUN)/subsets.txt --status $$(cat $(RESET_SPREAD_RUN)/status)

# Fails on a netlist copy whose configuration registers lose bit 0 of a write
# made while the bridge's reset is asserted, on one without reset trees and
# on a missing netlist
reset-spread-test: $(RESET_SPREAD_NETLIST)
	RESET_SPREAD_MAKE="$(MAKE) --no-print-directory" scripts/test_reset_spread.sh $(RESET_SPREAD_NETLIST) $(RESET_SPREAD_OUT)/test
