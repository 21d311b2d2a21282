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

# LAYOUT names the block whose views are made: the released pallene_rvs, or
# the derivative pallene_rvs_sq, which is laid out and signed off under the
# released top module's name. The views are written under that name and
# the derivative's are then renamed, so that both footprints can sit in one
# library.
LAYOUT                 ?= pallene_rvs
HANDOFF_FLOW_DIR       := $(if $(FLOW_DIR),$(FLOW_DIR),build/flow)
HANDOFF_TOP            := pallene_rvs
HANDOFF_NAME           := $(LAYOUT)
HANDOFF_DIR            := $(patsubst build/flow%,build/handoff%,$(HANDOFF_FLOW_DIR))
HANDOFF_WRITTEN        := $(HANDOFF_DIR)$(if $(filter-out $(HANDOFF_TOP),$(HANDOFF_NAME)),/$(HANDOFF_TOP))
HANDOFF_LOGS           := $(HANDOFF_DIR)/logs
HANDOFF_CHECKS         := $(HANDOFF_DIR)/checks
# The views are made from the signed-off layout as it stands. Its files are
# named by absolute path, so that no layout rule of the Makefile matches them
# and rebuilds the layout on the way.
HANDOFF_LAYOUT_GDS     ?= $(CURDIR)/$(HANDOFF_FLOW_DIR)/final.gds
HANDOFF_LAYOUT_DEF     ?= $(CURDIR)/$(HANDOFF_FLOW_DIR)/final.def
HANDOFF_LAYOUT_NETLIST ?= $(CURDIR)/$(HANDOFF_FLOW_DIR)/final.v
HANDOFF_COMMON         := flow/handoff/load.tcl flow/handoff.mk

# The derivative is signed off at 1.125 GHz alone.
HANDOFF_GRADES_pallene_rvs    := 1250 1125
HANDOFF_GRADES_pallene_rvs_sq := 1125
HANDOFF_GRADES  := $(HANDOFF_GRADES_$(HANDOFF_NAME))
HANDOFF_MODES   := $(addprefix func_,$(HANDOFF_GRADES)) shift
HANDOFF_CORNERS := ss ff

# source constraints, and the same without the input driving cell
HANDOFF_SOURCE_SDC_func  := constraints/pallene_rvs_func.sdc
HANDOFF_SOURCE_SDC_shift := constraints/pallene_rvs_shift.sdc
HANDOFF_VIEWS_SDC_func   := constraints/pallene_rvs_views.sdc
HANDOFF_VIEWS_SDC_shift  := constraints/pallene_rvs_shift_views.sdc

# A functional mode is named by its grade (func_1250) and runs every step
# with SDC_GRADE set to it, not to the grade that the Makefile exports.
mode_constraints = $(firstword $(subst _, ,$(1)))
mode_grade       = $(if $(filter func_%,$(1)),SDC_GRADE=$(patsubst func_%,%,$(1)))

each_corner = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)$(mode)_$(corner)$(2)))

HANDOFF_GDS     := $(HANDOFF_DIR)/$(HANDOFF_NAME).gds
HANDOFF_LEF     := $(HANDOFF_DIR)/$(HANDOFF_NAME).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(HANDOFF_NAME).v
HANDOFF_SPEF    := $(HANDOFF_DIR)/$(HANDOFF_NAME).spef
HANDOFF_LIBS    := $(call each_corner,$(HANDOFF_DIR)/$(HANDOFF_NAME)_,.lib)
HANDOFF_SDCS    := $(call each_corner,$(HANDOFF_DIR)/$(HANDOFF_NAME)_,.sdc)
HANDOFF_VIEWS   := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDCS)

# the views as written under the layout's name, the same files for the
# released block
WRITTEN_GDS     := $(HANDOFF_WRITTEN)/$(HANDOFF_TOP).gds
WRITTEN_LEF     := $(HANDOFF_WRITTEN)/$(HANDOFF_TOP).lef
WRITTEN_NETLIST := $(HANDOFF_WRITTEN)/$(HANDOFF_TOP).v
WRITTEN_SPEF    := $(HANDOFF_WRITTEN)/$(HANDOFF_TOP).spef

CHECK_RUN = openroad -no_init -no_splash -threads 4 -exit
STA_RUN   = sta -no_init -no_splash -threads 4 -exit

# $(call handoff_run,log,script,environment,command): the command is the
# layout tool unless given
define handoff_run
	@mkdir -p $(HANDOFF_WRITTEN) $(HANDOFF_LOGS)
	@echo "handoff: $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_WRITTEN) \
	  HANDOFF_DEF=$(abspath $(HANDOFF_LAYOUT_DEF)) $(3) \
	  $(if $(4),$(4),$(PNR_RUN)) flow/handoff/$(2).tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
endef

# $(call handoff_check,log,command,script,environment)
define handoff_check
	@mkdir -p $(HANDOFF_CHECKS)
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) HANDOFF_NAME=$(HANDOFF_NAME) \
	  HANDOFF_DEF=$(abspath $(HANDOFF_LAYOUT_DEF)) $(4) \
	  $(2) flow/handoff/$(3).tcl > $(HANDOFF_CHECKS)/$(1).log 2>&1 \
	  || { grep -h "FAIL\|Error" $(HANDOFF_CHECKS)/$(1).log | head -n 20; echo "handoff: $(1) failed, see $(HANDOFF_CHECKS)/$(1).log"; exit 1; }
	@grep -h "^check_" $(HANDOFF_CHECKS)/$(1).log
endef

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

