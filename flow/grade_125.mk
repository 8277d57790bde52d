# 125 MHZ SPEED GRADE
# The grade's RTL is release 1.1's, a copy of the tree with the ECO's patches, in which the
# design description selects the package rtl/rsw_grade_125.sv. Its layout runs the release's
# flow scripts in the grade's own folder, with flow/grade_125.tcl read after the settings.
GRADE_DIR ?= build/grade125
GRADE_SRC := $(GRADE_DIR)/src
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_CONFIG := signoff/$(TOP)_125.toml
GRADE_DESIGN := design_125.json
GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_FLOW_GRADE ?= 125
GRADE_SETTINGS ?= flow/grade_125.tcl
GRADE_MAKE = FLOW_GRADE=$(GRADE_FLOW_GRADE) DESIGN=$(GRADE_DESIGN) $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_FLOW) \
	RTL="$(GRADE_RTL)" SETTINGS="flow/settings.tcl $(GRADE_SETTINGS)" SYNTH_SDC=constraints/grade_125/func.sdc \
	CONSTRAINTS="$(CONSTRAINTS) $(wildcard constraints/grade_125/*.sdc)" SIM_SYS_PERIOD=8 VIEWS_DIR=$(GRADE_DIR)/views
GRADE_STAGES := synth floorplan scan grid place detail stitch cts groute droute eco fill final gds picture
GRADE_TESTS := core ecc elab reset

.PHONY: grade-tree grade-function grade-tests grade-ci grade-report grade-floorplan-check grade-pictures \
	release-netlists grade-signoff grade-project-checks release-floorplan-check grade-reset-test grade-views \
	grade-views-compare grade-views-commit $(addprefix grade-,$(GRADE_STAGES))

grade-tree:
	$(call eco_copy,$(GRADE_SRC),$(ECO_PATCHES))

$(addprefix grade-,$(GRADE_STAGES)): grade-tree
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# The grade's function checks, as CI runs them
grade-function: grade-tree
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/grade125_function

# The unit and core tests on the grade's RTL
grade-tests: grade-tree
	@failed=""; \
	DESIGN=$(GRADE_DESIGN) BUILD=$(GRADE_DIR)/tb/core tests/core/run.sh || failed="$$failed core"; \
	DESIGN=$(GRADE_DESIGN) BUILD=$(GRADE_DIR)/tb/ecc tests/core/run_ecc.sh || failed="$$failed ecc"; \
	DESIGN=$(GRADE_DESIGN) BUILD=$(GRADE_DIR)/tb/elab tests/elab/run.sh || failed="$$failed elab"; \
	SIM_SYS_PERIOD=8 DESIGN=$(GRADE_DESIGN) SIM_BUILD=$(GRADE_DIR)/tb/reset tests/reset/run.sh rtl || failed="$$failed reset"; \
	if [ -n "$$failed" ]; then echo "grade tests failed:$$failed"; exit 1; fi; \
	echo "grade tests passed"

# RELEASED NETLISTS
# Release 1.0's synthesis from rtl/, release 1.1's from the patched copy, release 1.2's from the
# grade's copy, release 1.3's from the low-power copy, release 1.4's from the compact copy and
# release 1.5's from the ECO's copy must equal, byte for byte, the ones that the released commits
# build.
RELEASE_1_0 := 8a7fb9a
RELEASE_1_1 := a786e31
RELEASE_1_2 := afa1504
RELEASE_1_3 := 880be57
RELEASE_1_4 := 8f8e4ba
RELEASE_1_5 := 3551ecb
RELEASES_DIR := build/releases

