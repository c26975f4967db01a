# MEMORY BIST ON THE FINAL NETLIST
# One build runs twice: clean, where all nine SRAMs must pass, and with the stuck cell
# of BIST_FAULT (sram:word:bit:value), which must fail that SRAM alone.
BIST_NETLIST ?= $(ECO_RESULTS)/6_final.v
BIST_WORK ?= $(abspath $(ORFS_WORK))/bist_final
BIST_FAULT ?= look2:77:40:0
BIST_SEED ?= 1

.PHONY: bist_final

bist_final:
	python3 $(PROJECT_DIR)/tests/bist/run_bist.py --netlist $(BIST_NETLIST) --work $(BIST_WORK) \
	  --fault $(BIST_FAULT) --seed $(BIST_SEED)
