SAT_MARK_BUILD ?= $(TB_BUILD)/sat_mark
SAT_MARK_TEST ?= sat_one_path
SAT_MARK_OLD := sat_mark[c] = fir_sat[c] | fir_sat[c + 4];
SAT_MARK_NEW := sat_mark[c] = fir_sat[c] & fir_sat[c + 4];
SAT_MARK_RTL = $(patsubst rtl/%,$(SAT_MARK_BUILD)/rtl/%,$(TB_RTL))

.PHONY: sat_mark_mutant sat_mark_mutant_fault

# SATURATION MARK MUTANT
# The mutant opens a saturation window only when both gain paths of a channel saturate
# in the FIR rounding. A CIC clip mark covers that window whenever the CIC clips, so
# only a run with one path saturating and no clip mark can show it.
$(SAT_MARK_BUILD)/rtl/dre_lookahead.v: $(TB_RTL)
	rm -rf $(SAT_MARK_BUILD)/rtl
	mkdir -p $(SAT_MARK_BUILD)/rtl
	cp $(TB_RTL) $(SAT_MARK_BUILD)/rtl/
	sed -i 's/fir_sat\[c\] | fir_sat\[c + 4\]/fir_sat[c] \& fir_sat[c + 4]/' $@
	@changed=$$(diff rtl/dre_lookahead.v $@ | grep -c '^[<>]'); \
	if [ "$$changed" != 2 ] || ! grep -qxF '    $(SAT_MARK_NEW)' $@ \
	  || ! grep -qxF '    $(SAT_MARK_OLD)' rtl/dre_lookahead.v; then \
	  echo "SAT MARK MUTANT FAIL the change did not apply to exactly one line of rtl/dre_lookahead.v"; \
	  rm -f $@; exit 1; \
	fi

# The case must pass on the RTL and end in a slot or tdm_ovl mismatch on the mutant. A
# build error, a crash or a time-out leaves no such line and fails the target.
sat_mark_mutant: $(SAT_MARK_BUILD)/rtl/dre_lookahead.v
	@rm -f $(TB_BUILD)/$(SAT_MARK_TEST).log $(SAT_MARK_BUILD)/$(SAT_MARK_TEST).log
	@$(MAKE) --no-print-directory -f tb/tb.mk bench TB_BUILD=$(TB_BUILD) TB_TESTS=$(SAT_MARK_TEST) \
	  > $(SAT_MARK_BUILD)/rtl_run.log 2>&1 \
	  || { tail -5 $(SAT_MARK_BUILD)/rtl_run.log; echo "SAT MARK MUTANT FAIL $(SAT_MARK_TEST) does not pass on the RTL"; exit 1; }
	@$(MAKE) --no-print-directory -f tb/tb.mk bench TB_BUILD=$(SAT_MARK_BUILD) TB_TESTS=$(SAT_MARK_TEST) \
	  TB_RTL="$(SAT_MARK_RTL)" > $(SAT_MARK_BUILD)/mutant_run.log 2>&1; \
	log=$(SAT_MARK_BUILD)/$(SAT_MARK_TEST).log; \
	verdict="$$(grep -s -m1 '^BENCH FAIL' $$log)"; \
	first="$$(grep -s -m1 ' ERROR ' $$log)"; \
	case "$$verdict" in \
	  "BENCH FAIL "*"first: frame "*" slot "*|"BENCH FAIL "*"first: frame "*" tdm_ovl:"*) \
	    echo "SAT MARK MUTANT PASS killed by $(SAT_MARK_TEST): $$first" ;; \
	  "BENCH FAIL "*) \
	    echo "SAT MARK MUTANT FAIL $(SAT_MARK_TEST) fails on the mutant, but not on a data word: $$verdict"; exit 1 ;; \
	  *) \
	    if grep -qs '^BENCH PASS' $$log; then \
	      echo "SAT MARK MUTANT FAIL the mutant survives $(SAT_MARK_TEST)"; \
	    else \
	      tail -5 $(SAT_MARK_BUILD)/mutant_run.log; \
	      echo "SAT MARK MUTANT FAIL no verdict from $(SAT_MARK_TEST) on the mutant"; \
	    fi; \
	    exit 1 ;; \
	esac

# clip_tones saturates the high path beside a CIC clip mark, which the mutant survives,
# so the target must report a survivor there.
sat_mark_mutant_fault:
	@out="$$($(MAKE) -s --no-print-directory sat_mark_mutant SAT_MARK_TEST=clip_tones 2>&1)"; \
	echo "$$out"; \
	case "$$out" in \
	  *"SAT MARK MUTANT FAIL the mutant survives clip_tones"*) echo "SAT MARK MUTANT FAULT caught" ;; \
	  *) echo "SAT MARK MUTANT FAULT missed"; exit 1 ;; \
	esac
