# LAYOUT OF METAL-ONLY ECO 1 ON THE COMPACT DERIVATIVE, RELEASE 1.5
# Release 1.5's layout, made on release 1.4's final routed database with its spare and revision
# cells by eco/compact/eco.tcl. The build no longer includes this file, since release 1.5.1 is
# laid out anew, and its targets run at commit 226e84d (make compact-eco-signoff,
# compact-eco-views, compact-eco-masks, compact-eco-picture), where eco/compact/eco.mk still held
# them.

# PATCH
# The smallest spare-gate patch of each register that differs, from release 1.4's final netlist
# and the patched synthesis, with the revision bits to move
COMPACT_RELEASE_FLOW := $(COMPACT_FLOW)
COMPACT_ECO_LAYOUT := $(addprefix $(COMPACT_ECO_FLOW)/,final.def final.odb final.v final.gds scan_chains.txt)
.PHONY: compact-eco-patch compact-eco-layout compact-eco-final compact-eco-gds

# The release flow's own rules name these files too in a sub-make whose FLOW_DIR is the ECO's,
# where make is told that the layout is up to date.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(COMPACT_ECO_FLOW)))
$(COMPACT_ECO_FLOW)/spare_patch.stamp: FORCE
	$(call stamp,$(COMPACT_ECO_FLOW)/synth.v $(COMPACT_RELEASE_FLOW)/final.v eco/compact/spare_patch.py eco/find_patch.py)

compact-eco-patch: compact-eco-synth compact-final
	$(MAKE) --no-print-directory $(COMPACT_ECO_FLOW)/spare_patch.json
$(COMPACT_ECO_FLOW)/spare_patch.json: $(COMPACT_ECO_FLOW)/spare_patch.stamp
	python3 eco/compact/spare_patch.py $(COMPACT_RELEASE_FLOW)/final.v $(COMPACT_ECO_FLOW)/synth.v -o $@ \
		> $(COMPACT_ECO_FLOW)/spare_patch.log 2>&1 || { tail -20 $(COMPACT_ECO_FLOW)/spare_patch.log; exit 1; }
	cat $(COMPACT_ECO_FLOW)/spare_patch.log

# LAYOUT
# The ECO stage rewires spares and revision cells on release 1.4's final database and writes
# fill.odb, so that release 1.4's final stage runs on it unchanged.
COMPACT_ECO_STAGE = FLOW_DIR=$(COMPACT_ECO_FLOW) FLOW_GRADE=compact
$(COMPACT_ECO_FLOW)/eco.stamp: FORCE
	$(call stamp,$(COMPACT_ECO_FLOW)/spare_patch.json $(COMPACT_RELEASE_FLOW)/final.odb eco/compact/eco.tcl \
		flow/settings.tcl flow/grade_compact.tcl $(CONSTRAINTS))

compact-eco-layout: compact-eco-patch
	$(MAKE) --no-print-directory $(COMPACT_ECO_FLOW)/fill.odb
$(COMPACT_ECO_FLOW)/fill.odb: $(COMPACT_ECO_FLOW)/eco.stamp
	$(COMPACT_ECO_STAGE) ECO_START=$(COMPACT_RELEASE_FLOW)/final.odb ECO_PATCH=$(COMPACT_ECO_FLOW)/spare_patch.json \
		FLOW_SCRIPT=eco/compact/eco.tcl $(PNR) -log $(COMPACT_ECO_FLOW)/eco.log $(PNR_STAGE)

$(COMPACT_ECO_FLOW)/final.stamp: FORCE
	$(call stamp,$(COMPACT_ECO_FLOW)/fill.odb flow/settings.tcl flow/grade_compact.tcl flow/final.tcl \
		scripts/clock_figures.tcl $(CONSTRAINTS))

compact-eco-final: compact-eco-layout
	$(MAKE) --no-print-directory $(COMPACT_ECO_FLOW)/final.def
$(COMPACT_ECO_FLOW)/final.def: $(COMPACT_ECO_FLOW)/final.stamp
	$(COMPACT_ECO_STAGE) SPARES_USED=$(COMPACT_ECO_FLOW)/reports/eco_spares.txt FLOW_SCRIPT=flow/final.tcl \
		$(PNR) -log $(COMPACT_ECO_FLOW)/final.log $(PNR_STAGE)
$(COMPACT_ECO_FLOW)/final.odb $(COMPACT_ECO_FLOW)/final.v: $(COMPACT_ECO_FLOW)/final.def
	@test -f $@

