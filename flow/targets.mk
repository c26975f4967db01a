# INTERFACE TIMING FOR THE TARGETS TABLE
# Times the AFE, SPI and TDM interfaces of FINAL_ODB with sign-off's parasitics in SIGNOFF_OUT.
TARGETS_DIR ?= build/signoff/report_targets
TARGETS_DOC ?= runs/targets_timing.rst
TARGETS_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
TARGETS_THREADS ?= 2
TARGETS_RUN = FINAL_ODB=$(abspath $(FINAL_ODB)) SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) \
  openroad -no_init -exit -threads $(TARGETS_THREADS) $(FLOW_MK_DIR)/report_targets.tcl

.PHONY: report_targets report_targets_fault

# One session per mode and corner: setup at the slow corner, hold at the fast one.
# Negative slack still gives the table, and make fails afterwards.
report_targets:
	mkdir -p $(TARGETS_DIR)
	@failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(TARGETS_DIR)/$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner TARGETS_DIR=$(abspath $(TARGETS_DIR)) $(TARGETS_RUN) > $$log 2>&1; \
	  status=$$?; grep "^report_targets:" $$log; \
	  if [ $$status -ne 0 ]; then failed=1; grep -q "^report_targets: FAIL" $$log || \
	    { echo "report_targets: $$mode $$corner exited with $$status"; tail -5 $$log; }; fi; \
	  if [ $$status -gt 1 ]; then exit $$status; fi; \
	done; done; \
	python3 $(FLOW_MK_DIR)/targets_table.py --logs $(TARGETS_DIR) --database $(FINAL_ODB) \
	  --signoff-out $(SIGNOFF_OUT) --commit $(TARGETS_COMMIT) --document $(TARGETS_DOC) || exit 2; \
	exit $$failed

# A func SDC with clk at 3 ns puts the TDM outputs over the 36 ns board budget and must
# fail with 1. Without the TDM output delays the class finds no path and must fail with 2.
TARGETS_FAULTS = period:1:"FAIL func slow setup" unconstrained:2:"tdm_out matches no constrained path"

report_targets_fault:
	mkdir -p $(TARGETS_DIR)/fault
	sed 's/^set clk_period .*/set clk_period 3.0/' constraints/func.sdc > $(TARGETS_DIR)/fault/period.sdc
	grep -v "^set_output_delay -clock tdm_bclk" constraints/func.sdc > $(TARGETS_DIR)/fault/unconstrained.sdc
	@for fault in $(TARGETS_FAULTS); do \
	  case=$${fault%%:*}; rest=$${fault#*:}; expected=$${rest%%:*}; message=$${rest#*:}; \
	  log=$(TARGETS_DIR)/fault/$$case.log; \
	  MODE=func CORNER=slow TARGETS_DIR=$(abspath $(TARGETS_DIR))/fault \
	    TARGETS_SDC=$(abspath $(TARGETS_DIR))/fault/$$case.sdc $(TARGETS_RUN) > $$log 2>&1; \
	  status=$$?; grep "^report_targets:" $$log | sed "s/^/fault $$case: /"; \
	  if [ $$status -ne $$expected ]; then echo "fault $$case: report_targets exited with $$status, expected $$expected"; exit 1; fi; \
	  grep -q "$$message" $$log || { echo "fault $$case: '$$message' not reported"; exit 1; }; \
	done

# The paths that set the least time from rst_n rising to the first spi_sclk edge of a
# transfer (doc/interface.rst), at the slow corner on sign-off's extraction.
.PHONY: lead_time
lead_time:
	mkdir -p build/signoff/lead_time
	MODE=func CORNER=slow FINAL_ODB=$(abspath $(FINAL_ODB)) SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) \
	  openroad -no_init -exit -threads $(TARGETS_THREADS) $(FLOW_MK_DIR)/lead_time.tcl \
	  > build/signoff/lead_time/func_slow.log 2>&1; status=$$?; \
	grep -e "^lead_time:" -e "data arrival time" -e "^Startpoint" -e "^Endpoint" build/signoff/lead_time/func_slow.log; \
	[ $$status -eq 0 ] && grep -q "^lead_time: done" build/signoff/lead_time/func_slow.log
