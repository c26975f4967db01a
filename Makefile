PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/dre_chip.toml

.PHONY: all test model-test function ci-flow early clean

# The whole chip: the flow and its ECO to the routed GDS, then the finished GDS and the
# hand-off views.
all:
	$(MAKE) eco
	$(MAKE) gds views

include tb/tb.mk
include tb/mutant_proof.mk
include tb/workload.mk
include flow/flow.mk
include flow/gds.mk
include flow/layout_checks.mk
include flow/signoff.mk
include flow/ir.mk
include flow/targets.mk
include flow/unit_power.mk
include flow/handoff.mk
include flow/picture.mk
include flow/check_views.mk
include tests/bist/bist.mk
include tests/gating/gating.mk
include tests/coef/coef.mk
include tests/sat_mark/sat_mark.mk

# TESTS
test: model-test function xcheck coef_timing coef_timing_fault sat_mark_mutant sat_mark_mutant_fault

model-test:
	cd model && $(PYTHON) -m unittest -q test_dre_model

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# FLOW CHECKS FOR CI
ci-flow: place
	$(MAKE) check_floorplan L_UTIL_TARGET=$(L_UTIL_TARGET)
	$(MAKE) check_floorplan_faults
	$(MAKE) early
	$(MAKE) scan_sim
	$(MAKE) scan_sim_fault
	$(MAKE) layout_faults

# SIGN-OFF
early:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

clean:
	rm -rf build/orfs build/tb build/signoff