$(WRITTEN_GDS): $(HANDOFF_LAYOUT_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(WRITTEN_LEF) $(WRITTEN_NETLIST) &: $(HANDOFF_LAYOUT_GDS) $(HANDOFF_LAYOUT_DEF) flow/handoff/layout.tcl $(HANDOFF_COMMON)
	$(call handoff_run,layout,layout)

# The SPEF is extracted in OpenROAD, the extractor that the sign-off command
# runs. The layout tool's extractor, given the same rules and cut
# resistances, wrote 9% more capacitance over all nets, and 20% more on the
# median net under 0.5 fF.
$(WRITTEN_SPEF): $(HANDOFF_LAYOUT_DEF) flow/handoff/spef.tcl $(HANDOFF_COMMON)
	$(call handoff_run,spef,spef,,$(CHECK_RUN))

# ------------------------------------------------------------------
# Views renamed
# ------------------------------------------------------------------

ifneq ($(HANDOFF_NAME),$(HANDOFF_TOP))

# The block's name is replaced as a whole word, and in a timing view the
# library's name too (pallene_rvs_shift_ss to pallene_rvs_sq_shift_ss).
# $(call rename_map,view suffix such as _shift_ss.lib)
rename_map = $(strip --map $(HANDOFF_TOP)=$(HANDOFF_NAME) \
               $(if $(basename $(1)),--map $(HANDOFF_TOP)$(basename $(1))=$(HANDOFF_NAME)$(basename $(1))))

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/$(HANDOFF_NAME)%: $(HANDOFF_WRITTEN)/$(HANDOFF_TOP)% flow/handoff/rename.py
	python3 flow/handoff/rename.py $(call rename_map,$*) $< $@

# each renamed view against the view as written, with the names mapped
# back; a GDS is compared by KLayout
HANDOFF_RENAMED_OK := $(patsubst $(HANDOFF_DIR)/$(HANDOFF_NAME)%,$(HANDOFF_CHECKS)/renamed%.ok,$(HANDOFF_VIEWS))

$(HANDOFF_RENAMED_OK): $(HANDOFF_CHECKS)/renamed%.ok: $(HANDOFF_DIR)/$(HANDOFF_NAME)% $(HANDOFF_WRITTEN)/$(HANDOFF_TOP)% \
                       flow/handoff/check_rename.py
	@mkdir -p $(HANDOFF_CHECKS)
	@python3 flow/handoff/check_rename.py --written $(word 2,$^) --renamed $< $(call rename_map,$*) \
	  > $(HANDOFF_CHECKS)/renamed$*.log 2>&1 \
	  || { grep -h "FAIL\|Error" $(HANDOFF_CHECKS)/renamed$*.log | head -n 20; \
	       echo "handoff: renamed$* failed, see $(HANDOFF_CHECKS)/renamed$*.log"; exit 1; }
	@grep -h "^check_rename: PASS" $(HANDOFF_CHECKS)/renamed$*.log
	@touch $@

HANDOFF_RENAMED_TEST := test-handoff-rename

endif

# ------------------------------------------------------------------
# Read-back checks
# ------------------------------------------------------------------

# The SRAM macros have no layout in the kit and stay empty cells.
$(HANDOFF_CHECKS)/gds.ok: $(HANDOFF_GDS) $(HANDOFF_LAYOUT_DEF) flow/handoff/check_gds.py
	@mkdir -p $(HANDOFF_CHECKS)
	@python3 flow/handoff/check_gds.py --gds $(HANDOFF_GDS) --def $(HANDOFF_LAYOUT_DEF) --top $(HANDOFF_NAME) \
	  --empty 'fakeram7_.*' --report $(HANDOFF_CHECKS)/gds_cells.txt > $(HANDOFF_CHECKS)/gds.log 2>&1 \
	  || { grep -h "FAIL\|Error" $(HANDOFF_CHECKS)/gds.log | head -n 20; echo "handoff: gds failed, see $(HANDOFF_CHECKS)/gds.log"; exit 1; }
	@grep -h "^check_" $(HANDOFF_CHECKS)/gds.log
	@touch $@

$(HANDOFF_CHECKS)/lef.ok: $(HANDOFF_LEF) flow/handoff/check_lef.tcl $(HANDOFF_COMMON)
	$(call handoff_check,lef,$(CHECK_RUN),check_lef,CHECK_LEF=$(CURDIR)/$(HANDOFF_LEF))
	@touch $@

# against the netlist that the layout flow wrote with the DEF
$(HANDOFF_CHECKS)/netlist.ok: $(HANDOFF_NETLIST) $(HANDOFF_LEF) $(HANDOFF_LAYOUT_NETLIST) flow/handoff/check_netlist.tcl \
                              $(HANDOFF_COMMON)
	$(call handoff_check,netlist,$(CHECK_RUN),check_netlist,CHECK_NETLIST=$(CURDIR)/$(HANDOFF_NETLIST) \
	  CHECK_LEF=$(CURDIR)/$(HANDOFF_LEF) CHECK_LAYOUT_NETLIST=$(abspath $(HANDOFF_LAYOUT_NETLIST)))
	@touch $@

# ------------------------------------------------------------------
# Timing views and constraints, one session a mode and corner
# ------------------------------------------------------------------

# $(call handoff_corner,mode,corner,constraints)
define handoff_corner
$(HANDOFF_WRITTEN)/$(HANDOFF_TOP)_$(1)_$(2).lib: $(WRITTEN_SPEF) $(HANDOFF_VIEWS_SDC_$(3)) $(HANDOFF_SOURCE_SDC_$(3)) \
                                                   flow/handoff/timing.tcl $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_CHECKS)
	$$(call handoff_run,timing_$(1)_$(2),timing,$(call mode_grade,$(1)) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_SPEF=$(CURDIR)/$(WRITTEN_SPEF) HANDOFF_SDC=$(CURDIR)/$(HANDOFF_VIEWS_SDC_$(3)) \
	  HANDOFF_FIGURES=$(CURDIR)/$(HANDOFF_CHECKS)/layout_$(1)_$(2).txt \
	  HANDOFF_SESSION=$(CURDIR)/$(HANDOFF_CHECKS)/session_$(1)_$(2).txt \
	  HANDOFF_LATENCY=$(CURDIR)/$(HANDOFF_CHECKS)/latency_$(1)_$(2).txt)

