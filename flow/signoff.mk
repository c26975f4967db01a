# WHOLE SIGN-OFF
# The chip is rebuilt to the finished GDS and the hand-off views, signoff judges it, and the
# own reports run on its results. Each step's time goes to build/signoff/times.txt.
SIGNOFF_OUT = build/signoff/dre_chip
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
SIGNOFF_TIMES = build/signoff/times.txt
TIMED = /usr/bin/time -a -o $(abspath $(SIGNOFF_TIMES)) -f "%e s %C"
SUPPLY_V = 1.2
SIGNOFF_CORES ?= 14
DIE_SIDE ?= $(shell awk '/^export DIE_SIDE/ { print $$4 }' $(FLOW_MK_DIR)/config.mk)

.PHONY: signoff signoff_run report_ir report_ir_fault ir_map report_clocks_final scan_sim_final clock_power_final

signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_TIMES)
	$(TIMED) $(MAKE) eco
	$(TIMED) $(MAKE) gds
	$(TIMED) $(MAKE) views
	$(TIMED) $(MAKE) signoff_run
	$(TIMED) $(MAKE) -k -j $(OWN_JOBS) $(OWN_REPORTS); status=$$?; cat $(SIGNOFF_TIMES); exit $$status

# Each own report runs whatever another one gives, and make fails at the end on any miss.
# They run OWN_JOBS at a time: each names the results it reads as prerequisites, and a
# six-wide run on the fixed release 1.2 database passed every report in 650 s.
OWN_JOBS ?= 6
OWN_REPORTS = report_ir report_ir_fault ir_map report_clocks_final scan_sim_final ir_report ir_report_fault \
              sta_ir unit_power unit_picture check_views report_targets gating_compare gating_fault clock_power_final \
              antenna_strict antenna_strict_fault drc_recommended drc_recommended_fault

# signoff exits 0 on OPEN and 1 on FAIL. The own reports run either way, and make stops
# afterwards on a failed verdict.
signoff_run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) > build/signoff/dre_chip.log 2>&1; \
	status=$$?; tail -40 build/signoff/dre_chip.log; echo "signoff exit $$status" > build/signoff/dre_chip.status

# STATIC IR DROP
report_ir:
	ODB_FILE=$(FINAL_ODB) IR_DIR=$(SIGNOFF_OUT)/ir SUPPLY_V=$(SUPPLY_V) \
	  openroad -no_init -exit -threads 4 $(FLOW_MK_DIR)/report_ir.tcl | grep "^report_ir:"

# A clock buffer lowered to 1.3% drop at 1x (1.63% at 1.25x) must fail the clock-cell limit.
report_ir_fault:
	python3 tests/ir/make_fault.py $(SIGNOFF_OUT)/ir build/signoff/ir_fault --supply $(SUPPLY_V)
	@ODB_FILE=$(FINAL_ODB) IR_DIR=build/signoff/ir_fault SUPPLY_V=$(SUPPLY_V) \
	  openroad -no_init -exit -threads 4 $(FLOW_MK_DIR)/report_ir.tcl > build/signoff/ir_fault.log 2>&1; \
	status=$$?; grep "^report_ir:" build/signoff/ir_fault.log | sed "s/^/fault: /"; \
	if [ $$status -ne 1 ]; then echo "fault: report_ir exited with $$status, expected 1"; exit 1; fi; \
	grep -q "FAIL VDD clock-cell drop" build/signoff/ir_fault.log || { echo "fault: clock-cell drop not reported"; exit 1; }

ir_map:
	python3 $(FLOW_MK_DIR)/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv build/signoff/ir_vdd.png \
	  --nominal $(SUPPLY_V) --supply $(SUPPLY_V) --die $(DIE_SIDE)
	python3 $(FLOW_MK_DIR)/ir_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv build/signoff/ir_vss.png \
	  --nominal 0 --supply $(SUPPLY_V) --die $(DIE_SIDE)

# CLOCKS AND SCAN ON THE FINAL DATABASE
report_clocks_final:
	$(MAKE) report_clocks CLOCK_ODB=$(FINAL_ODB)

scan_sim_final:
	$(MAKE) scan_sim PLACED_ODB=$(FINAL_ODB) SCAN_SIM_DIR=$(abspath $(ORFS_WORK))/scan_sim_final

# CLOCK POWER ON THE FINAL DATABASE
# Each clock cell and clocked pin with the sign-off extraction of the typical corner, the
# gated branches scaled by their gates' open shares under the workload.
CLOCK_POWER_DIR = build/signoff/clock_power

clock_power_final:
	$(MAKE) $(GATING_BUILD)/gate_rates.tsv
	mkdir -p $(CLOCK_POWER_DIR)
	ODB_FILE=$(FINAL_ODB) SDC_FILE=$(ECO_RESULTS)/6_final.sdc SPEF_FILE=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  GATE_RATES=$(GATING_BUILD)/gate_rates.tsv OUT_DIR=$(CLOCK_POWER_DIR) \
	  openroad -no_init -exit -threads 4 $(FLOW_MK_DIR)/clock_power.tcl > $(CLOCK_POWER_DIR)/clock_power.log 2>&1; \
	status=$$?; grep "^clock_power:" $(CLOCK_POWER_DIR)/clock_power.log | tail -3; \
	grep -q "^clock_power: DONE" $(CLOCK_POWER_DIR)/clock_power.log && [ $$status -eq 0 ] || exit 1
	$(PYTHON) $(FLOW_MK_DIR)/clock_power.py $(CLOCK_POWER_DIR)/clock_power.tsv --title "6_final.odb, typical, sign-off extraction" \
	  | tee $(CLOCK_POWER_DIR)/clock_power.txt

# The ECO's stop on nets left without wires, seen to fire: flow/eco_open_fault.tcl takes the
# check from flow/eco.tcl, passes the finished database, and stops on one net planted open.
.PHONY: eco_open_fault
eco_open_fault:
	mkdir -p build/signoff
	ODB_FILE=$(FINAL_ODB) openroad -no_init -exit -threads 1 $(FLOW_MK_DIR)/eco_open_fault.tcl \
	  > build/signoff/eco_open_fault.log 2>&1; status=$$?; grep "^eco_open_fault:" build/signoff/eco_open_fault.log; \
	[ $$status -eq 0 ] && grep -q "^eco_open_fault: PASS" build/signoff/eco_open_fault.log
