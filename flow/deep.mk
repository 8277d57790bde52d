# DEEP-BUFFER DERIVATIVE, RELEASE 1.6
# Release 1.5's function with 4096-place receive buffers read in two cycles, in its own outline.
# Its RTL is a copy of the tree with release 1.5's patches and rtl/deep.patch, in which the design
# description selects the package rtl/rsw_grade_deep.sv. Its layout runs the release's flow
# scripts in its own folder, with flow/grade_deep.tcl read after the settings.
DEEP_DIR ?= build/deep
DEEP_SRC := $(DEEP_DIR)/src
DEEP_FLOW := $(DEEP_DIR)/flow
DEEP_PATCHES := $(COMPACT_ECO_PATCHES) rtl/deep.patch
DEEP_CONFIG := signoff/$(TOP)_deep.toml
DEEP_DESIGN := design_deep.json
DEEP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEEP_DESIGN)"))["files"]))')
DEEP_FLOW_GRADE ?= deep
DEEP_SETTINGS ?= flow/grade_deep.tcl
DEEP_MAKE = FLOW_GRADE=$(DEEP_FLOW_GRADE) DESIGN=$(DEEP_DESIGN) SCAN_SPARE_PREFIX=spare_ $(MAKE) --no-print-directory FLOW_DIR=$(DEEP_FLOW) \
	SYNTH="$(SYNTH_CONSTRAINED)" \
	RTL="$(DEEP_RTL)" SETTINGS="flow/settings.tcl $(DEEP_SETTINGS)" SYNTH_SDC=constraints/deep/func.sdc \
	CONSTRAINTS="$(CONSTRAINTS) $(wildcard constraints/deep/*.sdc)" SIM_SYS_PERIOD=10 VIEWS_DIR=$(DEEP_DIR)/views \
	SCAN_CHAIN_LIMIT=420
DEEP_STAGES := synth floorplan scan grid place detail stitch cts groute droute eco fill final gds picture

.PHONY: deep-tree deep-function deep-report $(addprefix deep-,$(DEEP_STAGES))

deep-tree:
	$(call eco_copy,$(DEEP_SRC),$(DEEP_PATCHES))

$(addprefix deep-,$(DEEP_STAGES)): deep-tree
	$(DEEP_MAKE) $(patsubst deep-%,%,$@)

# The release's function checks, as CI runs them
deep-function: deep-tree
	signoff run $(DEEP_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/deep_function

# Timing and clock figures of the release at one stage (REPORT_STAGE, the clock tree by default)
deep-report:
	@test -f $(DEEP_FLOW)/$(REPORT_STAGE).odb || { echo "no $(DEEP_FLOW)/$(REPORT_STAGE).odb"; exit 1; }
	FLOW_DIR=$(DEEP_FLOW) FLOW_GRADE=$(DEEP_FLOW_GRADE) REPORT_STAGE=$(REPORT_STAGE) FLOW_SCRIPT=scripts/timing_report.tcl \
		$(PNR) -log $(DEEP_FLOW)/$(REPORT_STAGE)_timing.log $(PNR_STAGE)
	grep -v '^\[' $(DEEP_FLOW)/$(REPORT_STAGE)_timing.log | sed -n '/^worst setup/,$$p' > $(DEEP_FLOW)/reports/$(REPORT_STAGE)_timing.rpt
	cat $(DEEP_FLOW)/reports/$(REPORT_STAGE)_timing.rpt

# FLOORPLAN BUDGET
# Core, die, unit areas, port columns, the strip stack and the pin pitch, from the first
# synthesized netlist and the planned spare cells, before the first layout run
DEEP_SPARE_AREA = $(shell FLOW_DIR=$(DEEP_FLOW) FLOW_GRADE=$(DEEP_FLOW_GRADE) tclsh scripts/spare_area.tcl)
DEEP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,4096x16_c3 256x16_c2 64x64_c2,$(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_$(sram)_bm_bist.lef) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_bm_bist.lef))
.PHONY: deep-budget
deep-budget: deep-synth
	python3 scripts/floorplan_budget.py $(DEEP_FLOW)/synth.v --spare-area $(DEEP_SPARE_AREA) --utilization 0.55 \
		--die-range 4915000 5095000 --south-band 200 --buffer RM_IHPSG13_1P_4096x16_c3_bm_bist \
		$(addprefix --lef ,$(DEEP_LEFS)) > $(DEEP_DIR)/budget.txt; status=$$?; cat $(DEEP_DIR)/budget.txt; exit $$status

# FLOORPLAN FIGURES
# The release's outline, rows, pins, macro places and starting utilization, committed in
# flow/deep_floorplan.json, which deep-floorplan-figures writes from a floorplan run
DEEP_FIGURES := flow/deep_floorplan.json
.PHONY: deep-floorplan-check deep-floorplan-figures
deep-floorplan-check: deep-floorplan
	python3 scripts/compare_floorplan.py --figures $(DEEP_FIGURES) $(DEEP_FLOW)/floorplan.def \
		--utilization $(DEEP_FLOW)/floorplan_figures.txt --window 54 56

