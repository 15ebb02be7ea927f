# sitges_trp: cases, bench, synthesis, layout and sign-off, run from the project root

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk

CONFIG := signoff/sitges_trp.toml
CONFIG_154 := signoff/sitges_trp_154.toml
CORES ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: help cases cases-check bench bench-ci depths place check-floorplan eq-placed early ci signoff views size script-tests \
        metal-source bench-metal-ci release-views-check size-metal-fix metal-views metal-views-check metal-masks \
        b-check-floorplan b-early b-signoff b-views-check metal-ports metal-routes gls-metal-chains gls-metal-sdf gls-metal gls-metal-test

help:
	@echo "make ci             the CI checks (the README's test command)"
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make bench          bench on the RTL through the sign-off command"
	@echo "make bench-metal-ci bench, coverage and mutants of the metal fix on the revision 1 sources"
	@echo "make depths         burst case at WINDOW_DEPTH 6, 8 and 10"
	@echo "make place          synthesis and layout through placement"
	@echo "make signoff        every stage to GDS, the whole sign-off of both grades, own checks and views,"
	@echo "                    then revision 1 (the metal fix) and its sign-off of both grades,"
	@echo "                    then derivative B and its sign-off of both grades"
	@echo "make views          hand-off views again, from the final layout and sign-off"
	@echo "make release-views-check  hand-off views against release 1.3's checksums"
	@echo "make metal-views    hand-off views of the metal fix, from its final layout and sign-off"
	@echo "make metal-views-check  hand-off views of the metal fix against revision 1's checksums"
	@echo "make metal-masks    GDS layers that the metal fix changed, failing on any base layer"
	@echo "make metal-ports    port arcs and checks of the metal fix's timing models against the release's"
	@echo "make metal-routes   nets that the metal fix routed again, and nets whose capacitance its wires moved"
	@echo "make size           cells by unit, cells added by the flow, recoverable hold cells"
	@echo "make size-metal-fix the same figures of the metal fix, after make metal-fix"
	@echo "make gls-sdf        SDF of the final netlist, func and scan_shift, slow and fast"
	@echo "make gls            gate-level cases without and with the SDF, compared cycle by cycle"
	@echo "make gls-test       the comparison seen to fail on slowed SDF copies and a wrong chain length"
	@echo "make gls-metal-sdf, gls-metal, gls-metal-test  the same on the metal fix, after make metal-fix and its sign-off"
	@echo "make eco-dry-run    revision 2 on the fixed layout (ties only), and its sign-off of both grades"
	@echo "make b-synth, b-place, b-layout  derivative B: revision 1's sources synthesized in full, laid out in B's outline"
	@echo "make b-check-floorplan  B's placed-design checks, its floorplan check and that check's failure test"
	@echo "make b-early        the sign-off's early checks of B's placed layout at both grades"
	@echo "make b-signoff      B's sign-off at both grades, own checks and hand-off views, after make b-layout"
	@echo "make b-views-check  B's hand-off views against their committed checksums"
	@echo "make metal-source   revision 1 sources in $(METAL_SOURCE): the release with eco/rev1/*.patch applied"

# Reference model and its cases
cases:
	python3 model/gen_cases.py
	python3 tests/gen_extra_cases.py

cases-check:
	python3 -m unittest model.test_model
	python3 model/gen_cases.py --check
	python3 tests/gen_extra_cases.py --check

# Revision 1 sources
# A copy of the released sources with every patch of eco/rev1 applied, its
# own cases from the patched model, and a design description that points
# into the copy and carries the metal revision.
METAL_SOURCE := build/metal_fix/src
# Revision 1's bench reads build/metal_fix/src's cases unless told otherwise,
# so a copy elsewhere passes --own-cases here.
METAL_DESIGN_ARGS ?=

