# Gate-level cases of the final netlist: SDF in laypnr, runs in poppy (include from the project root, after layout.mk)

GLS_BUILD ?= build
GLS_OUT ?= build/gls
GLS_NETLIST ?= $(GLS_BUILD)/layout/final/sitges_trp.v
GLS_PARASITICS ?= $(GLS_BUILD)/signoff/sitges_trp/parasitics
GLS_CHAINS ?= $(GLS_BUILD)/layout/reports/ihp-sg13g2/sitges_trp/base/scan_chains.json
GLS_SDF_DIR ?= $(GLS_OUT)/sdf
GLS_BENCH ?= tests/gls_tb.sv
# The basic case, since it sets MIN_WIDTH to 40 through its register writes
# while the workload keeps it at 0 for the power figure
GLS_WORKLOAD ?= tests/cases/basic
GLS_THREADS ?= 2
GLS_GRADE ?= 154
GLS_MODES = func scan_shift
GLS_CORNERS = slow fast
gls_corner.slow = slow_1p08V_125C
gls_corner.fast = fast_1p32V_m40C

# Cell and SRAM models of the kit, with their specify blocks
GLS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GLS_MODELS = $(GLS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(GLS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(GLS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             $(GLS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: gls-sdf gls gls-test gls-run

# SDF, one laypnr session a mode and corner, so that no two corners are loaded
# together, then its copy with the constraints' derates and hold uncertainty
define gls_sdf_session
	SDF_NETLIST=$(abspath $(GLS_NETLIST)) SDF_LIBS="$(views_libs.$(gls_corner.$(2)))" \
	    SDF_SPEF=$(abspath $(GLS_PARASITICS)/$(gls_corner.$(2)).spef) SDF_SDC=$(abspath $(LAYOUT_SDC)) \
	    SDF_MODE=$(1) SDF_OUT=$(abspath $(GLS_SDF_DIR))/$(1)_$(2).sdf TRP_GRADE=$(GLS_GRADE) \
	    $(LAYPNR) -exit -no_init -threads $(GLS_THREADS) flow/write_sdf.tcl > $(GLS_SDF_DIR)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(GLS_SDF_DIR)/$(1)_$(2).log; exit 1; }
	test -s $(GLS_SDF_DIR)/$(1)_$(2).sdf
	@echo "SDF $(1) $(2): $$(tr '\n' ' ' < $(GLS_SDF_DIR)/$(1)_$(2).timing)"
	python3 scripts/sdf_derate.py $(GLS_SDF_DIR)/$(1)_$(2).sdf $(GLS_SDF_DIR)/$(1)_$(2)_ocv.sdf \
	    --timing $(GLS_SDF_DIR)/$(1)_$(2).timing

endef

gls-sdf:
	@for file in $(GLS_NETLIST) $(foreach corner,$(GLS_CORNERS),$(GLS_PARASITICS)/$(gls_corner.$(corner)).spef); do \
	    test -f $$file || { echo "SDF: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(GLS_SDF_DIR)
	$(foreach mode,$(GLS_MODES),$(foreach corner,$(GLS_CORNERS),$(call gls_sdf_session,$(mode),$(corner))))

# Every case without delays and at each corner, on the SDF as written and on
# its derated copy, compared cycle by cycle
GLS_RUN = $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) gls-run
GLS_COMPARE_ARGS ?=

gls:
	python3 scripts/gls_compare.py --simulate "$(GLS_RUN)" --bench $(GLS_BENCH) \
	    --netlist $(GLS_NETLIST) --chains $(GLS_CHAINS) --sdf-dir $(GLS_SDF_DIR) --work $(GLS_OUT)/runs \
	    --workload $(GLS_WORKLOAD) $(GLS_COMPARE_ARGS)

# Fails on the derated slow SDF with one clock gate or one SRAM slowed, on
# wider hold limits, on a shorter period, on an SDF row that the derating
# cannot read, and on a wrong chain length
gls-test:
	GLS_SIMULATE="$(GLS_RUN)" GLS_WORKLOAD=$(GLS_WORKLOAD) scripts/test_gls.sh $(GLS_NETLIST) $(GLS_CHAINS) $(GLS_SDF_DIR) $(GLS_OUT)/test

# One run for scripts/gls_compare.py: GLS_RUN_KIND (zero or timed),
# GLS_RUN_WORK, for timed runs GLS_RUN_SDF and GLS_RUN_DELAYS (min or max),
# GLS_RUN_ACTIVITY for a SAIF file, and the bench's plusargs in
# GLS_RUN_ARGS. poppy's results are left in the work folder as result.txt
# ("name value" lines) and violations.tsv, which hold none of its messages.
#
# With -tchk_report poppy only reports a violation and leaves the notifiers
# at rest, so a violation fails the run through the report and the traces
# stay comparable. -neg_tchk lets the kit's negative hold and SRAM setup
# limits act instead of clamping them to zero. -sdf_port_wires applies the
# wires into the block's output ports, which poppy leaves out by default. It
# still leaves out 6 of the 180 without naming them (s_axi_arready,
# s_axi_wready, s_axi_bvalid, s_axi_rvalid and both bits of s_axi_bresp,
# found by annotating each port group alone, 0.3 ps each), so the comparison
# only asks for every wire inside the block.
GLS_RUN_TIMEOUT ?= 1800
gls_sim = poppy sim $(abspath $(GLS_BENCH)) $(abspath $(GLS_NETLIST)) $(GLS_MODELS) --top gls_tb --seed 1 \
	--threads $(GLS_THREADS) --build-threads $(GLS_THREADS) \
	$(if $(GLS_RUN_ACTIVITY),--activity $(GLS_RUN_ACTIVITY) --activity-scope gls_tb.dut)
gls_sim.zero = $(gls_sim) -nospecify
gls_sim.timed = $(gls_sim) -sdf_mtm $(GLS_RUN_DELAYS) -sdf gls_tb.dut=$(GLS_RUN_SDF) -sdf_port_wires -neg_tchk \
	-tchk_report checks.tsv

# poppy's annotation summary and timing-check count, as "name value" lines
gls_annotation.cells = s/^\[sdf\] .*: cells ([0-9]+)\/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\).*/cells_matched \1\ncells \2\ncells_not_found \3\ncells_mismatched \4/p
gls_annotation.arcs = s/^\[sdf\] .*; IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\); TIMINGCHECK ([0-9]+) \(([0-9]+) applied\).*/paths \1\npaths_applied \2\nwires \3\nwires_applied \4\nwires_unresolved \5\nchecks \6\nchecks_applied \7/p
gls_annotation.errors = s/^\[sdf\] .*; skipped constructs ([0-9]+); parse errors ([0-9]+);.*/skipped \1\nparse_errors \2/p
gls_annotation.negative = s/^\[sdf\] .*, ([0-9]+) infeasible.*/negative_limits_infeasible \1/p
gls_annotation.checks = s/^\[tchk\] timing checks \(report-only, unit 1ps\): ([0-9]+) violation.*/violations_counted \1/p
gls_annotation = $(foreach part,cells arcs errors negative checks,sed -nE '$(gls_annotation.$(part))' run.log;)

# poppy's violation report, in picoseconds, as violations.tsv
gls_report_header = t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by
gls_violations = awk -F '\t' -v OFS='\t' -v header='$(gls_report_header)' \
	'NR == 1 { if ($$0 != header) { print "report no_header"; exit } \
	           print "time_ps", "instance", "cell", "check", "reference_ps", "event_ps", "limit_ps", "short_ps" > "violations.tsv"; \
	           next } \
	 NF == 8 && $$1 ~ /^[0-9]+$$/ && $$5 ~ /^[0-9]+$$/ && $$6 ~ /^[0-9]+$$/ && $$7 ~ /^-?[0-9]+$$/ && $$8 ~ /^[0-9]+$$/ { \
	           sub(/^\$$/, "", $$4); print > "violations.tsv"; rows++; next } \
	 { unparsed++ } \
	 END { if (NR > 0) { print "report read"; print "report_rows", rows + 0; print "report_unparsed", unparsed + 0 } }'

gls-run:
	@test -n "$(GLS_RUN_WORK)" || { echo "gls-run: GLS_RUN_WORK is not set"; exit 1; }
	@test -n "$(gls_sim.$(GLS_RUN_KIND))" || { echo "gls-run: unknown kind '$(GLS_RUN_KIND)'"; exit 1; }
	@mkdir -p $(GLS_RUN_WORK)
	@cd $(GLS_RUN_WORK) && rm -f run.log checks.tsv violations.tsv result.txt && \
	    start=$$(date +%s.%N); \
	    timeout $(GLS_RUN_TIMEOUT) $(gls_sim.$(GLS_RUN_KIND)) $(addprefix +,$(GLS_RUN_ARGS)) > run.log 2>&1; \
	    status=$$?; \
	    echo "status $$status" > result.txt; \
	    awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "seconds %.2f\n", end - start }' >> result.txt; \
	    if [ $(GLS_RUN_KIND) = timed ]; then \
	        echo "annotations $$(grep -c '^\[sdf\]' run.log)" >> result.txt; \
	        { $(gls_annotation) } >> result.txt; \
	        if [ -f checks.tsv ]; then $(gls_violations) checks.tsv >> result.txt; fi; \
	    fi
