# HAND-OFF VIEWS IN THEIR TOOLS
# Each view in the hand-off folder is loaded once: LEF in OpenROAD, the timing models,
# netlist, SPEF and SDC in OpenSTA for every corner and mode, the netlist with supplies
# in Netgen, the GDS in KLayout and the pad order against the LEF.
CHECK_VIEWS_DIR ?= $(HANDOFF_DIR)
CHECK_VIEWS_WORK ?= $(PROJECT_DIR)/build/check_views
PAD_ORDER_ODB ?= $(HANDOFF_ODB)
PAD_ORDER_CSV ?= $(HANDOFF_DIR)/pad_order.csv

.PHONY: check_views check_views_fault pad_order

check_views:
	python3 $(FLOW_MK_DIR)/check_views.py --views $(CHECK_VIEWS_DIR) --work $(CHECK_VIEWS_WORK)

# The LEF, the typical SPEF and the pad order are broken in a linked copy, and each
# must fail.
check_views_fault:
	python3 $(FLOW_MK_DIR)/check_views.py --views $(CHECK_VIEWS_DIR) --work $(CHECK_VIEWS_WORK)_fault --plant

pad_order:
	PAD_ORDER_ODB=$(PAD_ORDER_ODB) PAD_ORDER_CSV=$(PAD_ORDER_CSV) \
	  openroad -no_init -exit -threads 2 $(FLOW_MK_DIR)/pad_order.tcl
