# FIX 1: THE CLK_SYS RESET AT THE TABLES AND THE AXI RESPONSE
# With FIX1=1 on make's command line every release target builds the fixed release of its
# configuration, in build/fix1: releases 1.1.1, 1.2.1, 1.3.1, 1.5.1 and 1.6.1 are releases 1.1,
# 1.2, 1.3, 1.5 and 1.6 with rtl/sys_reset.patch, each laid out anew by its release's flow. The
# targets keep their names (make FIX1=1 deep-signoff signs off release 1.6.1), and sub-makes
# inherit the switch. This file comes first, so that the folders, patches, design descriptions,
# sign-off files and committed views set here hold wherever the release makefiles derive theirs.
# Release 1.1.1 is laid out by release 1.0's flow from release 1.1's copy, whose layout the other
# releases take as their floorplan reference. Every fixed release keeps its release's core
# (flow/grade_*fix1.tcl), and so its outline, pins and macro places.
FIX1 ?=
FIX1_DIR := build/fix1
FIX1_PATCH := rtl/sys_reset.patch

ifeq ($(FIX1),1)
override SIGNOFF_OUT := $(FIX1_DIR)/signoff
PROJECT_CHECKS := clock_figures layout_check fix1_floorplan fix1_port_arrivals scan_flush clock_controllers \
	four_state reset_ports core_latency