$(HANDOFF_WRITTEN)/$(HANDOFF_TOP)_$(1)_$(2).sdc: $(WRITTEN_SPEF) $(HANDOFF_SOURCE_SDC_$(3)) flow/handoff/sdc.tcl \
                                                   $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_CHECKS)
	$$(call handoff_run,sdc_$(1)_$(2),sdc,$(call mode_grade,$(1)) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_SPEF=$(CURDIR)/$(WRITTEN_SPEF) HANDOFF_SDC=$(CURDIR)/$(HANDOFF_SOURCE_SDC_$(3)) \
	  HANDOFF_FIGURES=$(CURDIR)/$(HANDOFF_CHECKS)/sdc_source_$(1)_$(2).txt)

# the fast model against the slow one
$(HANDOFF_CHECKS)/liberty_$(1)_$(2).ok: $(HANDOFF_DIR)/$(HANDOFF_NAME)_$(1)_$(2).lib $(HANDOFF_LEF) flow/handoff/check_liberty.tcl \
                                        $(HANDOFF_DIR)/$(HANDOFF_NAME)_$(1)_$(2).sdc \
                                        $(if $(filter ff,$(2)),$(HANDOFF_CHECKS)/liberty_$(1)_ss.ok)
	$$(call handoff_check,liberty_$(1)_$(2),$(STA_RUN),check_liberty,$(call mode_grade,$(1)) \
	  CHECK_LIB=$$< CHECK_LEF=$(HANDOFF_LEF) CHECK_SOURCE_SDC=$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(1)_$(2).sdc \
	  CHECK_CORNER=$(call uppercase,$(2)) CHECK_FIGURES=$(HANDOFF_CHECKS)/liberty_$(1)_$(2).txt \
	  CHECK_LAYOUT=$(HANDOFF_CHECKS)/layout_$(1)_$(2).txt CHECK_SESSION=$(HANDOFF_CHECKS)/session_$(1)_$(2).txt \
	  $(if $(filter ff,$(2)),CHECK_SLOWER=$(HANDOFF_CHECKS)/liberty_$(1)_ss.txt))
	@touch $$@

# written constraints against the source, on the SPEF as written, which
# names the layout's top module as the session does
$(HANDOFF_CHECKS)/sdc_$(1)_$(2).ok: $(HANDOFF_DIR)/$(HANDOFF_NAME)_$(1)_$(2).sdc $(WRITTEN_SPEF) flow/handoff/check_sdc.tcl \
                                    $(HANDOFF_COMMON)
	$$(call handoff_check,sdc_$(1)_$(2),$(PNR_RUN),check_sdc,$(call mode_grade,$(1)) \
	  CHECK_SDC=$(CURDIR)/$$< CHECK_CORNER=$(2) CHECK_SPEF=$(CURDIR)/$(WRITTEN_SPEF) \
	  CHECK_SOURCE=$(CURDIR)/$(HANDOFF_CHECKS)/sdc_source_$(1)_$(2).txt)
	@touch $$@
endef

uppercase = $(subst s,S,$(subst f,F,$(1)))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$\
  $(eval $(call handoff_corner,$(mode),$(corner),$(call mode_constraints,$(mode))))))

HANDOFF_OK := $(addprefix $(HANDOFF_CHECKS)/,gds.ok lef.ok netlist.ok) \
              $(call each_corner,$(HANDOFF_CHECKS)/liberty_,.ok) $(call each_corner,$(HANDOFF_CHECKS)/sdc_,.ok) \
              $(HANDOFF_RENAMED_OK)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_OK)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{ printf "handoff: %-30s %10d bytes\n", $$NF, $$5 }'

# The hand-off SPEF's worst setup path in func mode at SS and PATH_GRADE,
# and the path to the same endpoint on another extraction of the layout
# (PATH_OTHER_SPEF, such as the sign-off command's), pin by pin
PATH_OTHER_SPEF ?=
PATH_GRADE      ?= $(firstword $(HANDOFF_GRADES))
PATH_DIR        := $(HANDOFF_CHECKS)/path

.PHONY: handoff-path
handoff-path: $(WRITTEN_SPEF) flow/handoff/path.tcl scripts/path_compare.py
	@[ -f "$(PATH_OTHER_SPEF)" ] || { echo "handoff-path: PATH_OTHER_SPEF names no file"; exit 1; }
	@rm -rf $(PATH_DIR)
	@mkdir -p $(PATH_DIR)
	$(call handoff_run,path_handoff,path,SDC_GRADE=$(PATH_GRADE) HANDOFF_CORNER=ss \
	  HANDOFF_SDC=$(CURDIR)/$(HANDOFF_SOURCE_SDC_func) PATH_SPEF=$(CURDIR)/$(WRITTEN_SPEF) \
	  PATH_ENDPOINT_FILE=$(CURDIR)/$(PATH_DIR)/endpoint.txt PATH_REPORT=$(CURDIR)/$(PATH_DIR)/handoff.rpt)
	$(call handoff_run,path_other,path,SDC_GRADE=$(PATH_GRADE) HANDOFF_CORNER=ss \
	  HANDOFF_SDC=$(CURDIR)/$(HANDOFF_SOURCE_SDC_func) PATH_SPEF=$(abspath $(PATH_OTHER_SPEF)) \
	  PATH_ENDPOINT_FILE=$(CURDIR)/$(PATH_DIR)/endpoint.txt PATH_REPORT=$(CURDIR)/$(PATH_DIR)/other.rpt)
	python3 scripts/path_compare.py --first $(PATH_DIR)/handoff.rpt --second $(PATH_DIR)/other.rpt \
	  --out $(PATH_DIR)/compare.txt
	@cat $(PATH_DIR)/compare.txt

# ------------------------------------------------------------------
# Bad views
# ------------------------------------------------------------------

HANDOFF_BAD := $(HANDOFF_DIR)/bad
comma       := ,
HANDOFF_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) HANDOFF_NAME=$(HANDOFF_NAME) \
               HANDOFF_DEF=$(abspath $(HANDOFF_LAYOUT_DEF))

# $(call handoff_must_fail,log,command,message,fault)
define handoff_must_fail
	@$(2) > $(HANDOFF_CHECKS)/$(1).log 2>&1 \
	  && { echo "test-handoff: $(4) passed its check"; exit 1; } || true
	@grep -q "$(3)" $(HANDOFF_CHECKS)/$(1).log \
	  || { echo "test-handoff: $(4) failed without '$(3)'"; exit 1; }
	@echo "test-handoff: $(4) fails with '$(3)'"
