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
HANDOFF_CHECKS     := $(HANDOFF_DIR)/checks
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

CHECK_RUN = openroad -no_init -no_splash -threads 4 -exit
STA_RUN   = sta -no_init -no_splash -threads 4 -exit

# $(call handoff_run,log,script,environment)
define handoff_run
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@echo "handoff: $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	  HANDOFF_DEF=$(CURDIR)/$(HANDOFF_LAYOUT_DEF) SDC_FREE_TEST_PINS=0 $(3) \
	  $(PNR_RUN) flow/handoff/$(2).tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
endef

# $(call handoff_check,log,command,script,environment)
define handoff_check
	@mkdir -p $(HANDOFF_CHECKS)
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	  HANDOFF_DEF=$(CURDIR)/$(HANDOFF_LAYOUT_DEF) $(4) \
	  $(2) flow/handoff/$(3).tcl > $(HANDOFF_CHECKS)/$(1).log 2>&1 \
	  || { grep -h "FAIL\|Error" $(HANDOFF_CHECKS)/$(1).log | head -n 20; echo "handoff: $(1) failed, see $(HANDOFF_CHECKS)/$(1).log"; exit 1; }
	@grep -h "^check_" $(HANDOFF_CHECKS)/$(1).log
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
	@mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_run,timing_$*,timing,HANDOFF_CORNER=$* HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_SPEF) \
	  HANDOFF_SDC=$(CURDIR)/$(HANDOFF_VIEWS_SDC) HANDOFF_FIGURES=$(CURDIR)/$(HANDOFF_CHECKS)/layout_$*.txt)

$(HANDOFF_SDC): $(HANDOFF_SPEF) $(HANDOFF_FUNC_SDC) flow/handoff/sdc.tcl $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_run,sdc,sdc,HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_SPEF) HANDOFF_SDC=$(CURDIR)/$(HANDOFF_FUNC_SDC) \
	  HANDOFF_FIGURES=$(CURDIR)/$(HANDOFF_CHECKS)/sdc_source.txt)

# ------------------------------------------------------------------
# Read-back checks
# ------------------------------------------------------------------

$(HANDOFF_CHECKS)/lef.ok: $(HANDOFF_LEF) flow/handoff/check_lef.tcl $(HANDOFF_COMMON)
	$(call handoff_check,lef,$(CHECK_RUN),check_lef,CHECK_LEF=$(CURDIR)/$(HANDOFF_LEF))
	@touch $@

$(HANDOFF_CHECKS)/netlist.ok: $(HANDOFF_NETLIST) $(HANDOFF_LEF) flow/handoff/check_netlist.tcl $(HANDOFF_COMMON)
	$(call handoff_check,netlist,$(CHECK_RUN),check_netlist,CHECK_NETLIST=$(CURDIR)/$(HANDOFF_NETLIST) \
	  CHECK_LEF=$(CURDIR)/$(HANDOFF_LEF))
	@touch $@

$(HANDOFF_CHECKS)/liberty_ss.ok: $(HANDOFF_DIR)/pallene_rvs_ss.lib $(HANDOFF_LEF) flow/handoff/check_liberty.tcl
	$(call handoff_check,liberty_ss,$(STA_RUN),check_liberty,CHECK_LIB=$< CHECK_LEF=$(HANDOFF_LEF) \
	  CHECK_FIGURES=$(HANDOFF_CHECKS)/liberty_ss.txt CHECK_LAYOUT=$(HANDOFF_CHECKS)/layout_ss.txt)
	@touch $@

# fast model against the slow one
$(HANDOFF_CHECKS)/liberty_ff.ok: $(HANDOFF_DIR)/pallene_rvs_ff.lib $(HANDOFF_LEF) flow/handoff/check_liberty.tcl \
                                 $(HANDOFF_CHECKS)/liberty_ss.ok
	$(call handoff_check,liberty_ff,$(STA_RUN),check_liberty,CHECK_LIB=$< CHECK_LEF=$(HANDOFF_LEF) \
	  CHECK_FIGURES=$(HANDOFF_CHECKS)/liberty_ff.txt CHECK_LAYOUT=$(HANDOFF_CHECKS)/layout_ff.txt \
	  CHECK_SLOWER=$(HANDOFF_CHECKS)/liberty_ss.txt)
	@touch $@

