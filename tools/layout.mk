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
#
# -root_buf names the root's cell. Left to pick it, the tree builder took
# sg13g2_buf_16 for one netlist and sg13g2_buf_8 for the next; the weaker
# root cannot drive the first branches from the sinks' centre, so it stood
# alone on the clock port's trunk with a sg13g2_buf_16 below it, one level
# more on every path from the port. -buf_list adds the inverters to the
# buffers that the tree builder keeps to unasked, which it reports cost 13%
# of the latency. The tree then comes out earlier than release 1.2's, and
# the flow's hook after it brings the base's roots to that arrival.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0 -max_sink_slew 0.25 \
	-root_buf sg13g2_buf_16 \
	-buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# Command-line settings of the flow, which the stage stamps read too
LAYOUT_FLOW_SETTINGS = SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	CONSTRAINTS_SDC=$(abspath $(LAYOUT_SDC))

# The netlist comes from synthesis, so make is told never to rebuild the
# flow's own synthesis outputs. The stages call the flow's do- targets,
# which run a step without looking at file dates, because the stamps below
# decide what runs. LAYOUT_STAND_IN names a command that replaces the flow
# in the rebuild test.
LAYOUT_FLOW_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
ifneq ($(LAYOUT_STAND_IN),)
LAYOUT_FLOW_COMMAND = $(LAYOUT_STAND_IN)
endif
LAYOUT_FLOW = $(LAYOUT_FLOW_COMMAND) \
	DESIGN_CONFIG=$(LAYOUT_CONFIG) \
	WORK_HOME=$(abspath $(LAYOUT_WORK)) \
	$(LAYOUT_FLOW_SETTINGS) \
	CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_CORES) \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Stage stamps
#
# A stage runs when the content of its inputs or the stamp of the stage
# before it changed, or a result of its own is missing. stage_begin then
# removes the results of that stage and every later one and leaves a pending
# stamp, which the stage's commands test for. stage_end keeps the stamp once
# they all passed. A build folder without stamps is built once from the start.
LAYOUT_LOGS = $(abspath $(LAYOUT_WORK))/logs/ihp-sg13g2/sitges_trp/base
LAYOUT_STAMPS = $(abspath $(LAYOUT_WORK))/stamps
LAYOUT_STAGE_ARGS = --config $(LAYOUT_CONFIG) --stamps $(LAYOUT_STAMPS) \
	--results $(LAYOUT_RESULTS) --logs $(LAYOUT_LOGS) --reports $(LAYOUT_REPORTS) \
	--final $(abspath $(LAYOUT_FINAL)) \
	$(addprefix --define ,$(LAYOUT_FLOW_SETTINGS)) \
	--define PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	--setting "cts:CTS_ARGS=$(LAYOUT_CTS_ARGS)"
LAYOUT_STAGE = python3 scripts/stage_inputs.py $(LAYOUT_STAGE_ARGS)
stage_begin = @$(LAYOUT_STAGE) begin $(1)
stage_run = test ! -e $(LAYOUT_STAMPS)/$(1).pending ||
stage_end = @$(LAYOUT_STAGE) end $(1)

# laypnr's databases are its own, so every stage also leaves a DEF.
layout_def = $(LAYOUT_FLOW) $(1).odb.def

# Pictures are drawn by OpenROAD from the DEF.
LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
layout_image = IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(1) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init flow/save_image.tcl > $(2:.png=.log) 2>&1 || { tail -20 $(2:.png=.log); exit 1; }

.PHONY: layout-netlist layout-floorplan layout-gp layout-place layout-check layout-check-placed layout-cts \
	layout-route layout-final layout-images layout layout-stage-table

# Inputs of each stage as the stamps see them
layout-stage-table:
	@$(LAYOUT_STAGE) table

# The copies keep their date when the content is the same.
layout-netlist:
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cmp -s $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc || cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(call stage_begin,netlist)
	$(call stage_run,netlist) $(LAYOUT_FLOW) do-1_synth
	$(call stage_end,netlist)

layout-floorplan:
	$(call stage_begin,floorplan)
	$(call stage_run,floorplan) $(LAYOUT_FLOW) do-floorplan
	$(call stage_run,floorplan) $(call layout_def,2_floorplan)
	$(call stage_end,floorplan)

layout-gp:
	$(call stage_begin,gp)
	$(call stage_run,gp) $(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call stage_run,gp) $(call layout_def,3_3_place_gp)
	$(call stage_end,gp)

# The placement hook writes the stitched netlist as 3_place.v.
layout-place: layout-gp
	$(call stage_begin,place)
	$(call stage_run,place) $(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call stage_run,place) $(call layout_def,3_place)
	$(call stage_run,place) test -s $(LAYOUT_RESULTS)/3_place.v
	$(call stage_end,place)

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
	$(call stage_begin,cts)
	$(call stage_run,cts) $(LAYOUT_FLOW) do-cts
	$(call stage_run,cts) $(call layout_def,4_cts)
	$(call stage_end,cts)