metal-source:
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb model tests design.json $(METAL_SOURCE)/
	for fix in eco/rev1/*.patch; do \
	    echo "applying $$fix"; \
	    patch -p1 --no-backup-if-mismatch --batch --fuzz=0 -d $(METAL_SOURCE) < $$fix \
	        || { echo "metal source: $$fix does not apply"; exit 1; }; \
	done
	cd $(METAL_SOURCE) && python3 -m unittest -q model.test_model
	python3 $(METAL_SOURCE)/model/gen_cases.py
	python3 $(METAL_SOURCE)/tests/gen_extra_cases.py
	python3 scripts/metal_fix_design.py $(METAL_SOURCE)/design.json --revision 1 --root $(METAL_SOURCE) $(METAL_DESIGN_ARGS) \
	    -o $(METAL_SOURCE)/design.json

# Bench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(CORES)

bench-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci -j $(CORES)

# The metal fix's bench, coverage and mutants on the revision 1 sources
bench-metal-ci: metal-source
	signoff run signoff/sitges_trp_metal_fix_154.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/metal_fix_ci -j $(CORES)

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

# Derivative B through placement, with its checks
B_CONFIG := signoff/sitges_trp_b.toml
B_CONFIG_154 := signoff/sitges_trp_b_154.toml
B_PLACED_DEF = $(B_RESULTS)/3_place.odb.def

b-check-floorplan:
	$(MAKE) --no-print-directory b-stage B_TARGET=layout-check-placed CHECK_PLACED_LOG=$(B_REPORTS)/3_check_placed.log
	python3 scripts/check_floorplan.py $(B_PLACED_DEF) flow/config_b.mk $(B_SYNTH)/sitges_trp.v
	scripts/test_check_floorplan_b.sh $(B_PLACED_DEF) flow/config_b.mk $(B_SYNTH)/sitges_trp.v

b-early:
	signoff run $(B_CONFIG) --early $(B_PLACED_DEF) --out $(SIGNOFF_OUT)/early_b -j $(CORES)
	signoff run $(B_CONFIG_154) --early $(B_PLACED_DEF) --out $(SIGNOFF_OUT)/early_b_154 -j $(CORES)

# Every stage to GDS, the whole sign-off, then the project's own checks
# Derivative B runs beside the base and revision 1 from its own copy of the
# sources, its sign-off on B_CORES cores; its output goes to build/b/signoff.log.
B_CORES ?= 6

signoff: synth
	$(MAKE) layout
	mkdir -p build/b
	{ $(MAKE) --no-print-directory b-synth b-layout && CORES=$(B_CORES) scripts/signoff_b.sh; } \
	    > build/b/signoff.log 2>&1 & derivative=$$!; \
	scripts/signoff.sh; status=$$?; \
	wait $$derivative || { status=1; echo "sign-off: derivative B failed, log in build/b/signoff.log"; }; \
	echo "Derivative B:"; grep -E '^(SIGNOFF|FAIL|PASSED|FAILED|gls:|derivative B)' build/b/signoff.log; \
	exit $$status

# Derivative B's sign-off, own checks and views, after make b-layout
b-signoff:
	scripts/signoff_b.sh

# Derivative B's hand-off views against their committed checksums
B_RELEASE_VIEWS := signoff/derivative_b_views.sha256

b-views-check:
	python3 scripts/release_views.py check $(B_WORK)/views --list $(B_RELEASE_VIEWS)

# Hand-off views, from the final layout and the sign-off extraction
views:
	$(MAKE) layout-views

# Hand-off views against the release's checksums. The metal fix patches the
# released database, so it starts only from a build whose views are the
# release's.
RELEASE_VIEWS := signoff/release_1.3_views.sha256
release-views-check:
	python3 scripts/release_views.py check $(VIEWS_OUT) --list $(RELEASE_VIEWS)

metal-synth: release-views-check

# Hand-off views of the metal fix, by the recipes of make views on the fixed
# layout and the extraction of its 142.9 MHz sign-off, as for the release.
METAL_VIEWS_OUT := $(METAL_WORK)/views
METAL_PARASITICS := build/signoff/sitges_trp_metal_fix/parasitics

metal-views:
	@test -s $(METAL_WORK)/final/sitges_trp.gds || { echo "metal views: no fixed layout, run make metal-fix first"; exit 1; }
	$(MAKE) --no-print-directory layout-views LAYOUT_FINAL=$(METAL_WORK)/final VIEWS_OUT=$(METAL_VIEWS_OUT) \
	    VIEWS_PARASITICS=$(METAL_PARASITICS) VIEWS_READ_LAYOUT="revision $(METAL_REVISION), final layout of $(METAL_WORK)/final"

# Hand-off views of the fix against revision 1's released checksums (run
# S12), so that a change to a shared script cannot alter them unseen
METAL_RELEASE_VIEWS := signoff/revision_1_views.sha256

metal-views-check:
	python3 scripts/release_views.py check $(METAL_VIEWS_OUT) --list $(METAL_RELEASE_VIEWS)

# Masks that the metal fix changed, from the release's hand-off GDS to the
# fix's, layer by layer. A metal fix redraws Metal1 to Metal5 and their vias
# alone, so a difference on any other layer fails, base layers and top metal alike.
METAL_MASK_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
METAL_MASKS_REFERENCE ?= $(VIEWS_OUT)/sitges_trp.gds
METAL_MASKS_CANDIDATE ?= $(METAL_VIEWS_OUT)/sitges_trp.gds
METAL_MASKS_OUT ?= $(METAL_WORK)/masks

metal-masks: release-views-check
	mkdir -p $(METAL_MASKS_OUT)
	$(VIEWS_PYTHON) scripts/gds_xor.py $(METAL_MASKS_REFERENCE) $(METAL_MASKS_CANDIDATE) \
	    --layers $(VIEWS_READ_LAYERS) --may-change $(METAL_MASK_LAYERS) --threads $(VIEWS_XOR_THREADS) \
	    --table $(METAL_MASKS_OUT)/changed_layers.csv > $(METAL_MASKS_OUT)/gds_xor.log 2>&1; \
	status=$$?; grep -E '^(CHANGED|PASS|FAIL|ERROR|NOTE)' $(METAL_MASKS_OUT)/gds_xor.log; exit $$status

# Port timing of the metal fix against the release, every arc and check of
# the timing models at each corner. The fix changed no port logic, so a port
# arc that moves by more than the limit (10 ps unless given) fails.
METAL_PORTS_OUT ?= $(METAL_WORK)/ports
METAL_PORTS_LIMIT ?=

metal-ports: release-views-check
	mkdir -p $(METAL_PORTS_OUT)
	python3 scripts/compare_liberty.py $(VIEWS_OUT) $(METAL_VIEWS_OUT) $(addprefix --corner ,$(VIEWS_CORNERS)) \
	    $(if $(METAL_PORTS_LIMIT),--limit $(METAL_PORTS_LIMIT)) --summary $(METAL_PORTS_OUT)/port_timing.rst \
	    > $(METAL_PORTS_OUT)/compare.log 2>&1; \
	status=$$?; grep -E '^(largest|NOTE|ERROR|PASS)|^FAIL [A-Za-z0-9_]+: [0-9]+ tables' $(METAL_PORTS_OUT)/compare.log; \
	test ! -s $(METAL_PORTS_OUT)/port_timing.rst || cat $(METAL_PORTS_OUT)/port_timing.rst; exit $$status

# Nets of the metal fix against the release: those routed again, with their
# layers, length and slow-corner capacitance, and those whose wires stayed but
# whose capacitance moved by more than METAL_ROUTES_COUPLED fF, because the
# fix's new wires run beside them.
METAL_ROUTES_OUT ?= $(METAL_WORK)/routes
METAL_ROUTES_COUPLED ?= 1.0

metal-routes: release-views-check
	mkdir -p $(METAL_ROUTES_OUT)
	python3 scripts/route_changes.py $(VIEWS_OUT)/sitges_trp.def $(METAL_VIEWS_OUT)/sitges_trp.def \
	    --spef-before $(VIEWS_OUT)/slow_1p08V_125C.spef --spef-after $(METAL_VIEWS_OUT)/slow_1p08V_125C.spef \
	    --coupled $(METAL_ROUTES_COUPLED) --csv $(METAL_ROUTES_OUT)/route_changes.csv \
	    > $(METAL_ROUTES_OUT)/route_changes.txt
	tail -2 $(METAL_ROUTES_OUT)/route_changes.txt

# Block size by unit and by kind of added cell, after make signoff
size:
	$(MAKE) synth-units
	scripts/size_report.sh

# The metal fix keeps the released cells, so its figures take the released
# synthesis and count the spares that the used-spare list names as logic.
USED_SPARES := eco/rev1/spares.csv

size-metal-fix:
	SIZE_DEF=$(METAL_WORK)/final/sitges_trp.def SIZE_SPARES=$(USED_SPARES) \
	    SIZE_SPEF_DIR=build/signoff/sitges_trp_metal_fix/parasitics SIZE_OUT=build/size_metal_fix \
	    scripts/size_report.sh

# Gate-level cases of the metal fix
# The rules of make gls on the fixed netlist, the 6.5 ns sign-off extraction
# of the fix and the copy's basic case in place of the workload, since the
# workload keeps MIN_WIDTH at 0 for the power figure and the basic case sets
# it to 40 through its register writes. No stitching step ran on the fixed netlist, so its chains
# are traced from the scan ports and held against the released report.
GLS_METAL_OUT := $(METAL_WORK)/gls
GLS_METAL_CHAINS := $(GLS_METAL_OUT)/scan_chains.json
GLS_METAL_PARASITICS ?= build/signoff/sitges_trp_metal_fix_154/parasitics
GLS_METAL = GLS_NETLIST=$(METAL_WORK)/final/sitges_trp.v GLS_PARASITICS=$(GLS_METAL_PARASITICS) \
	GLS_CHAINS=$(GLS_METAL_CHAINS) GLS_WORKLOAD=$(METAL_SOURCE)/tests/cases/basic GLS_OUT=$(GLS_METAL_OUT)

gls-metal-chains:
	python3 scripts/chain_report.py $(METAL_WORK)/final/sitges_trp.v --base $(LAYOUT_REPORTS)/scan_chains.json \
	    -o $(GLS_METAL_CHAINS)

gls-metal-sdf:
	$(MAKE) --no-print-directory $(GLS_METAL) gls-sdf

gls-metal: gls-metal-chains
	$(MAKE) --no-print-directory $(GLS_METAL) gls

gls-metal-test: gls-metal-chains
	$(MAKE) --no-print-directory $(GLS_METAL) gls-test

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
