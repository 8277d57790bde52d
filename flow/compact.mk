# COMPACT DERIVATIVE, RELEASE 1.4
# Release 1.3's function at 100 MHz in a smaller outline, with spare cells and revision cells for
# metal-only ECOs. Its RTL is a copy of the tree with the ECO's patches, in which the design
# description selects the package rtl/rsw_grade_compact.sv. Its layout runs the release's flow
# scripts in its own folder, with flow/grade_compact.tcl read after the settings.
COMPACT_DIR ?= build/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_CONFIG := signoff/$(TOP)_compact.toml
COMPACT_DESIGN := design_compact.json
COMPACT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["files"]))')
COMPACT_FLOW_GRADE ?= compact
COMPACT_SETTINGS ?= flow/grade_compact.tcl
COMPACT_MAKE = FLOW_GRADE=$(COMPACT_FLOW_GRADE) DESIGN=$(COMPACT_DESIGN) SCAN_SPARE_PREFIX=spare_ $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_FLOW) \
	RTL="$(COMPACT_RTL)" SETTINGS="flow/settings.tcl $(COMPACT_SETTINGS)" SIM_SYS_PERIOD=10 VIEWS_DIR=$(COMPACT_DIR)/views
COMPACT_STAGES := synth floorplan scan grid place detail stitch cts groute droute eco fill final gds picture

.PHONY: compact-tree compact-function compact-tests compact-differential compact-report compact-budget \
	compact-floorplan-check compact-floorplan-figures compact-signoff compact-project-checks compact-reset-test \
	compact-power-breakdown compact-views compact-views-compare compact-views-commit compact-pictures \
	$(addprefix compact-,$(COMPACT_STAGES))

COMPACT_PATCHES ?= $(ECO_PATCHES)

compact-tree:
	$(call eco_copy,$(COMPACT_SRC),$(COMPACT_PATCHES))

$(addprefix compact-,$(COMPACT_STAGES)): compact-tree
	$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

# The release's function checks, as CI runs them
compact-function: compact-tree
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/compact_function

# The unit and core tests on the release's RTL, and release 1.1's credit test in the release's
# copy, whose own design description names the 100 MHz package
compact-tests: compact-tree
	@failed=""; \
	DESIGN=$(COMPACT_DESIGN) BUILD=$(COMPACT_DIR)/tb/core tests/core/run.sh || failed="$$failed core"; \
	DESIGN=$(COMPACT_DESIGN) BUILD=$(COMPACT_DIR)/tb/ecc tests/core/run_ecc.sh || failed="$$failed ecc"; \
	DESIGN=$(COMPACT_DESIGN) BUILD=$(COMPACT_DIR)/tb/elab tests/elab/run.sh || failed="$$failed elab"; \
	SIM_SYS_PERIOD=10 DESIGN=$(COMPACT_DESIGN) SIM_BUILD=$(COMPACT_DIR)/tb/reset tests/reset/run.sh rtl || failed="$$failed reset"; \
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [f.replace("rsw_grade_100", "rsw_grade_compact") for f in d["files"]]; \
		d["files"].insert(d["files"].index("rtl/rsw_regs.sv"), "rtl/rsw_revision.sv"); \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(COMPACT_SRC)/design.json $(COMPACT_DIR)/copy_design.json \
		&& (cd $(COMPACT_SRC) && DESIGN=$(abspath $(COMPACT_DIR))/copy_design.json SIM_BUILD=$(abspath $(COMPACT_DIR))/tb/credit \
		tests/credit/run.sh) || failed="$$failed credit"; \
	DESIGN=$(COMPACT_DESIGN) SIM_BUILD=$(PORT_CONTROL_BUILD) tests/port_control/run.sh rtl || failed="$$failed port-control"; \
	if [ -n "$$failed" ]; then echo "release 1.4 tests failed:$$failed"; exit 1; fi; \
	echo "release 1.4 tests passed"

# The release's RTL against release 1.1's function, as release 1.3's differential run
compact-differential: compact-tree
	DESIGN=$(COMPACT_DESIGN) DIFF_BUILD=$(COMPACT_DIR)/differential DIFF_SEED=$(DIFF_SEED) DIFF_CYCLES=$(DIFF_CYCLES) \
		tests/differential/run.sh

