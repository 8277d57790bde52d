# TESTS OF RELEASE 1.5
COMPACT_ECO_TB := $(COMPACT_ECO_DIR)/tb
COUNT_CASES := burst full_buffer clear fct_drop

.PHONY: compact-eco-tests compact-eco-differential compact-eco-count-test compact-eco-release-count-test \
	compact-eco-reset-test

# The model's cases, the unit and core tests, the reset, port-control and drop count tests on the
# release's RTL, and release 1.1's credit test in the release's copy
compact-eco-tests: compact-eco-tree
	@mkdir -p $(COMPACT_ECO_TB); \
	failed=""; \
	$(PYTEST) tests/model || failed="$$failed model"; \
	DESIGN=$(COMPACT_ECO_DESIGN) BUILD=$(COMPACT_ECO_TB)/core tests/core/run.sh || failed="$$failed core"; \
	DESIGN=$(COMPACT_ECO_DESIGN) BUILD=$(COMPACT_ECO_TB)/ecc tests/core/run_ecc.sh || failed="$$failed ecc"; \
	DESIGN=$(COMPACT_ECO_DESIGN) BUILD=$(COMPACT_ECO_TB)/elab tests/elab/run.sh || failed="$$failed elab"; \
	SIM_SYS_PERIOD=10 DESIGN=$(COMPACT_ECO_DESIGN) SIM_BUILD=$(COMPACT_ECO_TB)/reset tests/reset/run.sh rtl \
		|| failed="$$failed reset"; \
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [f.replace("rsw_grade_100", "rsw_grade_compact") for f in d["files"]]; \
		d["files"].insert(d["files"].index("rtl/rsw_regs.sv"), "rtl/rsw_revision.sv"); \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(COMPACT_ECO_SRC)/design.json $(COMPACT_ECO_TB)/copy_design.json \
		&& (cd $(COMPACT_ECO_SRC) && DESIGN=$(abspath $(COMPACT_ECO_TB))/copy_design.json \
		SIM_BUILD=$(abspath $(COMPACT_ECO_TB))/credit tests/credit/run.sh) || failed="$$failed credit"; \
	DESIGN=$(COMPACT_ECO_DESIGN) SIM_BUILD=$(COMPACT_ECO_TB)/port_control tests/port_control/run.sh rtl \
		|| failed="$$failed port-control"; \
	DESIGN=$(COMPACT_ECO_DESIGN) SIM_BUILD=$(COMPACT_ECO_TB)/drop_count_rtl tests/drop_count/run.sh rtl \
		|| failed="$$failed drop-count"; \
	if [ -n "$$failed" ]; then echo "release 1.5 tests failed:$$failed"; exit 1; fi; \
	echo "release 1.5 tests passed"

# The release's RTL against release 1.1's function, which takes the release's ID revision
compact-eco-differential: compact-eco-tree
	DESIGN=$(COMPACT_ECO_DESIGN) DIFF_BUILD=$(COMPACT_ECO_DIR)/differential DIFF_SEED=$(DIFF_SEED) \
		DIFF_CYCLES=$(DIFF_CYCLES) tests/differential/run.sh

# DROP COUNT
# The copy is not made again here, so that the sign-off's fault can put release 1.4's drop term
# back into it first. A netlist is named by COUNT_NETLIST.
COUNT_NETLIST ?=
compact-eco-count-test:
	DESIGN=$(COMPACT_ECO_DESIGN) SIM_BUILD=$(COMPACT_ECO_TB)/drop_count_$(if $(COUNT_NETLIST),netlist,rtl) \
		tests/drop_count/run.sh $(if $(COUNT_NETLIST),$(abspath $(COUNT_NETLIST)),rtl)

# Each case alone on release 1.4's RTL, which must fail it on its count and on nothing else
COUNT_RELEASE_BUILD := $(COMPACT_ECO_TB)/drop_count_release_1_4
compact-eco-release-count-test: compact-tree
	@missed=""; \
	for name in $(COUNT_CASES); do \
		rm -f $(COUNT_RELEASE_BUILD)/case_$$name.log; \
		DESIGN=$(COMPACT_DESIGN) SIM_BUILD=$(COUNT_RELEASE_BUILD) tests/drop_count/run.sh rtl $$name; \
		grep -q "^DROP COUNT FAIL: case $$name on the count alone" $(COUNT_RELEASE_BUILD)/case_$$name.log \
			|| missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "release 1.4 did not fail these cases on their count alone:$$missed"; exit 1; fi; \
	echo "release 1.4 fails every drop count case on its count alone, as it must"

# RESET TEST ON A NETLIST
# Release 1.1's reset cases, from the release's copy, on a netlist (RESET_DESIGN)
compact-eco-reset-test:
	cd $(COMPACT_ECO_SRC) && DESIGN=$(abspath $(COMPACT_ECO_DESIGN)) SIM_BUILD=$(abspath $(COMPACT_ECO_TB))/reset_netlist \
		tests/reset/run.sh $(abspath $(RESET_DESIGN))
