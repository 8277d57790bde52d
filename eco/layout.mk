# LAYOUT OF FUNCTIONAL ECO 1, RELEASE 1.1
# Release 1.1's layout, made on release 1.0's final routed database by eco/eco1.tcl. The build
# no longer includes this file, since release 1.1.1 is laid out anew, and its targets run at
# commit 226e84d (make eco-signoff, eco-views, eco-picture), where eco/eco.mk still held them.
# Release 1.2's check of release 1.1's function against that layout is here too.
ECO_LAYOUT := $(ECO_FLOW)/final.def $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v $(ECO_FLOW)/final.gds \
	$(ECO_FLOW)/scan_chains.txt
ECO_PROJECT_CHECKS := clock_figures layout_check_routed scan_flush clock_controllers four_state reset_ports \
	core_latency
.PHONY: eco-patch eco-layout eco-final eco-gds eco-signoff eco-project-checks eco-views eco-reference-arrivals \
	eco-picture grade-equivalence-100

# PATCH
# The changed registers and their new logic, found by comparing the patched synthesis with the
# release's routed netlist
$(ECO_FLOW)/patch.stamp: $(ECO_FLOW)/synth.v $(RELEASE_FLOW)/final.def FORCE
	$(call stamp,$(ECO_FLOW)/synth.v $(RELEASE_FLOW)/final.v eco/find_patch.py)

eco-patch: $(ECO_FLOW)/patch.json
$(ECO_FLOW)/patch.json: $(ECO_FLOW)/patch.stamp
	python3 eco/find_patch.py $(RELEASE_FLOW)/final.v $(ECO_FLOW)/synth.v -o $@ \
		--write-netlist $(ECO_FLOW)/patched_release.v > $(ECO_FLOW)/patch.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/patch.log; exit 1; }
	cat $(ECO_FLOW)/patch.log

# LAYOUT
# The ECO stage writes fill.odb, so that release 1.0's final stage runs on it unchanged.
$(ECO_FLOW)/eco1.stamp: $(ECO_FLOW)/patch.json FORCE
	$(call stamp,$< $(RELEASE_FLOW)/final.odb eco/eco1.tcl flow/settings.tcl $(CONSTRAINTS))

eco-layout: $(ECO_FLOW)/fill.odb
$(ECO_FLOW)/fill.odb: $(ECO_FLOW)/eco1.stamp
	FLOW_DIR=$(ECO_FLOW) ECO_START=$(RELEASE_FLOW)/final.odb ECO_PATCH=$(ECO_FLOW)/patch.json \
		FLOW_SCRIPT=eco/eco1.tcl $(PNR) -log $(ECO_FLOW)/eco1.log $(PNR_STAGE)

$(ECO_FLOW)/final.stamp: $(ECO_FLOW)/fill.odb FORCE
	$(call stamp,$< flow/settings.tcl flow/final.tcl scripts/clock_figures.tcl $(CONSTRAINTS))

eco-final: $(ECO_FLOW)/final.def
$(ECO_FLOW)/final.def: $(ECO_FLOW)/final.stamp
	FLOW_DIR=$(ECO_FLOW) FLOW_SCRIPT=flow/final.tcl $(PNR) -log $(ECO_FLOW)/final.log $(PNR_STAGE)

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.def
	@test -f $@

# No flop is added, so the chains and their order file are release 1.0's.
$(ECO_FLOW)/scan_chains.txt: $(RELEASE_FLOW)/scan_chains.txt
	cp $< $@

$(ECO_FLOW)/gds.stamp: $(ECO_FLOW)/final.def FORCE
	$(call stamp,$< flow/settings.tcl scripts/merge_gds.py)

eco-gds: $(ECO_FLOW)/final.gds $(ECO_FLOW)/scan_chains.txt
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/gds.stamp
	$(MERGE_GDS) scripts/merge_gds.py $(ECO_FLOW)/final.def $@ > $(ECO_FLOW)/gds.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/gds.log; exit 1; }

# CHECKS
# The project's own checks run in the patched copy, on the ECO's layout and netlist. Make is told
# that the layout is up to date, since its rules there would rebuild it from the RTL.
eco-project-checks: $(ECO_LAYOUT)
	cd $(ECO_SRC) && MAKEFLAGS= FLOW_DIR=$(abspath $(ECO_FLOW)) \
		PROJECT_MAKE_OLD="$(abspath $(ECO_LAYOUT))" scripts/project_checks.sh $(ECO_PROJECT_CHECKS)

