# FINISHED GDS
# The AFE abstract replaces the empty dre_afe cell of the flow's GDS, and the seal
# ring and fill go into dre_chip itself.
GDS_DIR ?= $(PROJECT_DIR)/build/gds
AFE_VIEW_DIR ?= $(PROJECT_DIR)/build/views
AFE_GDS = $(AFE_VIEW_DIR)/dre_afe.gds
AFE_CDL = $(AFE_VIEW_DIR)/dre_afe.cdl
FLOW_GDS ?= $(ECO_RESULTS)/6_final.gds
CHIP_GDS = $(GDS_DIR)/dre_chip.gds
PYTHON_EXE ?= python3
GDS_THREADS ?= 4
SEALRING_SCRIPT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
DRC_SCRIPT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: afe_gds gds gds_density

afe_gds: $(AFE_GDS) $(AFE_CDL)

$(AFE_GDS) $(AFE_CDL) &: $(PROJECT_DIR)/views/make_afe_gds.py $(PROJECT_DIR)/views/dre_afe.lef
	$(PYTHON_EXE) $(PROJECT_DIR)/views/make_afe_gds.py --lef $(PROJECT_DIR)/views/dre_afe.lef \
	  --gds $(AFE_GDS) --cdl $(AFE_CDL)

gds: $(CHIP_GDS)

# Written under a temporary name, so that a failed run leaves no GDS that looks current.
$(CHIP_GDS): $(FLOW_GDS) $(AFE_GDS) $(FLOW_MK_DIR)/gds_finish.py $(SEALRING_SCRIPT)
	mkdir -p $(GDS_DIR)
	klayout -b -r $(FLOW_MK_DIR)/gds_finish.py -rd input=$(FLOW_GDS) -rd afe_gds=$(AFE_GDS) \
	  -rd output=$@.part -rd threads=$(GDS_THREADS)
	mv $@.part $@

# The kit's density rules over the finished GDS. The run fails on any marker.
gds_density: $(CHIP_GDS)
	rm -rf $(GDS_DIR)/density
	$(PYTHON_EXE) $(DRC_SCRIPT) --path=$(CHIP_GDS) --topcell=dre_chip --density_only \
	  --density_thr=$(GDS_THREADS) --run_dir=$(GDS_DIR)/density