deep-floorplan-figures: deep-floorplan
	python3 scripts/compare_floorplan.py --write $(DEEP_FIGURES) $(DEEP_FLOW)/floorplan.def \
		--utilization $(DEEP_FLOW)/floorplan_figures.txt

# SIGN-OFF
# The sign-off command's checks on the release's final layout, then release 1.5's project checks
# on it, which run with the release's settings
DEEP_PROJECT_CHECKS := clock_figures layout_check deep_floorplan scan_flush clock_controllers four_state \
	deep_reset_ports core_latency deep_power_breakdown deep_spare_cells deep_revision_cells deep_exceptions \
	deep_netlist_cases
.PHONY: deep-signoff deep-project-checks deep-early
deep-signoff: deep-gds deep-views
	@failed=""; \
	signoff run $(DEEP_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/deep $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory deep-project-checks || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "make deep-signoff failed:$$failed"; exit 1; fi

deep-project-checks: deep-gds
	PROJECT_OUT=$(SIGNOFF_OUT)/deep_project $(DEEP_MAKE) project-checks PROJECT_CHECKS="$(DEEP_PROJECT_CHECKS)"

# The early sign-off on the stitched placement, as CI runs it
deep-early: deep-stitch
	signoff run $(DEEP_CONFIG) --early $(DEEP_FLOW)/scan_stitch.def --out $(SIGNOFF_OUT)/deep_early

# The reset test with release 1.1's cases, from the release's copy, on a netlist
.PHONY: deep-reset-test
deep-reset-test:
	cd $(DEEP_SRC) && DESIGN=$(abspath $(DEEP_DESIGN)) SIM_BUILD=$(abspath $(DEEP_DIR))/tb/reset_netlist \
		tests/reset/run.sh $(abspath $(RESET_DESIGN))

# POWER
# Sign-off's workload power of the release by unit, bank and clock level, against release 1.4's
# categories from its sign-off's power check, in runs/excerpts/release_1_4_power_categories.csv
DEEP_POWER := $(SIGNOFF_OUT)/deep
.PHONY: deep-power-breakdown
deep-power-breakdown:
	python3 scripts/power_banks.py --after --netlist $(DEEP_FLOW)/final.v --power $(DEEP_POWER)/power/instances.tsv \
		--activity $(DEEP_POWER)/activity/activity.tcl --report $(DEEP_POWER)/report.json --liberty $(POWER_LIBERTY) \
		$(foreach lib,$(wildcard $(DEEP_POWER)/power/macro*.lib),--liberty $(lib)) \
		--reference runs/excerpts/release_1_4_power_categories.csv --spare-prefix spare_ --goal-mw 26.0 \
		--csv $(DEEP_DIR)/power > $(DEEP_DIR)/power_breakdown.txt; status=$$?; cat $(DEEP_DIR)/power_breakdown.txt; exit $$status

# SPARE AND REVISION CELLS
# The release's spare cells against its own plan, and ID revision 0x10 read from its cells
.PHONY: deep-spares deep-revision-test
deep-spares:
	@test -f $(DEEP_FLOW)/final.odb || { echo "no layout $(DEEP_FLOW)/final.odb"; exit 1; }
	FLOW_DIR=$(DEEP_FLOW) FLOW_GRADE=$(DEEP_FLOW_GRADE) SPARES_DB=$(DEEP_FLOW)/final.odb FLOW_SCRIPT=scripts/check_spares.tcl \
		$(PNR) -log $(DEEP_FLOW)/final_spares.log $(PNR_STAGE)

deep-revision-test:
	REVISION_BUILD=$(DEEP_DIR)/revision REVISION=0x10 tests/revision/run.sh $(DEEP_FLOW)/final.v

# HAND-OFF VIEWS
# The release's views go beside its flow folder, and their LEF, Liberty, SDC and scan order
# files are committed under views/berbera_rsw_deep. The comparison with release 1.4's views
# lists every difference; this release is not a drop-in replacement.
DEEP_VIEWS := $(DEEP_DIR)/views
DEEP_VIEWS_COMMITTED := views/$(TOP)_deep
.PHONY: deep-views deep-views-compare deep-views-commit
deep-views: deep-gds
	$(DEEP_MAKE) views

deep-views-compare: deep-views compact-views
	python3 scripts/compare_views.py $(COMPACT_VIEWS) $(DEEP_VIEWS) --labels "release 1.4" "release 1.6" \
		--list-only lef,lef-antenna,sdc,liberty > $(DEEP_DIR)/views_compare.txt; \
		status=$$?; cat $(DEEP_DIR)/views_compare.txt; exit $$status

deep-views-commit: deep-views
	mkdir -p $(DEEP_VIEWS_COMMITTED)
	cp $(addprefix $(DEEP_VIEWS)/,$(GRADE_VIEWS_KEPT)) $(DEEP_VIEWS_COMMITTED)/

# PICTURES
# The release's final layout by unit with the spare cells marked, and its clock trees with the
# gates marked, for runs/
.PHONY: deep-pictures
deep-pictures: runs/deep_units.png runs/deep_clock_trees.png
runs/deep_units.png: deep-final flow/unit_picture.tcl
	PICTURE_DEF=$(DEEP_FLOW)/final.def PICTURE_PNG=$(DEEP_FLOW)/unit_picture.png FLOW_DIR=$(DEEP_FLOW) \
		FLOW_GRADE=$(DEEP_FLOW_GRADE) $(VIEWER) -gui -log $(DEEP_FLOW)/unit_picture.log flow/unit_picture.tcl
	convert $(DEEP_FLOW)/unit_picture.png +dither -colors 32 $@
runs/deep_clock_trees.png: deep-final flow/clock_picture.tcl
	PICTURE_DEF=$(DEEP_FLOW)/final.def PICTURE_PNG=$(DEEP_FLOW)/clock_picture.png FLOW_DIR=$(DEEP_FLOW) \
		FLOW_GRADE=$(DEEP_FLOW_GRADE) $(VIEWER) -gui -log $(DEEP_FLOW)/clock_picture.log flow/clock_picture.tcl
	convert $(DEEP_FLOW)/clock_picture.png +dither -colors 32 $@

# EQUIVALENCE
# The release's final netlist against its own RTL, the gates read as cells, where the layout's
# copies of a wide bank's gate stand for the RTL's one
DEEP_EQUIVALENCE_DIR := $(DEEP_DIR)/equivalence
.PHONY: deep-equivalence
deep-equivalence: deep-final
	rm -rf $(DEEP_EQUIVALENCE_DIR) && mkdir -p $(DEEP_EQUIVALENCE_DIR)/synth
	cp -r $(DEEP_FLOW)/synth/stages $(DEEP_EQUIVALENCE_DIR)/synth/stages
	EQUIV_CLONED_GATES=allow EQUIV_RESET="{rst_sys_n: 0, rst_tx_n: 0, rst_cfg_n: 0}" EQUIV_SCAN_OUT_OFF=1 \
		$(EQUIV_CHECK) $(DEEP_EQUIVALENCE_DIR) $(DEEP_FLOW)/final.v $(TX_FIFO_DEPTH) $(DEEP_RTL)

# EXCEPTIONS
# The buffer-read exceptions against the paths they name, on a database (EXCEPTIONS_DB)
EXCEPTIONS_DB ?= $(DEEP_FLOW)/final.odb
.PHONY: deep-exceptions
deep-exceptions:
	@test -f $(EXCEPTIONS_DB) || { echo "no layout $(EXCEPTIONS_DB)"; exit 1; }
	FLOW_DIR=$(DEEP_FLOW) FLOW_GRADE=$(DEEP_FLOW_GRADE) EXCEPTIONS_DB=$(EXCEPTIONS_DB) $(if $(EXCEPTIONS_SDC_DIR),EXCEPTIONS_SDC_DIR=$(EXCEPTIONS_SDC_DIR)) \
		FLOW_SCRIPT=scripts/check_exceptions.tcl \
		$(PNR) -log $(DEEP_DIR)/exceptions.log $(PNR_STAGE)
	@grep -v '^\[' $(DEEP_DIR)/exceptions.log | grep -E 'FAULT|A_DOUT pins|func:|EXCEPTIONS'

# The same check on constraints without the multicycle path, where it must fail
DEEP_EXCEPTIONS_FAULT := $(DEEP_DIR)/faults/constraints_single_cycle
.PHONY: deep-exceptions-fault
deep-exceptions-fault:
	@rm -rf $(DEEP_EXCEPTIONS_FAULT) && mkdir -p $(DEEP_EXCEPTIONS_FAULT)
	cp constraints/deep/*.sdc $(DEEP_EXCEPTIONS_FAULT)/
	sed -i '/set_multicycle_path/d' $(DEEP_EXCEPTIONS_FAULT)/func.sdc
	@if $(MAKE) --no-print-directory deep-exceptions EXCEPTIONS_SDC_DIR=$(DEEP_EXCEPTIONS_FAULT) > $(DEEP_EXCEPTIONS_FAULT).log 2>&1; then \
		echo "the exceptions check passed on constraints without the multicycle path"; exit 1; fi
	@grep -m1 'FAULT' $(DEEP_EXCEPTIONS_FAULT).log && grep 'EXCEPTIONS FAIL' $(DEEP_EXCEPTIONS_FAULT).log
	@echo "the exceptions check fails on constraints without the multicycle path, as it must"
include tests/deep/tests.mk
