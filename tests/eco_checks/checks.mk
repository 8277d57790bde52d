# SPARE AND REVISION CHECK ON FAULTY COPIES
# Copies of release 1.4's final layout (ECO_CHECK_BASE) with revision bits moved and spares wired
# in, each checked by compact-spares. The target fails unless every faulty copy fails the check
# for its own fault and every good copy passes. The layout is not built here. Each case is a
# router session of its own, and ECO_CHECK_JOBS of them run at a time.
ECO_CHECK_BASE ?= $(COMPACT_FLOW)/final.odb
ECO_CHECK_DIR ?= $(COMPACT_DIR)/eco_checks
ECO_CHECK_JOBS ?= 2

.PHONY: compact-eco-check-copies compact-eco-check-faults

compact-eco-check-copies:
	@test -f $(ECO_CHECK_BASE) || { echo "no layout $(ECO_CHECK_BASE)"; exit 1; }
	rm -rf $(ECO_CHECK_DIR) && mkdir -p $(ECO_CHECK_DIR)
	cp $(ECO_CHECK_BASE) $(ECO_CHECK_DIR)/release_1_4.odb
	ECO_CHECK_BASE=$(ECO_CHECK_DIR)/release_1_4.odb ECO_CHECK_DIR=$(ECO_CHECK_DIR) FLOW_SCRIPT=tests/eco_checks/make_copies.tcl \
		$(PNR) -log $(ECO_CHECK_DIR)/make_copies.log $(PNR_STAGE)

compact-eco-check-faults: compact-eco-check-copies
	ECO_CHECK_JOBS=$(ECO_CHECK_JOBS) tests/eco_checks/run.sh $(ECO_CHECK_DIR)