release-netlists: synth eco-synth grade-synth lp-synth compact-synth compact-eco-synth
	@rm -rf $(RELEASES_DIR) && mkdir -p $(RELEASES_DIR)
	git clone -q --no-checkout . $(RELEASES_DIR)/1.0 && git -C $(RELEASES_DIR)/1.0 checkout -q $(RELEASE_1_0)
	git clone -q --no-checkout . $(RELEASES_DIR)/1.1 && git -C $(RELEASES_DIR)/1.1 checkout -q $(RELEASE_1_1)
	git clone -q --no-checkout . $(RELEASES_DIR)/1.2 && git -C $(RELEASES_DIR)/1.2 checkout -q $(RELEASE_1_2)
	git clone -q --no-checkout . $(RELEASES_DIR)/1.3 && git -C $(RELEASES_DIR)/1.3 checkout -q $(RELEASE_1_3)
	git clone -q --no-checkout . $(RELEASES_DIR)/1.4 && git -C $(RELEASES_DIR)/1.4 checkout -q $(RELEASE_1_4)
	git clone -q --no-checkout . $(RELEASES_DIR)/1.5 && git -C $(RELEASES_DIR)/1.5 checkout -q $(RELEASE_1_5)
	$(MAKE) --no-print-directory -C $(RELEASES_DIR)/1.0 FLOW_DIR=build/flow synth > $(RELEASES_DIR)/1.0.log 2>&1
	$(MAKE) --no-print-directory -C $(RELEASES_DIR)/1.1 FLOW_DIR=build/flow eco-synth > $(RELEASES_DIR)/1.1.log 2>&1
	$(MAKE) --no-print-directory -C $(RELEASES_DIR)/1.2 FLOW_DIR=build/flow grade-synth > $(RELEASES_DIR)/1.2.log 2>&1
	$(MAKE) --no-print-directory -C $(RELEASES_DIR)/1.3 FLOW_DIR=build/flow lp-synth > $(RELEASES_DIR)/1.3.log 2>&1
	$(MAKE) --no-print-directory -C $(RELEASES_DIR)/1.4 FLOW_DIR=build/flow compact-synth > $(RELEASES_DIR)/1.4.log 2>&1
	$(MAKE) --no-print-directory -C $(RELEASES_DIR)/1.5 FLOW_DIR=build/flow compact-eco-synth > $(RELEASES_DIR)/1.5.log 2>&1
	cmp $(RELEASES_DIR)/1.0/build/flow/synth.v $(FLOW_DIR)/synth.v
	cmp $(RELEASES_DIR)/1.1/build/eco1/flow/synth.v $(ECO_FLOW)/synth.v
	cmp $(RELEASES_DIR)/1.2/build/grade125/flow/synth.v $(GRADE_FLOW)/synth.v
	cmp $(RELEASES_DIR)/1.3/build/lp/flow/synth.v $(LP_FLOW)/synth.v
	cmp $(RELEASES_DIR)/1.4/build/compact/flow/synth.v $(COMPACT_FLOW)/synth.v
	cmp $(RELEASES_DIR)/1.5/build/compact_eco1/flow/synth.v $(COMPACT_ECO_FLOW)/synth.v
	@sha256sum $(FLOW_DIR)/synth.v $(ECO_FLOW)/synth.v $(GRADE_FLOW)/synth.v $(LP_FLOW)/synth.v $(COMPACT_FLOW)/synth.v \
		$(COMPACT_ECO_FLOW)/synth.v
	@echo "release 1.0 to 1.5 netlists equal those of commits $(RELEASE_1_0), $(RELEASE_1_1), $(RELEASE_1_2), $(RELEASE_1_3), $(RELEASE_1_4) and $(RELEASE_1_5)"

# Timing and clock figures of the grade at one stage (REPORT_STAGE, the clock tree by default)
REPORT_STAGE ?= cts
grade-report: grade-$(REPORT_STAGE)
	FLOW_DIR=$(GRADE_FLOW) FLOW_GRADE=$(GRADE_FLOW_GRADE) REPORT_STAGE=$(REPORT_STAGE) FLOW_SCRIPT=scripts/timing_report.tcl \
		$(PNR) -log $(GRADE_FLOW)/$(REPORT_STAGE)_timing.log $(PNR_STAGE)
	grep -v '^\[' $(GRADE_FLOW)/$(REPORT_STAGE)_timing.log | sed -n '/^worst setup/,$$p' > $(GRADE_FLOW)/reports/$(REPORT_STAGE)_timing.rpt
	cat $(GRADE_FLOW)/reports/$(REPORT_STAGE)_timing.rpt

