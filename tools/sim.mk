# Four-state simulations of netlists in poppy (include from the project root)

SIM_OUT ?= build/sim
SIM_THREADS ?= 3

# Netlist under test, for example the placed and stitched one
XPROP_NETLIST ?=

SIM_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v \
             $(SIM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: sim-xprop

# Control outputs known from reset on, every flop starting at X.
#
# A copy of the placed netlist with RESET_B of the up_ready flop
# (u_upper_ingress.in_ready) tied high fails here: up_ready is x at 1.0 ns,
# before the first clock edge, and poppy ends with 1.
sim-xprop:
	@test -n "$(XPROP_NETLIST)" || { echo "simulation: set XPROP_NETLIST to the netlist"; exit 1; }
	@for file in $(XPROP_NETLIST) $(SIM_MODELS); do \
	    test -f $$file || { echo "simulation: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(SIM_OUT)/xprop
	cd $(SIM_OUT)/xprop && poppy sim $(abspath tests/xprop_tb.sv) $(abspath $(XPROP_NETLIST)) $(SIM_MODELS) \
	    -DFUNCTIONAL -nospecify --top xprop_tb --seed 1 \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > run.log 2>&1; \
	    status=$$?; grep -E '^(ERROR|PASS)|unknown in' run.log; exit $$status
