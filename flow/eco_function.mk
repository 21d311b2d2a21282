# ------------------------------------------------------------------
# eco_function.mk
# Functional ECO from spare cells on the base layout
# ------------------------------------------------------------------

# The base layout is the flow's own, from the sources in the checkout. The
# change of function is a set of patches in eco/, applied to a copy of the
# sources, so that make rebuilds the base unchanged and the ECO on top of it.

ECO_SRC        := $(ECO_DIR)/src
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_SOURCES    := design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*/*.sv tests/cases/* tests/*/*.sv)
ECO_DESIGN     := $(ECO_DIR)/design.json
ECO_RESULTS    := $(ECO_DIR)/flow/results
ECO_REPORTS    := $(ECO_DIR)/flow/reports
ECO_LOGS       := $(ECO_DIR)/flow/logs
ECO_FINAL_DEF  := $(ECO_DIR)/flow/final.def
ECO_FINAL_V    := $(ECO_DIR)/flow/final.v
ECO_FINAL_GDS  := $(ECO_DIR)/flow/final.gds
ECO_PICTURE    := $(ROUTED_PICTURE)

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The copy holds the RTL, model, testbench and cases with every patch
# applied, and its design file names the copy's files.
$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_sources.py
	python3 scripts/eco_sources.py --out $(ECO_SRC) --design $@ $(addprefix --patch ,$(ECO_PATCHES)) \
	  design.json rtl model tb tests

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

# The synthesis of the new RTL reads the patched copy, and the patch the
# base's routed views, which the flow's last stage writes.
$(ECO_DIR)/rtl.sha256: $(ECO_DESIGN)

$(FINAL_DEF) $(FINAL_NETLIST): $(RESULTS)/9_eco.odb ;

$(ECO_PATCH): $(RESULTS)/9_eco.odb

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

$(ECO_RESULTS)/10_eco_function.odb: $(ECO_PATCH) flow/eco_function.tcl $(RESULTS)/9_eco.odb $(FLOW_COMMON)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "layout: 10_eco_function"
	@FLOW_RESULTS=$(CURDIR)/$(ECO_RESULTS) FLOW_REPORTS=$(CURDIR)/$(ECO_REPORTS) \
	  FINAL_DEF=$(CURDIR)/$(ECO_FINAL_DEF) FINAL_NETLIST=$(CURDIR)/$(ECO_FINAL_V) \
	  ECO_BASE_DB=$(CURDIR)/$(RESULTS)/9_eco.odb ECO_BASE_SPEF=$(CURDIR)/$(RESULTS)/9_eco.spef \
	  ECO_PATCH=$(CURDIR)/$(ECO_PATCH) \
	  $(LAYOUT_RUN) flow/eco_function.tcl > $(ECO_LOGS)/10_eco_function.log 2>&1 \
	  || { tail -n 25 $(ECO_LOGS)/10_eco_function.log; echo "layout: 10_eco_function failed"; exit 1; }
	@cat $(ECO_REPORTS)/eco_function_summary.rpt

$(ECO_FINAL_GDS): $(ECO_RESULTS)/10_eco_function.odb flow/gds.py
	@echo "layout: ECO final.gds"
	@$(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL_DEF) --top pallene_rvs --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram7_.*' --out $@ \
	  > $(ECO_LOGS)/gds.log 2>&1 || { cat $(ECO_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_LOGS)/gds.log

.PHONY: eco eco-gds eco-picture
eco:     $(ECO_RESULTS)/10_eco_function.odb
eco-gds: $(ECO_FINAL_GDS)

eco-picture: $(ECO_RESULTS)/10_eco_function.odb flow/picture.tcl
	$(call draw,$(ECO_FINAL_DEF),$(ECO_DIR)/flow/routed.png,$(ECO_PICTURE),1)

# Worst paths through the ECO's gates at SS and FF, in each mode on its own
ECO_PATHS := $(ECO_REPORTS)/eco_paths_func.rpt $(ECO_REPORTS)/eco_paths_shift.rpt

