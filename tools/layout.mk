# Layout on the ORFS flow, run by laypnr (include from the project root)

LAYOUT_WORK ?= build/layout
SYNTH_NETLIST ?= build/synth/sitges_trp.v
LAYOUT_SDC ?= constraints/sitges_trp.sdc
LAYOUT_CORES := 8
LAYPNR := /usr/local/bin/laypnr
OPENROAD ?= openroad

LAYOUT_CONFIG := $(abspath flow/config.mk)
LAYOUT_RESULTS = $(abspath $(LAYOUT_WORK))/results/ihp-sg13g2/sitges_trp/base
LAYOUT_REPORTS = $(abspath $(LAYOUT_WORK))/reports/ihp-sg13g2/sitges_trp/base
LAYOUT_FINAL = $(LAYOUT_WORK)/final

# laypnr's tree builder and its repair trade skew for slack unless -max_skew
# bounds it, which pulls port registers off the mean arrival. At 0 neither
# spends skew on purpose. -max_sink_slew keeps the leaves sharp (its slow
# corner value, for 150 ps at the typical one). CTS_ARGS replaces the flow's
# own tree options, so they are repeated here.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0 -max_sink_slew 0.25

# The netlist comes from synthesis, so make is told never to rebuild the
# flow's own synthesis outputs; without -o every call redoes every stage.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_CONFIG) \
	WORK_HOME=$(abspath $(LAYOUT_WORK)) \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	CONSTRAINTS_SDC=$(abspath $(LAYOUT_SDC)) \
	CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_CORES) \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# laypnr's databases are its own, so every stage also leaves a DEF.
layout_def = $(LAYOUT_FLOW) $(1).odb.def

# Pictures are drawn by OpenROAD from the DEF.
LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
layout_image = IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(1) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init flow/save_image.tcl > $(2:.png=.log) 2>&1 || { tail -20 $(2:.png=.log); exit 1; }

.PHONY: layout-netlist layout-floorplan layout-gp layout-place layout-check layout-check-placed layout-cts \
	layout-route layout-final layout-images layout

layout-netlist:
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) synth

layout-floorplan:
	$(LAYOUT_FLOW) floorplan
	$(call layout_def,2_floorplan)

layout-gp:
	$(LAYOUT_FLOW) 3_3_place_gp
	$(call layout_def,3_3_place_gp)

# The placement hook writes the stitched netlist as 3_place.v.
layout-place: layout-gp
	$(LAYOUT_FLOW) place
	$(call layout_def,3_place)
	test -s $(LAYOUT_RESULTS)/3_place.v

# Checks of the placed database; any failure ends with a non-zero status.
CHECK_PLACED_ODB ?= $(LAYOUT_RESULTS)/3_place.odb
CHECK_PLACED_DEF ?=
CHECK_PLACED_SDC ?= $(LAYOUT_SDC)
CHECK_PLACED_LOG ?= $(LAYOUT_REPORTS)/3_check_placed.log
layout-check-placed:
	mkdir -p $(dir $(CHECK_PLACED_LOG))
	CHECK_ODB=$(if $(CHECK_PLACED_DEF),,$(abspath $(CHECK_PLACED_ODB))) \
	CHECK_DEF=$(if $(CHECK_PLACED_DEF),$(abspath $(CHECK_PLACED_DEF))) \
	CHECK_SDC=$(abspath $(CHECK_PLACED_SDC)) \
	CHECK_LEFS="$(LAYOUT_LEFS)" \
	CHECK_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	$(LAYPNR) -exit -no_init -threads $(LAYOUT_CORES) flow/check_placed.tcl > $(CHECK_PLACED_LOG) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(CHECK_PLACED_LOG); \
	if [ $$status -ne 0 ]; then echo "placed checks failed (status $$status), log in $(CHECK_PLACED_LOG)"; fi; \
	exit $$status

# Floorplan rules and the placed-design checks, on the placed layout
layout-check: layout-check-placed
	python3 scripts/check_floorplan.py $(LAYOUT_RESULTS)/3_place.odb.def flow/config.mk $(SYNTH_NETLIST)

layout-cts:
	$(LAYOUT_FLOW) cts
	$(call layout_def,4_cts)

