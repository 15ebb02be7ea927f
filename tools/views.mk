# Read-back of the hand-off views in laypnr and KLayout (include from the project root)

VIEWS_READ_OUT ?= $(VIEWS_OUT)/readback
VIEWS_READ_MODELS ?= $(VIEWS_OUT)
VIEWS_READ_BLOCK_LEF ?= $(VIEWS_OUT)/sitges_trp.lef
VIEWS_READ_NETLIST ?= $(VIEWS_OUT)/sitges_trp.v
VIEWS_READ_GDS ?= $(VIEWS_OUT)/sitges_trp.gds
VIEWS_READ_DEF ?= $(LAYOUT_FINAL)/sitges_trp.def
VIEWS_READ_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
VIEWS_READ_LAYOUT ?= final layout of $(LAYOUT_FINAL)
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Clock crossing check reported in each corner's summary
views_crossing.slow_1p08V_125C = setup
views_crossing.fast_1p32V_m40C = hold

# script, log name, then the session's variables
views_read_session = mkdir -p $(VIEWS_READ_OUT)/logs && \
	$(3) $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) $(1) > $(VIEWS_READ_OUT)/logs/$(2).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(VIEWS_READ_OUT)/logs/$(2).log; \
	if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(VIEWS_READ_OUT)/logs/$(2).log | tail -5; \
	  echo "views read-back: $(2) failed (status $$status), log in $(VIEWS_READ_OUT)/logs/$(2).log"; fi; \
	exit $$status

.PHONY: layout-views-read layout-views-read-gds layout-views-read-xor layout-views-read-copies layout-views-read-test \
	$(addprefix layout-views-read-constraints-,$(VIEWS_CONSTRAINTS)) \
	$(addprefix layout-views-read-model-,$(VIEWS_CORNERS)) \
	$(addprefix layout-views-read-block-,$(VIEWS_CORNERS)) \
	$(addprefix layout-views-read-compare-,$(VIEWS_CORNERS))

# Abstract and timing model in a chip-level user
$(addprefix layout-views-read-model-,$(VIEWS_CORNERS)): layout-views-read-model-%:
	rm -f $(VIEWS_READ_OUT)/model_$*.arcs
	$(call views_read_session,flow/read_views.tcl,model_$*, \
	  VIEWS_LEFS="$(LAYOUT_LEFS)" VIEWS_BLOCK_LEF=$(abspath $(VIEWS_READ_BLOCK_LEF)) \
	  VIEWS_MODEL=$(abspath $(VIEWS_READ_MODELS)/sitges_trp_$*.lib) \
	  VIEWS_LIBS="$(firstword $(views_libs.$*))" VIEWS_NETLIST=$(abspath $(VIEWS_READ_NETLIST)) \
	  VIEWS_DEF=$(abspath $(VIEWS_READ_DEF)) VIEWS_SDC=$(abspath $(LAYOUT_SDC)) \
	  VIEWS_TABLE=$(abspath $(VIEWS_READ_OUT))/model_$*.arcs)

# The routed block with the sign-off extraction
$(addprefix layout-views-read-block-,$(VIEWS_CORNERS)): layout-views-read-block-%:
	rm -f $(VIEWS_READ_OUT)/block_$*.arcs
	$(call views_read_session,flow/block_ports.tcl,block_$*, \
	  VIEWS_LEFS="$(LAYOUT_LEFS)" VIEWS_LIBS="$(views_libs.$*)" \
	  VIEWS_DEF=$(abspath $(VIEWS_READ_DEF)) VIEWS_SPEF=$(abspath $(VIEWS_PARASITICS)/$*.spef) \
	  VIEWS_SDC=$(abspath $(LAYOUT_SDC)) VIEWS_TABLE=$(abspath $(VIEWS_READ_OUT))/block_$*.arcs)

$(addprefix layout-views-read-compare-,$(VIEWS_CORNERS)): layout-views-read-compare-%: \
		layout-views-read-model-% layout-views-read-block-%
	python3 scripts/compare_views.py --model $(VIEWS_READ_OUT)/model_$*.arcs --block $(VIEWS_READ_OUT)/block_$*.arcs \
	  --constraints $(LAYOUT_SDC) --corner $* \
	  $(if $(views_crossing.$*),--summary $(VIEWS_READ_OUT)/summary_$*.txt --crossing $(views_crossing.$*) \
	    --layout "$(VIEWS_READ_LAYOUT)") \
	  > $(VIEWS_READ_OUT)/logs/compare_$*.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|ERROR)' $(VIEWS_READ_OUT)/logs/compare_$*.log | head -40; exit $$status