# written constraints against the source
$(HANDOFF_CHECKS)/sdc.ok: $(HANDOFF_SDC) $(HANDOFF_SPEF) flow/handoff/check_sdc.tcl $(HANDOFF_COMMON)
	$(call handoff_check,sdc,$(PNR_RUN),check_sdc,CHECK_SDC=$(CURDIR)/$(HANDOFF_SDC) \
	  CHECK_SPEF=$(CURDIR)/$(HANDOFF_SPEF) CHECK_SOURCE=$(CURDIR)/$(HANDOFF_CHECKS)/sdc_source.txt)
	@touch $@

HANDOFF_OK := $(addprefix $(HANDOFF_CHECKS)/,lef.ok netlist.ok liberty_ss.ok liberty_ff.ok sdc.ok)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_OK)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{ printf "handoff: %-20s %12d bytes\n", $$NF, $$5 }'

# ------------------------------------------------------------------
# Bad views
# ------------------------------------------------------------------

HANDOFF_BAD := $(HANDOFF_DIR)/bad

# $(call handoff_must_fail,log,command,script,environment,message,fault)
define handoff_must_fail
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	  HANDOFF_DEF=$(CURDIR)/$(HANDOFF_LAYOUT_DEF) $(4) \
	  $(2) flow/handoff/$(3).tcl > $(HANDOFF_CHECKS)/$(1).log 2>&1 \
	  && { echo "test-handoff: $(6) passed its check"; exit 1; } || true
	@grep -q "$(5)" $(HANDOFF_CHECKS)/$(1).log \
	  || { echo "test-handoff: $(6) failed without '$(5)'"; exit 1; }
	@echo "test-handoff: $(6) fails with '$(5)'"
endef

# each fault fails its check, with its own message
.PHONY: test-handoff
test-handoff: $(HANDOFF_OK) tests/cases/handoff_dropped_pin.sed tests/cases/handoff_unknown_cell.sed \
              tests/cases/handoff_slow_as_fast.sed tests/cases/handoff_slower_clock.sed
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/handoff_dropped_pin.sed $(HANDOFF_LEF) > $(HANDOFF_BAD)/dropped_pin.lef
	sed -f tests/cases/handoff_unknown_cell.sed $(HANDOFF_NETLIST) > $(HANDOFF_BAD)/unknown_cell.v
	sed -f tests/cases/handoff_slow_as_fast.sed $(HANDOFF_DIR)/pallene_rvs_ss.lib > $(HANDOFF_BAD)/slow_as_fast.lib
	sed -f tests/cases/handoff_slower_clock.sed $(HANDOFF_SDC) > $(HANDOFF_BAD)/slower_clock.sdc
	$(call handoff_must_fail,lef_dropped_pin,$(CHECK_RUN),check_lef,$\
	  CHECK_LEF=$(CURDIR)/$(HANDOFF_BAD)/dropped_pin.lef,$\
	  FAIL pin m_axis_tvalid is missing,the LEF without m_axis_tvalid)
	$(call handoff_must_fail,netlist_unknown_cell,$(CHECK_RUN),check_netlist,$\
	  CHECK_NETLIST=$(CURDIR)/$(HANDOFF_BAD)/unknown_cell.v CHECK_LEF=$(CURDIR)/$(HANDOFF_LEF),$\
	  ORD-2013,the netlist with an unknown cell)
	$(call handoff_must_fail,liberty_slow_as_fast,$(STA_RUN),check_liberty,$\
	  CHECK_LIB=$(HANDOFF_BAD)/slow_as_fast.lib CHECK_LEF=$(HANDOFF_LEF) CHECK_FIGURES=$(HANDOFF_BAD)/liberty.txt $\
	  CHECK_LAYOUT=$(HANDOFF_CHECKS)/layout_ff.txt CHECK_SLOWER=$(HANDOFF_CHECKS)/liberty_ss.txt,$\
	  not below the slower corner,the slow model labelled fast)
	$(call handoff_must_fail,sdc_slower_clock,$(PNR_RUN),check_sdc,$\
	  CHECK_SDC=$(CURDIR)/$(HANDOFF_BAD)/slower_clock.sdc CHECK_SPEF=$(CURDIR)/$(HANDOFF_SPEF) $\
	  CHECK_SOURCE=$(CURDIR)/$(HANDOFF_CHECKS)/sdc_source.txt,$\
	  worst setup slack differs,the SDC with a slower clk_core)