$(ECO_REPORTS)/eco_paths_%.rpt: $(ECO_RESULTS)/10_eco_function.odb flow/eco_paths.tcl $(FLOW_COMMON)
	@FLOW_RESULTS=$(CURDIR)/$(ECO_RESULTS) FLOW_REPORTS=$(CURDIR)/$(ECO_REPORTS) \
	  ECO_DB=$(CURDIR)/$(ECO_RESULTS)/10_eco_function.odb ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/10_eco_function.spef \
	  ECO_SPARES=$(CURDIR)/$(ECO_REPORTS)/eco_function_spares.rpt ECO_PATH_MODE=$* \
	  ECO_PATH_SDC=$(if $(filter shift,$*),$(FLOW_SDC_SHIFT),$(FLOW_SDC)) SDC_FREE_TEST_PINS=0 \
	  $(LAYOUT_RUN) flow/eco_paths.tcl > $(ECO_LOGS)/eco_paths_$*.log 2>&1 \
	  || { tail -n 25 $(ECO_LOGS)/eco_paths_$*.log; echo "eco-paths: $* failed"; rm -f $@; exit 1; }

.PHONY: eco-paths
eco-paths: $(ECO_PATHS)
	@cat $(ECO_PATHS)

# ------------------------------------------------------------------
# Base as signed off
# ------------------------------------------------------------------

# The flow rebuilds the base's DEF and netlist byte for byte, so the rebuilt
# base is held to the checksums of the signed-off one. base-checksums writes
# the file from a base that has just passed sign-off.
BASE_CHECKSUMS := runs/eco/base_layout.sha256
BASE_VIEWS     := $(FINAL_DEF) $(FINAL_NETLIST)

.PHONY: check-base check-base-case base-checksums
check-base: $(FINAL_GDS)
	@sha256sum --strict --check $(BASE_CHECKSUMS) \
	  && echo "PASS base: the rebuilt DEF and netlist equal the signed-off base's ($(BASE_CHECKSUMS))" \
	  || { echo "FAIL base: the rebuilt base differs from the signed-off one ($(BASE_CHECKSUMS))"; exit 1; }

check-base-case:
	$(call expect_fail,base_checksum,$(MAKE) --no-print-directory check-base \
	  BASE_CHECKSUMS=tests/cases/checks/base_layout_wrong.sha256,'^FAIL base')

base-checksums: $(FINAL_GDS)
	@mkdir -p $(dir $(BASE_CHECKSUMS))
	sha256sum $(patsubst $(CURDIR)/%,%,$(BASE_VIEWS)) > $(BASE_CHECKSUMS)

# ------------------------------------------------------------------
# Masks
# ------------------------------------------------------------------

ECO_MASKS := $(ECO_REPORTS)/masks.rpt

.PHONY: eco-masks
eco-masks: $(ECO_FINAL_GDS) $(FINAL_GDS) scripts/gds_layer_diff.py
	@$(PYTHON_EXE) scripts/gds_layer_diff.py --base $(FINAL_GDS) --changed $(ECO_FINAL_GDS) \
	  --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(ECO_MASKS)
	@cat $(ECO_MASKS)

# ------------------------------------------------------------------
# Project checks on the ECO
# ------------------------------------------------------------------

# The layout checks read the ECO's routed views, and the simulations the
# patched RTL, model and testbench. Utilization and the placed floorplan
# are the base's, which the ECO keeps.
ECO_MODEL_FILES := $(ECO_SRC)/model/pallene_model_pkg.sv
ECO_TB_MODELS   := $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv $(ECO_SRC)/tb/models/fakeram7_64x256.sv \
                   $(ECO_SRC)/tb/models/fakeram7_128x64.sv
