include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR ?= build/flow
export QT_QPA_PLATFORM := offscreen

TOP := berbera_rsw
TX_FIFO_DEPTH ?= 16
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
VIEWER := openroad -exit -no_init -no_splash -threads 4
SIGNOFF_CONFIG := signoff/$(TOP).toml

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan grid pdn place detail picture early equivalence check-floorplan ci FORCE
all: detail picture

# CONTENT STAMPS
# A stage runs again only when the hash of its inputs changes, because a fresh checkout gives
# every file a new date. Each stamp is rewritten only when its hash differs.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(SYNTH_SCRIPT) flow/settings.tcl $(CONSTRAINTS) tools/tools.mk,$(TX_FIFO_DEPTH))
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.v FORCE
	$(call stamp,$< flow/settings.tcl flow/floorplan.tcl)
$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/settings.tcl flow/scan_swap.tcl)
$(FLOW_DIR)/grid.stamp: $(FLOW_DIR)/scan.odb FORCE
	$(call stamp,$< flow/settings.tcl flow/pdn.tcl)
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/grid.odb FORCE
	$(call stamp,$< flow/settings.tcl flow/place.tcl $(CONSTRAINTS))
$(FLOW_DIR)/detail.stamp: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$< flow/settings.tcl flow/detail.tcl $(CONSTRAINTS))

# STAGES
synth: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	$(SYNTH) $(SYNTH_SCRIPT) $(FLOW_DIR)/synth $(TX_FIFO_DEPTH) constraints/func.sdc $(THREADS) $(RTL) > $(FLOW_DIR)/synth.log 2>&1 \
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

picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(FLOW_DIR)/detail.odb flow/picture.tcl
	$(VIEWER) -log $(FLOW_DIR)/picture.log flow/picture.tcl

# CHECKS
early: $(FLOW_DIR)/detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/detail.def --out build/signoff/early

equivalence: $(FLOW_DIR)/detail.odb
	$(EQUIV_CHECK) $(FLOW_DIR) $(FLOW_DIR)/detail.v $(TX_FIFO_DEPTH) $(RTL)

check-floorplan: $(FLOW_DIR)/detail.odb
	FLOW_SCRIPT=scripts/check_floorplan.tcl $(PNR) -log $(FLOW_DIR)/check_floorplan.log $(PNR_STAGE)

# Every step runs, so one failure does not hide the others.
ci:
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_function || failed="$$failed function"; \
	$(MAKE) detail || failed="$$failed flow"; \
	$(MAKE) equivalence || failed="$$failed equivalence"; \
	$(MAKE) early || failed="$$failed early"; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "CI failed:$$failed"; exit 1; fi; \
	echo "CI passed"

FORCE:
