# HAND-OFF VIEWS
# The block as a hard macro for chip integration, written from the final routed database. Each
# view is then read back in a session of its own, and a failed read fails the target.
ifndef FLOW_DIR
$(error flow/views.mk names $$(FLOW_DIR) in its targets and must be included after it is set)
endif

export VIEWS_DIR ?= $(dir $(patsubst %/,%,$(FLOW_DIR)))views
export VIEWS_RUN ?= $(shell git -C $(FLOW_DIR) describe --always --dirty 2>/dev/null || git describe --always --dirty)
VIEW := $(VIEWS_DIR)/berbera_rsw
VIEW_CHECKS := $(VIEWS_DIR)/check
VIEW_LOGS := $(VIEWS_DIR)/logs
VIEW_MODES := func shift capture
VIEW_CORNERS := slow fast
VIEW_LAYOUT := $(FLOW_DIR)/final.def $(SETTINGS)

VIEW_FILES := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW).pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).spef $(VIEW)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc) $(VIEW)_scan_chains.txt
VIEW_READBACKS := $(VIEW_CHECKS)/gds.txt $(VIEW_CHECKS)/lef.txt $(VIEW_CHECKS)/netlist.txt $(VIEW_CHECKS)/pg_netlist.txt \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/liberty_$(corner).txt $(VIEW_CHECKS)/spef_$(corner).txt \
		$(VIEW_CHECKS)/arcs_flat_$(corner).tsv $(VIEW_CHECKS)/arcs_$(corner).txt) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/sdc_$(mode)_$(corner).txt))

.PHONY: views
views: $(VIEW_FILES) $(VIEW_READBACKS)
	@cat $(VIEW_CHECKS)/arcs_slow.txt $(VIEW_CHECKS)/arcs_fast.txt

# A layout script of flow/ as a stage, with its log under the views
define view_stage
	@mkdir -p $(VIEW_LOGS)
	$(2) FLOW_SCRIPT=$(1) $(PNR) -log $(VIEW_LOGS)/$(basename $(notdir $(1)))$(3).log $(PNR_STAGE)
endef

# A read-back session of the timer, whose report is the target
define view_check
	@mkdir -p $(VIEW_LOGS) $(VIEW_CHECKS)
	$(2) VIEW_REPORT=$@ $(TIMER) -log $(VIEW_LOGS)/$(basename $(notdir $@)).log $(1) > /dev/null \
		|| { tail -20 $(VIEW_LOGS)/$(basename $(notdir $@)).log; exit 1; }
endef

# The writer's first line names the tool, its build and its source commit. The views that are
# committed take a plain header in its place, so that they rebuild equal at a later commit.
export VIEW_HEADER := berbera_rsw hand-off view, written by make views

# VIEWS
# The merged GDS is the one that sign-off checks.
$(VIEW).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The tester's order file: chain, position from scan_in, domain and flop
$(VIEW)_scan_chains.txt: $(FLOW_DIR)/scan_chains.txt
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW).lef: $(VIEW_LAYOUT) flow/views_abstract.tcl flow/views.mk
	$(call view_stage,flow/views_abstract.tcl)
	sed -i '1s|^#.*|# $(VIEW_HEADER)|' $@

$(VIEW).v $(VIEW).pg.v &: $(VIEW_LAYOUT) flow/views_netlist.tcl
	$(call view_stage,flow/views_netlist.tcl)

$(VIEW)_slow.spef $(VIEW)_fast.spef &: $(VIEW_LAYOUT) flow/views_spef.tcl
	$(call view_stage,flow/views_spef.tcl)

$(VIEW)_%.sdc: $(VIEW_LAYOUT) flow/views_sdc.tcl flow/views.mk $(CONSTRAINTS) $(VIEW)_slow.spef $(VIEW)_fast.spef
	$(call view_stage,flow/views_sdc.tcl,VIEW_MODE=$*,_$*)
	sed -i '1s|^#.*|# $(VIEW_HEADER)|' $@

$(VIEW)_%.lib: $(VIEW_LAYOUT) flow/views_liberty.tcl flow/views.mk $(VIEW)_func.sdc $(VIEW)_%.spef
	$(call view_stage,flow/views_liberty.tcl,VIEW_CORNER=$*,_$*)
	sed -i '1s|^/\*.*\*/$$|/* $(VIEW_HEADER) */|' $@

# READ-BACK
$(VIEW_CHECKS)/gds.txt: $(VIEW).gds $(VIEW).lef scripts/check_view_gds.py
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/check_view_gds.py $(VIEW).gds $(VIEW).lef > $@ || { cat $@; exit 1; }

$(VIEW_CHECKS)/lef.txt: $(VIEW).lef $(VIEW).v $(VIEW)_slow.lib scripts/check_views.tcl
	$(call view_check,scripts/check_views.tcl,VIEW_CHECK=lef)

$(VIEW_CHECKS)/netlist.txt: $(VIEW).v scripts/check_views.tcl
	$(call view_check,scripts/check_views.tcl,VIEW_CHECK=netlist)

$(VIEW_CHECKS)/pg_netlist.txt: $(VIEW).pg.v scripts/check_views.tcl
	$(call view_check,scripts/check_views.tcl,VIEW_CHECK=pg_netlist)

$(VIEW_CHECKS)/liberty_%.txt: $(VIEW)_%.lib scripts/check_views.tcl
	$(call view_check,scripts/check_views.tcl,VIEW_CHECK=liberty VIEW_CORNER=$*)

$(VIEW_CHECKS)/spef_%.txt: $(VIEW).v $(VIEW)_%.spef scripts/check_views.tcl
	$(call view_check,scripts/check_views.tcl,VIEW_CHECK=spef VIEW_CORNER=$*)

# sdc_MODE_CORNER.txt
$(VIEW_CHECKS)/sdc_%.txt: $(VIEW).v $(VIEW)_slow.spef $(VIEW)_fast.spef $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc) \
		scripts/check_views.tcl
	$(call view_check,scripts/check_views.tcl,VIEW_CHECK=sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

# Port arcs of the model against the flat routed timing, one corner at a time
$(VIEW_CHECKS)/arcs_flat_%.tsv: $(VIEW).v $(VIEW)_%.spef $(VIEW)_%.lib scripts/view_arcs.tcl
	$(call view_check,scripts/view_arcs.tcl,VIEW_SIDE=flat VIEW_CORNER=$*)

$(VIEW_CHECKS)/arcs_%.txt: $(VIEW_CHECKS)/arcs_flat_%.tsv $(VIEW_CHECKS)/lef.txt $(VIEW).lef $(VIEW)_%.lib scripts/view_arcs.tcl
	$(call view_check,scripts/view_arcs.tcl,VIEW_SIDE=model VIEW_CORNER=$*)