# Timing and clock figures of the release at one stage (REPORT_STAGE, the clock tree by default)
compact-report: compact-$(REPORT_STAGE)
	FLOW_DIR=$(COMPACT_FLOW) FLOW_GRADE=$(COMPACT_FLOW_GRADE) REPORT_STAGE=$(REPORT_STAGE) FLOW_SCRIPT=scripts/timing_report.tcl \
		$(PNR) -log $(COMPACT_FLOW)/$(REPORT_STAGE)_timing.log $(PNR_STAGE)
	grep -v '^\[' $(COMPACT_FLOW)/$(REPORT_STAGE)_timing.log | sed -n '/^worst setup/,$$p' > $(COMPACT_FLOW)/reports/$(REPORT_STAGE)_timing.rpt
	cat $(COMPACT_FLOW)/reports/$(REPORT_STAGE)_timing.rpt

# EQUIVALENCE
# The derivative's synthesized netlist against release 1.3's function: the derivative's RTL with
# the low-power package, whose ID revision is a constant, and without the revision cells. Scan is
# not stitched yet, so scan_out stays a port.
COMPACT_EQUIVALENCE_13_DIR := $(COMPACT_DIR)/equivalence_13
COMPACT_RTL_13 = $(filter-out %/rsw_revision.sv,$(subst rsw_grade_compact,rsw_grade_lp,$(COMPACT_RTL)))

.PHONY: compact-equivalence compact-equivalence-13

compact-equivalence-13: compact-synth
	rm -rf $(COMPACT_EQUIVALENCE_13_DIR) && mkdir -p $(COMPACT_EQUIVALENCE_13_DIR)/synth
	cp -r $(COMPACT_FLOW)/synth/stages $(COMPACT_EQUIVALENCE_13_DIR)/synth/stages
	EQUIV_SCAN_OUT_OFF=0 $(EQUIV_CHECK) $(COMPACT_EQUIVALENCE_13_DIR) $(COMPACT_FLOW)/synth.v $(TX_FIFO_DEPTH) \
		$(COMPACT_RTL_13)

# The derivative's synthesized netlist against release 1.1's function, the same copy with the
# 100 MHz package and without the revision cells, with the library's gates read as enables. Each
# gated bank's enable holds its reset, so its latch is open on the edge that ends the reset, and
# the registers keep their reset values only if the clear holds through that edge. Sign-off's
# removal checks time every gated flop's reset, so the proof takes that order as settled.
COMPACT_EQUIVALENCE_11_DIR := $(COMPACT_DIR)/equivalence_11
COMPACT_RTL_11 = $(filter-out %/rsw_revision.sv,$(subst rsw_grade_compact,rsw_grade_100,$(COMPACT_RTL)))
.PHONY: compact-equivalence-11
compact-equivalence-11: compact-synth
	rm -rf $(COMPACT_EQUIVALENCE_11_DIR) && mkdir -p $(COMPACT_EQUIVALENCE_11_DIR)/synth
	cp -r $(COMPACT_FLOW)/synth/stages $(COMPACT_EQUIVALENCE_11_DIR)/synth/stages
	EQUIV_CLOCK_GATES=as_enables EQUIV_RACE=hold EQUIV_RESET="{rst_sys_n: 0, rst_tx_n: 0, rst_cfg_n: 0}" \
		EQUIV_CONSTANTS="{scan_en: 0, test_mode: 0}" EQUIV_SCAN_OUT_OFF=0 \
		$(EQUIV_CHECK) $(COMPACT_EQUIVALENCE_11_DIR) $(COMPACT_FLOW)/synth.v $(TX_FIFO_DEPTH) $(COMPACT_RTL_11)

# The derivative's final netlist against its own RTL, the gates read as cells, where the layout's
# copies of a wide bank's gate stand for the RTL's one
COMPACT_FINAL_EQUIVALENCE_DIR := $(COMPACT_DIR)/equivalence
compact-equivalence: compact-final
	rm -rf $(COMPACT_FINAL_EQUIVALENCE_DIR) && mkdir -p $(COMPACT_FINAL_EQUIVALENCE_DIR)/synth
	cp -r $(COMPACT_FLOW)/synth/stages $(COMPACT_FINAL_EQUIVALENCE_DIR)/synth/stages
	EQUIV_CLONED_GATES=allow EQUIV_RESET="{rst_sys_n: 0, rst_tx_n: 0, rst_cfg_n: 0}" EQUIV_SCAN_OUT_OFF=1 \
		$(EQUIV_CHECK) $(COMPACT_FINAL_EQUIVALENCE_DIR) $(COMPACT_FLOW)/final.v $(TX_FIFO_DEPTH) $(COMPACT_RTL)

