# IR REPORT AND TIMING AT THE POWER-VIRUS LOAD
# Both read the sign-off output in SIGNOFF_OUT of the database FINAL_ODB. IR_WORK takes the
# points, summaries and timing reports, IR_DOC_DIR the report and its maps.
IR_WORK ?= build/signoff/ir_report
IR_DOC_DIR ?= runs
IR_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
IR_THREADS ?= 2
IR_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
IR_SRAM_MACROS = $(shell awk '/^SRAM_MACROS/ { $$1 = $$2 = ""; print }' $(FLOW_MK_DIR)/config.mk)
IR_REPORT = python3 $(FLOW_MK_DIR)/ir_report.py --signoff-report $(SIGNOFF_OUT)/report.json \
  --database $(FINAL_ODB) --points $(IR_WORK)/points.tsv --instances $(SIGNOFF_OUT)/power/instances.tsv \
  --supply $(SUPPLY_V)
IR_FAULTS = clock_gate:1:"FAIL VSS clock cells" sram_pin:1:"FAIL VDD drop" unparsed:2:"unparsed line" \
            missing:2:"VSS.voltage.csv is missing"
IR_SPEF_slow = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
IR_SPEF_fast = $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

.PHONY: ir_points ir_report ir_report_fault sta_ir

ir_points:
	mkdir -p $(IR_WORK)
	ODB_FILE=$(FINAL_ODB) POINTS_FILE=$(IR_WORK)/points.tsv \
	  openroad -no_init -exit -threads $(IR_THREADS) $(FLOW_MK_DIR)/ir_points.tcl > $(IR_WORK)/points.log 2>&1 || \
	  { tail -5 $(IR_WORK)/points.log; exit 1; }
	grep "^ir_points:" $(IR_WORK)/points.log

ir_report: ir_points
	mkdir -p $(IR_DOC_DIR)
	python3 $(FLOW_MK_DIR)/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(IR_DOC_DIR)/ir_vdd.png --rail VDD \
	  --nominal $(SUPPLY_V) --supply $(SUPPLY_V) --die $(DIE_SIDE) --points $(IR_WORK)/points.tsv
	python3 $(FLOW_MK_DIR)/ir_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(IR_DOC_DIR)/ir_vss.png --rail VSS \
	  --nominal 0 --supply $(SUPPLY_V) --die $(DIE_SIDE) --points $(IR_WORK)/points.tsv
	$(IR_REPORT) --ir-dir $(SIGNOFF_OUT)/ir --summary $(IR_WORK)/summary.tsv --commit $(IR_COMMIT) \
	  --document $(IR_DOC_DIR)/ir_report.rst --map-vdd ir_vdd.png --map-vss ir_vss.png \
	  --leakage-lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach macro,$(IR_SRAM_MACROS),--leakage-lib $(IR_SRAM_LIB)/$(macro)_slow_1p08V_125C.lib)

# Each planted fault must end the report with its exit status and message.
ir_report_fault: ir_points
	@for fault in $(IR_FAULTS); do \
	  case=$${fault%%:*}; rest=$${fault#*:}; expected=$${rest%%:*}; message=$${rest#*:}; \
	  python3 tests/cases/ir_fault.py $(SIGNOFF_OUT)/ir $(IR_WORK)/fault_$$case --case $$case \
	    --points $(IR_WORK)/points.tsv --supply $(SUPPLY_V) || exit 1; \
	  $(IR_REPORT) --ir-dir $(IR_WORK)/fault_$$case --summary $(IR_WORK)/fault_$$case/summary.tsv \
	    > $(IR_WORK)/fault_$$case.log 2>&1; \
	  status=$$?; \
	  grep "FAIL" $(IR_WORK)/fault_$$case.log | sed "s/^/fault $$case: /"; \
	  if [ $$status -ne $$expected ]; then echo "fault $$case: ir_report exited with $$status, expected $$expected"; exit 1; fi; \
	  grep -q "$$message" $(IR_WORK)/fault_$$case.log || { echo "fault $$case: '$$message' not reported"; exit 1; }; \
	done

# One session per mode and corner: setup at the slow corner, hold at the fast one.
sta_ir: ir_report
	python3 $(FLOW_MK_DIR)/ir_derate.py --lib-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib \
	  --points $(IR_WORK)/points.tsv --summary $(IR_WORK)/summary.tsv --tcl $(IR_WORK)/ir_derate.tcl
	@failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  spef=$(IR_SPEF_slow); [ $$corner = fast ] && spef=$(IR_SPEF_fast); \
	  ODB_FILE=$(FINAL_ODB) SPEF_FILE=$$spef IR_CORNER=$$corner IR_MODE=$$mode IR_DERATE=$(IR_WORK)/ir_derate.tcl \
	    IR_REPORT_DIR=$(abspath $(IR_WORK)) openroad -no_init -exit -threads $(IR_THREADS) $(FLOW_MK_DIR)/sta_ir.tcl \
	    > $(IR_WORK)/sta_$${mode}_$$corner.log 2>&1; \
	  status=$$?; grep "^sta_ir:" $(IR_WORK)/sta_$${mode}_$$corner.log; \
	  if [ $$status -ne 0 ]; then failed=1; grep -q "^sta_ir:" $(IR_WORK)/sta_$${mode}_$$corner.log || \
	    { echo "sta_ir: $$mode $$corner exited with $$status"; tail -5 $(IR_WORK)/sta_$${mode}_$$corner.log; }; fi; \
	done; done; \
	exit $$failed
