include flow/fix1.mk
include tools/tools.mk
include tests/tests.mk
include tests/netlist_sims.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR ?= build/flow
export QT_QPA_PLATFORM := offscreen
SIGNOFF_OUT ?= build/signoff
SIGNOFF_ARGS ?=

TOP := berbera_rsw
TX_FIFO_DEPTH ?= 16
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl
SYNTH_SDC := constraints/func.sdc
VIEWER := openroad -exit -no_init -no_splash -threads 4
TIMER := openroad -exit -no_init -no_splash -threads $(THREADS)
MERGE_GDS := python3
SIGNOFF_CONFIG := signoff/$(TOP).toml

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan grid pdn place detail stitch cts groute droute eco fill final gds picture layout-picture place-picture \
	clock-figures early equivalence check-floorplan check-layout signoff project-checks ci FORCE
all: gds layout-picture unit-picture views

# CONTENT STAMPS
# A stage runs again only when the hash of its inputs changes, because a fresh checkout gives
# every file a new date. Each stamp is rewritten only when its hash differs.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(SYNTH_SCRIPT) $(SETTINGS) $(CONSTRAINTS) tools/tools.mk,$(TX_FIFO_DEPTH) $(SYNTH))
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.v FORCE
	$(call stamp,$< $(SETTINGS) flow/floorplan.tcl flow/macro_layout.tcl)
$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/scan_swap.tcl)
$(FLOW_DIR)/grid.stamp: $(FLOW_DIR)/scan.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/pdn.tcl)
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/grid.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/place.tcl flow/spares.tcl $(CONSTRAINTS))
$(FLOW_DIR)/detail.stamp: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/detail.tcl flow/spares.tcl $(CONSTRAINTS))
$(FLOW_DIR)/scan_stitch.stamp: $(FLOW_DIR)/detail.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/scan_stitch.tcl)
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/scan_stitch.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/cts.tcl flow/buffer_clocks.tcl flow/clock_gates.tcl scripts/clock_figures.tcl $(CONSTRAINTS))
$(FLOW_DIR)/route_global.stamp: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/route_global.tcl scripts/clock_figures.tcl $(CONSTRAINTS))
$(FLOW_DIR)/route_detail.stamp: $(FLOW_DIR)/route_global.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/route_detail.tcl $(CONSTRAINTS))
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route_detail.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/eco.tcl flow/buffer_clocks.tcl scripts/clock_figures.tcl $(CONSTRAINTS))
$(FLOW_DIR)/fill.stamp: $(FLOW_DIR)/eco.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/fill.tcl)
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/fill.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/final.tcl scripts/clock_figures.tcl $(CONSTRAINTS))
$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/final.def FORCE
	$(call stamp,$< $(SETTINGS) scripts/merge_gds.py)

# STAGES
synth: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	$(SYNTH) $(SYNTH_SCRIPT) $(FLOW_DIR)/synth $(TX_FIFO_DEPTH) $(SYNTH_SDC) $(THREADS) $(RTL) > $(FLOW_DIR)/synth.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	cp $(FLOW_DIR)/synth/$(TOP).v $@

floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	FLOW_SCRIPT=flow/floorplan.tcl $(PNR) -log $(FLOW_DIR)/floorplan.log $(PNR_STAGE)

scan: $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp
	FLOW_SCRIPT=flow/scan_swap.tcl $(PNR) -log $(FLOW_DIR)/scan.log $(PNR_STAGE)

grid pdn: $(FLOW_DIR)/grid.odb
$(FLOW_DIR)/grid.odb: $(FLOW_DIR)/grid.stamp
	FLOW_SCRIPT=flow/pdn.tcl $(PNR) -log $(FLOW_DIR)/grid.log $(PNR_STAGE)

place: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	FLOW_SCRIPT=flow/place.tcl $(PNR) -log $(FLOW_DIR)/place.log $(PNR_STAGE)

detail: $(FLOW_DIR)/detail.odb
$(FLOW_DIR)/detail.odb: $(FLOW_DIR)/detail.stamp
	FLOW_SCRIPT=flow/detail.tcl $(PNR) -log $(FLOW_DIR)/detail.log $(PNR_STAGE)

stitch: $(FLOW_DIR)/scan_stitch.odb
$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/scan_stitch.stamp
	FLOW_SCRIPT=flow/scan_stitch.tcl $(PNR) -log $(FLOW_DIR)/scan_stitch.log $(PNR_STAGE)

cts: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	FLOW_SCRIPT=flow/cts.tcl $(PNR) -log $(FLOW_DIR)/cts.log $(PNR_STAGE)