# No flop is added, so the chains and their order file are release 1.4's, copied whenever their
# content differs.
$(COMPACT_ECO_FLOW)/scan_chains.txt: FORCE
	@cmp -s $(COMPACT_RELEASE_FLOW)/scan_chains.txt $@ || cp $(COMPACT_RELEASE_FLOW)/scan_chains.txt $@

$(COMPACT_ECO_FLOW)/gds.stamp: FORCE
	$(call stamp,$(COMPACT_ECO_FLOW)/final.def flow/settings.tcl scripts/merge_gds.py)

compact-eco-gds: compact-eco-final
	$(MAKE) --no-print-directory $(COMPACT_ECO_FLOW)/final.gds $(COMPACT_ECO_FLOW)/scan_chains.txt
$(COMPACT_ECO_FLOW)/final.gds: $(COMPACT_ECO_FLOW)/gds.stamp
	$(MERGE_GDS) scripts/merge_gds.py $(COMPACT_ECO_FLOW)/final.def $@ > $(COMPACT_ECO_FLOW)/gds.log 2>&1 \
		|| { tail -20 $(COMPACT_ECO_FLOW)/gds.log; exit 1; }
endif

# SIGN-OFF
# The sign-off command's checks on the ECO's layout, then release 1.4's project checks on it with
# the ECO's list of used spares and the revision of the release's design description. Make is
# told that the layout is up to date, since the release flow's rules would build it from the RTL.
COMPACT_ECO_PROJECT_CHECKS := clock_figures layout_check_routed compact_eco_floorplan scan_flush clock_controllers \
	four_state compact_eco_reset_ports core_latency compact_eco_power_breakdown spare_cells revision_cells \
	compact_eco_drop_count
COMPACT_ECO_REVISION = $(shell python3 -c 'import json, re, sys; \
	defines = json.load(open(sys.argv[1]))["bench"]["defines"]; \
	found = [re.fullmatch(r"EXPECTED_ID=32.h([0-9a-fA-F_]+)", item) for item in defines]; \
	found = [int(item.group(1).replace("_", ""), 16) for item in found if item]; \
	print("0x%02x" % (found[0] & 0xff) if len(found) == 1 else "none")' $(COMPACT_ECO_DESIGN))
COMPACT_ECO_CHECK_ENV = SPARES_USED=$(abspath $(COMPACT_ECO_FLOW))/reports/eco_spares.txt \
	REVISION_VALUE=$(COMPACT_ECO_REVISION) REVISION=$(COMPACT_ECO_REVISION)
.PHONY: compact-eco-signoff compact-eco-project-checks compact-eco-floorplan-check compact-eco-power-breakdown

