# ------------------------------------------------------------------
# Makefile
# Build, layout and check targets of the solver
# ------------------------------------------------------------------

SHELL := /bin/bash

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
include tools/layout.mk

# ------------------------------------------------------------------
# Layout settings
# ------------------------------------------------------------------

# The layout is built for the faster grade and signed off at both.
SDC_GRADE ?= 1250
export SDC_GRADE

# LAYOUT selects the outline: the released 3:2 block (pallene_rvs) or the
# square derivative (pallene_rvs_sq). Each builds in its own folder from the
# same netlist and scripts.
LAYOUTS        := pallene_rvs pallene_rvs_sq
LAYOUT         ?= pallene_rvs
ifeq ($(filter $(LAYOUT),$(LAYOUTS)),)
$(error LAYOUT must be one of $(LAYOUTS), not $(LAYOUT))
endif
LAYOUT_SUFFIX  := $(patsubst pallene_rvs%,%,$(LAYOUT))
export LAYOUT

# MACRO_ARRANGEMENT overrides the settings' arrangement of the banks, in a
# folder of its own, for trials of the square's candidates.
MACRO_ARRANGEMENT ?=
export MACRO_ARRANGEMENT

FLOW_DIR       := build/flow$(LAYOUT_SUFFIX)$(if $(MACRO_ARRANGEMENT),_$(MACRO_ARRANGEMENT))
RESULTS        := $(FLOW_DIR)/results
FLOW_RESULTS   := $(CURDIR)/$(RESULTS)
FLOW_REPORTS   := $(CURDIR)/$(FLOW_DIR)/reports
FLOW_LOGS      := $(FLOW_DIR)/logs
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
THREADS        := 8
NETLIST        := $(CURDIR)/$(SYNTH_NETLIST)
SDC_FILE       := constraints/pallene_rvs_func.sdc
FLOW_SDC       := $(CURDIR)/$(SDC_FILE)
FLOW_SDC_SHIFT := $(CURDIR)/constraints/pallene_rvs_shift.sdc
SYNC_INSTANCES := $(shell python3 flow/sync_instances.py rtl/*.sv)
PLACED_DEF     := $(CURDIR)/$(FLOW_DIR)/placed.def
FINAL_DEF      := $(CURDIR)/$(FLOW_DIR)/final.def
FINAL_NETLIST  := $(CURDIR)/$(FLOW_DIR)/final.v
PICTURE        := runs/$(LAYOUT)_placed.png
ROUTED_PICTURE := runs/$(LAYOUT)_routed.png
PICTURE_WIDTH  := 1000
SIGNOFF_CONFIG := signoff/pallene_rvs_1250.toml

export PLATFORM_DIR THREADS FLOW_RESULTS FLOW_REPORTS NETLIST FLOW_SDC FLOW_SDC_SHIFT SYNC_INSTANCES PLACED_DEF \
       FINAL_DEF FINAL_NETLIST

FLOW_COMMON := flow/settings.tcl flow/load.tcl $(SDC_FILE) tools/layout.mk

# wall time and peak memory of each step, where the timer is installed
TIMER = $(if $(wildcard /usr/bin/time),/usr/bin/time -f "%e s %M kB" -o $(FLOW_LOGS)/$(1).time,)

define run_layout
	@mkdir -p $(RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	@echo "layout: $(1)"
	@$(3) $(call TIMER,$(1)) $(LAYOUT_RUN) flow/$(2).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -n 25 $(FLOW_LOGS)/$(1).log; echo "layout: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }
	@if [ -f $(FLOW_LOGS)/$(1).time ]; then echo "layout: $(1) took $$(cat $(FLOW_LOGS)/$(1).time)"; fi
endef

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# Stages depend on a stamp of each input, which holds its checksum and is
# rewritten only when the checksum changes. A file touched without a change
# then rebuilds nothing, and a stage whose output comes out the same stops
# the rebuild there.
STAMP_DIR := $(FLOW_DIR)/stamps
stamps     = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

# $(call refresh_stamp,file,stamp)
refresh_stamp = mkdir -p $(dir $(2)) && sum=$$(sha256sum < $(1) | cut -d ' ' -f 1) \
                && { [ "$$(cat $(2) 2>/dev/null)" = "$$sum" ] || echo $$sum > $(2); }

# Stamps of sources are brought up to date as the Makefile is read, so that
# make -n also ignores a touched source.
STAMPED_SOURCES := $(wildcard flow/*.tcl flow/*.py constraints/*.sdc) tools/layout.mk

$(foreach file,$(STAMPED_SOURCES),$(shell $(call refresh_stamp,$(file),$(call stamps,$(file)))))

$(call stamps,$(STAMPED_SOURCES)): ;

$(STAMP_DIR)/build/%.sha256: build/%
	@$(call refresh_stamp,$<,$@)

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

$(RESULTS)/1_floorplan.odb: $(call stamps,$(SYNTH_NETLIST) flow/floorplan.tcl flow/sync_instances.py $(FLOW_COMMON))
	$(call run_layout,1_floorplan,floorplan)

$(RESULTS)/2_scan_replace.odb: $(call stamps,$(RESULTS)/1_floorplan.odb flow/scan_replace.tcl $(FLOW_COMMON))
	$(call run_layout,2_scan_replace,scan_replace)

$(RESULTS)/3_pdn.odb: $(call stamps,$(RESULTS)/2_scan_replace.odb flow/pdn.tcl $(FLOW_COMMON))
	$(call run_layout,3_pdn,pdn)

$(RESULTS)/4_place_global.odb: $(call stamps,$(RESULTS)/3_pdn.odb flow/place_global.tcl $(FLOW_COMMON))
	$(call run_layout,4_place_global,place_global)

$(RESULTS)/4_spares.odb: $(call stamps,$(RESULTS)/4_place_global.odb flow/spares.tcl $(FLOW_COMMON))
	$(call run_layout,4_spares,spares)

$(RESULTS)/5_scan_stitch.odb: $(call stamps,$(RESULTS)/4_spares.odb flow/scan_stitch.tcl $(FLOW_COMMON))
	$(call run_layout,5_scan_stitch,scan_stitch)

$(RESULTS)/6_place_detail.odb: $(call stamps,$(RESULTS)/5_scan_stitch.odb flow/place_detail.tcl $(FLOW_COMMON))
	$(call run_layout,6_place_detail,place_detail)

$(FLOW_REPORTS)/placed_summary.rpt: $(call stamps,$(RESULTS)/6_place_detail.odb flow/report_placed.tcl $(FLOW_COMMON))
	$(call run_layout,report_placed,report_placed)
	@cat $@

$(RESULTS)/7_cts.odb: $(call stamps,$(RESULTS)/6_place_detail.odb flow/cts.tcl $(FLOW_COMMON))
	$(call run_layout,7_cts,cts)

$(RESULTS)/8_route.odb: $(call stamps,$(RESULTS)/7_cts.odb flow/route.tcl $(FLOW_COMMON))
	$(call run_layout,8_route,route)

# The ECO repairs the routed layout on extracted parasitics, first in func
# mode and then in shift mode, and writes the final views.
$(RESULTS)/9_eco_func.odb: $(call stamps,$(RESULTS)/8_route.odb flow/eco.tcl constraints/pallene_rvs_shift.sdc $(FLOW_COMMON))
	$(call run_layout,9_eco_func,eco,ECO_MODE=func ECO_INPUT=8_route ECO_OUTPUT=9_eco_func)

$(RESULTS)/9_eco.odb: $(call stamps,$(RESULTS)/9_eco_func.odb)
	$(call run_layout,9_eco,eco,ECO_MODE=shift ECO_INPUT=9_eco_func ECO_OUTPUT=9_eco)
	@cat $(FLOW_REPORTS)/eco_func_actions.rpt $(FLOW_REPORTS)/eco_shift_actions.rpt

# routed wire of the broadcast, loader, lanes and ingress, for comparing
# macro arrangements
$(FLOW_REPORTS)/candidate.rpt: $(call stamps,$(RESULTS)/8_route.odb flow/report_candidate.tcl $(FLOW_COMMON))
	$(call run_layout,report_candidate,report_candidate)
	@cat $@

.PHONY: floorplan scan_replace pdn place_global spares scan_stitch place_detail place report candidate cts route eco

floorplan:    $(RESULTS)/1_floorplan.odb
scan_replace: $(RESULTS)/2_scan_replace.odb
pdn:          $(RESULTS)/3_pdn.odb
place_global: $(RESULTS)/4_place_global.odb
spares:       $(RESULTS)/4_spares.odb
scan_stitch:  $(RESULTS)/5_scan_stitch.odb
place_detail: $(RESULTS)/6_place_detail.odb
report:       $(FLOW_REPORTS)/placed_summary.rpt
candidate:    $(FLOW_REPORTS)/candidate.rpt
place:        report
cts:          $(RESULTS)/7_cts.odb
route:        $(RESULTS)/8_route.odb
eco:          $(RESULTS)/9_eco.odb

# ------------------------------------------------------------------
# Frozen pins
# ------------------------------------------------------------------

# flow/pins.tcl holds release 1.2.1's signal pins, written from the hand-off
# LEF that lef-reference builds from that release's commit.
.PHONY: pin-table
pin-table: build/reference/release_1_2_1/pallene_rvs.lef scripts/pin_table.py
	python3 scripts/pin_table.py --lef $< \
	  --source "the hand-off LEF of release 1.2.1 (commit 0cbf586, make lef-reference)" --out flow/pins.tcl

# ------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------

# Setup endpoints below ENDPOINT_BOUND_PS by path class, after global
# placement and after the placement repair, with ideal clocks; and the same
# from a sign-off timing run's func SS table (CLASS_TABLE).
ENDPOINT_BOUND_PS ?= 50
ENDPOINT_STAGES   := 5_scan_stitch 6_place_detail
CLASS_TABLE       ?= build/signoff/slack_pallene_rvs_1250/timing/func/SS/sta.tsv

$(FLOW_REPORTS)/endpoints_%.tsv: $(RESULTS)/%.odb flow/report_endpoints.tcl
	$(call run_layout,endpoints_$*,report_endpoints,ENDPOINT_STAGE=$* ENDPOINT_BOUND_PS=$(ENDPOINT_BOUND_PS) \
	  ENDPOINT_TABLE=$@)

.PHONY: path-classes signoff-classes
path-classes: $(foreach stage,$(ENDPOINT_STAGES),$(FLOW_REPORTS)/endpoints_$(stage).tsv)
	@for stage in $(ENDPOINT_STAGES); do \
	  echo "$$stage, endpoints below $(ENDPOINT_BOUND_PS) ps, ideal clocks:"; \
	  python3 scripts/path_classes.py --table $(FLOW_REPORTS)/endpoints_$$stage.tsv || exit 1; \
	done

signoff-classes:
	python3 scripts/path_classes.py --table $(CLASS_TABLE) --margin-ps 10

# ------------------------------------------------------------------
# Placed layout for the early sign-off run
# ------------------------------------------------------------------

# The sign-off command's early run judges the placed and stitched layout:
# constraints that match nothing, unconstrained endpoints, exceptions and
# taps.
.PHONY: ci-flow early

ci-flow: $(RESULTS)/5_scan_stitch.odb flow/write_def.tcl
	@$(LAYOUT_RUN) flow/write_def.tcl > $(FLOW_LOGS)/placed_def.log 2>&1 \
	  || { tail -n 25 $(FLOW_LOGS)/placed_def.log; exit 1; }
	@echo "layout: placed DEF in $(PLACED_DEF)"

early: ci-early

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# Below about 1,000 pixels across the viewer leaves out the standard cells.
# Sixteen colours keep the committed file near 150 kB.
# $(call draw,DEF,PNG in build,committed PNG,wires shown: 0 or 1)
define draw
	@mkdir -p runs $(FLOW_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CURDIR)/$(1) PICTURE_PNG=$(CURDIR)/$(2) \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_WIRES=$(4) \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	@if command -v convert > /dev/null; then \
	  convert $(2) -colors 16 PNG8:$(3); \
	else \
	  cp $(2) $(3); \
	fi
	@echo "layout: picture in $(3), $$(du -k $(3) | cut -f1) kB"
endef

.PHONY: picture picture-routed
picture: $(RESULTS)/6_place_detail.odb flow/picture.tcl
	$(call draw,$(RESULTS)/6_place_detail.def,$(FLOW_DIR)/placed.png,$(PICTURE),0)

picture-routed: $(RESULTS)/9_eco.odb flow/picture.tcl
	$(call draw,$(RESULTS)/9_eco.def,$(FLOW_DIR)/routed.png,$(ROUTED_PICTURE),1)

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# Cell layouts of the three flavours; the platform has none for the SRAMs,
# which stay empty and are judged by their LEF pins.
GDS_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
FINAL_GDS := $(FLOW_DIR)/final.gds

$(FINAL_GDS): $(call stamps,$(RESULTS)/9_eco.odb flow/gds.py)
	@echo "layout: final.gds"
	@$(call TIMER,gds) $(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --top pallene_rvs --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram7_.*' --out $@ \
	  > $(FLOW_LOGS)/gds.log 2>&1 || { cat $(FLOW_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/gds.log

.PHONY: gds
gds: $(FINAL_GDS)

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Both layouts build side by side from one synthesis. The released layout
# is judged at both speed grades and the square derivative at 1.125 GHz.
# A whole run takes about 18 GB, so the three run in two batches: the
# released grades side by side, beside the released layout's proof; then
# the derivative beside the released layout's checks and hand-off. The
# derivative's proof, checks and hand-off follow. Between layouts,
# signoff-slack times the released layout alone in a few minutes.
.PHONY: signoff signoff-slack signoff-batch layout-pallene_rvs layout-pallene_rvs_sq bumps
SIGNOFF_ARGS    ?=
SIGNOFF_GRADES  := pallene_rvs pallene_rvs_1250
SIGNOFF_LOGS    := build/signoff/logs
SIGNOFF_JOBS    := 7

# design.json gives the 1.25 GHz grade's period, at which the testbench runs
# and the workload is timed; the 1.125 GHz grade's copy differs only there.
GRADE_DESIGN := build/design_1125.json

$(GRADE_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design design.json --clock clk_core --period-ns 0.889 --out $@

.PHONY: design-1125
design-1125: $(GRADE_DESIGN)

# The bump feed points follow the routed grid's M9 straps, so they are
# written again from each layout's routed DEF before its whole run. The
# square's bump lattice is centred on its outline.
BUMP_FIRST_pallene_rvs    := 25
BUMP_FIRST_pallene_rvs_sq := 10

bumps: $(FINAL_GDS)
	python3 scripts/bump_sources.py $(FINAL_DEF) signoff/$(LAYOUT)_power.toml --first-bump $(BUMP_FIRST_$(LAYOUT))

layout-pallene_rvs layout-pallene_rvs_sq: layout-%: $(SYNTH_NETLIST)
	@$(MAKE) --no-print-directory LAYOUT=$* gds bumps

# whole runs of SIGNOFF_CONFIGS side by side
signoff-batch: $(GRADE_DESIGN)
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; pids=; \
	for name in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$name.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: $$name: $$(tail -n 1 $(SIGNOFF_LOGS)/$$name.log)"; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$name.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status

SQUARE_CHECK_ARGS := LAYOUT=pallene_rvs_sq EQUIV_FINAL=build/flow_sq/final.v EQUIV_DIR=build/equiv/final_sq

# $(call background,name,make arguments): a sub-make in the background, its
# log kept under SIGNOFF_LOGS and its process id in the shell variable name
background = $(MAKE) --no-print-directory -k $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 & $(1)=$$!

# $(call finish,name): wait for a background sub-make and show its log
finish = wait $$$(1) || status=1; echo "signoff: $(1):"; cat $(SIGNOFF_LOGS)/$(1).log

signoff: $(SYNTH_NETLIST) $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory -j 2 layout-pallene_rvs layout-pallene_rvs_sq
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(call background,released_views,equiv-final); \
	$(MAKE) --no-print-directory signoff-batch SIGNOFF_CONFIGS="$(SIGNOFF_GRADES)" || status=1; \
	$(call background,square_run,signoff-batch SIGNOFF_CONFIGS=pallene_rvs_sq); \
	$(call background,released_handoff,handoff test-handoff lef-compare lef-compare-case); \
	$(MAKE) --no-print-directory -k checks rtl-faults || status=1; \
	$(call finish,released_views); \
	$(call finish,released_handoff); \
	$(call finish,square_run); \
	$(call background,square_handoff,LAYOUT=pallene_rvs_sq handoff test-handoff lef-compare lef-compare-case); \
	$(MAKE) --no-print-directory -k $(SQUARE_CHECK_ARGS) equiv-final checks || status=1; \
	$(call finish,square_handoff); \
	exit $$status

# Run one grade after the other: two side by side, at six timing sessions
# each, ran out of memory.
signoff-slack: $(FINAL_GDS) $(SYNTH_NETLIST) $(GRADE_DESIGN)
	@mkdir -p build/signoff
	@for grade in $(SIGNOFF_GRADES); do \
	  signoff run signoff/$$grade.toml -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/slack_$$grade \
	    > build/signoff/slack_$$grade.log 2>&1; \
	done; \
	for grade in $(SIGNOFF_GRADES); do echo "$$grade: $$(tail -n 1 build/signoff/slack_$$grade.log)"; done


# ------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------

-include scripts/checks.mk

# hand-off views from the routed layout
include flow/handoff.mk

# testbench runs from random start states
include tests/random_start.mk

# The simulations from unknown and random starts run with the project's
# checks after a whole sign-off run.
checks: $(if $(LAYOUT_SUFFIX),,xcheck random-start random-start-core-first random-start-sim)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

CI_SIGNOFF_OUT := build/signoff/ci
CI_NETLIST     := $(RESULTS)/5_scan_stitch.v

# Sign-off of the sources alone, with its own folder so that a layout run's
# report is kept.
.PHONY: ci-signoff ci-equiv ci-early ci-flow-sq ci-early-sq
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_SIGNOFF_OUT)

# The last netlist of the CI flow against the RTL, with scan_en held at 0.
ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv-synth EQUIV_NETLIST=$(CI_NETLIST)

# An early run holds six single-thread timing sessions, one for each mode
# and corner, and then a check of about three minutes on each SS session,
# which starts once all six have ended. At four jobs the six take two
# rounds, about 70 s more than at six; at three, the two checks also ran
# one after the other, 8.5 minutes against 5.8.
CI_EARLY_JOBS := 4

# $(call early_runs,configurations,placed DEF): their early runs side by
# side, each log shown once all have ended
define early_runs
	@mkdir -p build/signoff
	@status=0; pids=; \
	for name in $(1); do \
	  signoff run signoff/$$name.toml -j $(CI_EARLY_JOBS) --early $(2) --out build/signoff/ci_early_$$name \
	    > build/signoff/ci_early_$$name.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(1); do grep -v '^ *note' build/signoff/ci_early_$$name.log; done; \
	exit $$status
endef

ci-early: ci-flow $(GRADE_DESIGN)
	$(call early_runs,$(SIGNOFF_GRADES),$(PLACED_DEF))

# The square derivative is placed from the same synthesis netlist, which is
# made first so that the two layouts do not both build it.
SQUARE_LAYOUT     := pallene_rvs_sq
SQUARE_PLACED_DEF := $(CURDIR)/build/flow_sq/placed.def

ci-flow-sq: $(SYNTH_NETLIST)
	@$(MAKE) --no-print-directory LAYOUT=$(SQUARE_LAYOUT) ci-flow

ci-early-sq: ci-flow-sq $(GRADE_DESIGN)
	$(call early_runs,$(SQUARE_LAYOUT),$(SQUARE_PLACED_DEF))

CI_TARGETS += ci-signoff ci-flow ci-flow-sq ci-equiv test-equiv ci-early ci-early-sq xcheck xcheck-case \
              random-start random-start-case random-start-sim

# make starts the prerequisites of ci-all in one pass, waiting at each for a
# free job slot, and comes back to a target whose inputs were still being
# made only in its next pass, so each layout stage waited until every other
# CI target had started. Synthesis, both placed layouts and the targets
# that read them therefore run in ci-layouts, which starts first and has job
# slots of its own. A CI target that reads synthesis or a layout must be
# listed in CI_LAYOUT_TARGETS.
CI_LAYOUT_STEPS   := ci-flow ci-flow-sq
CI_LAYOUT_TARGETS := ci-early ci-early-sq test-equiv ci-equiv check-utilization check-floorplan
CI_LAYOUT_JOBS    := 3

# The other targets take the remaining slots, longest first, except that
# the sources' sign-off, at eight jobs, waits behind a random-start run so
# that it does not start beside the early runs.
CI_FIRST  := check-selftest random-start ci-signoff random-start-case check-clock-gates
CI_OTHERS  = $(filter-out $(CI_LAYOUT_STEPS) $(CI_LAYOUT_TARGETS),$(CI_TARGETS))
CI_ORDER   = $(foreach target,$(CI_FIRST),$(filter $(target),$(CI_OTHERS))) $(filter-out $(CI_FIRST),$(CI_OTHERS))

# ci-layouts holds one of the CI_JOBS slots
CI_JOBS ?= 3

.PHONY: ci ci-all ci-layouts clean-flow
ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-all

ci-all: ci-layouts $(CI_ORDER)

ci-layouts:
	@$(MAKE) --no-print-directory -j $(CI_LAYOUT_JOBS) $(filter $(CI_LAYOUT_STEPS),$(CI_TARGETS))
	@$(MAKE) --no-print-directory -j $(CI_LAYOUT_JOBS) \
	  $(foreach target,$(CI_LAYOUT_TARGETS),$(filter $(target),$(CI_TARGETS)))

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/reports $(FLOW_DIR)/logs $(STAMP_DIR) $(PLACED_DEF) \
	  $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