endef

# $(call liberty_case,model,layout figures,session record,source constraints,slower figures)
liberty_case = $(HANDOFF_CASE_ENV) CHECK_LIB=$(1) CHECK_LEF=$(HANDOFF_LEF) CHECK_FIGURES=$(HANDOFF_BAD)/liberty.txt \
               CHECK_CORNER=$(if $(findstring _ff,$(2)),FF,SS) CHECK_LAYOUT=$(2) CHECK_SESSION=$(3) \
               CHECK_SOURCE_SDC=$(4) CHECK_SLOWER=$(5) $(STA_RUN) flow/handoff/check_liberty.tcl

# $(call gds_case,bad GDS name)
gds_case = python3 flow/handoff/check_gds.py --gds $(HANDOFF_BAD)/$(1).gds --def $(HANDOFF_LAYOUT_DEF) --top $(HANDOFF_NAME) \
           --empty 'fakeram7_.*' --report $(HANDOFF_BAD)/gds_cells.txt

# $(call sdc_case,constraints)
sdc_case = $(HANDOFF_CASE_ENV) CHECK_SDC=$(CURDIR)/$(1) CHECK_CORNER=ss CHECK_SPEF=$(CURDIR)/$(WRITTEN_SPEF) \
           CHECK_SOURCE=$(CURDIR)/$(HANDOFF_CHECKS)/sdc_source_$(HANDOFF_CASE_MODE)_ss.txt $(PNR_RUN) \
           flow/handoff/check_sdc.tcl

# bad views from the fastest grade's func views
HANDOFF_CASE_MODE := func_$(firstword $(HANDOFF_GRADES))
HANDOFF_CASE_ENV   = $(HANDOFF_ENV) $(call mode_grade,$(HANDOFF_CASE_MODE))
HANDOFF_FUNC_SS   := $(HANDOFF_DIR)/$(HANDOFF_NAME)_$(HANDOFF_CASE_MODE)_ss
HANDOFF_FUNC_FF   := $(HANDOFF_DIR)/$(HANDOFF_NAME)_$(HANDOFF_CASE_MODE)_ff
HANDOFF_SESSION   := $(HANDOFF_CHECKS)/session_$(HANDOFF_CASE_MODE)_ss
HANDOFF_CASES     := $(addprefix tests/cases/handoff_,empty_cell.py missing_sram.py shape_outside.py dropped_pin.sed \
                       dropped_supply.sed m9_only_supply.sed unknown_cell.sed other_cell.sed slow_as_fast.sed \
                       hold_falling.sed deep_tree.sed second_corner.sed no_derate.sed slower_clock.sed \
                       reference_pin.sed tree_expression.sed loose_input.sed tight_input.sed)

