# Metal-only fixes of the released layout, run by gatesyn, laypnr and eqcheck (include after tools/layout.mk)
#
# Revision 1 starts from the released build (make signoff). The patched copy
# of the sources (metal-source) is synthesized with the frozen settings, for
# the sign-off's equivalence. Its gates go onto spare cells as the committed
# description and used-spare list say, the patched netlist is timed and
# proved against the copy's RTL, and then only the changed nets are routed.

METAL_WORK ?= build/metal_fix
METAL_REVISION ?= 1
METAL_LOGIC ?= eco/rev1/logic.txt
METAL_SPARES ?= eco/rev1/spares.csv
METAL_SOURCE = $(METAL_WORK)/src
METAL_CONFIG ?= signoff/sitges_trp_metal_fix.toml
METAL_CONFIG_154 ?= signoff/sitges_trp_metal_fix_154.toml
METAL_START_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
METAL_START_SDC ?= $(LAYOUT_RESULTS)/6_final.sdc
METAL_START_DEF ?= $(LAYOUT_FINAL)/sitges_trp.def
METAL_RESULTS = $(abspath $(METAL_WORK))/layout/results/ihp-sg13g2/sitges_trp/base
METAL_LOGS = $(abspath $(METAL_WORK))/layout/logs/ihp-sg13g2/sitges_trp/base
METAL_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(abspath $(METAL_WORK))/layout
METAL_PLAN = $(abspath $(METAL_WORK))/plan
METAL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
METAL_PLAN_LIBS.slow = $(SYNTH_LIBS)
METAL_PLAN_LIBS.fast = $(METAL_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(METAL_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
METAL_PLAN_STARTS = wb u_fit.s9_wb*\$$_DFF_P_/CLK s11_class u_fit.s11_cl*\$$_DFF_P_/CLK
METAL_PLAN_ENDS = ack_rdata u_regs.ack_rdata*\$$_DFFE_PP_/D bk_eject u_fit.bk_eject\$$_DFF_P_/D \
	s10_edges u_fit.s10_*\$$_DFF_P_/D
EQ_METAL_DIR ?= $(METAL_WORK)/eq

.PHONY: metal-synth metal-patch metal-plan metal-plan-timing metal-eq metal-layout metal-fix metal-signoff eco-dry-run

metal-synth: metal-source
	rm -rf $(METAL_WORK)/synth
	SYNTH_DESIGN=$(METAL_SOURCE)/design.json TRP_GRADE=$(SYNTH_GRADE) gatesyn tools/synth.tcl $(METAL_WORK)/synth \
	    $(METAL_SOURCE)/rtl $(SYNTH_THREADS) > $(METAL_WORK)/synth.log 2>&1 || { tail -20 $(METAL_WORK)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(METAL_WORK)/synth.log

metal-patch:
	@test -s $(METAL_START_DEF) || { echo "metal fix: no released layout, run make signoff first"; exit 1; }
	mkdir -p $(METAL_WORK)
	python3 scripts/spare_patch.py --logic $(METAL_LOGIC) --spares $(METAL_SPARES) --def $(METAL_START_DEF) \
	    --revision $(METAL_REVISION) -o $(METAL_WORK)/edits.txt

# The patched netlist and database, unrouted
metal-plan: metal-patch
	rm -rf $(METAL_PLAN)
	mkdir -p $(METAL_PLAN)
	$(METAL_FLOW) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl) RUN_LOG_NAME_STEM=5_5_metal_plan \
	  ECO_METAL_START=$(METAL_START_ODB) \
	  ECO_METAL_EDITS=$(abspath $(METAL_WORK))/edits.txt \
	  ECO_METAL_PLAN=$(METAL_PLAN)/patched \
	  ECO_METAL_OUTPUT=$(METAL_PLAN)/unused.odb ECO_METAL_DEF=$(METAL_PLAN)/unused.def \
	  ECO_METAL_DRC_REPORT=$(METAL_PLAN)/unused.rpt > $(METAL_PLAN)/plan.log 2>&1 \
	  || { tail -20 $(METAL_PLAN)/plan.log; exit 1; }
	grep '^METAL ECO:' $(METAL_PLAN)/plan.log

# Start and patched layout under the same wire estimate, each corner and
# grade in a session of its own
metal-plan-timing: metal-plan
	for corner in slow fast; do for grade in 154 143; do for db in start patched; do \
	  file=$(METAL_PLAN)/patched.odb; [ $$db = start ] && file=$(METAL_START_ODB); \
	  libs="$(METAL_PLAN_LIBS.slow)"; [ $$corner = fast ] && libs="$(METAL_PLAN_LIBS.fast)"; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PLAN_DB=$$file PLAN_CORNER=$$corner TRP_GRADE=$$grade \
	  PLAN_LIBS="$$libs" PLAN_SDC=$(abspath $(LAYOUT_SDC)) PLAN_SPARES=$(abspath $(METAL_SPARES)) \
	  PLAN_STARTS="$(METAL_PLAN_STARTS)" PLAN_ENDS="$(METAL_PLAN_ENDS)" \
	  PLAN_TABLE=$(METAL_PLAN)/timing_$${db}_$${corner}_$$grade.txt \
	  $(LAYPNR) -exit -no_init -threads 4 flow/metal_plan_timing.tcl > $(METAL_PLAN)/timing_$${db}_$${corner}_$$grade.log 2>&1 \
	  || { tail -5 $(METAL_PLAN)/timing_$${db}_$${corner}_$$grade.log; exit 1; }; \
	done; done; done
	python3 scripts/metal_plan_table.py $(METAL_PLAN) --guard s10_edges

# The patched netlist against the copy's RTL, scan outputs and scan enable
# held as in the released netlist's own proof
metal-eq: metal-plan metal-synth
	rm -rf $(EQ_METAL_DIR)
	mkdir -p $(EQ_METAL_DIR)/in
	gatesyn ref --top sitges_trp $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQ_METAL_DIR)/in/reference_noscan.found -o $(EQ_METAL_DIR)/in/reference_noscan.v \
	    $(addprefix $(METAL_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
	    > $(EQ_METAL_DIR)/reference.log 2>&1 || { tail -20 $(EQ_METAL_DIR)/reference.log; exit 1; }
	python3 scripts/spare_names.py --spares $(METAL_SPARES) --synth $(METAL_WORK)/synth/sitges_trp.v $(METAL_PLAN)/patched.v $(EQ_METAL_DIR)/patched_named.v
	python3 tools/eqcheck/remove_ports.py --top sitges_trp --port scan_out \
	    $(EQ_METAL_DIR)/patched_named.v $(EQ_METAL_DIR)/in/placed_noscan.v
	cp -r $(METAL_WORK)/synth/stages $(EQ_METAL_DIR)/in/
	sed 's|@KIT@|$(SYNTH_KIT)|' tools/eqcheck/placed.yaml > $(EQ_METAL_DIR)/job.yaml
	cd $$(realpath $(EQ_METAL_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -1 eqcheck.log; exit $$status

# Routing of the changed nets, then the final stage and the GDS
metal-layout: metal-eq
	rm -rf $(METAL_WORK)/layout $(METAL_WORK)/final
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	cp $(METAL_START_SDC) $(METAL_RESULTS)/5_route.sdc
	$(METAL_FLOW) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl) RUN_LOG_NAME_STEM=5_5_metal_eco \
	  ECO_METAL_START=$(METAL_START_ODB) \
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

metal-fix: metal-layout metal-synth

# Both speed grades, one after the other; the second runs even when the first fails.
metal-signoff:
	status=0; \
	signoff run $(METAL_CONFIG) --out build/signoff/sitges_trp_metal_fix -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(METAL_CONFIG_154) --out build/signoff/sitges_trp_metal_fix_154 -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Revision 2 dry run on the fixed layout: the revision ties alone, as the
# next metal fix would start. The fix's RTL with the revision raised is
# synthesized with the frozen settings for the sign-off's equivalence.
DRY_WORK ?= build/metal_rev2
DRY_REVISION ?= 2
DRY_CONFIG ?= signoff/sitges_trp_metal_rev2.toml
DRY_CONFIG_154 ?= signoff/sitges_trp_metal_rev2_154.toml
DRY_RESULTS = $(abspath $(DRY_WORK))/layout/results/ihp-sg13g2/sitges_trp/base
DRY_LOGS = $(abspath $(DRY_WORK))/layout/logs/ihp-sg13g2/sitges_trp/base
DRY_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(abspath $(DRY_WORK))/layout
# The layout that the dry run starts from: revision 1's, or derivative B's
DRY_START_DEF ?= $(METAL_WORK)/final/sitges_trp.def
DRY_START_RESULTS ?= $(METAL_RESULTS)

.PHONY: dry-synth dry-layout eco-dry-run

dry-synth:
	@test -s $(METAL_SOURCE)/design.json || { echo "dry run: no revision 1 source copy, run make metal-fix first"; exit 1; }
	mkdir -p $(DRY_WORK)
	python3 scripts/metal_fix_design.py $(METAL_SOURCE)/design.json --revision $(DRY_REVISION) -o $(DRY_WORK)/design.json
	rm -rf $(DRY_WORK)/synth
	SYNTH_DESIGN=$(DRY_WORK)/design.json TRP_GRADE=$(SYNTH_GRADE) gatesyn tools/synth.tcl $(DRY_WORK)/synth \
	    $(METAL_SOURCE)/rtl $(SYNTH_THREADS) > $(DRY_WORK)/synth.log 2>&1 || { tail -20 $(DRY_WORK)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(DRY_WORK)/synth.log

dry-layout: dry-synth
	@test -s $(DRY_START_DEF) || { echo "dry run: no layout in $(DRY_START_DEF), run make metal-fix or make b-layout first"; exit 1; }
	python3 scripts/spare_patch.py --def $(DRY_START_DEF) --revision $(DRY_REVISION) -o $(DRY_WORK)/edits.txt
	rm -rf $(DRY_WORK)/layout $(DRY_WORK)/final
	mkdir -p $(DRY_RESULTS) $(DRY_LOGS)
	cp $(DRY_START_RESULTS)/6_final.sdc $(DRY_RESULTS)/5_route.sdc
	$(DRY_FLOW) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl) RUN_LOG_NAME_STEM=5_5_metal_eco \
	  ECO_METAL_START=$(DRY_START_RESULTS)/6_final.odb \
	  ECO_METAL_EDITS=$(abspath $(DRY_WORK))/edits.txt \
	  ECO_METAL_OUTPUT=$(DRY_RESULTS)/5_route.odb \
	  ECO_METAL_DEF=$(DRY_RESULTS)/5_route.odb.def \
	  ECO_METAL_DRC_REPORT=$(abspath $(DRY_WORK))/layout/metal_eco_drc.rpt \
	  ECO_METAL_THREADS=$(LAYOUT_CORES) > /dev/null || { tail -20 $(DRY_LOGS)/5_5_metal_eco.log; exit 1; }
	grep '^METAL ECO:' $(DRY_LOGS)/5_5_metal_eco.log
	$(DRY_FLOW) do-finish do-gds
	mkdir -p $(DRY_WORK)/final
	cp $(DRY_RESULTS)/6_final.def $(DRY_WORK)/final/sitges_trp.def
	cp $(DRY_RESULTS)/6_final.gds $(DRY_WORK)/final/sitges_trp.gds
	cp $(DRY_RESULTS)/6_final.v $(DRY_WORK)/final/sitges_trp.v

# Both speed grades, one after the other, and beside them the dry run on
# derivative B at 6.5 ns on B_CORES cores; each runs even when another fails.
B_CORES ?= 6

eco-dry-run:
	mkdir -p $(B_WORK)
	$(MAKE) --no-print-directory b-eco-dry-run CORES=$(B_CORES) > $(B_WORK)/eco_dry_run.log 2>&1 & derivative=$$!; \
	status=0; \
	$(MAKE) --no-print-directory dry-layout || status=1; \
	signoff run $(DRY_CONFIG) --out build/signoff/sitges_trp_metal_rev2 -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(DRY_CONFIG_154) --out build/signoff/sitges_trp_metal_rev2_154 -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$derivative || { status=1; echo "dry run: derivative B failed, log in $(B_WORK)/eco_dry_run.log"; }; \
	echo "Derivative B:"; grep -E '^(METAL ECO:|SIGNOFF|FAIL)' $(B_WORK)/eco_dry_run.log; \
	exit $$status

# Revision 2 dry run on derivative B's layout, by the same rules on B's
# settings. Revisions are numbered across both chips, and 2 is the next
# number that neither has released.
B_DRY_WORK ?= $(B_WORK)/metal_rev2
B_DRY_CONFIG ?= signoff/sitges_trp_b_rev2_154.toml

.PHONY: b-eco-dry-run
b-eco-dry-run:
	@test -s $(B_LAYOUT_WORK)/final/sitges_trp.def || { echo "dry run: no layout of derivative B, run make b-layout first"; exit 1; }
	$(MAKE) --no-print-directory $(B_SETTINGS) dry-layout DRY_WORK=$(B_DRY_WORK) METAL_SOURCE=$(B_SOURCE) \
	    DRY_START_DEF=$(B_LAYOUT_WORK)/final/sitges_trp.def DRY_START_RESULTS=$(B_RESULTS)
	signoff run $(B_DRY_CONFIG) --out build/signoff/sitges_trp_b_rev2_154 -j $(CORES) $(SIGNOFF_ARGS)