layout-route:
	$(LAYOUT_FLOW) grt
	$(call layout_def,5_1_grt)
	$(LAYOUT_FLOW) route
	$(call layout_def,5_route)

# The final DEF and GDS go where the sign-off configuration reads them. The
# final steps are called by name, so that they always read the ECO stage's
# database and never remake the route from the older stages' files.
layout-final:
	$(LAYOUT_FLOW) do-finish do-gds
	mkdir -p $(LAYOUT_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_FINAL)/sitges_trp.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_FINAL)/sitges_trp.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_FINAL)/sitges_trp.v

layout-images:
	mkdir -p $(LAYOUT_FINAL)
	$(call layout_image,$(LAYOUT_RESULTS)/3_place.odb.def,$(LAYOUT_FINAL)/sitges_trp_placed.png)
	$(call layout_image,$(LAYOUT_FINAL)/sitges_trp.def,$(LAYOUT_FINAL)/sitges_trp_routed.png)

layout: layout-netlist layout-floorplan layout-place layout-check-placed layout-cts layout-route layout-eco \
	layout-final layout-images

# Hand-off views of the final layout
#
# Each timing model is written in a laypnr session of its own with one
# corner loaded, since with several the fast model gets slow delays. The
# parasitics are those of the sign-off extraction, so run after sign-off.
VIEWS_OUT ?= $(LAYOUT_WORK)/views
VIEWS_PARASITICS ?= build/signoff/sitges_trp/parasitics
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func scan_shift
VIEWS_THREADS = 2
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
views_libs.slow_1p08V_125C = $(VIEWS_PLATFORM)/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS_SRAM)_slow_1p08V_125C.lib
views_libs.typ_1p20V_25C = $(VIEWS_PLATFORM)/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEWS_SRAM)_typ_1p20V_25C.lib
views_libs.fast_1p32V_m40C = $(VIEWS_PLATFORM)/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEWS_SRAM)_fast_1p32V_m55C.lib

# kind, name, corner
views_session = mkdir -p $(VIEWS_OUT)/logs && \
	VIEWS_KIND=$(1) VIEWS_NAME=$(2) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
	VIEWS_DEF=$(abspath $(LAYOUT_FINAL)/sitges_trp.def) \
	VIEWS_LEFS="$(LAYOUT_LEFS)" VIEWS_LIBS="$(views_libs.$(3))" \
	VIEWS_SPEF=$(abspath $(VIEWS_PARASITICS)/$(3).spef) \
	VIEWS_SDC=$(abspath $(LAYOUT_SDC)) \
	$(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) flow/write_views.tcl > $(VIEWS_OUT)/logs/$(1)_$(2).log 2>&1 \
	|| { tail -20 $(VIEWS_OUT)/logs/$(1)_$(2).log; exit 1; }

.PHONY: layout-views $(addprefix layout-views-model-,$(VIEWS_CORNERS)) \
	$(addprefix layout-views-constraints-,$(VIEWS_MODES))

$(addprefix layout-views-model-,$(VIEWS_CORNERS)): layout-views-model-%:
	$(call views_session,model,$*,$*)
	test -s $(VIEWS_OUT)/sitges_trp_$*.lib

$(addprefix layout-views-constraints-,$(VIEWS_MODES)): layout-views-constraints-%:
	$(call views_session,constraints,$*,slow_1p08V_125C)
	test -s $(VIEWS_OUT)/sitges_trp_$*.sdc

layout-views: $(addprefix layout-views-model-,$(VIEWS_CORNERS)) $(addprefix layout-views-constraints-,$(VIEWS_MODES))
	test -s $(VIEWS_OUT)/sitges_trp.lef
	cp $(LAYOUT_FINAL)/sitges_trp.gds $(LAYOUT_FINAL)/sitges_trp.def $(VIEWS_OUT)/
	cp $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PARASITICS)/$(corner).spef) $(VIEWS_OUT)/
	python3 scripts/pin_order.py $(LAYOUT_FINAL)/sitges_trp.def $(VIEWS_OUT)/sitges_trp_pins.txt \
	    $(VIEWS_OUT)/sitges_trp_pins.csv
	cd $(VIEWS_OUT) && sha256sum sitges_trp* *.spef > SHA256SUMS
	$(MAKE) --no-print-directory layout-views-read