# each fault fails its check, with its own message
.PHONY: test-handoff
test-handoff: $(HANDOFF_OK) $(HANDOFF_CASES) $(HANDOFF_RENAMED_TEST)
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/handoff_dropped_pin.sed $(HANDOFF_LEF) > $(HANDOFF_BAD)/dropped_pin.lef
	sed -f tests/cases/handoff_dropped_supply.sed $(HANDOFF_LEF) > $(HANDOFF_BAD)/dropped_supply.lef
	sed -f tests/cases/handoff_m9_only_supply.sed $(HANDOFF_LEF) > $(HANDOFF_BAD)/m9_only_supply.lef
	sed -f tests/cases/handoff_unknown_cell.sed $(HANDOFF_NETLIST) > $(HANDOFF_BAD)/unknown_cell.v
	sed -f tests/cases/handoff_other_cell.sed $(HANDOFF_NETLIST) > $(HANDOFF_BAD)/other_cell.v
	python3 tests/cases/handoff_empty_cell.py $(HANDOFF_GDS) $(HANDOFF_BAD)/empty_cell.gds
	python3 tests/cases/handoff_missing_sram.py $(HANDOFF_GDS) $(HANDOFF_BAD)/missing_sram.gds
	python3 tests/cases/handoff_shape_outside.py $(HANDOFF_GDS) $(HANDOFF_BAD)/shape_outside.gds
	sed -f tests/cases/handoff_slow_as_fast.sed $(HANDOFF_FUNC_SS).lib > $(HANDOFF_BAD)/slow_as_fast.lib
	sed -f tests/cases/handoff_hold_falling.sed $(HANDOFF_FUNC_SS).lib > $(HANDOFF_BAD)/hold_falling.lib
	sed -f tests/cases/handoff_deep_tree.sed $(HANDOFF_FUNC_SS).lib > $(HANDOFF_BAD)/deep_tree.lib
	sed -f tests/cases/handoff_second_corner.sed $(HANDOFF_SESSION).txt > $(HANDOFF_BAD)/second_corner.txt
	cp $(HANDOFF_SESSION).sdc $(HANDOFF_BAD)/second_corner.sdc
	cp $(HANDOFF_SESSION).txt $(HANDOFF_BAD)/no_derate.txt
	sed -f tests/cases/handoff_no_derate.sed $(HANDOFF_SESSION).sdc > $(HANDOFF_BAD)/no_derate.sdc
	sed -f tests/cases/handoff_slower_clock.sed $(HANDOFF_FUNC_SS).sdc > $(HANDOFF_BAD)/slower_clock.sdc
	sed -f tests/cases/handoff_reference_pin.sed $(HANDOFF_FUNC_SS).sdc > $(HANDOFF_BAD)/reference_pin.sdc
	sed -f tests/cases/handoff_tree_expression.sed $(HANDOFF_FUNC_SS).sdc > $(HANDOFF_BAD)/tree_expression.sdc
	sed -f tests/cases/handoff_loose_input.sed $(HANDOFF_FUNC_SS).sdc > $(HANDOFF_BAD)/loose_input.sdc
	sed -f tests/cases/handoff_tight_input.sed $(HANDOFF_FUNC_SS).sdc > $(HANDOFF_BAD)/tight_input.sdc
	@echo "test-handoff: model from the source constraints, with their driving cell"
	@$(HANDOFF_CASE_ENV) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_BAD) HANDOFF_MODE=$(HANDOFF_CASE_MODE) \
	  HANDOFF_CORNER=ss \
	  HANDOFF_SPEF=$(CURDIR)/$(WRITTEN_SPEF) HANDOFF_SDC=$(CURDIR)/$(HANDOFF_SOURCE_SDC_func) \
	  HANDOFF_FIGURES=$(CURDIR)/$(HANDOFF_BAD)/driven_layout.txt HANDOFF_SESSION=$(CURDIR)/$(HANDOFF_BAD)/driven.txt \
	  HANDOFF_LATENCY=$(CURDIR)/$(HANDOFF_BAD)/driven_latency.txt \
	  $(PNR_RUN) flow/handoff/timing.tcl > $(HANDOFF_BAD)/driven.log 2>&1 || { tail -n 20 $(HANDOFF_BAD)/driven.log; exit 1; }
	$(if $(HANDOFF_RENAMED_OK),python3 flow/handoff/rename.py $(call rename_map,_$(HANDOFF_CASE_MODE)_ss.lib) \
	  $(HANDOFF_BAD)/$(HANDOFF_TOP)_$(HANDOFF_CASE_MODE)_ss.lib $(HANDOFF_BAD)/$(HANDOFF_NAME)_$(HANDOFF_CASE_MODE)_ss.lib)
	$(call handoff_must_fail,gds_empty_cell,$(call gds_case,empty_cell),$\
	  and only the SRAM macros may be,the GDS with an empty inverter)
	$(call handoff_must_fail,gds_missing_sram,$(call gds_case,missing_sram),$\
	  fakeram7_64x256 is placed 5 times,the GDS with a peak bank left out)
	$(call handoff_must_fail,gds_shape_outside,$(call gds_case,shape_outside),$\
	  layout reaches outside the die,the GDS with a shape beyond the die)
	$(call handoff_must_fail,lef_dropped_pin,$\
	  $(HANDOFF_ENV) CHECK_LEF=$(CURDIR)/$(HANDOFF_BAD)/dropped_pin.lef $(CHECK_RUN) flow/handoff/check_lef.tcl,$\
	  FAIL pin m_axis_tvalid is missing,the LEF without m_axis_tvalid)
	$(call handoff_must_fail,lef_dropped_supply,$\
	  $(HANDOFF_ENV) CHECK_LEF=$(CURDIR)/$(HANDOFF_BAD)/dropped_supply.lef $(CHECK_RUN) flow/handoff/check_lef.tcl,$\
	  supply pin VSS is missing,the LEF without VSS)
	$(call handoff_must_fail,lef_m9_only_supply,$\
	  $(HANDOFF_ENV) CHECK_LEF=$(CURDIR)/$(HANDOFF_BAD)/m9_only_supply.lef $(CHECK_RUN) flow/handoff/check_lef.tcl,$\
	  VDD is on M9$(comma) not on M8 and M9,the LEF with VDD on M9 alone)
	$(call handoff_must_fail,netlist_unknown_cell,$\
	  $(HANDOFF_ENV) CHECK_NETLIST=$(CURDIR)/$(HANDOFF_BAD)/unknown_cell.v CHECK_LEF=$(CURDIR)/$(HANDOFF_LEF) $\
	  CHECK_LAYOUT_NETLIST=$(abspath $(HANDOFF_LAYOUT_NETLIST)) $(CHECK_RUN) flow/handoff/check_netlist.tcl,$\
	  ORD-2013,the netlist with an unknown cell)
	$(call handoff_must_fail,netlist_other_cell,$\
	  $(HANDOFF_ENV) CHECK_NETLIST=$(CURDIR)/$(HANDOFF_BAD)/other_cell.v CHECK_LEF=$(CURDIR)/$(HANDOFF_LEF) $\
	  CHECK_LAYOUT_NETLIST=$(abspath $(HANDOFF_LAYOUT_NETLIST)) $(CHECK_RUN) flow/handoff/check_netlist.tcl,$\
	  instances differ from the layout netlist,the netlist with one inverter resized)
	$(call handoff_must_fail,liberty_slow_as_fast,$\
	  $(call liberty_case,$(HANDOFF_BAD)/slow_as_fast.lib,$(HANDOFF_CHECKS)/layout_$(HANDOFF_CASE_MODE)_ff.txt,$\
	  $(HANDOFF_CHECKS)/session_$(HANDOFF_CASE_MODE)_ff.txt,$(HANDOFF_FUNC_FF).sdc,$\
	  $(HANDOFF_CHECKS)/liberty_$(HANDOFF_CASE_MODE)_ss.txt),$\
	  not below the slower corner,the slow model labelled fast)
	$(call handoff_must_fail,liberty_hold_falling,$\
	  $(call liberty_case,$(HANDOFF_BAD)/hold_falling.lib,$(HANDOFF_CHECKS)/layout_$(HANDOFF_CASE_MODE)_ss.txt,$\
	  $(HANDOFF_SESSION).txt,$(HANDOFF_FUNC_SS).sdc),$\
	  setup or hold differs from the layout,the model with hold against the falling edge)
	$(call handoff_must_fail,liberty_deep_tree,$\
	  $(call liberty_case,$(HANDOFF_BAD)/deep_tree.lib,$(HANDOFF_CHECKS)/layout_$(HANDOFF_CASE_MODE)_ss.txt,$\
	  $(HANDOFF_SESSION).txt,$(HANDOFF_FUNC_SS).sdc),$\
	  clock tree latency of clk_core differs,the model with 1 ns more clock tree)
	$(call handoff_must_fail,liberty_second_corner,$\
	  $(call liberty_case,$(HANDOFF_FUNC_SS).lib,$(HANDOFF_CHECKS)/layout_$(HANDOFF_CASE_MODE)_ss.txt,$\
	  $(HANDOFF_BAD)/second_corner.txt,$(HANDOFF_FUNC_SS).sdc),$\
	  session loaded libraries of FF and SS,the session with an FF library loaded)
	$(call handoff_must_fail,liberty_no_derate,$\
	  $(call liberty_case,$(HANDOFF_FUNC_SS).lib,$(HANDOFF_CHECKS)/layout_$(HANDOFF_CASE_MODE)_ss.txt,$\
	  $(HANDOFF_BAD)/no_derate.txt,$(HANDOFF_FUNC_SS).sdc),$\
	  derates differ from the source constraints,the session without derates)
	$(call handoff_must_fail,liberty_driving_cell,$\
	  $(call liberty_case,$(HANDOFF_BAD)/$(HANDOFF_NAME)_$(HANDOFF_CASE_MODE)_ss.lib,$(HANDOFF_BAD)/driven_layout.txt,$\
	  $(HANDOFF_BAD)/driven.txt,$(HANDOFF_FUNC_SS).sdc),$\
	  constraints set a driving cell,the model written with the input driving cell)
	$(call handoff_must_fail,sdc_slower_clock,$(call sdc_case,$(HANDOFF_BAD)/slower_clock.sdc),$\
	  worst setup slack differs,the SDC with a slower clk_core)
	$(call handoff_must_fail,sdc_reference_pin,$(call sdc_case,$(HANDOFF_BAD)/reference_pin.sdc),$\
	  still name a reference pin,the SDC with a budget left on its reference register)
	$(call handoff_must_fail,sdc_tree_expression,$(call sdc_case,$(HANDOFF_BAD)/tree_expression.sdc),$\
	  source a script or measure the tree,the SDC that measures the tree again)
	$(call handoff_must_fail,sdc_loose_input,$(call sdc_case,$(HANDOFF_BAD)/loose_input.sdc),$\
	  port slack is above the source constraints,the SDC with one input delay at 0)
	$(call handoff_must_fail,sdc_tight_input,$(call sdc_case,$(HANDOFF_BAD)/tight_input.sdc),$\
	  by more than the reference spread,the SDC with one input delay at 2 ns)

