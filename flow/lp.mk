# LOW-POWER RELEASE AT 100 MHZ
# Release 1.3 is release 1.1's function with its register banks behind clock gates. Its RTL is a
# copy of the tree with the ECO's patches, in which the design description selects the package
# rtl/rsw_grade_lp.sv, the 100 MHz figures with the gating switch on. Its layout runs the
# release's flow scripts in its own folder, with flow/grade_lp.tcl read after the settings.
LP_DIR ?= build/lp
LP_SRC := $(LP_DIR)/src
LP_FLOW := $(LP_DIR)/flow
LP_CONFIG := signoff/$(TOP)_lp.toml
LP_DESIGN := design_lp.json
LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_MAKE = FLOW_GRADE=lp DESIGN=$(LP_DESIGN) $(MAKE) --no-print-directory FLOW_DIR=$(LP_FLOW) RTL="$(LP_RTL)" \
	SETTINGS="flow/settings.tcl flow/grade_lp.tcl" SIM_SYS_PERIOD=10 VIEWS_DIR=$(LP_DIR)/views
LP_STAGES := synth floorplan scan grid place detail stitch cts groute droute eco fill final gds picture

.PHONY: lp-tree lp-function lp-tests lp-differential lp-floorplan-check lp-report lp-port-arrivals lp-signoff lp-project-checks \
	lp-reset-test lp-power-breakdown lp-views lp-views-compare lp-views-commit lp-pictures lp-equivalence lp-equivalence-100 $(addprefix lp-,$(LP_STAGES))

lp-tree:
	$(call eco_copy,$(LP_SRC),$(ECO_PATCHES))

$(addprefix lp-,$(LP_STAGES)): lp-tree
	$(LP_MAKE) $(patsubst lp-%,%,$@)

# The release's function checks, as CI runs them
lp-function: lp-tree
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/lp_function

# The unit and core tests on the release's RTL, and release 1.1's credit test in the release's
# copy, whose own design description names the 100 MHz package
lp-tests: lp-tree
	@failed=""; \
	DESIGN=$(LP_DESIGN) BUILD=$(LP_DIR)/tb/core tests/core/run.sh || failed="$$failed core"; \
	DESIGN=$(LP_DESIGN) BUILD=$(LP_DIR)/tb/ecc tests/core/run_ecc.sh || failed="$$failed ecc"; \
	DESIGN=$(LP_DESIGN) BUILD=$(LP_DIR)/tb/elab tests/elab/run.sh || failed="$$failed elab"; \
	SIM_SYS_PERIOD=10 DESIGN=$(LP_DESIGN) SIM_BUILD=$(LP_DIR)/tb/reset tests/reset/run.sh rtl || failed="$$failed reset"; \
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [f.replace("rsw_grade_100", "rsw_grade_lp") for f in d["files"]]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(LP_SRC)/design.json $(LP_DIR)/copy_design.json \
		&& (cd $(LP_SRC) && DESIGN=$(abspath $(LP_DIR))/copy_design.json SIM_BUILD=$(abspath $(LP_DIR))/tb/credit \
		tests/credit/run.sh) || failed="$$failed credit"; \
	if [ -n "$$failed" ]; then echo "release 1.3 tests failed:$$failed"; exit 1; fi; \
	echo "release 1.3 tests passed"

# The release's RTL against release 1.1's function, the same copy with the 100 MHz package, under
# one random stimulus. Every output port and the register banks must agree in every clk_sys cycle.
DIFF_SEED ?= 1
DIFF_CYCLES ?= 200000
DIFF_BUILD ?= $(LP_DIR)/differential
lp-differential: lp-tree
	DESIGN=$(LP_DESIGN) DIFF_BUILD=$(DIFF_BUILD) DIFF_SEED=$(DIFF_SEED) DIFF_CYCLES=$(DIFF_CYCLES) tests/differential/run.sh

# The release's outline, rows, pins and macro places against release 1.0's floorplan
lp-floorplan-check: lp-floorplan $(FLOW_DIR)/floorplan.odb
	python3 scripts/compare_floorplan.py $(FLOW_DIR)/floorplan.def $(LP_FLOW)/floorplan.def

