FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_MK_DIR)/..)

# ORFS RUN
ORFS_WORK ?= $(PROJECT_DIR)/build/orfs
ORFS_VARIANT ?= base
ORFS_ARGS ?=
ORFS_MAKE = $(MAKE) -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk WORK_HOME=$(abspath $(ORFS_WORK)) \
            FLOW_VARIANT=$(ORFS_VARIANT) $(ORFS_ARGS)
ORFS_RESULTS = $(abspath $(ORFS_WORK))/results/ihp-sg13g2/dre_chip/$(ORFS_VARIANT)
PLACED_ODB ?= $(ORFS_RESULTS)/3_place.odb

# FLOORPLAN CHECK
# Target utilization of the L and its tolerance, in percentage points.
L_UTIL_TARGET ?= 53
L_UTIL_TOLERANCE ?= 10
# Each fault as name:item, the item that the check must report failed. The chain fault
# needs a database with scan chains.
FLOORPLAN_FAULTS ?= cell_in_strip:keepout_cells cell_by_sram:sram_halo grid_in_strip:keepout_grid strap_to_pads:keepout_grid \
                    afe_moved:keepout_shape \
                    sram_flipped:sram_side/hist0 wire_on_topmetal:routing_above_metal5 short_chain:scan_chains
FAULT_DIR = $(abspath $(ORFS_WORK))/floorplan_faults
SRAM_HALO ?= $(shell awk '/^export SRAM_HALO/ { print $$4 }' $(FLOW_MK_DIR)/config.mk)
CHECK_FLOORPLAN = L_UTIL_TARGET=$(L_UTIL_TARGET) L_UTIL_TOLERANCE=$(L_UTIL_TOLERANCE) SRAM_HALO=$(SRAM_HALO) \
                  openroad -no_init -exit -threads 4 $(FLOW_MK_DIR)/check_floorplan.tcl

.PHONY: synth floorplan place util_l check_floorplan check_floorplan_faults afe_views

synth:
	$(ORFS_MAKE) synth

floorplan:
	$(ORFS_MAKE) floorplan

place:
	$(ORFS_MAKE) place

util_l:
	PLACED_ODB=$(PLACED_ODB) openroad -no_init -exit -threads 4 $(FLOW_MK_DIR)/util_l.tcl

check_floorplan:
	FLOORPLAN_ODB=$(PLACED_ODB) $(CHECK_FLOORPLAN)

