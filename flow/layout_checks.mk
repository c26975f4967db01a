# LAYOUT CHECKS BEYOND SIGN-OFF
# Two checks of the finished GDS that sign-off's own DRC and antenna runs do not make:
# the kit's recommended rules (TM2.bR among them) and the antenna ratio with a diode or
# driver counted only from the metal level that joins it. Each has a planted fault that
# must fail.
KIT_DRC_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
LAYOUT_CHECK_DIR ?= $(PROJECT_DIR)/build/layout_checks
DRC_PARTS ?= 4
LYRDB_COUNT = $(PYTHON_EXE) $(FLOW_MK_DIR)/lyrdb_count.py
KIT_DRC_VERDICT = --verdict "KLayout DRC Check Passed" --verdict "KLayout DRC Check Failed"

.PHONY: drc_recommended drc_recommended_fault antenna_strict antenna_strict_fault layout_faults

# RECOMMENDED RULES
# The kit's whole deck with its recommended rules, antenna and density aside (density
# runs in gds_density, antennas below). Pad.fR, the recommended 7 um metal exit from a
# bond-pad opening, is a listed miss: the IO cells' own metal under the kit's bond pads
# gives 947 markers, which sign-off's drc does not count either. So is metal1_pin_Offgrid
# inside the kit's SRAMs (512 a 256x32, 768 a 256x48), which sign-off's drc does not
# look into. Any other count of either fails.
PAD_EXIT_MARKERS ?= 947
SRAM_PIN_GRID_MARKERS ?= 5632
drc_recommended: $(CHIP_GDS)
	rm -rf $(LAYOUT_CHECK_DIR)/drc
	mkdir -p $(LAYOUT_CHECK_DIR)
	$(PYTHON_EXE) $(KIT_DRC_DIR)/run_drc.py --path=$(CHIP_GDS) --topcell=dre_chip --no_density \
	  --mp=$(DRC_PARTS) --run_dir=$(LAYOUT_CHECK_DIR)/drc > $(LAYOUT_CHECK_DIR)/drc.log 2>&1 || true
	$(LYRDB_COUNT) --label drc_recommended $(KIT_DRC_VERDICT) --known Pad.fR=$(PAD_EXIT_MARKERS) \
	  --known metal1_pin_Offgrid=$(SRAM_PIN_GRID_MARKERS) \
	  --log $(LAYOUT_CHECK_DIR)/drc.log $(LAYOUT_CHECK_DIR)/drc

# A 3 um TopMetal2 line 4 um beside a 10 um one over 80 um breaks TM2.bR only.
drc_recommended_fault: $(LAYOUT_CHECK_DIR)/faults/topmetal2_space.gds
	rm -rf $(LAYOUT_CHECK_DIR)/drc_fault
	$(PYTHON_EXE) $(KIT_DRC_DIR)/run_drc.py --path=$< --topcell=topmetal2_space --table=topmetal2 \
	  --run_dir=$(LAYOUT_CHECK_DIR)/drc_fault > $(LAYOUT_CHECK_DIR)/drc_fault.log 2>&1 || true
	$(LYRDB_COUNT) --label drc_recommended_fault --expect TM2.bR $(KIT_DRC_VERDICT) \
	  --log $(LAYOUT_CHECK_DIR)/drc_fault.log $(LAYOUT_CHECK_DIR)/drc_fault

# STRICT ANTENNA RATIO
# The kit's antenna deck judges a net by its diode once any metal level joins one, so a
# gate whose diode or driver is reached only through a higher metal passes. The copy
# made here counts a level's metal as protected only when a diode already joins the gate
# at that level, and judges every gate against the ratio without a diode (200).
$(LAYOUT_CHECK_DIR)/antenna_strict.drc: $(KIT_DRC_DIR)/rule_decks/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DIR)/rule_decks'|" $< > $@.part
	@for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	  "script_dir = '$(KIT_DRC_DIR)/rule_decks'"; do \
	  grep -qF "$$pattern" $@.part || { echo "antenna_strict: the kit's antenna deck no longer takes the edit ($$pattern)"; exit 1; }; \
	done
	mv $@.part $@

antenna_strict: $(CHIP_GDS) $(LAYOUT_CHECK_DIR)/antenna_strict.drc
	rm -f $(LAYOUT_CHECK_DIR)/antenna.lyrdb
	klayout -b -r $(LAYOUT_CHECK_DIR)/antenna_strict.drc -rd input=$(CHIP_GDS) -rd topcell=dre_chip \
	  -rd report=$(LAYOUT_CHECK_DIR)/antenna.lyrdb > $(LAYOUT_CHECK_DIR)/antenna.log 2>&1 \
	  || { tail -5 $(LAYOUT_CHECK_DIR)/antenna.log; echo "antenna_strict: FAIL klayout stopped"; exit 1; }
	$(LYRDB_COUNT) --label antenna_strict $(LAYOUT_CHECK_DIR)/antenna.lyrdb

# A gate under a Metal1 plate at ratio 250, whose diode joins the plate only through
# Metal2, passes the kit's deck and must fail here (Ant.b_Metal1).
antenna_strict_fault: $(LAYOUT_CHECK_DIR)/faults/antenna_late_diode.gds $(LAYOUT_CHECK_DIR)/antenna_strict.drc
	rm -f $(LAYOUT_CHECK_DIR)/antenna_fault.lyrdb
	klayout -b -r $(LAYOUT_CHECK_DIR)/antenna_strict.drc -rd input=$< -rd topcell=antenna_late_diode \
	  -rd report=$(LAYOUT_CHECK_DIR)/antenna_fault.lyrdb > $(LAYOUT_CHECK_DIR)/antenna_fault.log 2>&1 \
	  || { tail -5 $(LAYOUT_CHECK_DIR)/antenna_fault.log; echo "antenna_strict_fault: FAIL klayout stopped"; exit 1; }
	$(LYRDB_COUNT) --label antenna_strict_fault --expect Ant.b_Metal1 $(LAYOUT_CHECK_DIR)/antenna_fault.lyrdb

$(LAYOUT_CHECK_DIR)/faults/%.gds: $(PROJECT_DIR)/tests/cases/layout_faults.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $< --case $* --output $@

layout_faults: drc_recommended_fault antenna_strict_fault
