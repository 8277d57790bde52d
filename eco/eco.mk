# FUNCTIONAL ECO 1
# The patches in eco/ apply to copies under build/eco1, so that release 1.0's sources stay as
# released. src holds every patch, base only the tests, on release 1.0's RTL. The layout starts
# from release 1.0's final routed database, which the release flow builds first when missing.
ECO_DIR ?= build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_BASE := $(ECO_DIR)/base
ECO_FLOW := $(ECO_DIR)/flow
ECO_TEST_PATCHES := $(sort $(wildcard eco/tests*.patch))
ECO_PATCHES := eco/rtl.patch $(ECO_TEST_PATCHES)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_CONFIG := signoff/$(TOP)_eco1.toml
RELEASE_FLOW := build/flow
ECO_LAYOUT := $(ECO_FLOW)/final.def $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v $(ECO_FLOW)/final.gds \
	$(ECO_FLOW)/scan_chains.txt
ECO_PROJECT_CHECKS := clock_figures layout_check_routed scan_flush clock_controllers four_state reset_ports \
	core_latency

.PHONY: eco-tree eco-base eco-design eco-synth eco-patch eco-layout eco-final eco-gds eco-signoff \
	eco-project-checks eco-reset-test eco-release-tests eco-revert-fix eco-views eco-reference-arrivals eco-picture eco-tests eco-ci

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

# PATCH
# The changed registers and their new logic, found by comparing the patched synthesis with the
# release's routed netlist
$(ECO_FLOW)/patch.stamp: $(ECO_FLOW)/synth.v $(RELEASE_FLOW)/final.def FORCE
	$(call stamp,$(ECO_FLOW)/synth.v $(RELEASE_FLOW)/final.v eco/find_patch.py)

eco-patch: $(ECO_FLOW)/patch.json
$(ECO_FLOW)/patch.json: $(ECO_FLOW)/patch.stamp
	python3 eco/find_patch.py $(RELEASE_FLOW)/final.v $(ECO_FLOW)/synth.v -o $@ \
		--write-netlist $(ECO_FLOW)/patched_release.v > $(ECO_FLOW)/patch.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/patch.log; exit 1; }
	cat $(ECO_FLOW)/patch.log

# LAYOUT
# The ECO stage writes fill.odb, so that release 1.0's final stage runs on it unchanged.
$(ECO_FLOW)/eco1.stamp: $(ECO_FLOW)/patch.json FORCE
	$(call stamp,$< $(RELEASE_FLOW)/final.odb eco/eco1.tcl flow/settings.tcl $(CONSTRAINTS))

eco-layout: $(ECO_FLOW)/fill.odb
$(ECO_FLOW)/fill.odb: $(ECO_FLOW)/eco1.stamp
	FLOW_DIR=$(ECO_FLOW) ECO_START=$(RELEASE_FLOW)/final.odb ECO_PATCH=$(ECO_FLOW)/patch.json \
		FLOW_SCRIPT=eco/eco1.tcl $(PNR) -log $(ECO_FLOW)/eco1.log $(PNR_STAGE)

$(ECO_FLOW)/final.stamp: $(ECO_FLOW)/fill.odb FORCE
	$(call stamp,$< flow/settings.tcl flow/final.tcl scripts/clock_figures.tcl $(CONSTRAINTS))

eco-final: $(ECO_FLOW)/final.def
$(ECO_FLOW)/final.def: $(ECO_FLOW)/final.stamp
	FLOW_DIR=$(ECO_FLOW) FLOW_SCRIPT=flow/final.tcl $(PNR) -log $(ECO_FLOW)/final.log $(PNR_STAGE)

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.def
	@test -f $@

# No flop is added, so the chains and their order file are release 1.0's.
$(ECO_FLOW)/scan_chains.txt: $(RELEASE_FLOW)/scan_chains.txt
	cp $< $@

$(ECO_FLOW)/gds.stamp: $(ECO_FLOW)/final.def FORCE
	$(call stamp,$< flow/settings.tcl scripts/merge_gds.py)

eco-gds: $(ECO_FLOW)/final.gds $(ECO_FLOW)/scan_chains.txt
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/gds.stamp
	$(MERGE_GDS) scripts/merge_gds.py $(ECO_FLOW)/final.def $@ > $(ECO_FLOW)/gds.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/gds.log; exit 1; }