# Each fault must make the check exit with 1 and report its item failed.
check_floorplan_faults:
	mkdir -p $(FAULT_DIR)
	@for pair in $(FLOORPLAN_FAULTS); do \
	  fault=$${pair%%:*}; item=$${pair#*:}; \
	  PLACED_ODB=$(PLACED_ODB) FAULT=$$fault FAULT_ODB=$(FAULT_DIR)/$$fault.odb \
	    openroad -no_init -exit -threads 4 $(PROJECT_DIR)/tests/cases/floorplan_faults.tcl \
	    > $(FAULT_DIR)/$$fault.make.log 2>&1 || { echo "fault $$fault: could not be made"; exit 1; }; \
	  FLOORPLAN_ODB=$(FAULT_DIR)/$$fault.odb $(CHECK_FLOORPLAN) > $(FAULT_DIR)/$$fault.log 2>&1; \
	  status=$$?; \
	  grep "check_floorplan: FAIL" $(FAULT_DIR)/$$fault.log | sed "s/^/fault $$fault: /"; \
	  if [ $$status -ne 1 ]; then echo "fault $$fault: check exited with $$status, expected 1"; exit 1; fi; \
	  grep -q "FAIL $$item:" $(FAULT_DIR)/$$fault.log || { echo "fault $$fault: $$item not reported"; exit 1; }; \
	done
	@FLOORPLAN_ODB=$(PLACED_ODB) L_UTIL_TARGET=$$(( $(L_UTIL_TARGET) + 2 * $(L_UTIL_TOLERANCE) )) \
	  L_UTIL_TOLERANCE=$(L_UTIL_TOLERANCE) SRAM_HALO=$(SRAM_HALO) openroad -no_init -exit -threads 4 $(FLOW_MK_DIR)/check_floorplan.tcl \
	  > $(FAULT_DIR)/l_utilization.log 2>&1; \
	status=$$?; \
	grep "check_floorplan: FAIL" $(FAULT_DIR)/l_utilization.log | sed "s/^/fault l_utilization: /"; \
	if [ $$status -ne 1 ]; then echo "fault l_utilization: check exited with $$status, expected 1"; exit 1; fi; \
	grep -q "FAIL l_utilization:" $(FAULT_DIR)/l_utilization.log || { echo "fault l_utilization: not reported"; exit 1; }

afe_views:
	python3 $(PROJECT_DIR)/views/make_afe_views.py

# SCAN SHIFT SIMULATION
SCAN_CHAINS = $(ORFS_RESULTS)/scan_chains.txt
SCAN_SIM_DIR = $(abspath $(ORFS_WORK))/scan_sim
SCAN_SIM = python3 $(PROJECT_DIR)/tests/scan/run_scan_sim.py --odb $(PLACED_ODB) --chains $(SCAN_CHAINS)
# The flop that scan_sim_fault takes out of its chain, as chain:position.
SCAN_FAULT ?= 1:1000
SCAN_FAULT_CHAIN = $(firstword $(subst :, ,$(SCAN_FAULT)))

.PHONY: scan_sim scan_sim_fault

scan_sim:
	$(SCAN_SIM) --work $(SCAN_SIM_DIR)

# The simulation must exit with 1 and report the broken chain, and no other.
scan_sim_fault:
	@$(SCAN_SIM) --work $(SCAN_SIM_DIR)_fault --fault $(SCAN_FAULT) > $(SCAN_SIM_DIR)_fault.log 2>&1; \
	status=$$?; \
	sed "s/^/fault $(SCAN_FAULT): /" $(SCAN_SIM_DIR)_fault.log; \
	if [ $$status -ne 1 ]; then echo "fault $(SCAN_FAULT): simulation exited with $$status, expected 1"; exit 1; fi; \
	grep -q "^SCAN FAIL chain $(SCAN_FAULT_CHAIN):" $(SCAN_SIM_DIR)_fault.log || \
	  { echo "fault $(SCAN_FAULT): chain $(SCAN_FAULT_CHAIN) not reported"; exit 1; }; \
	if grep "^SCAN FAIL chain" $(SCAN_SIM_DIR)_fault.log | grep -qv "^SCAN FAIL chain $(SCAN_FAULT_CHAIN):"; then \
	  echo "fault $(SCAN_FAULT): another chain failed as well"; exit 1; fi

# CLOCK TREE, ROUTING AND FINISHING
CLOCK_ODB ?= $(ORFS_RESULTS)/4_cts.odb

.PHONY: cts grt route final report_clocks

cts:
	$(ORFS_MAKE) cts

grt:
	$(ORFS_MAKE) grt

route:
	$(ORFS_MAKE) route

final:
	$(ORFS_MAKE) finish

report_clocks:
	CLOCK_ODB=$(CLOCK_ODB) openroad -no_init -exit -threads 4 $(FLOW_MK_DIR)/report_clocks.tcl

# ECO ON THE ROUTED DATABASE
# The routed database is repaired in sessions of one corner each: at the slow corner in
# functional mode (setup, hold), at the fast corner in shift mode (hold), and at the slow
# corner again for the setup that routing took back. Every session repairs slew,
# capacitance and fanout first, and routes the changed nets again. A last step slots
# wide supply straps. The result is the eco variant's 5_route.odb, which the flow
# finishes to 6_final and its GDS.
#
# Each session times with the late cell derates of its SDC raised by the delay factor of
# the power-virus IR drop, which sign-off's own report sta_ir applies to the final
# database. The closing run of release 1.0 derived 1.0319 at the slow corner and 1.0252
# at the fast one from its drops (runs/ir_timing.rst). The factors here are those,
# rounded up; sta_ir derives the run's own and judges with it. Repaired to a flat
# 0.35 ns without the factor, that run kept +0.205 ns and missed by 0.052 ns with it,
# since the SRAM read paths carry 5.6 ns of macro delay that the factor scales. With the
# factor in the repair, the margins are left for what routing moves (up to 0.13 ns seen).
# Paths that repair_timing leaves under the margin get buffers on their long nets from
# weak gates (flow/eco_long.tcl).
ECO_VARIANT = eco
ECO_RESULTS = $(abspath $(ORFS_WORK))/results/ihp-sg13g2/dre_chip/$(ECO_VARIANT)
ECO_IR_FACTOR_SLOW ?= 1.032
ECO_IR_FACTOR_FAST ?= 1.026
ECO_SETUP_MARGIN ?= 0.15
ECO_LAST_SETUP_MARGIN ?= 0.2
ECO_HOLD_MARGIN ?= 0.05
ECO_SLEW_MARGIN ?= 20
ECO_CAP_MARGIN ?= 20
ECO_LONG_NET ?= 80
ECO_LONG_BUFFER ?= sg13g2_buf_4
ECO_RUN = $(MAKE) -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
          WORK_HOME=$(abspath $(ORFS_WORK)) FLOW_VARIANT=$(ECO_VARIANT) \
          ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
          ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
          ECO_LONG_NET=$(ECO_LONG_NET) ECO_LONG_BUFFER=$(ECO_LONG_BUFFER) RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl

.PHONY: eco

eco: final
	mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/5_route.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ORFS_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(PROJECT_DIR)/constraints/shift.sdc $(ECO_RESULTS)/eco_shift.sdc
	$(ECO_RUN) RUN_SCRIPT=$(FLOW_MK_DIR)/eco_layout.tcl ECO_IN=5_eco_in ECO_OUT=5_eco_slotted RUN_LOG_NAME_STEM=5_3_eco_layout run
	$(ECO_RUN) CORNERS=slow ECO_IN=5_eco_slotted ECO_OUT=5_eco_slow ECO_SDC=5_route.sdc ECO_IR_FACTOR=$(ECO_IR_FACTOR_SLOW) \
	  ECO_STEPS="design setup long hold diodes" RUN_LOG_NAME_STEM=5_4_eco_slow run
	$(ECO_RUN) CORNERS=fast ECO_IN=5_eco_slow ECO_OUT=5_eco_fast ECO_SDC=eco_shift.sdc ECO_IR_FACTOR=$(ECO_IR_FACTOR_FAST) \
	  ECO_STEPS="design hold diodes" RUN_LOG_NAME_STEM=5_5_eco_fast run
	$(ECO_RUN) CORNERS=slow ECO_IN=5_eco_fast ECO_OUT=5_route ECO_SDC=5_route.sdc ECO_IR_FACTOR=$(ECO_IR_FACTOR_SLOW) \
	  ECO_STEPS="design setup long diodes" ECO_SETUP_MARGIN=$(ECO_LAST_SETUP_MARGIN) RUN_LOG_NAME_STEM=5_6_eco_setup run
	$(ECO_RUN) do-finish do-gds
