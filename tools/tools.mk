# ------------------------------------------------------------------
# tools.mk
# Tool commands and their make rules
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Sources and libraries
# ------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM

LANES ?= 4

RTL_FILES = rtl/pallene_pkg.sv $(filter-out rtl/pallene_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SDC_FUNC  = constraints/pallene_rvs_func.sdc
SDC_SHIFT = constraints/pallene_rvs_shift.sdc

# SS corner, LVT first, macros last
SLOW_LIBS = $(foreach flavour,LVT RVT SLVT, \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
            $(LIB_DIR)/fakeram7_64x256.lib \
            $(LIB_DIR)/fakeram7_128x64.lib

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_DIR     = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/pallene_rvs.v

# output is the same at any thread count
SYNTH_THREADS ?= 8

# $(call synthesize,folder,lanes[,sources[,environment[,script]]])
define synthesize
	@mkdir -p $(1)
	SYNTH_OUT=$(1) LANES=$(2) RTL_FILES="$(if $(3),$(3),$(RTL_FILES))" SYNTH_SDC=$(SDC_FUNC) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(4) \
	  gatesyn $(if $(5),$(5),tools/synth.tcl) > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log || true
	@cat $(1)/summary.txt
endef

# a changed LANES rebuilds the netlist
$(SYNTH_DIR)/lanes.txt: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SYNTH_DIR)/lanes.txt
	$(call synthesize,$(SYNTH_DIR),$(LANES))

$(SYNTH_DIR)/L%/pallene_rvs.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(SYNTH_DIR)/L$*,$*)

.PHONY: synth synth-lanes FORCE
synth: $(SYNTH_NETLIST)

synth-lanes: $(SYNTH_NETLIST) $(SYNTH_DIR)/L5/pallene_rvs.v $(SYNTH_DIR)/L6/pallene_rvs.v

FORCE:

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# Runs an OpenROAD-language script and exits; the script reads its inputs
# from the environment. Designs pass to openroad as DEF.
PNR_RUN = laypnr -no_init -no_splash -threads 4 -exit

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# A netlist from outside build/synth/ carries stitched scan: scan_en is held
# at 0 and scan_out is taken off both sides. The stages of the synthesis that
# made it (build/synth/ unless it lies in an L folder) guide the proof.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
in_synth       = $(filter $(SYNTH_DIR)/%,$(EQUIV_NETLIST))
variant        = $(filter $(SYNTH_DIR)/L%/pallene_rvs.v,$(EQUIV_NETLIST))
EQUIV_SCAN    ?= $(if $(in_synth),0,1)
EQUIV_LANES   ?= $(if $(variant),$(patsubst $(SYNTH_DIR)/L%/pallene_rvs.v,%,$(variant)),$(LANES))
EQUIV_SOURCE  ?= $(if $(in_synth),$(EQUIV_NETLIST),$(SYNTH_NETLIST))
EQUIV_NAME    ?= $(if $(variant),synth_L$(EQUIV_LANES),$(if $(in_synth),synth,$(basename $(notdir $(EQUIV_NETLIST)))))
EQUIV_DIR     ?= build/equiv/$(EQUIV_NAME)
EQUIV_JOB      = tools/eqcheck/$(if $(filter 1,$(EQUIV_SCAN)),scan,synth).yaml
EQUIV_BUDGET  ?= 3600

# A golden that is itself a netlist (EQUIV_GOLDEN=netlist, RTL_FILES naming
# it) takes no lane parameter, and no synthesis stages guide the proof.
EQUIV_GOLDEN  ?= rtl
golden_rtl     = $(filter rtl,$(EQUIV_GOLDEN))

# The checker refuses paths through links and inputs beside its job, so it
# runs in the resolved folder with its inputs in in/.
equiv_real = $(abspath $(shell mkdir -p $(EQUIV_DIR) && cd $(EQUIV_DIR) && pwd -P))