groute: $(FLOW_DIR)/route_global.odb
$(FLOW_DIR)/route_global.odb: $(FLOW_DIR)/route_global.stamp
	FLOW_SCRIPT=flow/route_global.tcl $(PNR) -log $(FLOW_DIR)/route_global.log $(PNR_STAGE)

droute: $(FLOW_DIR)/route_detail.odb
$(FLOW_DIR)/route_detail.odb: $(FLOW_DIR)/route_detail.stamp
	FLOW_SCRIPT=flow/route_detail.tcl $(PNR) -log $(FLOW_DIR)/route_detail.log $(PNR_STAGE)

eco: $(FLOW_DIR)/eco.odb
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	FLOW_SCRIPT=flow/eco.tcl $(PNR) -log $(FLOW_DIR)/eco.log $(PNR_STAGE)

fill: $(FLOW_DIR)/fill.odb
$(FLOW_DIR)/fill.odb: $(FLOW_DIR)/fill.stamp
	FLOW_SCRIPT=flow/fill.tcl $(PNR) -log $(FLOW_DIR)/fill.log $(PNR_STAGE)

final: $(FLOW_DIR)/final.def
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.stamp
	FLOW_SCRIPT=flow/final.tcl $(PNR) -log $(FLOW_DIR)/final.log $(PNR_STAGE)

# The SRAMs' own GDS from the PDK replaces their abstracts in the merge.
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp
	$(MERGE_GDS) scripts/merge_gds.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

layout-picture: runs/layout.png
runs/layout.png: $(FLOW_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ PICTURE_SCALE=4.0 $(VIEWER) -log $(FLOW_DIR)/layout_picture.log flow/picture.tcl

# A smaller copy of the placement picture is kept under runs/.
place-picture: runs/place.png
runs/place.png: $(FLOW_DIR)/place.png
	convert $< -resize 60% -colors 64 $@

picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(FLOW_DIR)/detail.odb flow/picture.tcl
	$(VIEWER) -log $(FLOW_DIR)/picture.log flow/picture.tcl

# CHECKS
# The scan ports' bounds match paths only once the chains are stitched.
early: $(FLOW_DIR)/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/scan_stitch.def --out $(SIGNOFF_OUT)/early

# Routed clock figures, one session for each mode and corner; FIGURES_DEF names another layout.
FIGURES_DEF ?= $(FLOW_DIR)/final.def
clock-figures: $(FIGURES_DEF)
	@printf '%-8s %-5s %-8s %-9s %6s %10s %6s %6s %6s %13s\n' mode corner tree clock sinks insertion skew limit flops 'SRAM pins'; \
	failed=0; for mode in func shift capture; do for corner in slow fast; do \
		FIGURES_DEF=$(FIGURES_DEF) FIGURES_MODE=$$mode FIGURES_CORNER=$$corner \
		FIGURES_ROUTED=$(if $(findstring final,$(FIGURES_DEF)),1,0) \
		$(TIMER) -log $(FLOW_DIR)/clock_figures_$${mode}_$$corner.log scripts/clock_figures.tcl > /dev/null || failed=1; \
		grep -v '^\[' $(FLOW_DIR)/clock_figures_$${mode}_$$corner.log | grep -v '^mode' ; done; done; \
	if [ $$failed = 1 ]; then echo "clock figures: a limit is missed"; exit 1; fi

# The whole sign-off: the command's checks, then the project's own on the final layout and
# netlist. Both always run.
PROJECT_CHECKS ?= clock_figures layout_check scan_flush clock_controllers four_state reset_ports core_latency
signoff: $(FLOW_DIR)/final.gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	PROJECT_OUT=$(SIGNOFF_OUT)/project $(if $(PROJECT_DESIGN),DESIGN=$(PROJECT_DESIGN)) \
		scripts/project_checks.sh $(PROJECT_CHECKS) || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

project-checks: $(FLOW_DIR)/final.gds
	PROJECT_OUT=$${PROJECT_OUT:-$(SIGNOFF_OUT)/project} $(if $(PROJECT_DESIGN),DESIGN=$(PROJECT_DESIGN)) \
		scripts/project_checks.sh $(PROJECT_CHECKS)

equivalence: $(FLOW_DIR)/detail.odb
	$(EQUIV_CHECK) $(FLOW_DIR) $(FLOW_DIR)/detail.v $(TX_FIFO_DEPTH) $(RTL)

check-floorplan: $(FLOW_DIR)/detail.odb
	FLOW_SCRIPT=scripts/check_floorplan.tcl $(PNR) -log $(FLOW_DIR)/check_floorplan.log $(PNR_STAGE)

# The same check on the final layout, with the chains traced as routed
check-layout: $(FLOW_DIR)/final.def
	CHECK_DB=$(FLOW_DIR)/final.odb CHECK_UTILIZATION=0 CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt \
		FLOW_SCRIPT=scripts/check_floorplan.tcl $(PNR) -log $(FLOW_DIR)/check_layout.log $(PNR_STAGE)

# Every step runs, so one failure does not hide the others. Three lanes run side by side: the
# sign-off command's function checks of the seven releases, three at a time, each on its own copy
# of the tree and in its own folder; release 1.0's flow and the earlier releases' tests; and
# release 1.6's early layout, tests and differential run. The copies are made first, once. The
# fixed releases' lane runs after them, so that fewer sign-off runs copy the project at once, and
# a failure prints the failed sign-off items with their faults' logs.
.PHONY: ci-function ci-functions ci-trees ci-function-lane ci-release-lane ci-deep-lane
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

ci-functions: ci-function eco-ci grade-function lp-function compact-function compact-eco-function deep-function

ci-trees: eco-tree grade-tree lp-tree compact-tree compact-eco-tree deep-tree

ci-function-lane:
	@$(MAKE) -k -j 3 --output-sync=target ci-functions || { echo "CI lane failed: function checks"; exit 1; }

ci-release-lane:
	@failed=""; \
	$(MAKE) tests || failed="$$failed tests"; \
	$(MAKE) detail || failed="$$failed flow"; \
	$(MAKE) equivalence || failed="$$failed equivalence"; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) stitch || failed="$$failed stitch"; \
	$(MAKE) early || failed="$$failed early"; \
	$(MAKE) netlist-sims SIM_NETLIST=$(FLOW_DIR)/scan_stitch.v SCAN_NETLIST=$(FLOW_DIR)/scan_stitch.v || failed="$$failed netlist-sims"; \
	$(MAKE) eco-tests || failed="$$failed eco-tests"; \
	$(MAKE) release-netlists || failed="$$failed release-netlists"; \
	$(MAKE) grade-tests || failed="$$failed grade-tests"; \
	$(MAKE) grade-floorplan-check || failed="$$failed grade-floorplan"; \
	$(MAKE) lp-tests || failed="$$failed lp-tests"; \
	$(MAKE) lp-differential || failed="$$failed lp-differential"; \
	$(MAKE) compact-tests || failed="$$failed compact-tests"; \
	$(MAKE) compact-differential || failed="$$failed compact-differential"; \
	$(MAKE) compact-equivalence-13 compact-equivalence-11 || failed="$$failed compact-equivalence"; \
	$(MAKE) compact-revision-test || failed="$$failed compact-revision"; \
	$(MAKE) compact-floorplan-check || failed="$$failed compact-floorplan"; \
	$(MAKE) compact-eco-tests || failed="$$failed compact-eco-tests"; \
	$(MAKE) compact-eco-release-count-test || failed="$$failed compact-eco-release-count"; \
	$(MAKE) compact-eco-differential || failed="$$failed compact-eco-differential"; \
	if [ -n "$$failed" ]; then echo "CI lane failed:$$failed"; exit 1; fi

