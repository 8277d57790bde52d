# FUNCTIONAL ECO 1
# The patches in eco/ apply to copies under build/eco1, so that release 1.0's sources stay as
# released. src holds every patch, base only the tests, on release 1.0's RTL. The ECO's layout on
# release 1.0's final routed database is in eco/layout.mk, which the build no longer includes.
ECO_DIR ?= build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_BASE := $(ECO_DIR)/base
ECO_FLOW := $(ECO_DIR)/flow
ECO_TEST_PATCHES := $(sort $(wildcard eco/tests*.patch))
ECO_PATCHES := eco/rtl.patch $(ECO_TEST_PATCHES)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_CONFIG := signoff/$(TOP)_eco1.toml
RELEASE_FLOW := build/flow

.PHONY: eco-tree eco-base eco-design eco-synth eco-reset-test eco-release-tests eco-revert-fix eco-tests eco-ci

# COPIES
# Each copy is made again from the working tree's files and patched beside the old one, which
# then takes only the files whose content differs, so that a run reading the copy never sees
# it half made. The copy's own build folder stays. The folder beside it is the shell's own, so
# that two runs that make the same copy at once do not share it.
define eco_copy
	@new=$(1).new.$$$$; rm -rf $$new && mkdir -p $$new && \
	git ls-files -co --exclude-standard -z | xargs -0 cp --parents -t $$new && \
	for patch in $(2); do patch -s -p1 -d $$new < $$patch || exit 1; done && \
	mkdir -p $(1) && rsync -a --checksum --delete --exclude /build $$new/ $(1)/ && rm -rf $$new
	@echo "$(1): $(words $(2)) patches applied"
endef

eco-tree:
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))

eco-base:
	$(call eco_copy,$(ECO_BASE),$(ECO_TEST_PATCHES))

# The design description for sign-off names the patched copy's RTL and testbench.
eco-design: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: eco-tree
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as release 1.0
$(ECO_FLOW)/synth.stamp: eco-tree FORCE
	$(call stamp,$(ECO_RTL) $(SYNTH_SCRIPT) flow/settings.tcl $(CONSTRAINTS) tools/tools.mk,$(TX_FIFO_DEPTH))

eco-synth: $(ECO_FLOW)/synth.v
$(ECO_FLOW)/synth.v: $(ECO_FLOW)/synth.stamp
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_FLOW)/synth $(TX_FIFO_DEPTH) constraints/func.sdc $(THREADS) $(ECO_RTL) \
		> $(ECO_FLOW)/synth.log 2>&1 || { tail -20 $(ECO_FLOW)/synth.log; exit 1; }
	cp $(ECO_FLOW)/synth/$(TOP).v $@

# The reset test of the patched copy, on its RTL or on a netlist (ECO_RESET_DESIGN), without
# making the copy again
ECO_RESET_DESIGN ?= rtl
eco-reset-test:
	cd $(ECO_SRC) && tests/reset/run.sh $(if $(filter rtl,$(ECO_RESET_DESIGN)),rtl,$(abspath $(ECO_RESET_DESIGN)))

# The new reset cases on release 1.0's RTL and final netlist, which they must fail
eco-release-tests: eco-base $(RELEASE_FLOW)/final.def
	@failed=""; \
	(cd $(ECO_BASE) && tests/reset/run.sh rtl) && failed="$$failed rtl"; \
	(cd $(ECO_BASE) && tests/reset/run.sh $(abspath $(RELEASE_FLOW)/final.v)) && failed="$$failed netlist"; \
	if [ -n "$$failed" ]; then echo "release 1.0 passed the new reset cases on:$$failed"; exit 1; fi; \
	echo "release 1.0 fails the new reset cases on its RTL and its final netlist, as it must"

# Release 1.0's behaviour put back into the patched copy, for the sign-off's fault
eco-revert-fix:
	patch -s -R -p1 -d $(ECO_SRC) < eco/rtl.patch

# The unit and reset tests of the patched copy, on its RTL
eco-tests: eco-tree
	@failed=""; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) FIX1= tests || failed="$$failed tests"; \
	if [ -f $(ECO_SRC)/tests/credit/run.sh ]; then (cd $(ECO_SRC) && tests/credit/run.sh) || failed="$$failed credit"; \
	else echo "no credit test in $(ECO_SRC)"; failed="$$failed credit"; fi; \
	if [ -n "$$failed" ]; then echo "ECO tests failed:$$failed"; exit 1; fi

# Function checks of the ECO configuration on the patched copy, for CI
eco-ci: eco-design
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_eco1_function