layout-views-read-gds:
	mkdir -p $(VIEWS_READ_OUT)/logs
	$(VIEWS_PYTHON) scripts/read_gds.py --gds $(VIEWS_READ_GDS) --def $(VIEWS_READ_DEF) \
	  --layers $(VIEWS_READ_LAYERS) --top sitges_trp > $(VIEWS_READ_OUT)/logs/gds.log 2>&1; \
	status=$$?; cat $(VIEWS_READ_OUT)/logs/gds.log; exit $$status

# Constraints of each mode with the hand-off netlist and slow extraction,
# against the final layout under the project's constraints. The netlist with
# supply connections goes with scan_shift, so that both are read.
VIEWS_READ_CONSTRAINTS ?= $(VIEWS_OUT)
views_netlist.func = $(VIEWS_READ_NETLIST)
views_netlist.scan_shift = $(VIEWS_OUT)/sitges_trp_pg.v

# Each mode at each speed grade, as mode-grade
views_mode = $(word 1,$(subst -, ,$(1)))
views_grade = $(word 2,$(subst -, ,$(1)))

$(addprefix layout-views-read-constraints-,$(VIEWS_CONSTRAINTS)): layout-views-read-constraints-%:
	rm -f $(VIEWS_READ_OUT)/reference_$*.slacks $(VIEWS_READ_OUT)/views_$*.slacks
	$(call views_read_session,flow/read_constraints.tcl,reference_$*, \
	  TRP_GRADE=$(call views_grade,$*) \
	  VIEWS_KIND=reference VIEWS_MODE=$(call views_mode,$*) VIEWS_LEFS="$(LAYOUT_LEFS)" VIEWS_LIBS="$(views_libs.slow_1p08V_125C)" \
	  VIEWS_DEF=$(abspath $(VIEWS_READ_DEF)) VIEWS_SPEF=$(abspath $(VIEWS_PARASITICS)/slow_1p08V_125C.spef) \
	  VIEWS_SDC=$(abspath $(LAYOUT_SDC)) VIEWS_TABLE=$(abspath $(VIEWS_READ_OUT))/reference_$*.slacks)
	$(call views_read_session,flow/read_constraints.tcl,views_$*, \
	  VIEWS_KIND=views VIEWS_MODE=$(call views_mode,$*) VIEWS_LEFS="$(LAYOUT_LEFS)" VIEWS_LIBS="$(views_libs.slow_1p08V_125C)" \
	  VIEWS_NETLIST=$(abspath $(views_netlist.$(call views_mode,$*))) VIEWS_SPEF=$(abspath $(VIEWS_OUT)/slow_1p08V_125C.spef) \
	  VIEWS_SDC=$(abspath $(VIEWS_READ_CONSTRAINTS)/sitges_trp_$(subst -,_,$*).sdc) \
	  VIEWS_REFERENCE=$(abspath $(VIEWS_READ_OUT))/reference_$*.slacks \
	  VIEWS_TABLE=$(abspath $(VIEWS_READ_OUT))/views_$*.slacks)

# The other copies are the files that the sessions above read: the DEF
# byte for byte, each extraction but for its blank date.
layout-views-read-copies:
	cmp $(VIEWS_OUT)/sitges_trp.def $(VIEWS_READ_DEF)
	$(foreach corner,$(VIEWS_CORNERS),python3 scripts/handoff_spef.py --check \
	  $(VIEWS_PARASITICS)/$(corner).spef $(VIEWS_OUT)/$(corner).spef &&) true
	@echo "PASS copies: the DEF and $(words $(VIEWS_CORNERS)) extractions in $(VIEWS_OUT) equal their sources"

# The hand-off GDS against the one that sign-off read, layer by layer
VIEWS_READ_GDS_SIGNOFF ?= $(LAYOUT_FINAL)/sitges_trp.gds
VIEWS_XOR_THREADS ?= 4
layout-views-read-xor:
	mkdir -p $(VIEWS_READ_OUT)/logs
	$(VIEWS_PYTHON) scripts/gds_xor.py $(VIEWS_READ_GDS_SIGNOFF) $(VIEWS_READ_GDS) --threads $(VIEWS_XOR_THREADS) \
	  > $(VIEWS_READ_OUT)/logs/gds_xor.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|ERROR|NOTE)' $(VIEWS_READ_OUT)/logs/gds_xor.log; exit $$status

layout-views-read: $(addprefix layout-views-read-compare-,$(VIEWS_CORNERS)) layout-views-read-gds \
	layout-views-read-xor $(addprefix layout-views-read-constraints-,$(VIEWS_CONSTRAINTS)) layout-views-read-copies

layout-views-read-test:
	scripts/test_views_read.sh $(VIEWS_OUT)
