# TESTS OF RELEASE 1.6
DEEP_TB := $(DEEP_DIR)/tb
DEEP_CASES ?= whole_4089 over_4098 upsets wrap drop_4096 credit latency
DEEP_REVISION = $(shell python3 -c 'import json, re, sys; \
	defines = json.load(open(sys.argv[1]))["bench"]["defines"]; \
	found = [re.fullmatch(r"EXPECTED_ID=32.h([0-9a-fA-F_]+)", item) for item in defines]; \
	found = [int(item.group(1).replace("_", ""), 16) for item in found if item]; \
	print("0x%02x" % (found[0] & 0xff) if len(found) == 1 else "none")' $(DEEP_DESIGN))
DEEP_REVISION_NETLIST ?= $(DEEP_FLOW)/synth.v

.PHONY: deep-tests deep-cases deep-netlist-tests deep-differential deep-assertion-faults deep-case-faults \
	deep-differential-fault

# The model's cases, the unit and core tests, the reset, port-control and drop count tests and
# the new cases on the release's RTL, release 1.1's credit test in the release's copy, and the
# revision test on the synthesized netlist, which is not built here
deep-tests: deep-tree
	@mkdir -p $(DEEP_TB); \
	failed=""; \
	$(PYTEST) tests/model || failed="$$failed model"; \
	DESIGN=$(DEEP_DESIGN) BUILD=$(DEEP_TB)/core tests/core/run.sh || failed="$$failed core"; \
	DESIGN=$(DEEP_DESIGN) BUILD=$(DEEP_TB)/ecc tests/core/run_ecc.sh || failed="$$failed ecc"; \
	DESIGN=$(DEEP_DESIGN) BUILD=$(DEEP_TB)/elab tests/elab/run.sh || failed="$$failed elab"; \
	SIM_SYS_PERIOD=10 DESIGN=$(DEEP_DESIGN) SIM_BUILD=$(DEEP_TB)/reset tests/reset/run.sh rtl || failed="$$failed reset"; \
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [f[len(sys.argv[3]):] if f.startswith(sys.argv[3]) else f for f in d["files"]]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(DEEP_DESIGN) $(DEEP_TB)/copy_design.json $(DEEP_SRC)/ \
		&& (cd $(DEEP_SRC) && DESIGN=$(abspath $(DEEP_TB))/copy_design.json \
		SIM_BUILD=$(abspath $(DEEP_TB))/credit tests/credit/run.sh) || failed="$$failed credit"; \
	DESIGN=$(DEEP_DESIGN) SIM_BUILD=$(DEEP_TB)/port_control tests/port_control/run.sh rtl || failed="$$failed port-control"; \
	DESIGN=$(DEEP_DESIGN) SIM_BUILD=$(DEEP_TB)/drop_count tests/drop_count/run.sh rtl || failed="$$failed drop-count"; \
	test "$(DEEP_REVISION)" != none && REVISION_BUILD=$(DEEP_TB)/revision REVISION=$(DEEP_REVISION) \
		tests/revision/run.sh $(DEEP_REVISION_NETLIST) || failed="$$failed revision"; \
	DESIGN=$(DEEP_DESIGN) SIM_BUILD=$(DEEP_TB)/cases_rtl tests/deep/run.sh rtl $(DEEP_CASES) || failed="$$failed cases"; \
	if [ -n "$$failed" ]; then echo "release 1.6 tests failed:$$failed"; exit 1; fi; \
	echo "release 1.6 tests passed"

deep-cases: deep-tree
	DESIGN=$(DEEP_DESIGN) SIM_BUILD=$(DEEP_TB)/cases_rtl tests/deep/run.sh rtl $(DEEP_CASES)

# NETLIST
# The new cases and release 1.1's reset cases, from the release's copy, on a netlist (NETLIST,
# the final one by default)
DEEP_NETLIST = $(or $(NETLIST),$(DEEP_FLOW)/final.v)
deep-netlist-tests: deep-tree
	@failed=""; \
	DESIGN=$(DEEP_DESIGN) SIM_BUILD=$(DEEP_TB)/cases_netlist tests/deep/run.sh $(DEEP_NETLIST) $(DEEP_CASES) \
		|| failed="$$failed cases"; \
	(cd $(DEEP_SRC) && DESIGN=$(abspath $(DEEP_DESIGN)) SIM_BUILD=$(abspath $(DEEP_TB))/reset_netlist \
		tests/reset/run.sh $(abspath $(DEEP_NETLIST))) || failed="$$failed reset"; \
	if [ -n "$$failed" ]; then echo "release 1.6 netlist tests on $(DEEP_NETLIST) failed:$$failed"; exit 1; fi; \
	echo "release 1.6 netlist tests on $(DEEP_NETLIST) passed"

# DIFFERENTIAL
# The release's RTL against release 1.5's own copy, seeds 1 to 3 unless DIFF_SEED is given
DEEP_DIFF_SEEDS = $(if $(filter command line environment,$(origin DIFF_SEED)),$(DIFF_SEED),1 2 3)
deep-differential: deep-tree compact-eco-tree
	@failed=""; \
	for seed in $(DEEP_DIFF_SEEDS); do \
		DESIGN=$(DEEP_DESIGN) REFERENCE_DESIGN=$(COMPACT_ECO_DESIGN) DIFF_BUILD=$(DEEP_DIR)/differential/seed_$$seed \
			DIFF_SEED=$$seed DIFF_CYCLES=$(DIFF_CYCLES) tests/deep/differential.sh || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "differential run against release 1.5 failed for seeds$$failed"; exit 1; fi; \
	echo "differential run against release 1.5 passed for seeds $(DEEP_DIFF_SEEDS)"

# FAULTS
# Copies of the release's RTL with one fault each, under $(DEEP_DIR)/faults. Each target passes
# only when its check fails on the faulty copy.
deep-assertion-faults: deep-tree
	DESIGN=$(DEEP_DESIGN) FAULT_BUILD=$(DEEP_DIR)/faults tests/deep/faults.sh assertions

deep-case-faults: deep-tree compact-eco-tree
	DESIGN=$(DEEP_DESIGN) RELEASE_DESIGN=$(COMPACT_ECO_DESIGN) FAULT_BUILD=$(DEEP_DIR)/faults tests/deep/faults.sh cases

deep-differential-fault: deep-tree compact-eco-tree
	DESIGN=$(DEEP_DESIGN) REFERENCE_DESIGN=$(COMPACT_ECO_DESIGN) FAULT_BUILD=$(DEEP_DIR)/faults \
		DIFF_CYCLES=60000 tests/deep/faults.sh differential