ifneq ($(HANDOFF_NAME),$(HANDOFF_TOP))

# A renamed view that differs from the view as written in one pin, or that
# keeps the layout's name, must fail the comparison.
# $(call rename_case,bad view,view suffix)
rename_case = python3 flow/handoff/check_rename.py --written $(HANDOFF_WRITTEN)/$(HANDOFF_TOP)$(2) --renamed $(1) \
              $(call rename_map,$(2))

HANDOFF_RENAMED_CASES := tests/cases/handoff_pin_moved.py tests/cases/handoff_sq_gds_pin_moved.py \
                         tests/cases/handoff_sq_port_renamed.sed tests/cases/handoff_sq_name_left.sed

.PHONY: test-handoff-rename
test-handoff-rename: $(HANDOFF_RENAMED_OK) $(HANDOFF_RENAMED_CASES)
	@mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/handoff_pin_moved.py $(HANDOFF_LEF) $(HANDOFF_BAD)/renamed_pin_moved.lef test_mode
	python3 tests/cases/handoff_sq_gds_pin_moved.py $(HANDOFF_GDS) $(HANDOFF_BAD)/renamed_pin_moved.gds test_mode
	sed -f tests/cases/handoff_sq_port_renamed.sed $(HANDOFF_NETLIST) > $(HANDOFF_BAD)/renamed_port.v
	sed -f tests/cases/handoff_sq_name_left.sed $(HANDOFF_FUNC_SS).lib > $(HANDOFF_BAD)/renamed_name_left.lib
	$(call handoff_must_fail,renamed_lef_pin_moved,$(call rename_case,$(HANDOFF_BAD)/renamed_pin_moved.lef,.lef),$\
	  (pin test_mode) differs,the renamed LEF with test_mode one track over)
	$(call handoff_must_fail,renamed_gds_pin_moved,$(call rename_case,$(HANDOFF_BAD)/renamed_pin_moved.gds,.gds),$\
	  only renamed in $(HANDOFF_TOP) on,the renamed GDS with test_mode one track over)
	$(call handoff_must_fail,renamed_netlist_port,$(call rename_case,$(HANDOFF_BAD)/renamed_port.v,.v),$\
	  input test_mode_n;,the renamed netlist with test_mode renamed)
	$(call handoff_must_fail,renamed_name_left,$\
	  $(call rename_case,$(HANDOFF_BAD)/renamed_name_left.lib,_$(HANDOFF_CASE_MODE)_ss.lib),$\
	  still holds $(HANDOFF_TOP),the renamed model whose cell keeps $(HANDOFF_TOP))

endif

# ------------------------------------------------------------------
# Pins against release 1.2.1 or the frozen pin table
# ------------------------------------------------------------------

# Release 1.2.1's abstract is built again from its own commit, in a copy
# of the sources under build/reference, by that commit's own rules. There
# the views come from the functional ECO on the base layout, and the ECO's
# GDS has to be made first, because its hand-off rule names the layout by
# absolute path and has no rule for it. The sub-make is cut off from this
# make's flags and variables so that nothing of the current flow leaks in.
# The build took 11 minutes on four threads.
LEF_REFERENCE_COMMIT := 0cbf586
LEF_REFERENCE_DIR    := build/reference/release_1_2_1
LEF_REFERENCE_SRC    := $(LEF_REFERENCE_DIR)/src
LEF_REFERENCE        := $(LEF_REFERENCE_DIR)/pallene_rvs.lef
LEF_REFERENCE_LOG    := $(LEF_REFERENCE_DIR)/build.log
LEF_REFERENCE_MAKE    = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u SDC_GRADE \
                        $(MAKE) --no-print-directory -C $(LEF_REFERENCE_SRC) THREADS=4 SYNTH_THREADS=4