ECO_TB_FILES    := $(ECO_SRC)/tb/pallene_tb_pkg.sv $(ECO_SRC)/tb/pallene_rvs_tb.sv
ECO_CHECK_VARS   = CHECK_NETLIST=$(CURDIR)/$(ECO_RESULTS)/10_eco_function.v \
                   CHECK_ROUTED_DEF=$(CURDIR)/$(ECO_RESULTS)/10_eco_function.def \
                   CHECK_ROUTED_SPEF=$(CURDIR)/$(ECO_RESULTS)/10_eco_function.spef \
                   CHECK_DIR=$(ECO_DIR)/checks \
                   RTL_FILES="$(ECO_RTL_FILES)" \
                   SIM_FILES="$(ECO_RTL_FILES) $(ECO_MODEL_FILES) $(ECO_TB_MODELS) $(ECO_TB_FILES)" \
                   LATENCY_SOURCES="$(ECO_RTL_FILES) $(ECO_TB_MODELS) tests/latency/latency_events_pkg.sv \
                     tests/latency/latency_bank_probe.sv tests/latency/latency_lane_probe.sv tests/latency/tb_latency.sv" \
                   CLOCK_GATES_RTL="$(ECO_RTL_FILES)" \
                   RANDOM_START_RTL="$(ECO_RTL_FILES)" \
                   RANDOM_START_BENCH="$(ECO_TB_MODELS) $(ECO_MODEL_FILES) $(ECO_TB_FILES)" \
                   RANDOM_START_DIR=$(ECO_DIR)/bench_reset/random_start

.PHONY: eco-checks
eco-checks: $(ECO_RESULTS)/10_eco_function.odb
	@$(MAKE) --no-print-directory -k checks $(ECO_CHECK_VARS)

# ------------------------------------------------------------------
# Planted faults of the change
# ------------------------------------------------------------------

# Each fault of the tie compare, in the patched RTL and in the ECO's routed
# netlist, must make the testbench's directed run fail on a tie bit. Each
# fault of the egress output stage must fail it with the error that its
# check prints.
ECO_FAULT_DIR    := $(ECO_DIR)/faults
ECO_TIE_ERROR    := tie 0\), expected .* tie 1\)|tie 1\), expected .* tie 0\)
ECO_RTL_FAULTS   := tie_compare_bit_dropped tie_compare_bit_inverted egress_flag_from_output \
                    egress_offered_early egress_offered_alone egress_load_without_offer

fault_file_tie_compare_bit_dropped    := pallene_target_solver.sv
fault_file_tie_compare_bit_inverted   := pallene_target_solver.sv
fault_file_egress_flag_from_output    := pallene_egress.sv
fault_file_egress_offered_early       := pallene_egress.sv
fault_file_egress_offered_alone       := pallene_egress.sv
fault_file_egress_load_without_offer  := pallene_egress.sv

fault_error_tie_compare_bit_dropped   := $(ECO_TIE_ERROR)
fault_error_tie_compare_bit_inverted  := $(ECO_TIE_ERROR)
fault_error_egress_flag_from_output   := $(ECO_TIE_ERROR)
fault_error_egress_offered_early      := egress word transferred twice
fault_error_egress_offered_alone      := no rank 1 word offered in the cycle after a rank 0 transfer
fault_error_egress_load_without_offer := rank 0: got .* rank 1 valid

# $(call eco_directed,folder,design files,options,first error): the
# testbench's directed run on the files, which must print BENCH FAIL with
# a first error that matches the extended regular expression
define eco_directed
	@mkdir -p $(1)
	@$(CHECK_VERILATOR) --timescale 1ns/1ps --top-module pallene_rvs_tb $(3) \
	  $(addprefix $(CURDIR)/,$(2) $(ECO_TB_MODELS) $(ECO_MODEL_FILES) $(ECO_TB_FILES)) \
	  --Mdir $(1)/obj > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "eco-faults: the testbench does not build in $(1)"; exit 1; }
	@$(1)/obj/Vpallene_rvs_tb +test=directed +cases=$(ECO_SRC)/tests/cases/directed.hex +period_ns=0.889 \
	  > $(1)/run.log 2>&1; \
	  grep -q '^BENCH FAIL' $(1)/run.log && grep -m 1 'ERROR' $(1)/run.log | grep -Eq '$(4)' \
	    && ! grep -q '^BENCH PASS' $(1)/run.log \
	  || { tail -n 5 $(1)/run.log; echo "FAIL eco-faults: $(1) did not fail with '$(4)'"; exit 1; }
	@echo "eco-faults: $(notdir $(1)) fails as it should: $$(grep -m 1 'ERROR' $(1)/run.log | cut -c 1-160)"
