# sitges_trp: cases, bench, synthesis, layout and sign-off, run from the project root

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk

CONFIG := signoff/sitges_trp.toml
CONFIG_154 := signoff/sitges_trp_154.toml
CORES ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: help cases cases-check bench-source bench bench-ci depths place check-floorplan eq-placed early ci signoff views \
        views-check size script-tests b-check-floorplan b-early b-signoff b-views-check

help:
	@echo "make ci             the CI checks (the README's test command)"
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make bench-source   the bench of this function, the locked bench with tests/bench.patch"
	@echo "make bench          bench on the RTL through the sign-off command"
	@echo "make depths         burst case and the second bench's rate test at WINDOW_DEPTH 6, 8 and 10"
	@echo "make place          synthesis and layout through placement"
	@echo "make signoff        every stage to GDS, the whole sign-off of both grades, own checks and views,"
	@echo "                    with derivative B and its sign-off of both grades beside it"
	@echo "make views          hand-off views again, from the final layout and sign-off"
	@echo "make views-check    hand-off views against their committed checksums"
	@echo "make size           cells by unit, cells added by the flow, recoverable hold cells"
	@echo "make gls-sdf        SDF of the final netlist, func and scan_shift, slow and fast"
	@echo "make gls            gate-level cases without and with the SDF, compared cycle by cycle"
	@echo "make gls-test       the comparison seen to fail on slowed SDF copies and a wrong chain length"
	@echo "make b-synth, b-place, b-layout  derivative B: the sources synthesized in full, laid out in B's outline"
	@echo "make b-check-floorplan  B's placed-design checks, its floorplan check and that check's failure test"
	@echo "make b-early        the sign-off's early checks of B's placed layout at both grades"
	@echo "make b-signoff      B's sign-off at both grades, own checks and hand-off views, after make b-layout"
	@echo "make b-views-check  B's hand-off views against their committed checksums"

# Reference model and its cases
cases:
	python3 model/gen_cases.py
	python3 tests/gen_extra_cases.py

cases-check:
	python3 -m unittest model.test_model
	python3 model/gen_cases.py --check
	python3 tests/gen_extra_cases.py --check

# Bench of this function: the locked bench with tests/bench.patch applied,
# which adds MIN_WIDTH, the function revision in PARAM and the drain's rules
# for bookings across a jump. The design description names this copy.
BENCH_COPY := build/bench/sitges_trp_tb.sv

bench-source: $(BENCH_COPY)

$(BENCH_COPY): tb/sitges_trp_tb.sv tests/bench.patch
	mkdir -p $(dir $@)/tb
	cp tb/sitges_trp_tb.sv $(dir $@)/tb/
	patch -p1 --no-backup-if-mismatch --batch --fuzz=0 -d $(dir $@) < tests/bench.patch \
	    || { echo "bench: tests/bench.patch does not apply to the locked bench"; exit 1; }
	mv $(dir $@)/tb/sitges_trp_tb.sv $@

# Bench on the RTL
bench: bench-source
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(CORES)

bench-ci: bench-source
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci -j $(CORES)

depths: bench-source
	tests/run_depths.sh

# Layout through placement, with its checks
place: synth
	$(MAKE) layout-netlist layout-floorplan layout-place

check-floorplan:
	$(MAKE) layout-check
	scripts/test_check_floorplan.sh $(LAYOUT_RESULTS)/3_place.odb.def flow/config.mk $(SYNTH_NETLIST)

eq-placed:
	$(MAKE) synth-eq-placed PLACED_NETLIST=$(LAYOUT_RESULTS)/3_place.v

early: bench-source
	signoff run $(CONFIG) --early $(LAYOUT_RESULTS)/3_place.odb.def --out $(SIGNOFF_OUT)/early -j $(CORES)
	signoff run $(CONFIG_154) --early $(LAYOUT_RESULTS)/3_place.odb.def --out $(SIGNOFF_OUT)/early_154 -j $(CORES)

# Derivative B through placement, with its checks
B_CONFIG := signoff/sitges_trp_b.toml
B_CONFIG_154 := signoff/sitges_trp_b_154.toml
B_PLACED_DEF = $(B_RESULTS)/3_place.odb.def

