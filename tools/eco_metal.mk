# Metal-only fix on the released layout, run by gatesyn and laypnr (include after tools/layout.mk)
#
# The dry run takes the released build (make signoff) as its start: the RTL
# with the metal revision raised is synthesized with the frozen settings, the
# patch is derived against the released netlist and applied to the released
# final database, and only the changed nets are routed again.

METAL_WORK ?= build/metal_fix
METAL_REVISION ?= 1
METAL_REBUILD ?= 3
METAL_CONFIG ?= signoff/sitges_trp_metal_fix.toml
METAL_CONFIG_154 ?= signoff/sitges_trp_metal_fix_154.toml
METAL_RESULTS = $(abspath $(METAL_WORK))/layout/results/ihp-sg13g2/sitges_trp/base
METAL_LOGS = $(abspath $(METAL_WORK))/layout/logs/ihp-sg13g2/sitges_trp/base
METAL_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(abspath $(METAL_WORK))/layout

.PHONY: metal-synth metal-patch metal-layout eco-dry-run

metal-synth:
	@test -s $(SYNTH_OUT)/sitges_trp.v || { echo "metal fix: no released netlist, run make signoff first"; exit 1; }
	mkdir -p $(METAL_WORK)
	python3 scripts/metal_fix_design.py design.json --revision $(METAL_REVISION) -o $(METAL_WORK)/design.json
	rm -rf $(METAL_WORK)/synth
	SYNTH_DESIGN=$(METAL_WORK)/design.json TRP_GRADE=$(SYNTH_GRADE) gatesyn tools/synth.tcl $(METAL_WORK)/synth $(SYNTH_RTL) $(SYNTH_THREADS) \
	    > $(METAL_WORK)/synth.log 2>&1 || { tail -20 $(METAL_WORK)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(METAL_WORK)/synth.log

metal-patch: metal-synth
	@test -s $(LAYOUT_FINAL)/sitges_trp.def || { echo "metal fix: no released layout, run make signoff first"; exit 1; }
	python3 scripts/eco_patch.py $(SYNTH_OUT)/sitges_trp.v $(METAL_WORK)/synth/sitges_trp.v \
	    --def $(LAYOUT_FINAL)/sitges_trp.def $(addprefix --lib ,$(SYNTH_LIBS)) \
	    --rebuild $(METAL_REBUILD) -o $(METAL_WORK)/edits.txt

metal-layout: metal-patch
	rm -rf $(METAL_WORK)/layout $(METAL_WORK)/final
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	cp $(LAYOUT_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	$(METAL_FLOW) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl) RUN_LOG_NAME_STEM=5_5_metal_eco \
	  ECO_METAL_START=$(LAYOUT_RESULTS)/6_final.odb \
	  ECO_METAL_EDITS=$(abspath $(METAL_WORK))/edits.txt \
	  ECO_METAL_OUTPUT=$(METAL_RESULTS)/5_route.odb \
	  ECO_METAL_DEF=$(METAL_RESULTS)/5_route.odb.def \
	  ECO_METAL_DRC_REPORT=$(abspath $(METAL_WORK))/layout/metal_eco_drc.rpt \
	  ECO_METAL_THREADS=$(LAYOUT_CORES) > /dev/null || { tail -20 $(METAL_LOGS)/5_5_metal_eco.log; exit 1; }
	grep '^METAL ECO:' $(METAL_LOGS)/5_5_metal_eco.log
	$(METAL_FLOW) do-finish do-gds
	mkdir -p $(METAL_WORK)/final
	cp $(METAL_RESULTS)/6_final.def $(METAL_WORK)/final/sitges_trp.def
	cp $(METAL_RESULTS)/6_final.gds $(METAL_WORK)/final/sitges_trp.gds
	cp $(METAL_RESULTS)/6_final.v $(METAL_WORK)/final/sitges_trp.v

# Both speed grades, one after the other; the second runs even when the first fails.
eco-dry-run: metal-layout
	status=0; \
	signoff run $(METAL_CONFIG) --out build/signoff/sitges_trp_metal_fix -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(METAL_CONFIG_154) --out build/signoff/sitges_trp_metal_fix_154 -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