# FLOORPLAN BUDGET
# Core, die, unit areas, port columns and the two ways of paying for the height, from the
# synthesized netlist and the planned spare cells
COMPACT_SPARE_AREA = $(shell FLOW_DIR=$(COMPACT_FLOW) FLOW_GRADE=$(COMPACT_FLOW_GRADE) tclsh scripts/spare_area.tcl)
compact-budget: compact-synth
	python3 scripts/floorplan_budget.py $(COMPACT_FLOW)/synth.v --spare-area $(COMPACT_SPARE_AREA) \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		$(foreach sram,1024x16 256x16 64x64,--lef $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef) \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)) \
		> $(COMPACT_DIR)/budget.txt; status=$$?; cat $(COMPACT_DIR)/budget.txt; exit $$status

# FLOORPLAN FIGURES
# The release's outline, rows, pins, macro places and starting utilization, committed in
# flow/compact_floorplan.json, which compact-floorplan-figures writes from a floorplan run
COMPACT_FIGURES := flow/compact_floorplan.json
compact-floorplan-check: compact-floorplan
	python3 scripts/compare_floorplan.py --figures $(COMPACT_FIGURES) $(COMPACT_FLOW)/floorplan.def \
		--utilization $(COMPACT_FLOW)/floorplan_figures.txt --window 64 66

compact-floorplan-figures: compact-floorplan
	python3 scripts/compare_floorplan.py --write $(COMPACT_FIGURES) $(COMPACT_FLOW)/floorplan.def \
		--utilization $(COMPACT_FLOW)/floorplan_figures.txt

# SIGN-OFF
# The sign-off command's checks on the release's final layout, then the project's own, which run
# with the release's settings
COMPACT_PROJECT_CHECKS := clock_figures layout_check compact_floorplan scan_flush clock_controllers four_state \
	compact_reset_ports core_latency compact_power_breakdown spare_cells revision_cells

compact-signoff: compact-gds compact-views
	@failed=""; \
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/compact $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory compact-project-checks || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "make compact-signoff failed:$$failed"; exit 1; fi

compact-project-checks: compact-gds
	PROJECT_OUT=$(SIGNOFF_OUT)/compact_project $(COMPACT_MAKE) project-checks PROJECT_CHECKS="$(COMPACT_PROJECT_CHECKS)"

# The reset test with release 1.1's cases, from the release's copy, on a netlist
compact-reset-test:
	cd $(COMPACT_SRC) && DESIGN=$(abspath $(COMPACT_DESIGN)) tests/reset/run.sh $(abspath $(RESET_DESIGN))

# POWER
# Sign-off's workload power of the release by unit, bank and clock level, against release 1.3's
# categories from run 36's sign-off, which scripts/power_banks.py wrote to
# runs/excerpts/release_1_3_power_categories.csv
COMPACT_POWER := $(SIGNOFF_OUT)/compact
compact-power-breakdown:
	python3 scripts/power_banks.py --after --netlist $(COMPACT_FLOW)/final.v --power $(COMPACT_POWER)/power/instances.tsv \
		--activity $(COMPACT_POWER)/activity/activity.tcl --report $(COMPACT_POWER)/report.json --liberty $(POWER_LIBERTY) \
		$(foreach macro,0 1 2,--liberty $(COMPACT_POWER)/power/macro$(macro).lib) \
		--reference runs/excerpts/release_1_3_power_categories.csv --spare-prefix spare_ --csv $(COMPACT_DIR)/power \
		> $(COMPACT_DIR)/power_breakdown.txt; status=$$?; cat $(COMPACT_DIR)/power_breakdown.txt; exit $$status

# HAND-OFF VIEWS
# The release's views go beside its flow folder, and their LEF, Liberty, SDC and scan order
# files are committed under views/berbera_rsw_compact. The comparison with release 1.3's views
# lists every difference; this release is not a drop-in replacement.
COMPACT_VIEWS := $(COMPACT_DIR)/views
COMPACT_VIEWS_COMMITTED := views/$(TOP)_compact

compact-views: compact-gds
	$(COMPACT_MAKE) views

compact-views-compare: compact-views lp-views
	python3 scripts/compare_views.py $(LP_VIEWS) $(COMPACT_VIEWS) --labels "release 1.3" "release 1.4" \
		--list-only lef,lef-antenna,sdc,liberty > $(COMPACT_DIR)/views_compare.txt; \
		status=$$?; cat $(COMPACT_DIR)/views_compare.txt; exit $$status

