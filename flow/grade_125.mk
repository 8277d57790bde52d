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
GRADE_MAKE = FLOW_GRADE=125 $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_FLOW) RTL="$(GRADE_RTL)" \
	SETTINGS="flow/settings.tcl flow/grade_125.tcl" SYNTH_SDC=constraints/grade_125/func.sdc \
	CONSTRAINTS="$(CONSTRAINTS) $(wildcard constraints/grade_125/*.sdc)"
GRADE_STAGES := synth floorplan scan grid place detail stitch cts groute droute picture
GRADE_TESTS := core ecc elab reset

.PHONY: grade-tree grade-function grade-tests grade-ci grade-report grade-floorplan-check grade-pictures grade-equivalence-100 release-netlists $(addprefix grade-,$(GRADE_STAGES))

grade-tree:
	$(call eco_copy,$(GRADE_SRC),$(ECO_PATCHES))

$(addprefix grade-,$(GRADE_STAGES)): grade-tree
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# The grade's function checks, as CI runs them
grade-function: grade-tree
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/grade125_function

# The unit and core tests on the grade's RTL
grade-tests: grade-tree
	@failed=""; \
	DESIGN=$(GRADE_DESIGN) BUILD=$(GRADE_DIR)/tb/core tests/core/run.sh || failed="$$failed core"; \
	DESIGN=$(GRADE_DESIGN) BUILD=$(GRADE_DIR)/tb/ecc tests/core/run_ecc.sh || failed="$$failed ecc"; \
	DESIGN=$(GRADE_DESIGN) BUILD=$(GRADE_DIR)/tb/elab tests/elab/run.sh || failed="$$failed elab"; \
	if [ -n "$$failed" ]; then echo "grade tests failed:$$failed"; exit 1; fi; \
	echo "grade tests passed"

# RELEASED NETLISTS
# Release 1.0's synthesis from rtl/ and release 1.1's from the patched copy must equal, byte for
# byte, the ones that the released commits build.
RELEASE_1_0 := 8a7fb9a
RELEASE_1_1 := a786e31
RELEASES_DIR := build/releases

release-netlists: synth eco-synth
	@rm -rf $(RELEASES_DIR) && mkdir -p $(RELEASES_DIR)
	git clone -q --no-checkout . $(RELEASES_DIR)/1.0 && git -C $(RELEASES_DIR)/1.0 checkout -q $(RELEASE_1_0)
	git clone -q --no-checkout . $(RELEASES_DIR)/1.1 && git -C $(RELEASES_DIR)/1.1 checkout -q $(RELEASE_1_1)
	$(MAKE) --no-print-directory -C $(RELEASES_DIR)/1.0 FLOW_DIR=build/flow synth > $(RELEASES_DIR)/1.0.log 2>&1
	$(MAKE) --no-print-directory -C $(RELEASES_DIR)/1.1 FLOW_DIR=build/flow eco-synth > $(RELEASES_DIR)/1.1.log 2>&1
	cmp $(RELEASES_DIR)/1.0/build/flow/synth.v $(FLOW_DIR)/synth.v
	cmp $(RELEASES_DIR)/1.1/build/eco1/flow/synth.v $(ECO_FLOW)/synth.v
	@sha256sum $(FLOW_DIR)/synth.v $(ECO_FLOW)/synth.v
	@echo "release 1.0 and 1.1 netlists equal those of commits $(RELEASE_1_0) and $(RELEASE_1_1)"

# Timing and clock figures of the grade at one stage (REPORT_STAGE, the clock tree by default)
REPORT_STAGE ?= cts
grade-report: grade-$(REPORT_STAGE)
	FLOW_DIR=$(GRADE_FLOW) FLOW_GRADE=125 REPORT_STAGE=$(REPORT_STAGE) FLOW_SCRIPT=scripts/timing_report.tcl \
		$(PNR) -log $(GRADE_FLOW)/$(REPORT_STAGE)_timing.log $(PNR_STAGE)
	grep -v '^\[' $(GRADE_FLOW)/$(REPORT_STAGE)_timing.log | sed -n '/^worst setup/,$$p' > $(GRADE_FLOW)/reports/$(REPORT_STAGE)_timing.rpt
	cat $(GRADE_FLOW)/reports/$(REPORT_STAGE)_timing.rpt

# The grade's outline, rows, pins and macro places against release 1.0's floorplan
grade-floorplan-check: grade-floorplan $(FLOW_DIR)/floorplan.odb
	python3 scripts/compare_floorplan.py $(FLOW_DIR)/floorplan.def $(GRADE_FLOW)/floorplan.def

# The grade's placement by unit at the clock tree, and its clock trees as routed, for runs/
grade-pictures: runs/grade125_placement.png runs/grade125_clocks.png
runs/grade125_placement.png: grade-cts flow/unit_picture.tcl
	PICTURE_DEF=$(GRADE_FLOW)/cts.def PICTURE_PNG=$(GRADE_FLOW)/unit_picture.png FLOW_DIR=$(GRADE_FLOW) \
		$(VIEWER) -gui -log $(GRADE_FLOW)/unit_picture.log flow/unit_picture.tcl
	convert $(GRADE_FLOW)/unit_picture.png +dither -colors 32 $@
runs/grade125_clocks.png: grade-droute flow/clock_picture.tcl
	PICTURE_DEF=$(GRADE_FLOW)/route_detail.def PICTURE_PNG=$(GRADE_FLOW)/clock_picture.png FLOW_DIR=$(GRADE_FLOW) \
		$(VIEWER) -gui -log $(GRADE_FLOW)/clock_picture.log flow/clock_picture.tcl
	convert $(GRADE_FLOW)/clock_picture.png +dither -colors 32 $@

# Release 1.1's function: the grade's RTL with the 100 MHz package against release 1.1's routed
# netlist, with the hints of release 1.1's synthesis
GRADE_EQUIV_DIR := $(GRADE_DIR)/equivalence_100
grade-equivalence-100: grade-tree eco-final
	rm -rf $(GRADE_EQUIV_DIR) && mkdir -p $(GRADE_EQUIV_DIR)/synth
	cp -r $(ECO_FLOW)/synth/stages $(GRADE_EQUIV_DIR)/synth/stages
	EQUIV_SCAN_OUT_OFF=1 $(EQUIV_CHECK) $(GRADE_EQUIV_DIR) $(ECO_FLOW)/final.v $(TX_FIFO_DEPTH) \
		$(subst rsw_grade_125,rsw_grade_100,$(GRADE_RTL))