endef

.PHONY: eco-faults
eco-faults: $(ECO_DESIGN)
	@$(foreach fault,$(ECO_RTL_FAULTS),mkdir -p $(ECO_FAULT_DIR)/$(fault); \
	  sed -f tests/cases/$(fault).sed $(ECO_RTL)/$(fault_file_$(fault)) > $(ECO_FAULT_DIR)/$(fault)/$(fault_file_$(fault)); \
	  if cmp -s $(ECO_RTL)/$(fault_file_$(fault)) $(ECO_FAULT_DIR)/$(fault)/$(fault_file_$(fault)); then \
	    echo "FAIL eco-faults: tests/cases/$(fault).sed changes nothing"; exit 1; \
	  fi;)
	$(foreach fault,$(ECO_RTL_FAULTS),$(call eco_directed,$(ECO_FAULT_DIR)/$(fault),\
	  $(filter-out $(ECO_RTL)/$(fault_file_$(fault)),$(ECO_RTL_FILES)) $(ECO_FAULT_DIR)/$(fault)/$(fault_file_$(fault)),,$(fault_error_$(fault))))

# The netlist faults change the first XNOR2 that the ECO took for the
# compare: as an XOR2, and with both inputs on one net, which drops its bit.
ECO_NET_FAULTS := xnor_as_xor bit_dropped

# The netlist bench holds one C++ function of about 20 MB, on which the
# compiler ran for over 40 minutes at the default -Os without finishing, so
# the netlist builds use -O1.
ECO_NETLIST_SIM_FLAGS := -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1

.PHONY: eco-netlist-faults
eco-netlist-faults: $(ECO_RESULTS)/10_eco_function.odb
	@spare=$$(awk '$$2 ~ /^XNOR2/ {print $$3; exit}' $(ECO_REPORTS)/eco_function_spares.rpt); \
	[ -n "$$spare" ] || { echo "FAIL eco-faults: no XNOR2 among the ECO's spares"; exit 1; }; \
	for fault in $(ECO_NET_FAULTS); do \
	  mkdir -p $(ECO_FAULT_DIR)/netlist_$$fault; \
	  python3 scripts/eco_netlist_fault.py --netlist $(ECO_FINAL_V) --instance $$spare --fault $$fault \
	    --out $(ECO_FAULT_DIR)/netlist_$$fault/faulted.v || exit 1; \
	  python3 scripts/scan_setup.py --netlist $(ECO_FAULT_DIR)/netlist_$$fault/faulted.v $(CHECK_LEF_ARGS) \
	    --models $(CHECK_PLATFORM)/verilog/stdcell --macro-model $(ECO_SRC)/tb/models/fakeram7_64x256.sv \
	    --macro-model $(ECO_SRC)/tb/models/fakeram7_128x64.sv --out $(ECO_FAULT_DIR)/netlist_$$fault/views \
	    > $(ECO_FAULT_DIR)/netlist_$$fault/setup.log 2>&1 \
	    || { cat $(ECO_FAULT_DIR)/netlist_$$fault/setup.log; exit 1; }; \
	done
	$(foreach fault,$(ECO_NET_FAULTS),$(call eco_directed,$(ECO_FAULT_DIR)/netlist_$(fault),\
	  $(ECO_FAULT_DIR)/netlist_$(fault)/views/netlist.v,-f $(CURDIR)/$(ECO_FAULT_DIR)/netlist_$(fault)/views/models.f $(ECO_NETLIST_SIM_FLAGS),$(ECO_TIE_ERROR)))