$(LEF_REFERENCE):
	@git rev-parse --quiet --verify '$(LEF_REFERENCE_COMMIT)^{commit}' > /dev/null \
	  || { echo "lef-reference: commit $(LEF_REFERENCE_COMMIT) is not in this repository"; exit 1; }
	@mkdir -p $(LEF_REFERENCE_SRC)
	git archive --output $(LEF_REFERENCE_DIR)/src.tar $(LEF_REFERENCE_COMMIT)
	tar -x -f $(LEF_REFERENCE_DIR)/src.tar -C $(LEF_REFERENCE_SRC)
	@echo "lef-reference: layout of $(LEF_REFERENCE_COMMIT) on 4 threads, log in $(LEF_REFERENCE_LOG)"
	@start=$$(date +%s); \
	{ $(LEF_REFERENCE_MAKE) eco-gds && $(LEF_REFERENCE_MAKE) build/handoff/pallene_rvs.lef; } > $(LEF_REFERENCE_LOG) 2>&1 \
	  || { tail -n 25 $(LEF_REFERENCE_LOG); echo "lef-reference: the build of $(LEF_REFERENCE_COMMIT) failed"; exit 1; }; \
	echo "lef-reference: built in $$(( $$(date +%s) - start )) s"
	cp $(LEF_REFERENCE_SRC)/build/handoff/pallene_rvs.lef $@

.PHONY: lef-reference
lef-reference: $(LEF_REFERENCE)

# The released block's pins are held against release 1.2.1's abstract, and
# the derivative's against its own frozen pin table, which holds the signal
# pins alone. LEF_CANDIDATE names another abstract to hold against them.
LEF_CANDIDATE ?= $(HANDOFF_LEF)
LEF_COMPARE   := $(HANDOFF_CHECKS)/lef_compare.txt
LEF_COMPARE_SOURCE_pallene_rvs    := $(LEF_REFERENCE)
LEF_COMPARE_SOURCE_pallene_rvs_sq := flow/pins_sq.tcl
LEF_COMPARE_SOURCE   := $(LEF_COMPARE_SOURCE_$(HANDOFF_NAME))
LEF_COMPARE_ARGUMENT := $(if $(filter %.tcl,$(LEF_COMPARE_SOURCE)),--table,--reference) $(LEF_COMPARE_SOURCE)

.PHONY: lef-compare
lef-compare: $(LEF_CANDIDATE) $(LEF_COMPARE_SOURCE) scripts/lef_pins_compare.py
	@mkdir -p $(HANDOFF_CHECKS)
	@python3 scripts/lef_pins_compare.py $(LEF_COMPARE_ARGUMENT) --candidate $(LEF_CANDIDATE) \
	  > $(LEF_COMPARE) 2>&1; status=$$?; \
	head -n 20 $(LEF_COMPARE); \
	if [ $$(wc -l < $(LEF_COMPARE)) -gt 20 ]; then echo "..."; tail -n 1 $(LEF_COMPARE); fi; \
	exit $$status

# The reference abstract, or for the derivative its hand-off abstract, with
# test_mode one routing track over must fail, and name the pin.
LEF_CASE_PIN    := test_mode
LEF_CASE_SOURCE := $(if $(filter %.tcl,$(LEF_COMPARE_SOURCE)),$(HANDOFF_LEF),$(LEF_REFERENCE))

.PHONY: lef-compare-case
lef-compare-case: $(LEF_CASE_SOURCE) $(LEF_COMPARE_SOURCE) scripts/lef_pins_compare.py tests/cases/handoff_pin_moved.py
	@mkdir -p $(HANDOFF_BAD) $(HANDOFF_CHECKS)
	python3 tests/cases/handoff_pin_moved.py $(LEF_CASE_SOURCE) $(HANDOFF_BAD)/pin_moved.lef $(LEF_CASE_PIN)
	@cmp -s $(LEF_CASE_SOURCE) $(HANDOFF_BAD)/pin_moved.lef \
	  && { echo "lef-compare-case: the moved pin changed nothing"; exit 1; } || true
	@if python3 scripts/lef_pins_compare.py $(LEF_COMPARE_ARGUMENT) --candidate $(HANDOFF_BAD)/pin_moved.lef \
	     > $(HANDOFF_CHECKS)/lef_compare_pin_moved.log 2>&1; then \
	  cat $(HANDOFF_CHECKS)/lef_compare_pin_moved.log; echo "lef-compare-case: the moved pin passed"; exit 1; \
	fi
	@grep -q "^FAIL lef pins" $(HANDOFF_CHECKS)/lef_compare_pin_moved.log \
	  && grep -q "^pin $(LEF_CASE_PIN) " $(HANDOFF_CHECKS)/lef_compare_pin_moved.log \
	  || { cat $(HANDOFF_CHECKS)/lef_compare_pin_moved.log; \
	       echo "lef-compare-case: the moved pin failed without naming $(LEF_CASE_PIN)"; exit 1; }
	@echo "lef-compare-case: the moved pin fails as it should:"
	@grep -v "^FAIL" $(HANDOFF_CHECKS)/lef_compare_pin_moved.log
	@grep "^FAIL" $(HANDOFF_CHECKS)/lef_compare_pin_moved.log

# ------------------------------------------------------------------
# Tables of the documents
# ------------------------------------------------------------------

# The Hand-off Views and the Integration Notes carry tables that the
# script writes into their generated blocks, from the views in HANDOFF_DIR
# and the sign-off runs in SIGNOFF_DIR of the same layout. RUN_NAME names
# the run that built them, and the documents name it. The derivative has
# documents of its own; a layout without any writes TABLES_DIR/blocks.rst.
RUN_NAME       ?=
SIGNOFF_DIR    ?= build/signoff
SIGNOFF_NAMES_pallene_rvs    := 1250:pallene_rvs_1250 1125:pallene_rvs
SIGNOFF_NAMES_pallene_rvs_sq := 1125:pallene_rvs_sq
SIGNOFF_NAMES  ?= $(SIGNOFF_NAMES_$(HANDOFF_NAME))
TABLES_DIR     ?= $(HANDOFF_CHECKS)/tables
TABLES_DOCS_pallene_rvs := doc/handoff.rst doc/integration.rst
TABLES_DOCS_pallene_rvs_sq := doc/handoff_sq.rst doc/integration_sq.rst
TABLES_DOCS    := $(TABLES_DOCS_$(HANDOFF_NAME))
TABLES_OUTPUT  := $(if $(TABLES_DOCS),$(addprefix --doc ,$(TABLES_DOCS)),--blocks $(TABLES_DIR)/blocks.rst)
TABLES_SESSION := flow/handoff/tables.tcl flow/handoff/load.tcl
TABLES_RUN      = sta -no_init -no_splash -threads 3 -exit
# the layout's DEF as the sign-off reports name it among their inputs
TABLES_LAYOUT_INPUT ?= $(HANDOFF_FLOW_DIR)/final.def
TABLES_ARGS     = --views $(HANDOFF_DIR) --top $(HANDOFF_NAME) --signoff $(SIGNOFF_DIR) \
                  $(addprefix --signoff-name ,$(SIGNOFF_NAMES)) --layout-def $(HANDOFF_LAYOUT_DEF) \
                  --layout-input $(TABLES_LAYOUT_INPUT) --run $(RUN_NAME)