# The whole sign-off of the ECO: the command's checks, then the project's own. Both always run.
eco-signoff: $(ECO_LAYOUT) eco-design
	@failed=""; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/eco1 || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory eco-project-checks || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff failed:$$failed"; exit 1; fi

# Hand-off views of the ECO's layout, next to release 1.0's, with which its LEF and SDC must
# agree line for line but for the reference registers, and its Liberty arcs within 20 ps
eco-views: $(ECO_LAYOUT)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_DIR)/views $(addprefix -o ,$(ECO_LAYOUT))
	python3 scripts/compare_views.py build/views $(ECO_DIR)/views --labels "release 1.0" "release 1.1" \
		> $(ECO_DIR)/views_compare.txt; \
		status=$$?; cat $(ECO_DIR)/views_compare.txt; exit $$status
	$(MAKE) --no-print-directory -j 6 eco-reference-arrivals $(addprefix -o ,$(ECO_LAYOUT))

# The ECO's cells and nets over the routed layout. The picture is cut to 32 colours to keep it
# small.
eco-picture: runs/eco1.png
runs/eco1.png: $(ECO_FLOW)/final.def eco/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(ECO_DIR)/eco1.png FLOW_DIR=$(ECO_FLOW) $(VIEWER) -gui -log $(ECO_DIR)/picture.log \
		eco/picture.tcl
	convert $(ECO_DIR)/eco1.png -resize 60% +dither -colors 32 $@

# The clock's arrival at every register that either layout's SDC views take as the port
# budgets' reference, in both layouts, one mode and corner a session
ARRIVALS := $(foreach layout,release eco,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(ECO_DIR)/arrivals/$(layout)_$(mode)_$(corner).txt)))

$(ECO_DIR)/arrivals/%.txt: $(ECO_LAYOUT) eco/reference_arrivals.tcl
	@mkdir -p $(dir $@)
	FLOW_DIR=$(ECO_FLOW) ARRIVALS_MODE=$(word 2,$(subst _, ,$*)) ARRIVALS_CORNER=$(word 3,$(subst _, ,$*)) \
		ARRIVALS_DEF=$(if $(filter release,$(word 1,$(subst _, ,$*))),$(RELEASE_FLOW),$(ECO_FLOW))/final.def \
		ARRIVALS_VIEWS="build/views $(ECO_DIR)/views" ARRIVALS_REPORT=$@ \
		openroad -exit -no_init -no_splash -threads 2 -log $(@:.txt=.log) eco/reference_arrivals.tcl > /dev/null

eco-reference-arrivals: $(ARRIVALS)
	python3 -c 'import sys; rows = {}; \
		[rows.setdefault((m, c, r), {}).__setitem__(f.split("/")[-1].split("_")[0], a) \
		 for f in sys.argv[1:] for m, c, a, r in (line.split() for line in open(f))]; \
		print("%-8s %-6s %9s %9s  %s" % ("mode", "corner", "release", "eco", "register")); \
		[print("%-8s %-6s %9s %9s  %s" % (m, c, v.get("release", "-"), v.get("eco", "-"), r)) \
		 for (m, c, r), v in rows.items()]' $(ARRIVALS) > $(ECO_DIR)/reference_arrivals.txt
	@cat $(ECO_DIR)/reference_arrivals.txt

# Release 1.1's function: the grade's RTL with the 100 MHz package against release 1.1's routed
# netlist, with the hints of release 1.1's synthesis
GRADE_EQUIV_DIR := $(GRADE_DIR)/equivalence_100
grade-equivalence-100: grade-tree eco-final
	rm -rf $(GRADE_EQUIV_DIR) && mkdir -p $(GRADE_EQUIV_DIR)/synth
	cp -r $(ECO_FLOW)/synth/stages $(GRADE_EQUIV_DIR)/synth/stages
	EQUIV_SCAN_OUT_OFF=1 $(EQUIV_CHECK) $(GRADE_EQUIV_DIR) $(ECO_FLOW)/final.v $(TX_FIFO_DEPTH) \
		$(subst rsw_grade_125,rsw_grade_100,$(GRADE_RTL))
