# REGISTER TRACES AGAINST RELEASE 1.1
# The clock gates of release 1.2 must leave every register's value in every cycle as it
# was. Both RTL versions run the bench with a dump of the chip, and compare_registers.py
# compares each variable's changes. The reference carries release 1.3's reset mend
# (reset_mend.patch), which the bench's port checks need, and release 1.4's coefficient
# fetch mend (fetch_mend.patch), which changes the fetch registers. The BIST mismatch registers may differ: outside a
# test they no longer follow the SRAM outputs, and only a compare, which follows a read
# with the gate open, uses them.
GATING_REFERENCE ?= 7add818
GATING_BUILD ?= $(abspath build/gating)
GATING_TESTS ?= $(TB_TESTS)
GATING_IGNORE ?= 'u_bist\.engine\[[0-9]\]\.group_bad$$'
GATING_RTL ?= $(abspath $(TB_RTL))
GATING_BENCH = $(abspath $(TB_MODELS) $(TB_SOURCES))
GATING_VERILATOR = verilator --binary --timing --trace -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  -DFUNCTIONAL --top-module trace_top

.PHONY: gating_compare gating_fault

$(GATING_BUILD)/reference/rtl: tests/gating/reset_mend.patch tests/gating/fetch_mend.patch
	rm -rf $@
	mkdir -p $(GATING_BUILD)/reference
	git archive $(GATING_REFERENCE) rtl | tar -x -C $(GATING_BUILD)/reference
	patch -d $(GATING_BUILD)/reference -p1 --no-backup-if-mismatch < tests/gating/reset_mend.patch
	patch -d $(GATING_BUILD)/reference -p1 --no-backup-if-mismatch < tests/gating/fetch_mend.patch

$(GATING_BUILD)/reference/obj/trace_tb: $(GATING_BUILD)/reference/rtl $(TB_MODELS) $(TB_SOURCES) tests/gating/trace_top.sv
	$(GATING_VERILATOR) --Mdir $(GATING_BUILD)/reference/obj -o trace_tb $(GATING_BENCH) \
	  $(patsubst $(abspath rtl)/%,$(GATING_BUILD)/reference/rtl/%,$(abspath $(TB_RTL))) $(abspath tests/gating/trace_top.sv) \
	  > $(GATING_BUILD)/reference/build.log 2>&1 || { tail -20 $(GATING_BUILD)/reference/build.log; exit 1; }

$(GATING_BUILD)/candidate/obj/trace_tb: $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) tests/gating/trace_top.sv
	mkdir -p $(GATING_BUILD)/candidate
	$(GATING_VERILATOR) --Mdir $(GATING_BUILD)/candidate/obj -o trace_tb $(GATING_BENCH) \
	  $(GATING_RTL) $(abspath tests/gating/trace_top.sv) \
	  > $(GATING_BUILD)/candidate/build.log 2>&1 || { tail -20 $(GATING_BUILD)/candidate/build.log; exit 1; }

# One dump at a time for each run, removed once compared, since the workload's is 2.7 GB.
$(GATING_BUILD)/%.result: $(GATING_BUILD)/reference/obj/trace_tb $(GATING_BUILD)/candidate/obj/trace_tb
	@for side in reference candidate; do \
	  mkdir -p $(GATING_BUILD)/$$side/$*; \
	  (cd $(GATING_BUILD)/$$side/$* && ln -sfn $(abspath tb) tb && \
	   timeout 600 ../obj/trace_tb +test=$* +period_ns=$(TB_PERIOD_NS) > run.log 2>&1); \
	  grep -q "^BENCH PASS" $(GATING_BUILD)/$$side/$*/run.log || { echo "gating: $$side run $* did not pass"; exit 1; }; \
	done
	@$(PYTHON) tests/gating/compare_registers.py --run $* --ignore $(GATING_IGNORE) \
	  $(GATING_BUILD)/reference/$*/registers.vcd $(GATING_BUILD)/candidate/$*/registers.vcd > $@.log 2>&1; \
	status=$$?; cat $@.log; rm -f $(GATING_BUILD)/reference/$*/registers.vcd $(GATING_BUILD)/candidate/$*/registers.vcd; \
	if [ $$status -ne 0 ]; then exit 1; fi; mv $@.log $@

