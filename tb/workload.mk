# POWER-VIRUS FAULTS
# Each weakened workload must fail the bench with its own error, and the workload itself
# must pass in the same build. The weakened vectors stay out of tb/vectors.
WORKLOAD_FAULTS ?= workload_quiet workload_sparse workload_still
WORKLOAD_FAULT_DIR ?= $(TB_BUILD)/workload_faults

.PHONY: workload_faults

workload_faults: $(TB_BUILD)/obj/dre_chip_tb
	mkdir -p $(WORKLOAD_FAULT_DIR)
	$(PYTHON) model/gen_vectors.py --out $(WORKLOAD_FAULT_DIR) $(WORKLOAD_FAULTS) > $(WORKLOAD_FAULT_DIR)/vectors.log
	$(PYTHON) tb/workload_marks.py --out $(WORKLOAD_FAULT_DIR) $(WORKLOAD_FAULTS) >> $(WORKLOAD_FAULT_DIR)/vectors.log
	@failed=0; \
	log=$(WORKLOAD_FAULT_DIR)/workload.log; \
	timeout 300 $(TB_BUILD)/obj/dre_chip_tb +test=workload +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "workload         pass, as it must"; \
	else \
	  echo "workload         FAIL $$(grep -m1 -e ERROR -e 'BENCH FAIL' $$log)"; failed=1; \
	fi; \
	for test in $(WORKLOAD_FAULTS); do \
	  case $$test in \
	    workload_quiet) want='not full scale' ;; \
	    workload_sparse) want='frames after the one before' ;; \
	    workload_still) want='with unchanged LMS weights' ;; \
	    *) want='' ;; \
	  esac; \
	  log=$(WORKLOAD_FAULT_DIR)/$$test.log; \
	  timeout 300 $(TB_BUILD)/obj/dre_chip_tb +test=$$test +vectors=$(WORKLOAD_FAULT_DIR) \
	    +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && grep -q "ERROR.*$$want" $$log; then \
	    printf '%-16s fails, as it must: %s\n' $$test "$$(grep -m1 "ERROR.*$$want" $$log | sed 's/^.*ERROR //')"; \
	  else \
	    printf '%-16s did not fail with "%s": %s\n' $$test "$${want:-an error}" "$$(grep -v '^- ' $$log | tail -n 1)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
