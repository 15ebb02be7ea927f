# ECO stage on the routed layout, run by laypnr (include from the project root after tools/layout.mk)

ECO_EDITS ?= tests/cases/eco/no_edits.txt
ECO_CORES := $(LAYOUT_CORES)
ECO_ROUTE_CORES := $(LAYOUT_CORES)
ECO_LOG = $(abspath $(LAYOUT_WORK))/logs/ihp-sg13g2/sitges_trp/base/5_4_eco.log

# The edits file and the ECO script, with what it sources, are inputs of the
# ECO stage alone.
LAYOUT_STAGE_ARGS += --hook eco:$(abspath flow/eco.tcl) --input eco:$(abspath $(ECO_EDITS))

# The stage reads the router's filled database, of which the flow's
# 5_route.odb is a plain copy, so that a second run never edits its own
# result. Its database then replaces 5_route.odb, which the final stage
# reads. When a check fails the script stops with an error and leaves its
# result only as 5_4_eco_failed.odb, for a look.
.PHONY: layout-eco
layout-eco:
	$(call stage_begin,eco)
	$(call stage_run,eco) $(LAYOUT_FLOW) NUM_CORES=$(ECO_CORES) run \
	  RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(LAYOUT_RESULTS)/5_3_fillcell.odb \
	  ECO_OUTPUT=$(LAYOUT_RESULTS)/5_4_eco.odb \
	  ECO_DEF=$(LAYOUT_RESULTS)/5_4_eco.odb.def \
	  ECO_DRC_REPORT=$(LAYOUT_REPORTS)/5_4_eco_drc.rpt \
	  ECO_EDITS=$(abspath $(ECO_EDITS)) \
	  ECO_SYNTH_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v \
	  ECO_ROUTE_THREADS=$(ECO_ROUTE_CORES) > /dev/null || { tail -20 $(ECO_LOG); exit 1; }
	$(call stage_run,eco) grep '^ECO:' $(ECO_LOG)
	$(call stage_run,eco) test -s $(LAYOUT_RESULTS)/5_4_eco.odb
	$(call stage_run,eco) cp $(LAYOUT_RESULTS)/5_4_eco.odb $(LAYOUT_RESULTS)/5_route.odb
	$(call stage_run,eco) cp $(LAYOUT_RESULTS)/5_4_eco.odb.def $(LAYOUT_RESULTS)/5_route.odb.def
	$(call stage_end,eco)