# CHECKS
# The project's own checks run in the patched copy, on the ECO's layout and netlist. Make is told
# that the layout is up to date, since its rules there would rebuild it from the RTL.
eco-project-checks: $(ECO_LAYOUT)
	cd $(ECO_SRC) && MAKEFLAGS= FLOW_DIR=$(abspath $(ECO_FLOW)) \
		PROJECT_MAKE_OLD="$(abspath $(ECO_LAYOUT))" scripts/project_checks.sh $(ECO_PROJECT_CHECKS)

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

# The whole sign-off of the ECO: the command's checks, then the project's own. Both always run.
eco-signoff: $(ECO_LAYOUT) eco-design
	@failed=""; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/eco1 || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory eco-project-checks || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff failed:$$failed"; exit 1; fi

# Hand-off views of the ECO's layout, next to release 1.0's, with which its LEF and SDC must
# agree line for line but for the reference registers, and its Liberty arcs within 20 ps
eco-views: $(ECO_LAYOUT)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_DIR)/views $(addprefix -o ,$(ECO_LAYOUT))
	python3 scripts/compare_views.py build/views $(ECO_DIR)/views --labels "release 1.0" "release 1.1" \
		> $(ECO_DIR)/views_compare.txt; \
		status=$$?; cat $(ECO_DIR)/views_compare.txt; exit $$status
	$(MAKE) --no-print-directory -j 6 eco-reference-arrivals $(addprefix -o ,$(ECO_LAYOUT))

# The ECO's cells and nets over the routed layout. The picture is cut to 32 colours to keep it
# small.
eco-picture: runs/eco1.png
runs/eco1.png: $(ECO_FLOW)/final.def eco/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(ECO_DIR)/eco1.png FLOW_DIR=$(ECO_FLOW) $(VIEWER) -gui -log $(ECO_DIR)/picture.log \
		eco/picture.tcl
	convert $(ECO_DIR)/eco1.png -resize 60% +dither -colors 32 $@

# The unit and reset tests of the patched copy, on its RTL
eco-tests: eco-tree
	@failed=""; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) FIX1= tests || failed="$$failed tests"; \
	if [ -f $(ECO_SRC)/tests/credit/run.sh ]; then (cd $(ECO_SRC) && tests/credit/run.sh) || failed="$$failed credit"; \
	else echo "no credit test in $(ECO_SRC)"; failed="$$failed credit"; fi; \
	if [ -n "$$failed" ]; then echo "ECO tests failed:$$failed"; exit 1; fi

# The clock's arrival at every register that either layout's SDC views take as the port
# budgets' reference, in both layouts, one mode and corner a session
ARRIVALS := $(foreach layout,release eco,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(ECO_DIR)/arrivals/$(layout)_$(mode)_$(corner).txt)))

$(ECO_DIR)/arrivals/%.txt: $(ECO_LAYOUT) eco/reference_arrivals.tcl
	@mkdir -p $(dir $@)
	FLOW_DIR=$(ECO_FLOW) ARRIVALS_MODE=$(word 2,$(subst _, ,$*)) ARRIVALS_CORNER=$(word 3,$(subst _, ,$*)) \
		ARRIVALS_DEF=$(if $(filter release,$(word 1,$(subst _, ,$*))),$(RELEASE_FLOW),$(ECO_FLOW))/final.def \
		ARRIVALS_VIEWS="build/views $(ECO_DIR)/views" ARRIVALS_REPORT=$@ \
		openroad -exit -no_init -no_splash -threads 2 -log $(@:.txt=.log) eco/reference_arrivals.tcl > /dev/null

eco-reference-arrivals: $(ARRIVALS)
	python3 -c 'import sys; rows = {}; \
		[rows.setdefault((m, c, r), {}).__setitem__(f.split("/")[-1].split("_")[0], a) \
		 for f in sys.argv[1:] for m, c, a, r in (line.split() for line in open(f))]; \
		print("%-8s %-6s %9s %9s  %s" % ("mode", "corner", "release", "eco", "register")); \
		[print("%-8s %-6s %9s %9s  %s" % (m, c, v.get("release", "-"), v.get("eco", "-"), r)) \
		 for (m, c, r), v in rows.items()]' $(ARRIVALS) > $(ECO_DIR)/reference_arrivals.txt
	@cat $(ECO_DIR)/reference_arrivals.txt

# Function checks of the ECO configuration on the patched copy, for CI
eco-ci: eco-design
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_eco1_function
