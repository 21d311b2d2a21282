# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of the routed block
# ------------------------------------------------------------------

ifndef PNR_RUN
include tools/tools.mk
endif

# ------------------------------------------------------------------
# Inputs and views
# ------------------------------------------------------------------

HANDOFF_DIR        := build/handoff
HANDOFF_LOGS       := $(HANDOFF_DIR)/logs
HANDOFF_LAYOUT_GDS ?= build/flow/final.gds
HANDOFF_LAYOUT_DEF ?= build/flow/final.def
HANDOFF_FUNC_SDC   := constraints/pallene_rvs_func.sdc
HANDOFF_VIEWS_SDC  := constraints/pallene_rvs_views.sdc
HANDOFF_COMMON     := flow/handoff/load.tcl flow/handoff.mk

HANDOFF_GDS     := $(HANDOFF_DIR)/pallene_rvs.gds
HANDOFF_LEF     := $(HANDOFF_DIR)/pallene_rvs.lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/pallene_rvs.v
HANDOFF_SPEF    := $(HANDOFF_DIR)/pallene_rvs.spef
HANDOFF_SDC     := $(HANDOFF_DIR)/pallene_rvs.sdc
HANDOFF_LIBS    := $(HANDOFF_DIR)/pallene_rvs_ss.lib $(HANDOFF_DIR)/pallene_rvs_ff.lib
HANDOFF_VIEWS   := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDC)

# $(call handoff_run,log,script,environment)
define handoff_run
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@echo "handoff: $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	  HANDOFF_DEF=$(CURDIR)/$(HANDOFF_LAYOUT_DEF) SDC_FREE_TEST_PINS=0 $(3) \
	  $(PNR_RUN) flow/handoff/$(2).tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
endef

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

$(HANDOFF_GDS): $(HANDOFF_LAYOUT_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The routed DEF has no rule of its own: the GDS's brings it up to date.
$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) &: $(HANDOFF_LAYOUT_GDS) $(HANDOFF_LAYOUT_DEF) \
                                                    flow/handoff/layout.tcl $(HANDOFF_COMMON)
	$(call handoff_run,layout,layout)

# one session a corner
$(HANDOFF_DIR)/pallene_rvs_%.lib: $(HANDOFF_SPEF) $(HANDOFF_VIEWS_SDC) $(HANDOFF_FUNC_SDC) \
                                  flow/handoff/timing.tcl $(HANDOFF_COMMON)
	$(call handoff_run,timing_$*,timing,HANDOFF_CORNER=$* HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_SPEF) \
	  HANDOFF_SDC=$(CURDIR)/$(HANDOFF_VIEWS_SDC))

$(HANDOFF_SDC): $(HANDOFF_SPEF) $(HANDOFF_FUNC_SDC) flow/handoff/sdc.tcl $(HANDOFF_COMMON)
	$(call handoff_run,sdc,sdc,HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_SPEF) HANDOFF_SDC=$(CURDIR)/$(HANDOFF_FUNC_SDC))

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{ printf "handoff: %-20s %12d bytes\n", $$NF, $$5 }'