ci-deep-lane:
	@failed=""; \
	$(MAKE) deep-early || failed="$$failed deep-early"; \
	$(MAKE) deep-floorplan-check || failed="$$failed deep-floorplan"; \
	$(MAKE) deep-tests || failed="$$failed deep-tests"; \
	$(MAKE) deep-assertion-faults || failed="$$failed deep-assertion-faults"; \
	$(MAKE) deep-differential || failed="$$failed deep-differential"; \
	if [ -n "$$failed" ]; then echo "CI lane failed:$$failed"; exit 1; fi

# The fixed releases' function checks and reset sweeps run in a make of their own with FIX1=1.
.PHONY: ci-fix1-lane
ci-fix1-lane:
	@$(MAKE) --no-print-directory FIX1=1 fix1-lane

ci:
	@failed=""; \
	$(MAKE) ci-trees || failed="$$failed trees"; \
	$(MAKE) FIX1=1 fix1-trees || failed="$$failed fixed trees"; \
	$(MAKE) -k -j 3 --output-sync=target ci-function-lane ci-release-lane ci-deep-lane || failed="$$failed lanes"; \
	$(MAKE) ci-fix1-lane || failed="$$failed fixed-releases"; \
	if [ -n "$$failed" ]; then python3 scripts/signoff_failures.py build; echo "CI failed:$$failed"; exit 1; fi; \
	echo "CI passed"

FORCE:

include flow/picture.mk
include flow/views.mk
include eco/eco.mk
include flow/grade_125.mk
include flow/lp.mk
include flow/compact.mk
include tests/eco_checks/checks.mk
include eco/compact/eco.mk
include flow/deep.mk
