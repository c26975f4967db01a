COEF_BUILD ?= $(TB_BUILD)/coef
COEF_THREADS ?= 2
COEF_STEP ?= 1
COEF_ADDR_GAP_NS ?= 400
COEF_DATA_GAP_NS ?= 1250
COEF_FAULT_ADDR_GAP_NS ?= 200
COEF_FAULT_DATA_GAP_NS ?= 1000
COEF_TIMEOUT ?= 900
COEF_CASES := addr stale data pair burst
COEF_SOURCES := tb/dre_tb_pkg.sv tb/dre_afe_model.v tests/coef/dre_coef_tb.sv
COEF_RUN = timeout $(COEF_TIMEOUT) $(COEF_BUILD)/obj/dre_coef_tb +step=$(COEF_STEP)

# Prints the misses of each case, or "none" when its line is missing.
COEF_MISSES = for name in $(COEF_CASES); do \
	  count=$$(sed -n "s/^case $$name  *trials [0-9]* misses \([0-9]*\) .*/\1/p" $$log); \
	  echo "$$name $${count:-none}"; \
	done

.PHONY: coef_timing coef_timing_fault

# BUILD
$(COEF_BUILD)/obj/dre_coef_tb: $(TB_MODELS) $(TB_RTL) $(COEF_SOURCES)
	mkdir -p $(COEF_BUILD)
	verilator --binary --timing -j $(COEF_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	  -DFUNCTIONAL --top-module dre_coef_tb --Mdir $(COEF_BUILD)/obj -o dre_coef_tb \
	  $(TB_MODELS) $(TB_RTL) $(COEF_SOURCES) > $(COEF_BUILD)/build.log 2>&1 \
	  || { tail -40 $(COEF_BUILD)/build.log; exit 1; }

# RUNS
# The documented gaps must end in COEF TIMING PASS with every case line and no
# miss. Lines that start with "- " are the simulator's own trailer.
coef_timing: $(COEF_BUILD)/obj/dre_coef_tb
	@log=$(COEF_BUILD)/coef_timing.log; start=$$(date +%s); \
	$(COEF_RUN) +addr_gap_ns=$(COEF_ADDR_GAP_NS) +data_gap_ns=$(COEF_DATA_GAP_NS) > $$log 2>&1; status=$$?; \
	grep -e '^case ' -e '^MISS' -e ERROR $$log | head -20; \
	verdict="$$(grep -v '^- ' $$log | tail -n 1)"; \
	echo "$${verdict:-no verdict}, exit status $$status, $$(( $$(date +%s) - start )) s"; \
	[ "$$verdict" = "COEF TIMING PASS" ] && [ $$status -eq 0 ] || exit 1; \
	$(COEF_MISSES) | grep -v ' 0$$' | sed 's/^/coef_timing: misses of case /' | grep . && exit 1; \
	true

# The shortened gaps must end in COEF TIMING FAIL on misses alone, with misses
# in every case, so the sweep reaches the phases that need each gap.
coef_timing_fault: $(COEF_BUILD)/obj/dre_coef_tb
	@log=$(COEF_BUILD)/coef_timing_fault.log; start=$$(date +%s); \
	$(COEF_RUN) +addr_gap_ns=$(COEF_FAULT_ADDR_GAP_NS) +data_gap_ns=$(COEF_FAULT_DATA_GAP_NS) > $$log 2>&1; status=$$?; \
	grep -e '^case ' -e ERROR $$log | head -20; \
	verdict="$$(grep -v '^- ' $$log | tail -n 1)"; \
	echo "$${verdict:-no verdict}, exit status $$status, $$(( $$(date +%s) - start )) s"; \
	case "$$verdict" in "COEF TIMING FAIL "*" misses") ;; *) echo "coef_timing_fault: no verdict on misses"; exit 1 ;; esac; \
	$(COEF_MISSES) | grep -e ' 0$$' -e ' none$$' | sed 's/^/coef_timing_fault: misses of case /' | grep . && exit 1; \
	echo "coef_timing_fault: every case misses with the shortened gaps, as it must"
