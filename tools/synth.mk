# Synthesis and equivalence rules (gatesyn, eqcheck), run from the project root

SYNTH_OUT ?= build/synth
SYNTH_RTL ?= rtl
SYNTH_THREADS ?= 8
SYNTH_SDC ?= constraints/sitges_trp.sdc
# Speed grade whose clock synthesis maps for. Both grades share the netlist
# mapped for 7.0 ns, which the layout closes at 6.5 ns: mapped for 6.5 ns it
# came out 0.31 ns slower at the ECO stage (runs.rst, rows L18 and L19).
SYNTH_GRADE ?= 143

# Equivalence work folders, each holding its job file and its inputs in in/
EQ_SYNTH_DIR ?= $(SYNTH_OUT)/eq_synth
EQ_PLACED_DIR ?= $(SYNTH_OUT)/eq_placed

# Placed netlist with scan chains stitched, written by the layout flow
PLACED_NETLIST ?=

SYNTH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS = $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_SOURCES = $(addprefix $(SYNTH_RTL)/,$(notdir $(shell python3 -c \
    'import json; print(" ".join(json.load(open("design.json"))["files"]))')))

.PHONY: synth synth-eq synth-eq-placed synth-clean

synth: $(SYNTH_OUT)/sitges_trp.v

$(SYNTH_OUT)/sitges_trp.v: $(SYNTH_SOURCES) $(SYNTH_SDC) tools/synth.tcl
	@test -n "$(PDK_ROOT)" || { echo "synthesis: PDK_ROOT is not set"; exit 1; }
	@test -n "$(SYNTH_SOURCES)" || { echo "synthesis: no sources in $(SYNTH_RTL)"; exit 1; }
	mkdir -p $(SYNTH_OUT)
	rm -rf $(SYNTH_OUT)/stages
	TRP_GRADE=$(SYNTH_GRADE) gatesyn tools/synth.tcl $(SYNTH_OUT) $(SYNTH_RTL) $(SYNTH_THREADS) > $(SYNTH_OUT)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_OUT)/synth.log

# The reference for the layout netlist leaves out the scan outputs, which
# only the stitched chains drive.
$(SYNTH_OUT)/reference_noscan.v: $(SYNTH_SOURCES)
	mkdir -p $(SYNTH_OUT)
	gatesyn ref --top sitges_trp $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(SYNTH_OUT)/reference_noscan.found -o $@ $(SYNTH_SOURCES) > $(SYNTH_OUT)/reference_noscan.log 2>&1 \
	    || { tail -20 $(SYNTH_OUT)/reference_noscan.log; exit 1; }

# eqcheck refuses paths through links and inputs beside its job file, so each
# job runs in the resolved folder with its inputs one level down.
synth-eq: $(SYNTH_OUT)/sitges_trp.v
	rm -rf $(EQ_SYNTH_DIR)
	mkdir -p $(EQ_SYNTH_DIR)/in
	cp -r $(SYNTH_OUT)/reference.v $(SYNTH_OUT)/reference.v.boxes $(SYNTH_OUT)/sitges_trp.v \
	    $(SYNTH_OUT)/stages $(EQ_SYNTH_DIR)/in/
	sed 's|@KIT@|$(SYNTH_KIT)|' tools/eqcheck/synth.yaml > $(EQ_SYNTH_DIR)/job.yaml
	cd $$(realpath $(EQ_SYNTH_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -1 eqcheck.log; exit $$status

synth-eq-placed: $(SYNTH_OUT)/sitges_trp.v $(SYNTH_OUT)/reference_noscan.v
	@test -n "$(PLACED_NETLIST)" || { echo "equivalence: set PLACED_NETLIST to the stitched netlist"; exit 1; }
	rm -rf $(EQ_PLACED_DIR)
	mkdir -p $(EQ_PLACED_DIR)/in
	cp -r $(SYNTH_OUT)/reference_noscan.v $(SYNTH_OUT)/reference_noscan.v.boxes $(SYNTH_OUT)/stages \
	    $(EQ_PLACED_DIR)/in/
	python3 tools/eqcheck/remove_ports.py --top sitges_trp --port scan_out \
	    $(PLACED_NETLIST) $(EQ_PLACED_DIR)/in/placed_noscan.v
	sed 's|@KIT@|$(SYNTH_KIT)|' tools/eqcheck/placed.yaml > $(EQ_PLACED_DIR)/job.yaml
	cd $$(realpath $(EQ_PLACED_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -1 eqcheck.log; exit $$status

synth-clean:
	rm -rf $(SYNTH_OUT)

# Report-only synthesis with the units kept as modules, for cells and area by
# unit. Its netlist is never laid out.
SYNTH_UNITS_OUT ?= build/synth_units

.PHONY: synth-units

synth-units: $(SYNTH_SOURCES) $(SYNTH_SDC) tools/synth_units.tcl scripts/size_by_unit.py
	@test -n "$(PDK_ROOT)" || { echo "synthesis: PDK_ROOT is not set"; exit 1; }
	@test -n "$(SYNTH_SOURCES)" || { echo "synthesis: no sources in $(SYNTH_RTL)"; exit 1; }
	mkdir -p $(SYNTH_UNITS_OUT)
	TRP_GRADE=$(SYNTH_GRADE) gatesyn tools/synth_units.tcl $(SYNTH_UNITS_OUT) $(SYNTH_RTL) $(SYNTH_THREADS) > $(SYNTH_UNITS_OUT)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_UNITS_OUT)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(SYNTH_UNITS_OUT)/synth.log
	python3 scripts/size_by_unit.py --report $(SYNTH_UNITS_OUT)/cells.txt \
	    --netlist $(SYNTH_UNITS_OUT)/sitges_trp_units.v --flat $(SYNTH_OUT)/cells.txt \
	    > $(SYNTH_UNITS_OUT)/size_by_unit.txt
	cat $(SYNTH_UNITS_OUT)/size_by_unit.txt
