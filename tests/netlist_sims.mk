# NETLIST SIMULATIONS
# Each runs on the newest netlist of the flow. The scan flush needs the stitched one and its
# chain file, and fails when either is missing.
SIM_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_stitch.v $(FLOW_DIR)/detail.v) $(FLOW_DIR)/synth.v)
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/scan_stitch.v)
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt

# clk_sys and clk_tx period in ns, which the reset test takes as well (8 for the 125 MHz grade)
SIM_SYS_PERIOD ?= 10
export SIM_SYS_PERIOD

.PHONY: netlist-sims occ-sim scan-sim xprop-sim xprop-rtl-sim

occ-sim:
	tests/occ/run.sh $(SIM_NETLIST)

scan-sim:
	tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

xprop-sim:
	tests/xprop/run.sh $(SIM_NETLIST)

xprop-rtl-sim:
	SIM_BUILD=build/netlist_sims/xprop_rtl tests/xprop/run.sh rtl

# Every simulation runs, so one failure does not hide the others.
netlist-sims:
	@failed=""; \
	tests/occ/run.sh $(SIM_NETLIST) || failed="$$failed occ"; \
	tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) || failed="$$failed scan"; \
	tests/xprop/run.sh $(SIM_NETLIST) || failed="$$failed xprop"; \
	SIM_BUILD=build/netlist_sims/xprop_rtl tests/xprop/run.sh rtl || failed="$$failed xprop-rtl"; \
	if [ -n "$$failed" ]; then echo "netlist simulations failed:$$failed"; exit 1; fi