b-check-floorplan:
	$(MAKE) --no-print-directory b-stage B_TARGET=layout-check-placed CHECK_PLACED_LOG=$(B_REPORTS)/3_check_placed.log
	python3 scripts/check_floorplan.py $(B_PLACED_DEF) flow/config_b.mk $(B_SYNTH)/sitges_trp.v
	scripts/test_check_floorplan_b.sh $(B_PLACED_DEF) flow/config_b.mk $(B_SYNTH)/sitges_trp.v

b-early: bench-source
	signoff run $(B_CONFIG) --early $(B_PLACED_DEF) --out $(SIGNOFF_OUT)/early_b -j $(CORES)
	signoff run $(B_CONFIG_154) --early $(B_PLACED_DEF) --out $(SIGNOFF_OUT)/early_b_154 -j $(CORES)

# Every stage to GDS, the whole sign-off, then the project's own checks
# Derivative B runs beside the base from its own synthesis, its sign-off on
# B_CORES cores; its output goes to build/b/signoff.log.
B_CORES ?= 6

signoff: synth bench-source
	$(MAKE) layout
	mkdir -p build/b
	{ $(MAKE) --no-print-directory b-synth b-layout && CORES=$(B_CORES) scripts/signoff_b.sh; } \
	    > build/b/signoff.log 2>&1 & derivative=$$!; \
	scripts/signoff.sh; status=$$?; \
	wait $$derivative || { status=1; echo "sign-off: derivative B failed, log in build/b/signoff.log"; }; \
	echo "Derivative B:"; grep -E '^(SIGNOFF|FAIL|PASSED|FAILED|gls:|derivative B)' build/b/signoff.log; \
	exit $$status

# Derivative B's sign-off, own checks and views, after make b-layout
b-signoff: bench-source
	scripts/signoff_b.sh

# Derivative B's hand-off views against their committed checksums
B_RELEASE_VIEWS := signoff/derivative_b_views.sha256

b-views-check:
	$(if $(VIEWS_RECORD),python3 scripts/release_views.py write $(B_WORK)/views --recorded $(B_WORK)/views/SHA256SUMS \
	    --release "$(RELEASE_NAME)$(comma) derivative B" --run $(RELEASE_RUN) --target b-views-check -o $(B_RELEASE_VIEWS),\
	    python3 scripts/release_views.py check $(B_WORK)/views --list $(B_RELEASE_VIEWS))

# Hand-off views, from the final layout and the sign-off extraction
views:
	$(MAKE) layout-views

# Hand-off views against their committed checksums, so that a change to a
# shared script cannot alter them unseen. A sign-off run with
# SIGNOFF_ARGS=--record writes the lists of its own views instead, as it
# renews its rows of runs/signoff.csv; RELEASE_RUN names that run.
BASE_VIEWS := signoff/base_views.sha256
RELEASE_NAME ?= 1.8
RELEASE_RUN ?= S19
VIEWS_RECORD = $(filter --record,$(SIGNOFF_ARGS))
comma := ,

views-check:
	$(if $(VIEWS_RECORD),python3 scripts/release_views.py write $(VIEWS_OUT) --recorded $(VIEWS_OUT)/SHA256SUMS \
	    --release "$(RELEASE_NAME)$(comma) base" --run $(RELEASE_RUN) --target views-check -o $(BASE_VIEWS),\
	    python3 scripts/release_views.py check $(VIEWS_OUT) --list $(BASE_VIEWS))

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
	scripts/test_clock_tree_top.sh
	scripts/test_eco_edits.sh
	scripts/test_eco_patch.sh
	scripts/test_feed_points.sh
	scripts/test_release_floorplan.sh
	scripts/test_port_arrival.sh
	scripts/test_rebuild.sh
	scripts/test_spare_reach.sh
	scripts/test_floorplan_spares.sh
	scripts/test_scan_shift_spares.sh
	scripts/test_chain_report.sh
	scripts/test_spare_patch.sh
	scripts/test_eco_correlation.sh
	scripts/test_handoff_copies.sh
	scripts/test_gds_masks.sh
	scripts/test_compare_liberty.sh
	scripts/test_release_views.sh
	scripts/test_route_changes.sh
	$(MAKE) --no-print-directory clock-report-test

ci:
	scripts/ci.sh
