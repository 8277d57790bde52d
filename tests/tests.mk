# UNIT AND CORE TESTS
export VERILATOR ?= verilator
PYTEST ?= python3 -m pytest -p no:cacheprovider -q

.PHONY: tests model-test core-test ecc-test elab-test reset-test

model-test:
	$(PYTEST) tests/model

core-test:
	tests/core/run.sh

ecc-test:
	tests/core/run_ecc.sh

elab-test:
	tests/elab/run.sh

# A netlist can be named instead, as in make reset-test RESET_DESIGN=build/flow/final.v.
RESET_DESIGN ?= rtl
reset-test:
	tests/reset/run.sh $(RESET_DESIGN)

# Every test runs, so one failure does not hide the others.
tests:
	@failed=""; \
	$(PYTEST) tests/model || failed="$$failed model"; \
	tests/core/run.sh || failed="$$failed core"; \
	tests/core/run_ecc.sh || failed="$$failed ecc"; \
	tests/elab/run.sh || failed="$$failed elab"; \
	tests/reset/run.sh rtl || failed="$$failed reset"; \
	if [ -n "$$failed" ]; then echo "tests failed:$$failed"; exit 1; fi; \
	echo "tests passed"