layout-route:
	$(call stage_begin,route)
	$(call stage_run,route) $(LAYOUT_FLOW) do-5_1_grt
	$(call stage_run,route) $(call layout_def,5_1_grt)
	$(call stage_run,route) $(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_run,route) $(call layout_def,5_route)
	$(call stage_end,route)

# The final DEF and GDS go where the sign-off configuration reads them. The
# final steps are called by name, so that they always read the ECO stage's
# database and never remake the route from the older stages' files.
layout-final:
	$(call stage_begin,final)
	$(call stage_run,final) $(LAYOUT_FLOW) do-finish do-gds
	mkdir -p $(LAYOUT_FINAL)
	$(call stage_run,final) cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_FINAL)/sitges_trp.def
	$(call stage_run,final) cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_FINAL)/sitges_trp.gds
	$(call stage_run,final) cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_FINAL)/sitges_trp.v
	$(call stage_end,final)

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
# Options of the pin order, such as the outline whose sides it checks
VIEWS_PIN_ARGS ?=
VIEWS_PARASITICS ?= build/signoff/sitges_trp/parasitics
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func scan_shift
VIEWS_THREADS = 2
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
views_libs.slow_1p08V_125C = $(VIEWS_PLATFORM)/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS_SRAM)_slow_1p08V_125C.lib
views_libs.typ_1p20V_25C = $(VIEWS_PLATFORM)/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEWS_SRAM)_typ_1p20V_25C.lib
views_libs.fast_1p32V_m40C = $(VIEWS_PLATFORM)/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEWS_SRAM)_fast_1p32V_m55C.lib

# kind, name, corner, then the session's own variables
views_session = mkdir -p $(VIEWS_OUT)/logs && \
	VIEWS_KIND=$(1) VIEWS_NAME=$(2) VIEWS_OUT=$(abspath $(VIEWS_OUT)) $(4) \
	VIEWS_DEF=$(abspath $(LAYOUT_FINAL)/sitges_trp.def) \
	VIEWS_LEFS="$(LAYOUT_LEFS)" VIEWS_LIBS="$(views_libs.$(3))" \
	VIEWS_SPEF=$(abspath $(VIEWS_PARASITICS)/$(3).spef) \
	VIEWS_SDC=$(abspath $(LAYOUT_SDC)) \
	$(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) flow/write_views.tcl > $(VIEWS_OUT)/logs/$(1)_$(2)$(5).log 2>&1 \
	|| { tail -20 $(VIEWS_OUT)/logs/$(1)_$(2)$(5).log; exit 1; }

VIEWS_GRADES = 143 154
VIEWS_CONSTRAINTS = $(foreach mode,$(VIEWS_MODES),$(foreach grade,$(VIEWS_GRADES),$(mode)-$(grade)))

.PHONY: layout-views $(addprefix layout-views-model-,$(VIEWS_CORNERS)) \
	$(addprefix layout-views-constraints-,$(VIEWS_CONSTRAINTS))

$(addprefix layout-views-model-,$(VIEWS_CORNERS)): layout-views-model-%:
	$(call views_session,model,$*,$*)
	test -s $(VIEWS_OUT)/sitges_trp_$*.lib

# Constraints of each mode at each speed grade; the func session of the
# faster grade also writes the abstract and the netlists.
$(addprefix layout-views-constraints-,$(VIEWS_CONSTRAINTS)): layout-views-constraints-%:
	$(call views_session,constraints,$(word 1,$(subst -, ,$*)),slow_1p08V_125C,\
	  VIEWS_GRADE=$(word 2,$(subst -, ,$*)) VIEWS_ABSTRACT=$(if $(filter func-154,$*),1,0),_$(word 2,$(subst -, ,$*)))
	test -s $(VIEWS_OUT)/sitges_trp_$(subst -,_,$*).sdc

# The GDS and the extractions carry their build time in the header, so
# their hand-off copies are written without it and a rebuild of the same
# layout repeats every checksum. Sign-off keeps the flow's own GDS, and the
# read-back compares the copies with it and with the extraction.
layout-views: $(addprefix layout-views-model-,$(VIEWS_CORNERS)) $(addprefix layout-views-constraints-,$(VIEWS_CONSTRAINTS))
	test -s $(VIEWS_OUT)/sitges_trp.lef
	cp $(LAYOUT_FINAL)/sitges_trp.def $(VIEWS_OUT)/
	$(VIEWS_PYTHON) scripts/handoff_gds.py $(LAYOUT_FINAL)/sitges_trp.gds $(VIEWS_OUT)/sitges_trp.gds
	$(foreach corner,$(VIEWS_CORNERS),python3 scripts/handoff_spef.py \
	  $(VIEWS_PARASITICS)/$(corner).spef $(VIEWS_OUT)/$(corner).spef &&) true
	python3 scripts/pin_order.py $(LAYOUT_FINAL)/sitges_trp.def $(VIEWS_OUT)/sitges_trp_pins.txt \
	    $(VIEWS_OUT)/sitges_trp_pins.csv $(VIEWS_PIN_ARGS)
	cd $(VIEWS_OUT) && sha256sum sitges_trp* *.spef > SHA256SUMS
	$(MAKE) --no-print-directory layout-views-read