# RELEASE 1.1.1
ECO_DIR := $(FIX1_DIR)/eco1
override ECO_PATCHES := eco/rtl.patch $(sort $(wildcard eco/tests*.patch)) $(FIX1_PATCH)
FLOW_DIR ?= $(FIX1_DIR)/flow
RTL ?= $(addprefix $(ECO_DIR)/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
override SIGNOFF_CONFIG := signoff/berbera_rsw_fix1.toml
override RELEASE_FLOW := $(FIX1_DIR)/flow
ifeq ($(FLOW_DIR),$(FIX1_DIR)/flow)
PROJECT_DESIGN := $(ECO_DIR)/design.json
export FLOW_GRADE := fix1
override SETTINGS := flow/settings.tcl flow/grade_fix1.tcl
$(FLOW_DIR)/synth.stamp: eco-design
endif

# RELEASE 1.2.1
GRADE_DIR := $(FIX1_DIR)/grade125
override GRADE_DESIGN := $(GRADE_DIR)/design.json
override GRADE_CONFIG := signoff/berbera_rsw_125_fix1.toml
override GRADE_VIEWS_COMMITTED := views/berbera_rsw_125_fix1
override GRADE_FLOW_GRADE := 125_fix1
override GRADE_SETTINGS := flow/grade_125.tcl flow/grade_125_fix1.tcl

# RELEASE 1.3.1
# The port arrival check compares with release 1.1, against which the chip's timing was closed,
# as release 1.3's does: release 1.0's final layout, from this tree's flow, stands for it.
LP_DIR := $(FIX1_DIR)/lp
override LP_DESIGN := $(LP_DIR)/design.json
override LP_CONFIG := signoff/berbera_rsw_lp_fix1.toml
override LP_VIEWS_COMMITTED := views/berbera_rsw_lp_fix1
override LP_REFERENCE := build/flow/final.def
override LP_REFERENCE_FLOW := build/flow

# RELEASE 1.5.1
# Release 1.5's function laid out anew by release 1.4's flow, so the compact targets take the
# patches and design description of release 1.5, whose drop count test runs in the same copy.
COMPACT_DIR := $(FIX1_DIR)/compact
override COMPACT_PATCHES := $(ECO_PATCHES) eco/compact/drop.patch eco/compact/revision.patch
override COMPACT_DESIGN := $(COMPACT_DIR)/design.json
override COMPACT_CONFIG := signoff/berbera_rsw_compact_fix1.toml
override COMPACT_VIEWS_COMMITTED := views/berbera_rsw_compact_fix1
COMPACT_ECO_DIR := $(COMPACT_DIR)
override COMPACT_ECO_DESIGN := $(COMPACT_DESIGN)
override COMPACT_PROJECT_CHECKS := clock_figures layout_check compact_floorplan scan_flush clock_controllers four_state \
	compact_reset_ports core_latency compact_power_breakdown spare_cells revision_cells compact_eco_drop_count
override REVISION := 0x02
override REVISION_VALUE := 0x02
override COMPACT_FIGURES := flow/compact_fix1_floorplan.json
override COMPACT_FLOW_GRADE := compact_fix1
override COMPACT_SETTINGS := flow/grade_compact.tcl flow/grade_compact_fix1.tcl

# RELEASE 1.6.1
DEEP_DIR := $(FIX1_DIR)/deep
override DEEP_DESIGN := $(DEEP_DIR)/design.json
override DEEP_CONFIG := signoff/berbera_rsw_deep_fix1.toml
override DEEP_VIEWS_COMMITTED := views/berbera_rsw_deep_fix1
override DEEP_FIGURES := flow/deep_fix1_floorplan.json
override DEEP_FLOW_GRADE := deep_fix1
override DEEP_SETTINGS := flow/grade_deep.tcl flow/grade_deep_fix1.tcl

# DESIGN DESCRIPTIONS
# Each is the release's own with its copy's folder moved under build/fix1.
define fix1_design
	@mkdir -p $(dir $(2))
	@sed 's|"$(1)/|"$(dir $(2))|g' $(3) > $(2).new
	@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi
endef

grade-tree: $(GRADE_DESIGN)
$(GRADE_DESIGN): design_125.json FORCE
	$(call fix1_design,build/grade125,$@,$<)

lp-tree: $(LP_DESIGN)
$(LP_DESIGN): design_lp.json FORCE
	$(call fix1_design,build/lp,$@,$<)

compact-tree compact-eco-tree: $(COMPACT_DESIGN)
$(COMPACT_DESIGN): design_compact_eco1.json FORCE
	$(call fix1_design,build/compact_eco1,$@,$<)

deep-tree: $(DEEP_DESIGN)
$(DEEP_DESIGN): design_deep.json FORCE
	$(call fix1_design,build/deep,$@,$<)

# Release 1.0's final layout, for the port arrival checks of releases 1.1.1 and 1.3.1, without
# release 1.1.1's settings, which FLOW_GRADE would otherwise carry into it
ifneq ($(FLOW_DIR),build/flow)
build/flow/final.def: FORCE
	env -u FLOW_GRADE $(MAKE) --no-print-directory FIX1= FLOW_DIR=build/flow final
endif
endif

# PORT ARRIVALS OF RELEASE 1.1.1
# Release 1.1.1 takes the place of release 1.1 in a chip whose timing was closed against release
# 1.1, with new clock trees. The mean clock arrival at its port registers stays within 0.15 ns of
# release 1.1's (release 1.0's final layout) at the slow corner and 0.1 ns at the fast one, as
# release 1.3's does, each mode and corner in a session of its own at sign-off's RC corners
# (release 1.3's settings, as in release 1.3's check).
FIX1_ARRIVALS := $(FIX1_DIR)/arrivals
.PHONY: fix1-port-arrivals
fix1-port-arrivals: build/flow/final.def
	@test -f $(FIX1_DIR)/flow/final.def || { echo "no final layout of release 1.1.1 in $(FIX1_DIR)/flow"; exit 1; }
	@rm -rf $(FIX1_ARRIVALS) && mkdir -p $(FIX1_ARRIVALS)/release_1_1 $(FIX1_ARRIVALS)/release_1_1_1
	@for layout in release_1_1:build/flow release_1_1_1:$(FIX1_DIR)/flow; do \
		for mode in func shift capture; do for corner in slow fast; do \
			folder=$(FIX1_ARRIVALS)/$${layout%%:*}; \
			FIGURES_DEF=$${layout#*:}/final.def FIGURES_MODE=$$mode FIGURES_CORNER=$$corner FIGURES_ROUTED=1 \
				FLOW_GRADE=lp FLOW_DIR=$$folder $(TIMER) -log $$folder/clock_figures_$${mode}_$$corner.log \
				scripts/clock_figures.tcl > /dev/null; \
		done; done; done; \
		python3 scripts/compare_arrivals.py $(FIX1_ARRIVALS)/release_1_1 $(FIX1_ARRIVALS)/release_1_1_1 --slow 0.15 --fast 0.10

# FLOORPLANS
# Release 1.1.1's floorplan against release 1.0's outline, rows, pins and macro places, committed
# in flow/release_floorplan.json, which fix1-floorplan-figures writes from release 1.0's floorplan
# run. Releases 1.5.1 and 1.6.1 keep their own committed figures, whose starting utilization
# follows the fixed netlist and whose outline, rows, pins and macros equal their releases'.
.PHONY: fix1-floorplan-check fix1-floorplan-figures
fix1-floorplan-check: $(FLOW_DIR)/floorplan.odb
	python3 scripts/compare_floorplan.py --figures flow/release_floorplan.json $(FLOW_DIR)/floorplan.def

fix1-floorplan-figures:
	env -u FLOW_GRADE $(MAKE) --no-print-directory FIX1= FLOW_DIR=build/flow floorplan
	python3 scripts/compare_floorplan.py --write flow/release_floorplan.json build/flow/floorplan.def

# THE RESET SWEEP ON A COPY
# The test of the tables' pins and of reads across the reset on a release's copy (FIX1_COPY, a
# folder under build/fix1), from this tree on the copy's design description, at its grade's
# clk_sys period. The faults of the fixed releases build a copy in build/fix1/faults without the
# fix (signoff/faults/fix1_unfixed.patch), on which it must fail.
FIX1_COPY ?=
FIX1_TEST_PERIOD = $(if $(findstring grade125,$(FIX1_COPY)),8,10)
.PHONY: reset-tables-test
reset-tables-test:
	@test -f "$(FIX1_COPY)/design.json" || { echo "FIX1_COPY names no copy with a design description"; exit 1; }
	SIM_SYS_PERIOD=$(FIX1_TEST_PERIOD) DESIGN=$(FIX1_COPY)/design.json SIM_BUILD=$(FIX1_COPY)/tb/reset_tables \
		tests/reset_tables/run.sh rtl

# CHECKS OF THE FIXED RELEASES
# The sign-off command's function checks of each fixed release, faults included, and the reset
# sweep on each fixed copy. CI runs them with FIX1=1.
.PHONY: fix1-trees fix1-base-function fix1-functions fix1-reset-tables fix1-lane
fix1-trees: eco-design grade-tree lp-tree compact-tree deep-tree

fix1-base-function: eco-design
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/fix1_function

fix1-functions: fix1-base-function grade-function lp-function compact-function deep-function

fix1-reset-tables:
	@failed=""; \
	for copy in $(ECO_DIR) $(GRADE_DIR) $(LP_DIR) $(COMPACT_DIR) $(DEEP_DIR); do \
		$(MAKE) --no-print-directory reset-tables-test FIX1_COPY=$$copy || failed="$$failed $$copy"; \
	done; \
	if [ -n "$$failed" ]; then echo "reset sweep failed in:$$failed"; exit 1; fi

fix1-lane:
	@failed=""; \
	$(MAKE) --no-print-directory fix1-reset-tables || failed="$$failed reset-tables"; \
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target fix1-functions || failed="$$failed functions"; \
	if [ -n "$$failed" ]; then echo "CI lane failed:$$failed"; exit 1; fi