compact-views-commit: compact-views
	mkdir -p $(COMPACT_VIEWS_COMMITTED)
	cp $(addprefix $(COMPACT_VIEWS)/,$(GRADE_VIEWS_KEPT)) $(COMPACT_VIEWS_COMMITTED)/

# PICTURES
# The release's final layout by unit with the spare cells marked, and its clock trees with the
# gates marked, for runs/
compact-pictures: runs/compact_units.png runs/compact_clock_trees.png
runs/compact_units.png: compact-final flow/unit_picture.tcl
	PICTURE_DEF=$(COMPACT_FLOW)/final.def PICTURE_PNG=$(COMPACT_FLOW)/unit_picture.png FLOW_DIR=$(COMPACT_FLOW) \
		FLOW_GRADE=$(COMPACT_FLOW_GRADE) $(VIEWER) -gui -log $(COMPACT_FLOW)/unit_picture.log flow/unit_picture.tcl
	convert $(COMPACT_FLOW)/unit_picture.png +dither -colors 32 $@
runs/compact_clock_trees.png: compact-final flow/clock_picture.tcl
	PICTURE_DEF=$(COMPACT_FLOW)/final.def PICTURE_PNG=$(COMPACT_FLOW)/clock_picture.png FLOW_DIR=$(COMPACT_FLOW) \
		FLOW_GRADE=$(COMPACT_FLOW_GRADE) $(VIEWER) -gui -log $(COMPACT_FLOW)/clock_picture.log flow/clock_picture.tcl
	convert $(COMPACT_FLOW)/clock_picture.png +dither -colors 32 $@

# SPARE CELLS
# The spare and revision cells of a final layout (SPARES_DB, the release's own by default)
# against the plan in the release's settings. A metal-only ECO's layout names its list of used
# spares (SPARES_USED) and the revision that its design description reads (REVISION_VALUE).
SPARES_DB ?= $(COMPACT_FLOW)/final.odb
.PHONY: compact-spares
compact-spares:
	@test -f $(SPARES_DB) || { echo "no layout $(SPARES_DB)"; exit 1; }
	FLOW_DIR=$(COMPACT_FLOW) FLOW_GRADE=$(COMPACT_FLOW_GRADE) SPARES_DB=$(SPARES_DB) FLOW_SCRIPT=scripts/check_spares.tcl \
		$(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)) $(if $(REVISION_VALUE),REVISION_VALUE=$(REVISION_VALUE)) \
		$(PNR) -log $(basename $(SPARES_DB))_spares.log $(PNR_STAGE)

# REVISION CELLS
# The ID read on copies of a netlist (REVISION_NETLIST, the release's synthesized one by default)
# in which the read wires of some revision bits are moved to their other cells. REVISION names
# the revision that the netlist's design description reads, 0x01 by default. The netlist is not
# built here.
REVISION_NETLIST ?= $(COMPACT_FLOW)/synth.v
REVISION_BUILD ?= $(COMPACT_DIR)/revision
.PHONY: compact-revision-test
compact-revision-test:
	REVISION_BUILD=$(REVISION_BUILD) $(if $(REVISION),REVISION=$(REVISION)) tests/revision/run.sh $(REVISION_NETLIST)

# RELEASED LAYOUTS
# The final DEFs of releases 1.0, 1.2, 1.3, 1.4 and 1.6, rebuilt by this tree's flow scripts,
# against those of runs 12, 30, 36, 48 and 62 (sha256sum of each in runs/release_layouts.sha256).
# Releases 1.1 and 1.5 are ECOs whose layout targets the build no longer includes (eco/layout.mk,
# eco/compact/layout.mk), and their lines are left out of the comparison.
.PHONY: release-layouts
release-layouts:
	$(MAKE) --no-print-directory final grade-final lp-final compact-final deep-final
	grep -v -e ' build/eco1/' -e ' build/compact_eco1/' runs/release_layouts.sha256 | sha256sum -c

# PORT CONTROL
# Every field of each port's PORT_CONTROL on the release's RTL, read back and at the link pins
PORT_CONTROL_BUILD ?= $(COMPACT_DIR)/tb/port_control
.PHONY: compact-port-control-test
compact-port-control-test: compact-tree
	DESIGN=$(COMPACT_DESIGN) SIM_BUILD=$(PORT_CONTROL_BUILD) tests/port_control/run.sh rtl
