# Clock tree report of the final layout, one laypnr session a corner (include after layout.mk)

CLOCK_OUT ?= build/clock
CLOCK_PARASITICS ?= build/signoff/sitges_trp/parasitics

.PHONY: clock-report clock-report-test clock-tree-trial $(addprefix clock-report-,$(VIEWS_CORNERS))

$(addprefix clock-report-,$(VIEWS_CORNERS)): clock-report-%:
	mkdir -p $(CLOCK_OUT)
	CLOCK_CORNER=$* CLOCK_DEF=$(abspath $(LAYOUT_FINAL)/sitges_trp.def) \
	CLOCK_SPEF=$(abspath $(CLOCK_PARASITICS)/$*.spef) CLOCK_SDC=$(abspath $(LAYOUT_SDC)) \
	$(LAYPNR) -exit -no_init -threads 1 flow/clock_report.tcl > $(CLOCK_OUT)/clock_tree_$*.log 2>&1 \
	    || { tail -5 $(CLOCK_OUT)/clock_tree_$*.log; exit 1; }

# The port registers' mean arrival from the sign-off, beside release 1.2's
CLOCK_SIGNOFF_REPORT ?= build/signoff/sitges_trp/report.json

clock-report: $(addprefix clock-report-,$(VIEWS_CORNERS))
	python3 scripts/clock_tree_table.py $(foreach corner,$(VIEWS_CORNERS),$(CLOCK_OUT)/clock_tree_$(corner).log) \
	    | tee $(CLOCK_OUT)/clock_tree.rst
	python3 scripts/port_arrival.py $(CLOCK_SIGNOFF_REPORT) --reference signoff/release_1.2_clock_arrival.json \
	    > $(CLOCK_OUT)/port_arrival.rst; status=$$?; cat $(CLOCK_OUT)/port_arrival.rst; \
	    cat $(CLOCK_OUT)/port_arrival.rst >> $(CLOCK_OUT)/clock_tree.rst; exit $$status

clock-report-test:
	OPENROAD=$(LAYPNR) scripts/test_clock_report.sh

# A trial of the tree stage alone on a placed database (flow/cts_trial.tcl),
# with the layout's tree settings unless TRIAL_CTS_ARGS names others: the
# mean arrivals on the placement estimate and the tree's top.
TRIAL_ODB ?= $(LAYOUT_RESULTS)/3_place.odb
TRIAL_SDC ?= $(TRIAL_ODB:.odb=.sdc)
TRIAL_CTS_ARGS ?= $(LAYOUT_CTS_ARGS)
TRIAL_OUT ?= $(CLOCK_OUT)/trial

clock-tree-trial:
	mkdir -p $(TRIAL_OUT)
	TRIAL_ODB=$(abspath $(TRIAL_ODB)) TRIAL_SDC=$(abspath $(TRIAL_SDC)) TRIAL_CTS_ARGS="$(TRIAL_CTS_ARGS)" \
	TRIAL_DEF=$(abspath $(TRIAL_OUT))/4_cts_trial.def PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_LIB_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib \
	$(LAYPNR) -exit -no_init -threads $(LAYOUT_CORES) flow/cts_trial.tcl > $(TRIAL_OUT)/trial.log 2>&1 \
	    || { tail -20 $(TRIAL_OUT)/trial.log; exit 1; }
	grep -E 'CTS-0102|CTS-0901|^Trial:' $(TRIAL_OUT)/trial.log
	python3 scripts/clock_tree_top.py $(TRIAL_OUT)/4_cts_trial.def