# Only exit 0 with the EQUIVALENT verdict passes, and the checker must list no
# register without a partner. Registers are free in the proof, so each one
# that synthesis kept is also looked up by name, to catch a copy that layout
# merged into its twin.
.PHONY: equiv-synth
equiv-synth: $(EQUIV_NETLIST) $(EQUIV_SOURCE)
	$(if $(filter 0,$(EQUIV_KEPT)),,python3 tools/eqcheck/kept_registers.py $(dir $(EQUIV_SOURCE))registers.tsv $(EQUIV_NETLIST))
	rm -rf $(equiv_real)/in
	mkdir -p $(equiv_real)/in
	gatesyn ref --top pallene_rvs $(if $(golden_rtl),-G LANES=$(EQUIV_LANES)) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out) \
	  --findings $(equiv_real)/in/findings.txt -o $(equiv_real)/in/ref.v $(RTL_FILES) \
	  > $(equiv_real)/ref.log 2>&1 || { cat $(equiv_real)/ref.log; exit 1; }
	$(if $(filter 1,$(EQUIV_SCAN)), \
	  python3 tools/eqcheck/drop_output.py pallene_rvs scan_out $(EQUIV_NETLIST) $(equiv_real)/in/net.v, \
	  cp $(EQUIV_NETLIST) $(equiv_real)/in/net.v)
	$(if $(golden_rtl),cp -r $(dir $(EQUIV_SOURCE))stages $(equiv_real)/in/stages)
	sed -e 's|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),"$(lib)",)|; s|,]|]|; s|@BUDGET@|$(EQUIV_BUDGET)|' \
	  $(if $(golden_rtl),,-e '/^hints:/d') $(EQUIV_JOB) > $(equiv_real)/job.yaml
	cd $(equiv_real) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 20 eqcheck.out; exit 1; }
	@grep -h "Verdict" $(equiv_real)/eqcheck.out
	@grep -q "Verdict: EQUIVALENT (exit 0)" $(equiv_real)/eqcheck.out \
	  || { echo "equiv-synth: no EQUIVALENT verdict in $(equiv_real)/eqcheck.out"; exit 1; }
	@if grep -Ei "without partner|unmatched|unproven" $(equiv_real)/eqcheck.out; then \
	  echo "equiv-synth: registers without partner"; exit 1; \
	fi

# Netlist of the layout after routing and the ECO stage, with clock tree, hold
# buffers, fill and tap cells and stitched scan
EQUIV_FINAL ?= build/flow/final.v

.PHONY: equiv-final
equiv-final:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-synth EQUIV_NETLIST=$(EQUIV_FINAL)

# ------------------------------------------------------------------
# Planted faults of the equivalence check
# ------------------------------------------------------------------

# The register fault puts the data pin of one register that synthesis kept
# on another net, both named in the case, so that no choice of gates by
# synthesis can take it away; a name that is gone fails the test. It must
# end as NOT-EQUIVALENT (exit 1) with that register named in the report.
# INCONCLUSIVE (exit 2) fails the test like any other answer, and the
# budget is cut to 10 minutes, since the fault is decided in about 2 minutes.
FAULT_DIR      = build/equiv/fault
FAULT_BUDGET  ?= 600
REGISTER_FAULT = tests/cases/equiv_register_data.txt
REGISTER_DIR   = build/equiv/register_data
FAULT_TOOL     = tools/eqcheck/register_fault.py
COPY_FAULT     = tests/cases/equiv_dropped_copy.sed

.PHONY: test-equiv
test-equiv: $(SYNTH_NETLIST) $(REGISTER_FAULT) $(FAULT_TOOL) $(COPY_FAULT)
	@mkdir -p $(FAULT_DIR)
	python3 $(FAULT_TOOL) plant $(REGISTER_FAULT) $(SYNTH_DIR)/registers.tsv $(SYNTH_NETLIST) $(FAULT_DIR)/register_data.v
	@rm -f $(REGISTER_DIR)/eqcheck.out $(REGISTER_DIR)/report.json
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-synth \
	     EQUIV_NETLIST=$(FAULT_DIR)/register_data.v EQUIV_SCAN=0 EQUIV_DIR=$(REGISTER_DIR) \
	     EQUIV_BUDGET=$(FAULT_BUDGET) > $(FAULT_DIR)/register_data.log 2>&1; then \
	  echo "test-equiv: the register fault passed"; exit 1; \
	fi
	@grep -h "Verdict" $(REGISTER_DIR)/eqcheck.out \
	  || { tail -n 20 $(FAULT_DIR)/register_data.log; echo "test-equiv: no verdict on the register fault"; exit 1; }
	@python3 $(FAULT_TOOL) named $(REGISTER_FAULT) $(SYNTH_DIR)/registers.tsv $(REGISTER_DIR)/report.json \
	  $(REGISTER_DIR)/eqcheck.out
	@echo "test-equiv: the register fault is NOT-EQUIVALENT, as it must be"
	sed -f $(COPY_FAULT) $(SYNTH_NETLIST) > $(FAULT_DIR)/dropped_copy.v
	@cmp -s $(SYNTH_NETLIST) $(FAULT_DIR)/dropped_copy.v && { echo "test-equiv: the copy fault changed nothing"; exit 1; } || true
	@if python3 tools/eqcheck/kept_registers.py $(SYNTH_DIR)/registers.tsv $(FAULT_DIR)/dropped_copy.v; then \
	  echo "test-equiv: the dropped copy passed"; exit 1; \
	fi
	@echo "test-equiv: the dropped copy is found, as it must be"

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