compact-eco-signoff: compact-eco-gds compact-eco-views compact-eco-tree
	@failed=""; \
	signoff run $(COMPACT_ECO_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/compact_eco1 $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory compact-eco-project-checks || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "make compact-eco-signoff failed:$$failed"; exit 1; fi

compact-eco-project-checks: compact-eco-gds
	@test "$(COMPACT_ECO_REVISION)" != none || { echo "no single EXPECTED_ID in $(COMPACT_ECO_DESIGN)"; exit 1; }
	PROJECT_OUT=$(SIGNOFF_OUT)/compact_eco1_project PROJECT_MAKE_OLD="$(COMPACT_ECO_LAYOUT)" \
		$(COMPACT_ECO_CHECK_ENV) $(COMPACT_ECO_MAKE) $(addprefix -o ,$(COMPACT_ECO_LAYOUT)) project-checks \
		PROJECT_CHECKS="$(COMPACT_ECO_PROJECT_CHECKS)"

# Release 1.4's floorplan against its committed figures, and the ECO's final layout against
# release 1.4's: outline, rows, pins with the supply pins of the grid, and macro places
compact-eco-floorplan-check: compact-floorplan-check
	python3 scripts/compare_floorplan.py $(COMPACT_RELEASE_FLOW)/final.def $(COMPACT_ECO_FLOW)/final.def

# Sign-off's workload power of the ECO by unit, bank and clock level, against release 1.4's
# categories from its sign-off's power check, which scripts/power_banks.py wrote to
# runs/excerpts/release_1_4_power_categories.csv
COMPACT_ECO_POWER := $(SIGNOFF_OUT)/compact_eco1
compact-eco-power-breakdown:
	python3 scripts/power_banks.py --after --netlist $(COMPACT_ECO_FLOW)/final.v --power $(COMPACT_ECO_POWER)/power/instances.tsv \
		--activity $(COMPACT_ECO_POWER)/activity/activity.tcl --report $(COMPACT_ECO_POWER)/report.json --liberty $(POWER_LIBERTY) \
		$(foreach macro,0 1 2,--liberty $(COMPACT_ECO_POWER)/power/macro$(macro).lib) \
		--reference runs/excerpts/release_1_4_power_categories.csv --spare-prefix spare_ --goal-mw 22.4 \
		--csv $(COMPACT_ECO_DIR)/power \
		> $(COMPACT_ECO_DIR)/power_breakdown.txt; status=$$?; cat $(COMPACT_ECO_DIR)/power_breakdown.txt; exit $$status

# EQUIVALENCE
# The ECO's final netlist against the patched RTL after a reset, the gates read as cells, where
# the layout's copies of a wide bank's gate stand for the RTL's one, as for release 1.4
COMPACT_ECO_EQUIVALENCE_DIR := $(COMPACT_ECO_DIR)/equivalence
.PHONY: compact-eco-equivalence
compact-eco-equivalence: compact-eco-gds
	rm -rf $(COMPACT_ECO_EQUIVALENCE_DIR) && mkdir -p $(COMPACT_ECO_EQUIVALENCE_DIR)/synth
	cp -r $(COMPACT_ECO_FLOW)/synth/stages $(COMPACT_ECO_EQUIVALENCE_DIR)/synth/stages
	EQUIV_CLONED_GATES=allow EQUIV_RESET="{rst_sys_n: 0, rst_tx_n: 0, rst_cfg_n: 0}" EQUIV_SCAN_OUT_OFF=1 \
		$(EQUIV_CHECK) $(COMPACT_ECO_EQUIVALENCE_DIR) $(COMPACT_ECO_FLOW)/final.v $(TX_FIFO_DEPTH) $(COMPACT_ECO_RTL)

# HAND-OFF VIEWS
# The release's views beside its flow folder, with the LEF, Liberty, SDC and scan order files
# committed under views/berbera_rsw_compact_eco1, and every difference from release 1.4's listed
COMPACT_ECO_VIEWS := $(COMPACT_ECO_DIR)/views
COMPACT_ECO_VIEWS_COMMITTED := views/$(TOP)_compact_eco1
.PHONY: compact-eco-views compact-eco-views-compare compact-eco-views-commit

compact-eco-views: compact-eco-gds
	$(COMPACT_ECO_MAKE) $(addprefix -o ,$(COMPACT_ECO_LAYOUT)) views

compact-eco-views-compare: compact-eco-views compact-views
	python3 scripts/compare_views.py $(COMPACT_VIEWS) $(COMPACT_ECO_VIEWS) --labels "release 1.4" "release 1.5" \
		--list-only lef,lef-antenna,sdc,liberty > $(COMPACT_ECO_DIR)/views_compare.txt; \
		status=$$?; cat $(COMPACT_ECO_DIR)/views_compare.txt; exit $$status

compact-eco-views-commit: compact-eco-views
	mkdir -p $(COMPACT_ECO_VIEWS_COMMITTED)
	cp $(addprefix $(COMPACT_ECO_VIEWS)/,$(GRADE_VIEWS_KEPT)) $(COMPACT_ECO_VIEWS_COMMITTED)/

# MASKS
# The layers of the ECO's GDS that differ from release 1.4's, which are the masks the chip renews
.PHONY: compact-eco-masks compact-eco-picture
compact-eco-masks: compact-eco-gds
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(COMPACT_RELEASE_FLOW)/final.gds $(COMPACT_ECO_FLOW)/final.gds \
		> $(COMPACT_ECO_DIR)/masks.txt; status=$$?; cat $(COMPACT_ECO_DIR)/masks.txt; exit $$status

# PICTURE
# The ECO's layout with the used spares and moved revision cells marked and their nets drawn,
# cut to 32 colours to keep it small
compact-eco-picture: runs/compact_eco1.png
runs/compact_eco1.png: $(COMPACT_ECO_FLOW)/final.def $(COMPACT_ECO_FLOW)/reports/eco_spares.txt eco/compact/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(COMPACT_ECO_DIR)/picture.png PICTURE_SPARES=$(COMPACT_ECO_FLOW)/reports/eco_spares.txt \
		FLOW_DIR=$(COMPACT_ECO_FLOW) FLOW_GRADE=compact $(VIEWER) -gui -log $(COMPACT_ECO_DIR)/picture.log eco/compact/picture.tcl
	convert $(COMPACT_ECO_DIR)/picture.png -resize 60% +dither -colors 32 $@

