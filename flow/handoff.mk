# HAND-OFF VIEWS
# HANDOFF_ODB may name an earlier stage while the flow runs. A placed database has no
# wires to extract: give it HANDOFF_PARASITICS=estimate, which times the models and
# SDC on placement estimates and leaves the SPEF out of views.
HANDOFF_ODB ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(PROJECT_DIR)/build/gds/dre_chip.gds
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_PARASITICS ?= extract
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODEL_MODE = func
HANDOFF_MODES = func shift
HANDOFF_SDC_CORNER = typ

HANDOFF_SCRIPT = $(FLOW_MK_DIR)/write_views.tcl
HANDOFF_INPUTS = $(HANDOFF_ODB) $(HANDOFF_SCRIPT)
HANDOFF_AFE = $(wildcard $(PROJECT_DIR)/views/dre_afe_*.lib)
HANDOFF_LOG = $(HANDOFF_DIR)/logs/$(notdir $@)
# $(call write_views,LOG) runs one session, with HANDOFF_VIEW and its settings put ahead.
write_views = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
              openroad -no_init -exit -threads 4 $(HANDOFF_SCRIPT) > $(1) 2>&1 || \
              { tail -n 20 $(1); echo "views: $(notdir $@) failed, log in $(1)"; exit 1; }; \
              grep -h '^write_views:' $(1)

ifeq ($(HANDOFF_PARASITICS),extract)
HANDOFF_SPEF = $(HANDOFF_DIR)/dre_chip_%.spef
HANDOFF_SDC_SPEF = $(HANDOFF_DIR)/dre_chip_$(HANDOFF_SDC_CORNER).spef
else ifeq ($(HANDOFF_PARASITICS),estimate)
HANDOFF_SPEF =
HANDOFF_SDC_SPEF =
else
$(error HANDOFF_PARASITICS must be extract or estimate, not $(HANDOFF_PARASITICS))
endif

HANDOFF_VIEWS = $(HANDOFF_DIR)/dre_chip.lef $(HANDOFF_DIR)/pad_order.csv \
                $(HANDOFF_DIR)/dre_chip.v $(HANDOFF_DIR)/dre_chip_pg.v \
                $(if $(HANDOFF_SPEF),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dre_chip_$(corner).spef)) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dre_chip_$(corner)_$(HANDOFF_MODEL_MODE).lib) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/dre_chip_$(mode).sdc) \
                $(HANDOFF_DIR)/dre_chip.gds

.PHONY: views

views: $(HANDOFF_VIEWS)
	@ls -l $^

# Without this rule a missing database would only give make's own message.
$(HANDOFF_ODB):
	@echo "views: $@ does not exist; run the flow to it or set HANDOFF_ODB" >&2
	@exit 1

$(HANDOFF_DIR)/logs:
	mkdir -p $@

$(HANDOFF_DIR)/dre_chip.lef: $(HANDOFF_INPUTS) | $(HANDOFF_DIR)/logs
	@HANDOFF_VIEW=lef $(call write_views,$(HANDOFF_LOG).log)

$(HANDOFF_DIR)/dre_chip.v $(HANDOFF_DIR)/dre_chip_pg.v &: $(HANDOFF_INPUTS) | $(HANDOFF_DIR)/logs
	@HANDOFF_VIEW=netlist $(call write_views,$(HANDOFF_LOG).log)

$(HANDOFF_DIR)/dre_chip_%.spef: $(HANDOFF_INPUTS) | $(HANDOFF_DIR)/logs
	@HANDOFF_VIEW=spef HANDOFF_CORNER=$* $(call write_views,$(HANDOFF_LOG).log)

$(HANDOFF_DIR)/dre_chip_%_$(HANDOFF_MODEL_MODE).lib: $(HANDOFF_INPUTS) $(HANDOFF_SPEF) \
    $(PROJECT_DIR)/constraints/$(HANDOFF_MODEL_MODE).sdc $(HANDOFF_AFE) | $(HANDOFF_DIR)/logs
	@HANDOFF_VIEW=model HANDOFF_CORNER=$* HANDOFF_MODE=$(HANDOFF_MODEL_MODE) \
	  HANDOFF_SPEF=$(if $(HANDOFF_SPEF),$(HANDOFF_DIR)/dre_chip_$*.spef) $(call write_views,$(HANDOFF_LOG).log)

$(HANDOFF_DIR)/dre_chip_%.sdc: $(HANDOFF_INPUTS) $(HANDOFF_SDC_SPEF) \
    $(PROJECT_DIR)/constraints/%.sdc $(HANDOFF_AFE) | $(HANDOFF_DIR)/logs
	@HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) HANDOFF_SPEF=$(HANDOFF_SDC_SPEF) $(call write_views,$(HANDOFF_LOG).log)
	@HANDOFF_VIEW=sdc_check HANDOFF_MODE=$* HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) $(call write_views,$(HANDOFF_LOG).check.log)

$(HANDOFF_DIR)/dre_chip.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pad_order.csv: $(HANDOFF_ODB) $(FLOW_MK_DIR)/pad_order.tcl | $(HANDOFF_DIR)/logs
	@PAD_ORDER_ODB=$(HANDOFF_ODB) PAD_ORDER_CSV=$@ openroad -no_init -exit -threads 4 $(FLOW_MK_DIR)/pad_order.tcl \
	  > $(HANDOFF_LOG).log 2>&1 || { tail -n 20 $(HANDOFF_LOG).log; echo "views: $(notdir $@) failed, log in $(HANDOFF_LOG).log"; exit 1; }
	@grep -h '^pad_order:' $(HANDOFF_LOG).log
