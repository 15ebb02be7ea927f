# sitges_trp: cases, bench, synthesis, layout and sign-off, run from the project root

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk

CONFIG := signoff/sitges_trp.toml
CONFIG_154 := signoff/sitges_trp_154.toml
CORES ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: help cases cases-check bench bench-ci depths place check-floorplan eq-placed early ci signoff views size script-tests

help:
	@echo "make ci             the CI checks (the README's test command)"
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make bench          bench on the RTL through the sign-off command"
	@echo "make depths         burst case at WINDOW_DEPTH 6, 8 and 10"
	@echo "make place          synthesis and layout through placement"
	@echo "make signoff        every stage to GDS, the whole sign-off of both grades, own checks and views"
	@echo "make views          hand-off views again, from the final layout and sign-off"
	@echo "make size           cells by unit, cells added by the flow, recoverable hold cells"
	@echo "make gls-sdf        SDF of the final netlist, func and scan_shift, slow and fast"
	@echo "make gls            gate-level cases without and with the SDF, compared cycle by cycle"
	@echo "make gls-test       the comparison seen to fail on slowed SDF copies and a wrong chain length"
	@echo "make eco-dry-run    metal-only fix of the released layout (revision 0 to 1), and its sign-off"

# Reference model and its cases
cases:
	python3 model/gen_cases.py
	python3 tests/gen_extra_cases.py

cases-check:
	python3 -m unittest model.test_model
	python3 model/gen_cases.py --check
	python3 tests/gen_extra_cases.py --check

# Bench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(CORES)

bench-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci -j $(CORES)

depths:
	tests/run_depths.sh

# Layout through placement, with its checks
place: synth
	$(MAKE) layout-netlist layout-floorplan layout-place

check-floorplan:
	$(MAKE) layout-check
	scripts/test_check_floorplan.sh $(LAYOUT_RESULTS)/3_place.odb.def flow/config.mk $(SYNTH_NETLIST)

eq-placed:
	$(MAKE) synth-eq-placed PLACED_NETLIST=$(LAYOUT_RESULTS)/3_place.v

early:
	signoff run $(CONFIG) --early $(LAYOUT_RESULTS)/3_place.odb.def --out $(SIGNOFF_OUT)/early -j $(CORES)
	signoff run $(CONFIG_154) --early $(LAYOUT_RESULTS)/3_place.odb.def --out $(SIGNOFF_OUT)/early_154 -j $(CORES)

# Every stage to GDS, the whole sign-off, then the project's own checks
signoff: synth
	$(MAKE) layout
	scripts/signoff.sh

# Hand-off views, from the final layout and the sign-off extraction
views:
	$(MAKE) layout-views

# Block size by unit and by kind of added cell, after make signoff
size:
	$(MAKE) synth-units
	scripts/size_report.sh

# Tests of the project's own scripts on small hand-written inputs
script-tests:
	scripts/test_pin_order.sh
	scripts/test_size_by_unit.sh
	scripts/test_flow_cells.sh
	scripts/test_power_groups.sh
	scripts/test_clock_tree_table.sh
	scripts/test_eco_edits.sh
	scripts/test_eco_patch.sh
	scripts/test_feed_points.sh
	scripts/test_release_floorplan.sh
	scripts/test_port_arrival.sh
	scripts/test_rebuild.sh
	scripts/test_spare_reach.sh
	scripts/test_eco_correlation.sh
	$(MAKE) --no-print-directory clock-report-test

ci:
	scripts/ci.sh