# One timing session a mode and corner, one after the other, on the
# hand-off netlist, SPEF and constraints. A session runs again when its
# views or its script are newer than its figures. The views are no make
# prerequisites, so that their own rules never rebuild them on the way.
.PHONY: handoff-sessions
handoff-sessions:
	@mkdir -p $(TABLES_DIR)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  figures=$(abspath $(TABLES_DIR))/$${mode}_$${corner}.txt; \
	  for input in $(abspath $(HANDOFF_NETLIST) $(HANDOFF_SPEF)) \
	               $(abspath $(HANDOFF_DIR))/$(HANDOFF_NAME)_$${mode}_$${corner}.sdc $(TABLES_SESSION); do \
	    [ -f $$input ] || { echo "handoff-tables: missing $$input"; exit 1; }; \
	    [ -f $$figures ] && [ ! $$input -nt $$figures ] || rm -f $$figures; \
	  done; \
	  [ -f $$figures ] && continue; \
	  echo "handoff-tables: session $$mode $$corner"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_NAME=$(HANDOFF_NAME) \
	    TABLES_MODE=$$mode TABLES_CORNER=$$corner \
	    TABLES_FIGURES=$$figures $(TABLES_RUN) flow/handoff/tables.tcl > $${figures%.txt}.log 2>&1 \
	    || { grep -v "^Warning" $${figures%.txt}.log | tail -n 20; \
	         echo "handoff-tables: session $$mode $$corner failed, see $${figures%.txt}.log"; exit 1; }; \
	done; done

.PHONY: handoff-tables
handoff-tables:
	@[ -n "$(RUN_NAME)" ] || { echo "handoff-tables: give RUN_NAME, the run that built the views"; exit 1; }
	@$(MAKE) --no-print-directory handoff-sessions
	python3 scripts/handoff_tables.py $(TABLES_ARGS) --sessions $(TABLES_DIR) $(TABLES_OUTPUT)

# The script must pass on a copy of the sessions, and then fail on a copy
# without clk_apb's registers, on one with a register left without a clock
# (as shift mode left the gated registers before the ICG condition was
# dropped) and on a sign-off folder without reports. No run writes the
# documents.
TABLES_BAD := $(TABLES_DIR)/bad

# $(call tables_must_fail,log,arguments,message,fault)
define tables_must_fail
	@python3 scripts/handoff_tables.py $(2) > $(TABLES_BAD)/$(1).log 2>&1 \
	  && { echo "test-handoff-tables: $(4) passed"; exit 1; } || true
	@grep -q "$(3)" $(TABLES_BAD)/$(1).log \
	  || { cat $(TABLES_BAD)/$(1).log; echo "test-handoff-tables: $(4) failed without '$(3)'"; exit 1; }
	@echo "test-handoff-tables: $(4) fails with '$$(grep -o "FAIL.*" $(TABLES_BAD)/$(1).log)'"
endef

.PHONY: test-handoff-tables
test-handoff-tables: tests/cases/handoff_tables_no_apb.sed tests/cases/handoff_tables_unclocked.sed
	@[ -n "$(RUN_NAME)" ] || { echo "test-handoff-tables: give RUN_NAME, the run that built the views"; exit 1; }
	@$(MAKE) --no-print-directory handoff-sessions
	@rm -rf $(TABLES_BAD)
	@mkdir -p $(TABLES_BAD)/sessions $(TABLES_BAD)/no_apb $(TABLES_BAD)/unclocked $(TABLES_BAD)/signoff
	cp $(TABLES_DIR)/*.txt $(TABLES_BAD)/sessions/
	cp $(TABLES_DIR)/*.txt $(TABLES_BAD)/no_apb/
	cp $(TABLES_DIR)/*.txt $(TABLES_BAD)/unclocked/
	sed -f tests/cases/handoff_tables_no_apb.sed $(TABLES_DIR)/func_1125_ff.txt > $(TABLES_BAD)/no_apb/func_1125_ff.txt
	sed -f tests/cases/handoff_tables_unclocked.sed $(TABLES_DIR)/shift_ss.txt > $(TABLES_BAD)/unclocked/shift_ss.txt
	@python3 scripts/handoff_tables.py $(TABLES_ARGS) --sessions $(TABLES_BAD)/sessions > $(TABLES_BAD)/good.log 2>&1 \
	  || { tail -n 5 $(TABLES_BAD)/good.log; echo "test-handoff-tables: the copied sessions failed"; exit 1; }
	@echo "test-handoff-tables: the copied sessions pass"
	$(call tables_must_fail,no_apb,$(TABLES_ARGS) --sessions $(TABLES_BAD)/no_apb,$\
	  no register sink of clk_apb,the session without clk_apb's registers)
	$(call tables_must_fail,unclocked,$(TABLES_ARGS) --sessions $(TABLES_BAD)/unclocked,$\
	  registers of clk_core get no clock,the session with a register without a clock)
	$(call tables_must_fail,no_signoff,$(TABLES_ARGS) --sessions $(TABLES_BAD)/sessions --signoff $(TABLES_BAD)/signoff,$\
	  missing .*report.json,the sign-off folder without reports)