SIM_DIR  ?= build/sim
SIM_FILES = $(RTL_FILES) \
            $(sort $(wildcard model/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard model/*.sv))) \
            $(sort $(wildcard tb/models/*.sv)) \
            $(sort $(wildcard tb/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard tb/*.sv)))

# Four-state run of the bench; only a last line of BENCH PASS passes.
.PHONY: xcheck
xcheck: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	@echo "xcheck: four-state run, log in $(SIM_DIR)/xcheck.log"
	@poppy sim --threads 4 --top pallene_rvs_tb $(SIM_FILES) +test=xcheck +period_ns=0.800 \
	  > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(SIM_DIR)/xcheck.log \
	   || [ "$$(grep -v '^[[:space:]]*$$' $(SIM_DIR)/xcheck.log | tail -n 1)" != "BENCH PASS" ]; then \
	  tail -n 20 $(SIM_DIR)/xcheck.log; echo "xcheck: failed (exit $$status)"; exit 1; \
	fi
	@echo "xcheck: BENCH PASS"

# A frame-control RTL whose TAG_MISMATCH flag has lost its reset must make
# the four-state run fail, since FLAGS then reads unknown after reset.
XCHECK_CASE_DIR = $(SIM_DIR)/xcheck_case

.PHONY: xcheck-case
xcheck-case: $(SIM_FILES) tests/cases/random_start_unreset_flag.sed
	@mkdir -p $(XCHECK_CASE_DIR)
	@sed -f tests/cases/random_start_unreset_flag.sed rtl/pallene_frame_ctrl.sv > $(XCHECK_CASE_DIR)/pallene_frame_ctrl.sv
	@cmp -s rtl/pallene_frame_ctrl.sv $(XCHECK_CASE_DIR)/pallene_frame_ctrl.sv \
	  && { echo "xcheck-case: the planted fault changed nothing"; exit 1; } || true
	@poppy sim --threads 4 --top pallene_rvs_tb \
	  $(patsubst rtl/pallene_frame_ctrl.sv,$(XCHECK_CASE_DIR)/pallene_frame_ctrl.sv,$(SIM_FILES)) \
	  +test=xcheck +period_ns=0.800 > $(XCHECK_CASE_DIR)/xcheck.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" $(XCHECK_CASE_DIR)/xcheck.log; then \
	  tail -n 5 $(XCHECK_CASE_DIR)/xcheck.log; echo "xcheck-case: the unreset flag passed the four-state run"; exit 1; \
	fi
	@echo "xcheck-case: the four-state run fails as it should: $$(grep -m 1 -E 'ERROR|FAIL' $(XCHECK_CASE_DIR)/xcheck.log)"

# Runs of +test=random_start from random starts of the block: each seed
# draws every flop, latch and memory word of every pallene_rvs instance
# (children included), and also picks the order of the first resets.
RANDOM_START_SIM_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: random-start-sim
random-start-sim: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	@for seed in $(RANDOM_START_SIM_SEEDS); do \
	  poppy sim --threads 4 --top pallene_rvs_tb $(SIM_FILES) +test=random_start +seed=$$seed +period_ns=0.800 \
	    --two-state=random:$$seed --two-state-module pallene_rvs > $(SIM_DIR)/random_start_$$seed.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(SIM_DIR)/random_start_$$seed.log \
	     || [ "$$(grep -v '^[[:space:]]*$$' $(SIM_DIR)/random_start_$$seed.log | tail -n 1)" != "BENCH PASS" ]; then \
	    tail -n 5 $(SIM_DIR)/random_start_$$seed.log; echo "random-start-sim: seed $$seed failed (exit $$status)"; exit 1; \
	  fi; \
	  echo "random-start-sim: seed $$seed BENCH PASS"; \
	done
