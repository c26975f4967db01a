TB_BUILD ?= build/tb
MUTANT_BUILD ?= $(TB_BUILD)/mutant_channel
MUTANT_STATE ?= MULTIPLY

.PHONY: mutant_proof mutant_proof_fault

# CROSSFADE CHANNEL MUTANT
# Signoff mutant 27 makes the crossfade channel counter take its default branch
# (channel + 1) in every MULTIPLY cycle. The copy below adds that increment to
# the MULTIPLY item of the sequencer in a renamed copy of the RTL, and PDR proves that state and
# channel agree with the RTL wherever channel is read.
mutant_proof: rtl/dre_crossfade.v tb/mutant_channel_miter.v tb/mutant_clock_gate.v
	@mkdir -p $(MUTANT_BUILD)
	@awk -v state=$(MUTANT_STATE) \
	  '/^\/\/ [A-Z]/ { sequencer = ($$0 == "// SEQUENCER") } \
	   { sub(/^module dre_crossfade /, "module dre_crossfade_mutant "); print } \
	   sequencer && $$0 == "      " state ": begin" { print "        channel <= channel + 2\047d1;"; found++ } \
	   END { exit found != 1 }' rtl/dre_crossfade.v > $(MUTANT_BUILD)/dre_crossfade_mutant.v \
	  || { echo "MUTANT PROOF FAIL no single $(MUTANT_STATE) item in the sequencer of rtl/dre_crossfade.v"; exit 1; }
	@yosys -q -l $(MUTANT_BUILD)/yosys.log -p " \
	  read_verilog tb/mutant_clock_gate.v rtl/dre_crossfade.v $(MUTANT_BUILD)/dre_crossfade_mutant.v; \
	  proc; \
	  expose dre_crossfade/state dre_crossfade/channel dre_crossfade_mutant/state dre_crossfade_mutant/channel; \
	  read_verilog tb/mutant_channel_miter.v; \
	  hierarchy -top mutant_channel_miter; \
	  proc; flatten; async2sync; opt; memory_map; techmap; opt -fast; dffunmap; \
	  setundef -zero; aigmap; opt_clean; \
	  write_aiger $(MUTANT_BUILD)/miter.aig" > /dev/null 2>&1 \
	  || { echo "MUTANT PROOF FAIL yosys, see $(MUTANT_BUILD)/yosys.log"; exit 1; }
	@timeout 300 yosys-abc -c "read_aiger $(MUTANT_BUILD)/miter.aig; strash; print_stats; pdr" \
	  > $(MUTANT_BUILD)/abc.log 2>&1; \
	if grep -q '^Property proved' $(MUTANT_BUILD)/abc.log; then \
	  echo "MUTANT PROOF PASS channel advancing in $(MUTANT_STATE) is never read, $$(grep -m1 '^Invariant' $(MUTANT_BUILD)/abc.log)"; \
	else \
	  echo "MUTANT PROOF FAIL channel advancing in $(MUTANT_STATE): $$(grep -m1 -e asserted -e rror $(MUTANT_BUILD)/abc.log || echo no verdict from pdr)"; \
	  exit 1; \
	fi

# An increment in PREPARE_LOW, a one-cycle state, moves channel before WRITE,
# so the proof must fail there with a counterexample.
mutant_proof_fault:
	@out="$$($(MAKE) -s --no-print-directory -f tb/mutant_proof.mk mutant_proof TB_BUILD=$(TB_BUILD) \
	  MUTANT_STATE=PREPARE_LOW MUTANT_BUILD=$(MUTANT_BUILD)_fault 2>&1)"; \
	echo "$$out"; \
	case "$$out" in \
	  *"MUTANT PROOF FAIL"*asserted*) echo "MUTANT PROOF FAULT caught" ;; \
	  *) echo "MUTANT PROOF FAULT missed"; exit 1 ;; \
	esac
