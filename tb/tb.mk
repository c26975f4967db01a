PYTHON ?= python3
TB_BUILD ?= build/tb
TB_TESTS ?= workload reset_pin reset_soft coef_burst bist clip_tones crossfade_12k burst_l39 quiet_lms step_neg lms_20k settings sat_one_path
TB_VIRUS ?= workload
TB_PERIOD_NS ?= 7.398
TB_THREADS ?= 4

# SOURCES
TB_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_MODELS := $(TB_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(TB_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(TB_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(TB_BUILD)/sg13g2_stdcell.v \
  $(TB_LIBS)/sg13g2_io/verilog/sg13g2_io.v
TB_RTL ?= $(filter-out rtl/dre_afe.v,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
TB_SOURCES := tb/dre_tb_pkg.sv tb/dre_afe_model.v tb/dre_chip_tb.sv
TB_CASES := $(wildcard tests/cases/*.json)

.PHONY: vectors bench

# VECTORS
# Only the bench runs get vectors here. The power-virus runs also get the marks that the
# bench checks crossfades and LMS motion against.
vectors: $(TB_CASES) model/gen_vectors.py model/dre_model.py model/coefficients.py tb/workload_marks.py
	$(PYTHON) model/gen_vectors.py $(TB_TESTS)
	$(PYTHON) tb/workload_marks.py $(TB_VIRUS)

# BUILD
# Verilator drives the delayed nets of $$setuphold but not those of $$recrem, so
# every flip-flop with a reset would stay in reset. A copy of the cell models
# names those checks $$setuphold, with the same arguments.
$(TB_BUILD)/sg13g2_stdcell.v: $(TB_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(TB_BUILD)
	sed 's/\$$recrem *(/$$setuphold (/' $< > $@

# The IO cell models drive their pad pins as inouts, which Verilator reports as
# ASSIGNIN on the chip's input ports, so that error is waived.
$(TB_BUILD)/obj/dre_chip_tb: $(TB_MODELS) $(TB_RTL) $(TB_SOURCES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	  -DFUNCTIONAL --top-module dre_chip_tb --Mdir $(TB_BUILD)/obj -o dre_chip_tb \
	  $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# RUNS
# Every run goes ahead, and the target fails when a run does not end with BENCH
# PASS. Lines that start with "- " are the simulator's own trailer.
bench: $(TB_BUILD)/obj/dre_chip_tb
	@failed=0; \
	for test in $(TB_TESTS); do \
	  log=$(TB_BUILD)/$$test.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(TB_BUILD)/obj/dre_chip_tb +test=$$test +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-14s pass %6.2f s\n' $$test $$seconds; \
	  else \
	    printf '%-14s FAIL %6.2f s  %s\n' $$test $$seconds "$$(grep -m1 -e ERROR -e 'BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# FOUR-STATE RESET CHECK
XCHECK_BUILD ?= $(TB_BUILD)/xcheck
XCHECK_RTL ?= $(TB_RTL)
XCHECK_SOURCES := tests/xcheck/dre_afe_xmodel.v tests/xcheck/dre_xcheck_tb.sv
XCHECK_MODELS := $(TB_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(TB_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(TB_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(XCHECK_BUILD)/sg13g2_cells.v \
  $(TB_LIBS)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: xcheck

# Icarus takes neither the timing checks nor the delayed nets of the cell
# models, so a copy of the three cells that the RTL names leaves out the
# specify blocks and reads the pins in place of the delayed nets.
$(XCHECK_BUILD)/sg13g2_cells.v: $(TB_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(XCHECK_BUILD)
	awk '/^module (sg13g2_slgcp_1|sg13g2_mux2_2|sg13g2_dfrbpq_1) /{keep=1} keep{print} /^endmodule/{keep=0}' $< \
	  | sed '/specify/,/endspecify/d; s/delayed_//g' > $@

xcheck: $(XCHECK_MODELS) $(XCHECK_RTL) $(XCHECK_SOURCES)
	iverilog -g2012 -DFUNCTIONAL -s dre_xcheck_tb -o $(XCHECK_BUILD)/xcheck.vvp \
	  $(XCHECK_MODELS) $(XCHECK_RTL) $(XCHECK_SOURCES) > $(XCHECK_BUILD)/build.log 2>&1 \
	  || { tail -20 $(XCHECK_BUILD)/build.log; echo "XCHECK FAIL the build"; exit 1; }
	@timeout 900 vvp -n $(XCHECK_BUILD)/xcheck.vvp > $(XCHECK_BUILD)/xcheck.log 2>&1; status=$$?; \
	verdict="$$(grep -m1 '^XCHECK' $(XCHECK_BUILD)/xcheck.log)"; \
	echo "$${verdict:-XCHECK FAIL no verdict, exit status $$status}"; \
	case "$$verdict" in "XCHECK PASS"*) exit $$status ;; *) exit 1 ;; esac
