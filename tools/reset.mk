# Reset release trees: figures of a layout in laypnr, and the report's test (include after tools/layout.mk)

RESET_REPORT_OUT ?= build/reset
RESET_PARASITICS ?= build/signoff/sitges_trp/parasitics
RESET_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
reset_libs = RESET_REPORT_CORNERS="slow typ fast" \
	RESET_REPORT_LIBS_slow="$(views_libs.slow_1p08V_125C)" \
	RESET_REPORT_LIBS_typ="$(views_libs.typ_1p20V_25C)" \
	RESET_REPORT_LIBS_fast="$(views_libs.fast_1p32V_m40C)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: reset-report reset-report-cts reset-report-test

# The final layout with the sign-off extraction of each corner
reset-report:
	mkdir -p $(RESET_REPORT_OUT)
	RESET_REPORT_DEF=$(abspath $(LAYOUT_FINAL)/sitges_trp.def) RESET_REPORT_LEFS="$(LAYOUT_LEFS)" \
	RESET_REPORT_SDC=$(abspath $(LAYOUT_SDC)) RESET_REPORT_PROPAGATED=1 $(reset_libs) \
	RESET_REPORT_SPEF_slow=$(abspath $(RESET_PARASITICS))/slow_1p08V_125C.spef \
	RESET_REPORT_SPEF_typ=$(abspath $(RESET_PARASITICS))/typ_1p20V_25C.spef \
	RESET_REPORT_SPEF_fast=$(abspath $(RESET_PARASITICS))/fast_1p32V_m40C.spef \
	$(LAYPNR) -exit -no_init -threads 2 flow/reset_report.tcl > $(RESET_REPORT_OUT)/reset_trees.log 2>&1 \
	    || { tail -20 $(RESET_REPORT_OUT)/reset_trees.log; exit 1; }
	grep '^FIGURE' $(RESET_REPORT_OUT)/reset_trees.log

# The built tree, with wires estimated from the placement
reset-report-cts:
	mkdir -p $(RESET_REPORT_OUT)
	RESET_REPORT_ODB=$(LAYOUT_RESULTS)/4_cts.odb RESET_REPORT_SDC=$(abspath $(LAYOUT_SDC)) \
	RESET_REPORT_PROPAGATED=1 $(reset_libs) \
	$(LAYPNR) -exit -no_init -threads 2 flow/reset_report.tcl > $(RESET_REPORT_OUT)/reset_trees_cts.log 2>&1 \
	    || { tail -20 $(RESET_REPORT_OUT)/reset_trees_cts.log; exit 1; }
	grep '^FIGURE' $(RESET_REPORT_OUT)/reset_trees_cts.log

reset-report-test:
	OPENROAD=$(LAYPNR) scripts/test_reset_report.sh $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_SDC)
