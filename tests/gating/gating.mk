# REGISTER TRACES AGAINST RELEASE 1.1
# The clock gates of release 1.2 must leave every register's value in every cycle as it
# was. Both RTL versions run the bench with a dump of the chip, and compare_registers.py
# compares each variable's changes. The BIST mismatch registers may differ: outside a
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

$(GATING_BUILD)/reference/rtl:
	mkdir -p $(GATING_BUILD)/reference
	git archive $(GATING_REFERENCE) rtl | tar -x -C $(GATING_BUILD)/reference

$(GATING_BUILD)/reference/obj/trace_tb: $(GATING_BUILD)/reference/rtl $(TB_MODELS) $(TB_SOURCES) tests/gating/trace_top.sv
	$(GATING_VERILATOR) --Mdir $(GATING_BUILD)/reference/obj -o trace_tb $(GATING_BENCH) \
	  $(patsubst $(abspath rtl)/%,$(GATING_BUILD)/reference/rtl/%,$(GATING_RTL)) $(abspath tests/gating/trace_top.sv) \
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
