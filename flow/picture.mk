# PLACEMENT PICTURE BY UNIT
PICTURE_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON_EXE ?= python3
UNIT_PICTURE_ODB ?= $(ECO_RESULTS)/6_final.odb
UNIT_PICTURE_PNG ?= build/unit_picture.png
UNIT_PICTURE_WIDTH ?= 1400
UNIT_PICTURE_NOTE ?=
UNIT_PICTURE_BOXES = $(basename $(UNIT_PICTURE_PNG)).boxes
UNIT_PICTURE_LOG = $(basename $(UNIT_PICTURE_PNG)).log
UNIT_PICTURE_CAPTION = make unit_picture, $(patsubst $(PROJECT_DIR)/%,%,$(abspath $(UNIT_PICTURE_ODB)))$(if $(UNIT_PICTURE_NOTE),$(comma) $(UNIT_PICTURE_NOTE))
comma := ,

.PHONY: unit_picture unit_picture_fault

unit_picture:
	mkdir -p $(dir $(UNIT_PICTURE_PNG))
	ODB_FILE=$(UNIT_PICTURE_ODB) BOXES_FILE=$(UNIT_PICTURE_BOXES) \
	  openroad -no_init -exit -threads 2 $(PICTURE_MK_DIR)/unit_picture.tcl > $(UNIT_PICTURE_LOG) 2>&1 || \
	  { tail -5 $(UNIT_PICTURE_LOG); exit 1; }
	grep "^unit_picture:" $(UNIT_PICTURE_LOG)
	$(PYTHON_EXE) $(PICTURE_MK_DIR)/unit_picture.py $(UNIT_PICTURE_BOXES) $(UNIT_PICTURE_PNG) \
	  --width $(UNIT_PICTURE_WIDTH) --caption "$(UNIT_PICTURE_CAPTION)"

# A dump without hist2, one with the TDM cells renamed, one with an unreadable line and a
# missing database must each fail.
unit_picture_fault: unit_picture
	PYTHON_EXE=$(PYTHON_EXE) PICTURE_SCRIPT=$(PICTURE_MK_DIR)/unit_picture.py DUMP_SCRIPT=$(PICTURE_MK_DIR)/unit_picture.tcl \
	  sh $(PROJECT_DIR)/tests/cases/unit_picture_faults.sh $(UNIT_PICTURE_BOXES) $(dir $(UNIT_PICTURE_PNG))unit_picture_faults

# ROUTED LAYOUT
ROUTED_PICTURE_ODB ?= $(ECO_RESULTS)/6_final.odb
ROUTED_PICTURE_PNG ?= build/routed_final.png

.PHONY: routed_picture

routed_picture:
	mkdir -p build $(dir $(ROUTED_PICTURE_PNG))
	QT_QPA_PLATFORM=offscreen ODB_FILE=$(ROUTED_PICTURE_ODB) PNG_FILE=$(ROUTED_PICTURE_PNG) \
	  openroad -gui -no_init $(PROJECT_DIR)/flow/picture.tcl > build/routed_picture.log 2>&1
	test -s $(ROUTED_PICTURE_PNG)