gating_compare: $(foreach test,$(GATING_TESTS),$(GATING_BUILD)/$(test).result)
	@cat $^ | grep "variables compared"
	@echo "gating_compare: PASS $(words $(GATING_TESTS)) runs"

# The comparison must fail on a copy of the RTL whose LMS estimate gate has lost its
# clear term. The bench passes that copy, since no run reads the estimate registers
# between a soft reset and their next load.
GATING_FAULT_BUILD ?= $(abspath build/gating_fault)
GATING_FAULT_TEST ?= reset_soft

gating_fault:
	rm -rf $(GATING_FAULT_BUILD)/rtl
	mkdir -p $(GATING_FAULT_BUILD)
	cp -r rtl $(GATING_FAULT_BUILD)/rtl
	sed -i 's/(estimate_state != ESTIMATE_IDLE) | dp_clear | ~rst_sync_n/(estimate_state != ESTIMATE_IDLE) | ~rst_sync_n/' \
	  $(GATING_FAULT_BUILD)/rtl/dre_lms.v
	@if cmp -s rtl/dre_lms.v $(GATING_FAULT_BUILD)/rtl/dre_lms.v; then echo "gating_fault: the fault was not made"; exit 1; fi
	@$(MAKE) --no-print-directory $(GATING_FAULT_BUILD)/$(GATING_FAULT_TEST).result GATING_BUILD=$(GATING_FAULT_BUILD) \
	  GATING_RTL="$(patsubst $(abspath rtl)/%,$(GATING_FAULT_BUILD)/rtl/%,$(GATING_RTL))" > $(GATING_FAULT_BUILD)/fault.log 2>&1; \
	status=$$?; grep "compare_registers" $(GATING_FAULT_BUILD)/fault.log | sed 's/^/fault: /' | head -8; \
	if [ $$status -eq 0 ]; then echo "gating_fault: the comparison passed the fault"; exit 1; fi; \
	grep -q "compare_registers: FAIL $(GATING_FAULT_TEST) dut.u_core.u_lms" $(GATING_FAULT_BUILD)/fault.log \
	  || { echo "gating_fault: no LMS register reported"; tail -5 $(GATING_FAULT_BUILD)/fault.log; exit 1; }; \
	echo "gating_fault: the comparison fails, as it must"

# GATE SHARES
# The share of cycles in which each clock gate passes an edge under the workload, for
# flow/clock_power.tcl.
GATING_SEGMENT_PS ?= 168711000

$(GATING_BUILD)/gate_rates.tsv: $(GATING_BUILD)/candidate/obj/trace_tb
	mkdir -p $(GATING_BUILD)/rates
	cd $(GATING_BUILD)/rates && ln -sfn $(abspath tb) tb && \
	  timeout 600 ../candidate/obj/trace_tb +test=workload +period_ns=$(TB_PERIOD_NS) > run.log 2>&1
	grep -q "^BENCH PASS" $(GATING_BUILD)/rates/run.log
	grep -q "FIGURE segment_start_ns $$(( $(GATING_SEGMENT_PS) / 1000 ))$$" $(GATING_BUILD)/rates/run.log \
	  || { echo "gate_rates: the segment start is not $(GATING_SEGMENT_PS) ps"; exit 1; }
	$(PYTHON) flow/gate_rates.py $(GATING_BUILD)/rates/registers.vcd --from-ps $(GATING_SEGMENT_PS) > $@.tmp
	rm -f $(GATING_BUILD)/rates/registers.vcd
	mv $@.tmp $@
