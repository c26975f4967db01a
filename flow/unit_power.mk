# POWER BY UNIT
# Power of every unit at the three corners, on the final database with the activity of the
# last signoff run, held to signoff's own typical total.
UNIT_POWER_DIR ?= build/unit_power
UNIT_POWER_ODB ?= build/orfs/results/ihp-sg13g2/dre_chip/eco/6_final.odb
UNIT_POWER_SPEF ?= $(basename $(UNIT_POWER_ODB)).spef
UNIT_POWER_SIGNOFF ?= build/signoff/dre_chip
UNIT_POWER_ACTIVITY ?= $(UNIT_POWER_SIGNOFF)/activity/activity.tcl
UNIT_POWER_REFERENCE ?= $(UNIT_POWER_SIGNOFF)/power/instances.tsv
UNIT_POWER_SOURCE ?= $(UNIT_POWER_ODB)
UNIT_POWER_TOLERANCE ?= 3.0
UNIT_POWER_CELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

.PHONY: unit_power unit_power_fault

UNIT_POWER_RUN = ACTIVITY_FILE=$(UNIT_POWER_ACTIVITY) OUT_DIR=$(UNIT_POWER_DIR) CELL_LIB_DIR=$(UNIT_POWER_CELL_LIB_DIR) \
  openroad -no_init -no_splash -exit -threads 1 flow/unit_power.tcl

$(UNIT_POWER_DIR)/instances_%.tsv: $(UNIT_POWER_ODB) $(UNIT_POWER_SPEF) $(UNIT_POWER_ACTIVITY) flow/unit_power.tcl flow/unit_power.mk
	mkdir -p $(UNIT_POWER_DIR)
	ODB_FILE=$(UNIT_POWER_ODB) SPEF_FILE=$(UNIT_POWER_SPEF) CORNER=$* $(UNIT_POWER_RUN) \
	  > $(UNIT_POWER_DIR)/$*.log 2>&1; \
	status=$$?; grep -q "^unit_power: DONE" $(UNIT_POWER_DIR)/$*.log && [ $$status -eq 0 ] \
	  || { tail -5 $(UNIT_POWER_DIR)/$*.log; exit 1; }
	@if grep -m3 "\.spef line" $(UNIT_POWER_DIR)/$*.log; then \
	  echo "unit_power: FAIL the SPEF does not fit the database"; rm -f $@; exit 1; fi

unit_power: $(UNIT_POWER_DIR)/instances_typ.tsv $(UNIT_POWER_DIR)/instances_slow.tsv $(UNIT_POWER_DIR)/instances_fast.tsv
	$(PYTHON) flow/unit_activity.py --dir $(UNIT_POWER_DIR) --reference $(UNIT_POWER_REFERENCE) \
	  --tolerance $(UNIT_POWER_TOLERANCE) --source "$(UNIT_POWER_SOURCE)"

# A reference in which the clock tree takes a tenth less power must fail the total. The
# fault first raised the tree buffers (clkbuf*) by a tenth, which failed on the first
# pass's database (3.3% off) but not on release 1.1's, where the own total lies 0.98%
# above sign-off's and the raised reference came within 3% (2.92%); every clock-tree
# cell (clk*) is now lowered instead.
unit_power_fault: $(UNIT_POWER_DIR)/instances_typ.tsv $(UNIT_POWER_DIR)/instances_slow.tsv $(UNIT_POWER_DIR)/instances_fast.tsv
	mkdir -p $(UNIT_POWER_DIR)/fault
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 ~ /^clk/ { $$6 = $$6 * 0.9 } { print }' $(UNIT_POWER_REFERENCE) \
	  > $(UNIT_POWER_DIR)/fault/instances.tsv
	cp $(UNIT_POWER_DIR)/instances_*.tsv $(UNIT_POWER_DIR)/outputs_typ.tsv $(UNIT_POWER_DIR)/fault/
	@$(PYTHON) flow/unit_activity.py --dir $(UNIT_POWER_DIR)/fault --reference $(UNIT_POWER_DIR)/fault/instances.tsv \
	  --tolerance $(UNIT_POWER_TOLERANCE) > $(UNIT_POWER_DIR)/fault/unit_activity.log 2>&1; \
	status=$$?; grep "^unit_activity: FAIL" $(UNIT_POWER_DIR)/fault/unit_activity.log | sed "s/^/fault: /"; \
	if [ $$status -ne 1 ] || ! grep -q "^unit_activity: FAIL typical total" $(UNIT_POWER_DIR)/fault/unit_activity.log; then \
	  echo "fault: unit_activity.py exited with $$status and did not fail the total"; exit 1; fi
