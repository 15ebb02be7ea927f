# Idle power of the final layout: poppy for the activity, laypnr for the power (include from the project root, with layout.mk and sim.mk)

# Build to read, for example a released run's
POWER_BUILD ?= build
POWER_NETLIST ?= $(POWER_BUILD)/layout/final/sitges_trp.v
POWER_DESIGN ?= $(POWER_BUILD)/layout/final/sitges_trp.def
POWER_SPEF ?= $(POWER_BUILD)/signoff/sitges_trp/parasitics/typ_1p20V_25C.spef
POWER_LIBS ?= $(views_libs.typ_1p20V_25C)
POWER_OUT ?= build/power
POWER_THREADS ?= 2
# Speed grade of the idle run, its clk period and constraints
POWER_GRADE ?= 154
power_period.143 = 7.0
power_period.154 = 6.5

POWER_IDLE_OUT = $(abspath $(POWER_OUT))/idle

.PHONY: power-idle

# The same session runs again in OpenROAD, whose report_power is the one
# that the sign-off's power check uses. The two differ on the flops' clock
# pins (OpenROAD counts about twice laypnr's energy there), so the idle
# figure is given in both, next to the workload figure of each.
power_idle_session = TRP_GRADE=$(POWER_GRADE) POWER_LEFS="$(LAYOUT_LEFS)" POWER_LIBS="$(POWER_LIBS)" \
	POWER_DESIGN=$(abspath $(POWER_DESIGN)) POWER_SPEF=$(abspath $(POWER_SPEF)) \
	POWER_SDC=$(abspath $(LAYOUT_SDC)) POWER_ACTIVITY=$(POWER_IDLE_OUT)/idle.vcd POWER_SCOPE=idle_tb/dut \
	POWER_TABLE=$(POWER_IDLE_OUT)/instances_$(2).tsv \
	$(1) -exit -no_init -threads $(POWER_THREADS) flow/power_idle.tcl > $(POWER_IDLE_OUT)/power_$(2).log 2>&1; \
	status=$$?; grep -E '^(FIGURE (total|group|annotated)|PASS|FAIL)' $(POWER_IDLE_OUT)/power_$(2).log; \
	if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(POWER_IDLE_OUT)/power_$(2).log | tail -5; \
	  echo "power: $(2) session failed (status $$status), log in $(POWER_IDLE_OUT)/power_$(2).log"; fi; \
	exit $$status

# The testbench dumps the dut from the start of its window to the end of the
# run, so the dump holds the window alone.
power-idle:
	@test -n "$(SIM_MODELS)" || { echo "power: SIM_MODELS is empty, include tools/sim.mk first"; exit 1; }
	@test -n "$(POWER_LIBS)" || { echo "power: POWER_LIBS is empty, include tools/layout.mk first"; exit 1; }
	@test -n "$(power_period.$(POWER_GRADE))" || { echo "power: unknown grade '$(POWER_GRADE)'"; exit 1; }
	@for file in $(POWER_NETLIST) $(POWER_DESIGN) $(POWER_SPEF) $(POWER_LIBS) $(SIM_MODELS); do \
	    test -f $$file || { echo "power: $$file is missing"; exit 1; }; \
	done
	rm -rf $(POWER_IDLE_OUT)
	mkdir -p $(POWER_IDLE_OUT)
	cd $(POWER_IDLE_OUT) && poppy sim $(abspath tests/idle_tb.sv) $(abspath $(POWER_NETLIST)) $(SIM_MODELS) \
	    -DFUNCTIONAL -nospecify --top idle_tb --seed 1 \
	    --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	    +activity=$(POWER_IDLE_OUT)/idle.vcd +period_ns=$(power_period.$(POWER_GRADE)) > sim.log 2>&1; \
	    status=$$?; grep -E '^(ERROR|Error|reset|window|clk period)' sim.log; \
	    if [ $$status -ne 0 ]; then echo "power: simulation failed (status $$status), log in $(POWER_IDLE_OUT)/sim.log"; exit $$status; fi
	test -s $(POWER_IDLE_OUT)/idle.vcd
	@$(call power_idle_session,$(LAYPNR),laypnr)
	@$(call power_idle_session,$(OPENROAD),openroad)
