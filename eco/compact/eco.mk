# METAL-ONLY ECO 1 ON THE COMPACT DERIVATIVE, RELEASE 1.5
# Release 1.4's function with every character lost in Run counted in PORT_DROPPED(p), and ID
# revision 0x02, made in metal on release 1.4's final routed database with its spare and revision
# cells. The RTL patches eco/compact/drop.patch and revision.patch apply to a copy of the tree with release 1.1's
# patches, as release 1.4's copy is made, so that release 1.4's sources stay as released. The
# copy's synthesis is the configuration's files.synth. The ECO's layout on release 1.4's final
# database is in eco/compact/layout.mk, which the build no longer includes.
COMPACT_ECO_DIR ?= build/compact_eco1
COMPACT_ECO_SRC := $(COMPACT_ECO_DIR)/src
COMPACT_ECO_FLOW := $(COMPACT_ECO_DIR)/flow
COMPACT_ECO_PATCHES := $(ECO_PATCHES) eco/compact/drop.patch eco/compact/revision.patch
COMPACT_ECO_CONFIG := signoff/$(TOP)_compact_eco1.toml
COMPACT_ECO_DESIGN := design_compact_eco1.json
COMPACT_ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_ECO_DESIGN)"))["files"]))')
COMPACT_ECO_MAKE = FLOW_GRADE=compact DESIGN=$(COMPACT_ECO_DESIGN) SCAN_SPARE_PREFIX=spare_ $(MAKE) --no-print-directory \
	FLOW_DIR=$(COMPACT_ECO_FLOW) RTL="$(COMPACT_ECO_RTL)" SETTINGS="flow/settings.tcl flow/grade_compact.tcl" \
	SIM_SYS_PERIOD=10 VIEWS_DIR=$(COMPACT_ECO_DIR)/views

.PHONY: compact-eco-tree compact-eco-synth compact-eco-function compact-eco-revert-fix

compact-eco-tree:
	$(call eco_copy,$(COMPACT_ECO_SRC),$(COMPACT_ECO_PATCHES))

# The patched copy's synthesis, by release 1.4's script and settings
compact-eco-synth: compact-eco-tree
	$(COMPACT_ECO_MAKE) synth

# The release's function checks, as CI runs them
compact-eco-function: compact-eco-tree
	signoff run $(COMPACT_ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/compact_eco1_function

# Release 1.4's drop term put back into the patched copy, for the sign-off's fault
compact-eco-revert-fix:
	patch -s -R -p1 -d $(COMPACT_ECO_SRC) < eco/compact/drop.patch

include eco/compact/tests.mk