# Timing and clock figures of the release at one stage (REPORT_STAGE, the clock tree by default)
lp-report: lp-$(REPORT_STAGE)
	FLOW_DIR=$(LP_FLOW) FLOW_GRADE=lp REPORT_STAGE=$(REPORT_STAGE) FLOW_SCRIPT=scripts/timing_report.tcl \
		$(PNR) -log $(LP_FLOW)/$(REPORT_STAGE)_timing.log $(PNR_STAGE)
	grep -v '^\[' $(LP_FLOW)/$(REPORT_STAGE)_timing.log | sed -n '/^worst setup/,$$p' > $(LP_FLOW)/reports/$(REPORT_STAGE)_timing.rpt
	cat $(LP_FLOW)/reports/$(REPORT_STAGE)_timing.rpt

# PORT ARRIVALS
# The mean clock arrival at the port registers, on release 1.1's final layout and on this
# release's, each mode and corner in a session of its own at sign-off's RC corners. The release's
# means must stay within 0.15 ns of release 1.1's at the slow corner and 0.1 ns at the fast one.
# Release 1.1's ECO kept release 1.0's clock trees and placement, so release 1.0's final layout
# stands for it here.
LP_ARRIVALS := $(LP_DIR)/arrivals
LP_REFERENCE ?= $(RELEASE_FLOW)/final.def
LP_REFERENCE_FLOW ?= $(RELEASE_FLOW)
lp-port-arrivals: lp-final
	@test -f $(LP_REFERENCE_FLOW)/final.def || { echo "no final layout of release 1.1 in $(LP_REFERENCE_FLOW)"; exit 1; }
	@rm -rf $(LP_ARRIVALS) && mkdir -p $(LP_ARRIVALS)/release_1_1 $(LP_ARRIVALS)/release_1_3
	@for layout in release_1_1:$(LP_REFERENCE_FLOW) release_1_3:$(LP_FLOW); do \
		for mode in func shift capture; do for corner in slow fast; do \
			folder=$(LP_ARRIVALS)/$${layout%%:*}; \
			FIGURES_DEF=$${layout#*:}/final.def FIGURES_MODE=$$mode FIGURES_CORNER=$$corner FIGURES_ROUTED=1 \
				FLOW_GRADE=lp FLOW_DIR=$$folder $(TIMER) -log $$folder/clock_figures_$${mode}_$$corner.log \
				scripts/clock_figures.tcl > /dev/null; \
		done; done; done; \
		python3 scripts/compare_arrivals.py $(LP_ARRIVALS)/release_1_1 $(LP_ARRIVALS)/release_1_3 --slow 0.15 --fast 0.10

# SIGN-OFF
# The sign-off command's checks on the release's final layout, then the project's own, which run
# with the release's settings. Release 1.0's final layout is the reference for the outline,
# rows, pins and macro places, and release 1.1's for the port registers' clock arrival.
LP_PROJECT_CHECKS := clock_figures port_arrivals layout_check release_floorplan scan_flush clock_controllers \
	four_state lp_reset_ports core_latency power_breakdown

lp-signoff: lp-gds lp-views $(RELEASE_FLOW)/final.def $(LP_REFERENCE)
	@failed=""; \
	signoff run $(LP_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/lp $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory lp-project-checks || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "make lp-signoff failed:$$failed"; exit 1; fi

lp-project-checks: lp-gds $(RELEASE_FLOW)/final.def $(LP_REFERENCE)
	PROJECT_OUT=$(SIGNOFF_OUT)/lp_project $(LP_MAKE) project-checks PROJECT_CHECKS="$(LP_PROJECT_CHECKS)"

# The reset test with release 1.1's cases, from the release's copy, on a netlist
lp-reset-test:
	cd $(LP_SRC) && DESIGN=$(abspath $(LP_DESIGN)) tests/reset/run.sh $(abspath $(RESET_DESIGN))

# POWER
# Sign-off's workload power of the release by unit, bank and clock level, against release 1.1's
# categories from run 14's sign-off, which scripts/power_banks.py wrote to
# runs/excerpts/release_1_1_power_categories.csv
LP_POWER := $(SIGNOFF_OUT)/lp
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
lp-power-breakdown:
	python3 scripts/power_banks.py --after --netlist $(LP_FLOW)/final.v --power $(LP_POWER)/power/instances.tsv \
		--activity $(LP_POWER)/activity/activity.tcl --report $(LP_POWER)/report.json --liberty $(POWER_LIBERTY) \
		$(foreach macro,0 1 2,--liberty $(LP_POWER)/power/macro$(macro).lib) \
		--reference runs/excerpts/release_1_1_power_categories.csv --csv $(LP_DIR)/power > $(LP_DIR)/power_breakdown.txt; \
		status=$$?; cat $(LP_DIR)/power_breakdown.txt; exit $$status

# HAND-OFF VIEWS
# The release's views go beside its flow folder, and their LEF, Liberty, SDC and scan order
# files are committed under views/berbera_rsw_lp. The comparison with release 1.1's views fails
# on any LEF difference but the pins' antenna figures, and lists those and the others.
LP_VIEWS := $(LP_DIR)/views
LP_VIEWS_COMMITTED := views/$(TOP)_lp

lp-views: lp-gds
	$(LP_MAKE) views

lp-views-compare: lp-views views
	python3 scripts/compare_views.py $(VIEWS_DIR) $(LP_VIEWS) --labels "base release" "low-power release" \
		--list-only lef-antenna,sdc,liberty > $(LP_DIR)/views_compare.txt; \
		status=$$?; cat $(LP_DIR)/views_compare.txt; exit $$status

lp-views-commit: lp-views
	mkdir -p $(LP_VIEWS_COMMITTED)
	cp $(addprefix $(LP_VIEWS)/,$(GRADE_VIEWS_KEPT)) $(LP_VIEWS_COMMITTED)/

# The release's final layout by unit, and its clock trees with the gates marked, for runs/
lp-pictures: runs/lp_units.png runs/lp_clock_trees.png
runs/lp_units.png: lp-final flow/unit_picture.tcl
	PICTURE_DEF=$(LP_FLOW)/final.def PICTURE_PNG=$(LP_FLOW)/unit_picture.png FLOW_DIR=$(LP_FLOW) \
		$(VIEWER) -gui -log $(LP_FLOW)/unit_picture.log flow/unit_picture.tcl
	convert $(LP_FLOW)/unit_picture.png +dither -colors 32 $@
runs/lp_clock_trees.png: lp-final flow/clock_picture.tcl
	PICTURE_DEF=$(LP_FLOW)/final.def PICTURE_PNG=$(LP_FLOW)/clock_picture.png FLOW_DIR=$(LP_FLOW) \
		$(VIEWER) -gui -log $(LP_FLOW)/clock_picture.log flow/clock_picture.tcl
	convert $(LP_FLOW)/clock_picture.png +dither -colors 32 $@

# EQUIVALENCE
# The release's final netlist against its own RTL, the gates read as cells, where the layout's
# copies of a wide bank's gate stand for the RTL's one
LP_FINAL_EQUIVALENCE_DIR := $(LP_DIR)/equivalence
lp-equivalence: lp-final
	rm -rf $(LP_FINAL_EQUIVALENCE_DIR) && mkdir -p $(LP_FINAL_EQUIVALENCE_DIR)/synth
	cp -r $(LP_FLOW)/synth/stages $(LP_FINAL_EQUIVALENCE_DIR)/synth/stages
	EQUIV_CLONED_GATES=allow EQUIV_RESET="{rst_sys_n: 0, rst_tx_n: 0, rst_cfg_n: 0}" EQUIV_SCAN_OUT_OFF=1 \
		$(EQUIV_CHECK) $(LP_FINAL_EQUIVALENCE_DIR) $(LP_FLOW)/final.v \
		$(TX_FIFO_DEPTH) $(LP_RTL)

# The release's netlist (LP_EQUIVALENCE_NETLIST, the final one by default) against release 1.1's
# function: the release's RTL with the 100 MHz package, in which every gate is off, with the
# library's clock gates read as enables
LP_EQUIVALENCE_DIR := $(LP_DIR)/equivalence_100
LP_EQUIVALENCE_NETLIST ?= $(LP_FLOW)/final.v
lp-equivalence-100: lp-tree
	rm -rf $(LP_EQUIVALENCE_DIR) && mkdir -p $(LP_EQUIVALENCE_DIR)/synth
	cp -r $(LP_FLOW)/synth/stages $(LP_EQUIVALENCE_DIR)/synth/stages
	EQUIV_CLOCK_GATES=as_enables EQUIV_CLONED_GATES=allow EQUIV_RESET="{rst_sys_n: 0, rst_tx_n: 0, rst_cfg_n: 0}" \
		EQUIV_CONSTANTS="{scan_en: 0, test_mode: 0}" EQUIV_SCAN_OUT_OFF=$(if $(findstring synth.v,$(LP_EQUIVALENCE_NETLIST)),0,1) \
		$(EQUIV_CHECK) $(LP_EQUIVALENCE_DIR) $(LP_EQUIVALENCE_NETLIST) $(TX_FIFO_DEPTH) \
		$(subst rsw_grade_lp,rsw_grade_100,$(LP_RTL))
