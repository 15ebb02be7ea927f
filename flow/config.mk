# sitges_trp layout settings for OpenROAD-flow-scripts

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = sitges_trp
export DESIGN_NICKNAME = sitges_trp

# Design inputs
ifeq ($(strip $(SYNTH_NETLIST)),)
  $(error SYNTH_NETLIST must name the synthesized netlist)
endif
export SYNTH_NETLIST_FILES = $(abspath $(SYNTH_NETLIST))
export SDC_FILE = $(PROJECT_DIR)/constraints/sitges_trp.sdc
# The flow drops SDC_FILE after placement, so the hooks that read the
# constraints again take them from here.
export CONSTRAINTS_SDC ?= $(SDC_FILE)

# Two-port SRAM, read from the PDK where it lies
export SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
#
# Outline at 54% starting utilization and 1.6:1, frozen with the RTL:
#   synthesized cells 0.7037 mm2 (WINDOW_DEPTH 6) plus 7 macros of
#   702.83 x 136.97 um = 0.6739 mm2, so the core is 1.3775 / 0.54 = 2.5510 mm2,
#   2020 x 1263 um at 1.6:1.
#   Snapped to the cell grid: 4209 sites of 0.48 um by 334 rows of 3.78 um
#   = 2020.32 x 1262.52 um (2.5507 mm2, aspect 1.600, utilization 54.0%).
#   The die adds 10.08 um (21 sites) in x and 11.34 um (3 rows) in y on each
#   side, so that the core stays on the site and row grid.
export DIE_AREA = 0 0 2040.48 1285.20
export CORE_AREA = 10.08 11.34 2030.40 1273.86
export TARGET_UTILIZATION = 54
export UTILIZATION_TOLERANCE = 3
export CORE_ASPECT = 1.6

export MACRO_PLACE_HALO = 20 20
export TABLE_WEST_OFFSET = 250
export PIN_CHANNEL = 60
export RAW_STAGE_REACH = 150
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# The metal revision's tie cells are made dont_touch before the floorplan's
# dead-logic and tie clean-up, which would remove or split them.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/metal_rev.tcl
# The floorplan script buffers the ports itself.
export DONT_BUFFER_PORTS = 1
export IO_CONSTRAINTS = $(FLOW_DIR)/io.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Scan chains, one clock each: chains 0 to 6 on clk, chain 7 on axi_clk
export SCAN_CLOCKS = clk clk clk clk clk clk clk axi_clk

# Placement
#
# Timing-driven global placement stays on. The chains are stitched after it,
# so it only sees each scan input looped back to its own flop.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# The stock placement stage repairs design rules only. Setup is repaired
# on the global placement, before legalization, and the stitched netlist
# is written beside the placed database.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_netlist.tcl

# Clock tree
#
# The kit's fanout limit of 8 binds the leaves of the tree too. Port budgets
# count from the built tree, so the constraints are read again after it and
# the repair runs there (cts_repair.tcl), after each clock's root has been
# brought to release 1.2's mean arrival. Hold into the SRAM inputs is
# repaired with 0.1 ns to spare.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# Release 1.2's mean clock arrivals, which the trees are brought to
export CLOCK_ARRIVAL_REFERENCE = $(PROJECT_DIR)/signoff/release_1.2_clock_arrival.json
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# Routing
#
# Layer adjustments are set just before global routing, so that the
# placer's routability model never sees them.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_cleanup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ECO stage
#
# The ECO stage after routing takes back repair cells while setup at the
# slow corner stays at this floor or at what routing left, whichever is
# lower.
export ECO_SETUP_FLOOR = 0.35

# Finishing
#
# Decap cells take every gap of four sites or more, and fill cells the rest.
# Signal routing starts on Metal2, so the decaps' Metal1 meets no wire. Metal
# density fill is left to the chip.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8
export USE_FILL = 0