# The grade's outline, rows, pins and macro places against release 1.0's floorplan
grade-floorplan-check: grade-floorplan $(FLOW_DIR)/floorplan.odb
	python3 scripts/compare_floorplan.py $(FLOW_DIR)/floorplan.def $(GRADE_FLOW)/floorplan.def

# The grade's final layout by unit, and its clock trees as routed, for runs/. The trial's
# pictures of run 22 were drawn from the clock-tree and routed stages by commit c95dc52.
grade-pictures: runs/grade125_units.png runs/grade125_clock_trees.png
runs/grade125_units.png: grade-final flow/unit_picture.tcl
	PICTURE_DEF=$(GRADE_FLOW)/final.def PICTURE_PNG=$(GRADE_FLOW)/unit_picture.png FLOW_DIR=$(GRADE_FLOW) \
		$(VIEWER) -gui -log $(GRADE_FLOW)/unit_picture.log flow/unit_picture.tcl
	convert $(GRADE_FLOW)/unit_picture.png +dither -colors 32 $@
runs/grade125_clock_trees.png: grade-final flow/clock_picture.tcl
	PICTURE_DEF=$(GRADE_FLOW)/final.def PICTURE_PNG=$(GRADE_FLOW)/clock_picture.png FLOW_DIR=$(GRADE_FLOW) \
		$(VIEWER) -gui -log $(GRADE_FLOW)/clock_picture.log flow/clock_picture.tcl
	convert $(GRADE_FLOW)/clock_picture.png +dither -colors 32 $@

# SIGN-OFF
# The sign-off command's checks on the grade's final layout, then the project's own, which run
# with the grade's settings, so that make takes the grade's layout as built. Release 1.0's final
# layout is the reference for the outline, rows, pins and macro places.
GRADE_PROJECT_CHECKS := clock_figures layout_check release_floorplan scan_flush clock_controllers four_state \
	grade_reset_ports core_latency

grade-signoff: grade-gds grade-views $(RELEASE_FLOW)/final.def
	@failed=""; \
	signoff run $(GRADE_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/grade125 $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory grade-project-checks || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "make grade-signoff failed:$$failed"; exit 1; fi

grade-project-checks: grade-gds $(RELEASE_FLOW)/final.def
	PROJECT_OUT=$(SIGNOFF_OUT)/grade125_project $(GRADE_MAKE) project-checks PROJECT_CHECKS="$(GRADE_PROJECT_CHECKS)"

release-floorplan-check:
	python3 scripts/compare_floorplan.py $(RELEASE_FLOW)/final.def $(FLOW_DIR)/final.def

# The reset test with release 1.1's cases, from the grade's copy, on a netlist
grade-reset-test:
	cd $(GRADE_SRC) && DESIGN=$(abspath $(GRADE_DESIGN)) tests/reset/run.sh $(abspath $(RESET_DESIGN))

# HAND-OFF VIEWS
# The grade's views go beside its flow folder. Their LEF, Liberty, SDC and scan order files are
# committed under views/berbera_rsw_125, and sign-off compares those with the ones built here.
# The comparison with release 1.1's views fails on any LEF difference but the pins' antenna
# figures, which follow the routing behind each pin, and lists those and the others.
GRADE_VIEWS := $(GRADE_DIR)/views
GRADE_VIEWS_COMMITTED := views/$(TOP)_125
GRADE_VIEWS_KEPT := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_capture.sdc \
	$(TOP)_scan_chains.txt

grade-views: grade-gds
	$(GRADE_MAKE) views

grade-views-compare: grade-views views
	python3 scripts/compare_views.py $(VIEWS_DIR) $(GRADE_VIEWS) --labels "base release" "125 MHz grade" \
		--list-only lef-antenna,sdc,liberty > $(GRADE_DIR)/views_compare.txt; \
		status=$$?; cat $(GRADE_DIR)/views_compare.txt; exit $$status

grade-views-commit: grade-views
	mkdir -p $(GRADE_VIEWS_COMMITTED)
	cp $(addprefix $(GRADE_VIEWS)/,$(GRADE_VIEWS_KEPT)) $(GRADE_VIEWS_COMMITTED)/
