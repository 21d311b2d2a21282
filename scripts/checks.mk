# ------------------------------------------------------------------
# checks.mk
# Project checks of the targets that sign-off leaves
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# The Makefile's LAYOUT picks the layout and its flow folder before this
# file is read. Each layout's checks write beside its flow folder:
# build/checks for build/flow, build/checks_sq for build/flow_sq, and so on
# for the arrangement trials.
CHECK_LAYOUT      := $(if $(LAYOUT),$(LAYOUT),pallene_rvs)
CHECK_DIR         := $(patsubst build/flow%,build/checks%,$(if $(FLOW_DIR),$(FLOW_DIR),build/flow))
CHECK_THREADS     := 4
CHECK_PLATFORM    ?= $(FLOW_HOME)/platforms/asap7
CHECK_RESULTS     ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS),$(CURDIR)/build/flow/results)
CHECK_REPORTS     ?= $(if $(FLOW_REPORTS),$(FLOW_REPORTS),$(CURDIR)/build/flow/reports)

CHECK_SCAN_DEF    ?= $(CHECK_RESULTS)/2_scan_replace.def
CHECK_PLACED_DEF  ?= $(if $(PLACED_DEF),$(PLACED_DEF),$(CHECK_RESULTS)/6_place_detail.def)
CHECK_NETLIST     ?= $(CHECK_RESULTS)/9_eco.v
CHECK_ROUTED_DEF  ?= $(CHECK_RESULTS)/9_eco.def
CHECK_ROUTED_SPEF ?= $(CHECK_RESULTS)/9_eco.spef
CHECK_CHAIN_REPORT ?= $(CHECK_REPORTS)/scan_chains.rpt
CHECK_SPARES_REPORT ?= $(CHECK_REPORTS)/spares.rpt
CHECK_SETTINGS    ?= flow/settings.tcl
CHECK_SDC         ?= constraints/pallene_rvs_func.sdc
CHECK_LANES       ?= $(if $(LANES),$(LANES),4)

# core period of the faster grade, in ps and ns
CHECK_PERIOD_PS   := 800
CHECK_PERIOD_NS   := 0.800

# Plan of each layout: outline aspect, bank arrangement, clock tree targets
# at SS (skew among the registers, insertion delay, port registers from
# the mean arrival) and the core period of its fastest grade. The bank
# arrangements are those that flow/settings.tcl gives each layout.
pallene_rvs_aspect          := 1.5
pallene_rvs_arrangement     := three_columns_north
pallene_rvs_skew_ps         := 40
pallene_rvs_insertion_ps    := 320
pallene_rvs_port_ps         := 30
pallene_rvs_period_ps       := 800

pallene_rvs_sq_aspect       := 1.0
pallene_rvs_sq_arrangement  := three_columns_north
pallene_rvs_sq_skew_ps      := 40
pallene_rvs_sq_insertion_ps := 330
pallene_rvs_sq_port_ps      := 30
pallene_rvs_sq_period_ps    := 889

# The Makefile's MACRO_ARRANGEMENT trials are held to the arrangement tried.
CHECK_ASPECT      := $($(CHECK_LAYOUT)_aspect)
CHECK_ARRANGEMENT := $(if $(MACRO_ARRANGEMENT),$(MACRO_ARRANGEMENT),$($(CHECK_LAYOUT)_arrangement))
ifeq ($(CHECK_ASPECT),)
$(error checks.mk: no plan for layout $(CHECK_LAYOUT))
endif

CHECK_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach flavour,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef \
              $(CHECK_PLATFORM)/lef/fakeram7_128x64.lef

CHECK_LIBS := $(foreach flavour,LVT RVT SLVT, \
                $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
                $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
                $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
              $(CHECK_PLATFORM)/lib/NLDM/fakeram7_64x256.lib \
              $(CHECK_PLATFORM)/lib/NLDM/fakeram7_128x64.lib

CHECK_LEF_ARGS := $(addprefix --lef ,$(CHECK_LEFS))

# Layout steps that write those inputs, where the including Makefile has
# them; they are read with the rules, so it sets them before the include.
CHECK_SCAN_DEPS   ?= $(if $(RESULTS),$(RESULTS)/2_scan_replace.odb)
CHECK_PLACED_DEPS ?= $(if $(PLACED_DEF),ci-flow)

# ------------------------------------------------------------------
# Design names and limits
# ------------------------------------------------------------------

# register names of the two synchronizer wrappers
SYNC_PATTERNS   ?= *_sync.first_q* *_sync.second_q* *_reset.first_q* *_reset.second_q*

# macro keep-outs of the floorplan, east-west and north-south
HALO_X_UM       ?= 2.16
HALO_Y_UM       ?= 1.08

FANOUT_SCOPE    ?= g_lane*.u_lane.* u_broadcast.*

# lane stages by capture register, as the lane's table gives them
STAGE_PATTERNS  ?= multiply=*u_lane.mul_* predict=*u_lane.pred_* reduce=*u_lane.red_* \
                   select=*u_lane.sel_* score=*u_lane.score_*

SYNC_ARGS       := $(foreach pattern,$(SYNC_PATTERNS),--sync-pattern '$(pattern)')
FANOUT_ARGS     := $(foreach pattern,$(FANOUT_SCOPE),--scope '$(pattern)')
FLOORPLAN_BASE  := $(CHECK_LEF_ARGS) $(SYNC_ARGS) --halo-x-um $(HALO_X_UM) --halo-y-um $(HALO_Y_UM)
FLOORPLAN_ARGS  := $(FLOORPLAN_BASE) --aspect $(CHECK_ASPECT) --arrangement $(CHECK_ARRANGEMENT)

# $(call layout_plan,layout): a layout's outline and arrangement options
layout_plan = --aspect $($(1)_aspect) --arrangement $($(1)_arrangement)

# ------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------

.PHONY: check-utilization check-floorplan check-floorplan-routed check-slvt check-fanout \
        check-stage-balance check-clock-plan check-spares checks

check-utilization: $(CHECK_SCAN_DEPS)
	@python3 scripts/check_utilization.py --def $(CHECK_SCAN_DEF) $(CHECK_LEF_ARGS)

check-floorplan: $(CHECK_PLACED_DEPS)
	@python3 scripts/check_floorplan.py --def $(CHECK_PLACED_DEF) --settings $(CHECK_SETTINGS) $(FLOORPLAN_ARGS)

check-floorplan-routed:
	@python3 scripts/check_floorplan.py --def $(CHECK_ROUTED_DEF) --settings $(CHECK_SETTINGS) --routed $(FLOORPLAN_ARGS)

check-slvt:
	@python3 scripts/check_slvt.py --def $(CHECK_ROUTED_DEF) $(CHECK_LEF_ARGS)

check-fanout:
	@python3 scripts/check_fanout.py --def $(CHECK_ROUTED_DEF) $(CHECK_LEF_ARGS) $(FANOUT_ARGS)

check-spares:
	@python3 scripts/check_spares.py --def $(CHECK_ROUTED_DEF) $(CHECK_LEF_ARGS) --report $(CHECK_SPARES_REPORT) \
	  --settings $(CHECK_SETTINGS)

# ------------------------------------------------------------------
# Clock tree against the plan
# ------------------------------------------------------------------

# The tree is judged from the layout's whole sign-off run, which must have
# read the final DEF as it stands. The released layout's two grades time
# the same tree; its 1.125 GHz run is read.
CLOCK_PLAN_RUN    ?= $(CHECK_LAYOUT)
CLOCK_PLAN_REPORT ?= build/signoff/$(CLOCK_PLAN_RUN)/report.json
CLOCK_PLAN_DEF    ?= $(patsubst $(CURDIR)/%,%,$(if $(FINAL_DEF),$(FINAL_DEF),build/flow/final.def))

# $(call clock_plan_targets,layout)
clock_plan_targets = --skew-ps $($(1)_skew_ps) --insertion-ps $($(1)_insertion_ps) --port-ps $($(1)_port_ps)

check-clock-plan:
	@python3 scripts/check_clock_plan.py --report $(CLOCK_PLAN_REPORT) --name $(CLOCK_PLAN_RUN) \
	  --def $(CLOCK_PLAN_DEF) $(call clock_plan_targets,$(CHECK_LAYOUT))

# ------------------------------------------------------------------
# Stage balance
# ------------------------------------------------------------------

# STAGE_DEF and STAGE_SPEF pick another layout; an empty STAGE_SPEF estimates
# wires from placement, and STAGE_CLOCKS=ideal times one without a clock tree.
STAGE_DEF    ?= $(CHECK_ROUTED_DEF)
STAGE_SPEF   ?= $(CHECK_ROUTED_SPEF)
STAGE_CLOCKS ?= propagated

# The spread is held to 15% of the period of the layout's fastest grade.
STAGE_PERIOD_PS := $($(CHECK_LAYOUT)_period_ps)

check-stage-balance:
	@mkdir -p $(CHECK_DIR)/stages
	@STAGE_THREADS=$(CHECK_THREADS) STAGE_DEF=$(STAGE_DEF) STAGE_SPEF="$(STAGE_SPEF)" STAGE_CLOCKS=$(STAGE_CLOCKS) \
	  STAGE_SDC=$(CHECK_SDC) \
	  STAGE_RC=$(CHECK_PLATFORM)/setRC.tcl STAGE_LEFS="$(CHECK_LEFS)" STAGE_LIBS="$(CHECK_LIBS)" \
	  STAGE_PATTERNS='$(STAGE_PATTERNS)' STAGE_TABLE=$(CHECK_DIR)/stages/stages.txt \
	  STAGE_REPORT=$(CHECK_DIR)/stages/worst_paths.rpt \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/stage_timing.tcl > $(CHECK_DIR)/stages/timing.log 2>&1 \
	  || { tail -n 20 $(CHECK_DIR)/stages/timing.log; rm -f $(CHECK_DIR)/stages/stages.txt; \
	       echo "FAIL stage balance: the timing run failed, see $(CHECK_DIR)/stages/timing.log"; exit 1; }
	@python3 scripts/check_stage_balance.py --table $(CHECK_DIR)/stages/stages.txt --period-ps $(STAGE_PERIOD_PS)

# ------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------

CHECK_VERILATOR := verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-TIMESCALEMOD

LATENCY_DIR     := $(CHECK_DIR)/latency
LATENCY_SOURCES := rtl/pallene_pkg.sv $(filter-out rtl/pallene_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                   $(sort $(wildcard tb/models/*.sv)) \
                   tests/latency/latency_events_pkg.sv tests/latency/latency_bank_probe.sv \
                   tests/latency/latency_lane_probe.sv tests/latency/tb_latency.sv

.PHONY: check-latency check-scan check-scan-case check-scan-macro-case

check-latency:
	@mkdir -p $(LATENCY_DIR)
	@rm -f $(LATENCY_DIR)/latency.txt
	@$(CHECK_VERILATOR) --top-module tb_latency -GLANES=$(CHECK_LANES) $(addprefix $(CURDIR)/,$(LATENCY_SOURCES)) \
	  --Mdir $(LATENCY_DIR)/obj > $(LATENCY_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(LATENCY_DIR)/build.log; echo "FAIL latency: the testbench does not build"; exit 1; }
	@$(LATENCY_DIR)/obj/Vtb_latency +table=$(LATENCY_DIR)/latency.txt > $(LATENCY_DIR)/run.log 2>&1 \
	  || { tail -n 5 $(LATENCY_DIR)/run.log; echo "FAIL latency: the testbench stopped"; exit 1; }
	@python3 scripts/check_latency.py --table $(LATENCY_DIR)/latency.txt --lanes $(CHECK_LANES)

# $(call scan_build,folder,netlist,setup options,simulator options): chain
# table, SRAM instances and cell views from the netlist, then the shift
# testbench built on it
define scan_build
	@mkdir -p $(1)
	@rm -f $(1)/run.log
	@python3 scripts/scan_setup.py --netlist $(2) $(CHECK_LEF_ARGS) --models $(CHECK_PLATFORM)/verilog/stdcell \
	  --macro-model tb/models/fakeram7_64x256.sv --macro-model tb/models/fakeram7_128x64.sv $(3) --out $(1)
	@cd $(1) && $(CHECK_VERILATOR) $(4) --top-module tb_scan --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -I. -f models.f netlist.v $(CURDIR)/tests/scan/tb_scan.sv --Mdir obj > build.log 2>&1 \
	  || { tail -n 20 build.log; echo "FAIL scan shift: the testbench does not build"; exit 1; }
endef

# $(call scan_shift,folder,netlist,setup options): the shift testbench built
# and run; every chain must shift its length and every SRAM word must hold
define scan_shift
	$(call scan_build,$(1),$(2),$(3),)
	@cd $(1) && ./obj/Vtb_scan +verilator+rand+reset+2 > run.log 2>&1; status=$$?; \
	  grep -E '^(chain|macro|PASS|FAIL)' run.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS scan shift' run.log
endef

check-scan:
	$(call scan_shift,$(CHECK_DIR)/scan,$(CHECK_NETLIST),--chain-report $(CHECK_CHAIN_REPORT))

check-scan-case:
	$(call scan_shift,$(CHECK_DIR)/scan_case,$(CURDIR)/tests/cases/checks/scan_stuck_enable.v,)

# The planted fault ties one bank's chip and write enables high in a copy
# of the final netlist, so that the shift writes that macro.
SCAN_MACRO_CASE     := scan_macro_unheld
SCAN_MACRO_CASE_DIR := $(CHECK_DIR)/scan_macro_case
SCAN_MACRO_NETLIST  ?= $(CHECK_NETLIST)

check-scan-macro-case:
	@mkdir -p $(SCAN_MACRO_CASE_DIR)
	@sed -f tests/cases/$(SCAN_MACRO_CASE).sed $(SCAN_MACRO_NETLIST) > $(SCAN_MACRO_CASE_DIR)/$(SCAN_MACRO_CASE).v
	@if cmp -s $(SCAN_MACRO_NETLIST) $(SCAN_MACRO_CASE_DIR)/$(SCAN_MACRO_CASE).v; then \
	  echo "check-scan-macro-case: $(SCAN_MACRO_CASE) changed nothing in $(SCAN_MACRO_NETLIST)"; exit 1; \
	fi
	$(call scan_shift,$(SCAN_MACRO_CASE_DIR),$(SCAN_MACRO_CASE_DIR)/$(SCAN_MACRO_CASE).v,--chain-report $(CHECK_CHAIN_REPORT))

# ------------------------------------------------------------------
# Shift power
# ------------------------------------------------------------------

# An estimate: the activity of the shift testbench's whole run, every
# cycle of it in shift, is read into the timing tool with the TT views,
# both clocks at 10 ns and the layout's parasitics. An empty
# SHIFT_POWER_SPEF estimates the wires from placement. The figures are
# reported whether or not the shift leaves the SRAM contents unchanged.
# The simulator leaves out of its trace every name that begins with an
# underscore, most cells of the netlist among them, unless told otherwise.
SHIFT_POWER_NAME    ?= current
SHIFT_POWER_DIR      = $(CHECK_DIR)/shift_power/$(SHIFT_POWER_NAME)
SHIFT_POWER_NETLIST ?= $(CHECK_NETLIST)
SHIFT_POWER_DEF     ?= $(CHECK_ROUTED_DEF)
SHIFT_POWER_SPEF    ?= $(CHECK_ROUTED_SPEF)
SHIFT_POWER_CHAINS  ?= $(CHECK_CHAIN_REPORT)

SHIFT_POWER_LIBS := $(foreach flavour,LVT RVT SLVT, \
                      $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_TT_nldm_220123.lib \
                      $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_TT_nldm_220122.lib.gz \
                      $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_TT_nldm_211120.lib.gz \
                      $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_TT_nldm_211120.lib.gz \
                      $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_TT_nldm_211120.lib.gz) \
                    $(CHECK_PLATFORM)/lib/NLDM/fakeram7_64x256.lib \
                    $(CHECK_PLATFORM)/lib/NLDM/fakeram7_128x64.lib

.PHONY: shift-power

# The activity is kept until the netlist or the testbench changes, and is
# renamed into place only once the run has ended. The traced build is
# compiled without optimization: optimized, one of its files took over an
# hour to compile, and the shift is short.
$(SHIFT_POWER_DIR)/activity.saif: $(SHIFT_POWER_NETLIST) tests/scan/tb_scan.sv scripts/scan_setup.py
	$(call scan_build,$(SHIFT_POWER_DIR),$(SHIFT_POWER_NETLIST),--chain-report $(SHIFT_POWER_CHAINS),--trace-saif --trace-underscore -MAKEFLAGS OPT_FAST=-O0)
	@cd $(SHIFT_POWER_DIR) && rm -f shift.saif $(@F) \
	  && ./obj/Vtb_scan +verilator+rand+reset+2 +activity=shift.saif > run.log 2>&1; \
	  grep -Eq '^(PASS|FAIL) scan shift' run.log && [ -s shift.saif ] && mv shift.saif $(@F) \
	  || { tail -n 5 run.log; echo "FAIL shift power: the shift left no activity in $(SHIFT_POWER_DIR)"; exit 1; }

shift-power: $(SHIFT_POWER_DIR)/activity.saif
	@grep -E '^(macro|PASS|FAIL)' $(SHIFT_POWER_DIR)/run.log
	@POWER_LIBS="$(SHIFT_POWER_LIBS)" POWER_LEFS="$(CHECK_LEFS)" POWER_DEF=$(SHIFT_POWER_DEF) \
	  POWER_SPEF="$(SHIFT_POWER_SPEF)" POWER_RC=$(CHECK_PLATFORM)/setRC.tcl \
	  POWER_ACTIVITY=$< POWER_SCOPE=tb_scan/dut POWER_TABLE=$(SHIFT_POWER_DIR)/power.txt \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/shift_power.tcl > $(SHIFT_POWER_DIR)/power.log 2>&1 \
	  || { tail -n 20 $(SHIFT_POWER_DIR)/power.log; rm -f $(SHIFT_POWER_DIR)/power.txt; \
	       echo "FAIL shift power: the power run failed, see $(SHIFT_POWER_DIR)/power.log"; exit 1; }
	@cat $(SHIFT_POWER_DIR)/power.txt

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# The testbench runs the design at its default lane count, as the sign-off
# benches do, and takes the clk_core period as the last plusarg.
CLOCK_GATES_DIR       := $(CHECK_DIR)/clock_gates
CLOCK_GATES_RTL       := rtl/pallene_pkg.sv $(filter-out rtl/pallene_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CLOCK_GATES_MODELS    := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv
CLOCK_GATES_BENCH     := $(CLOCK_GATES_MODELS) \
                         tests/clock_gates/clock_gates_pkg.sv tests/clock_gates/clock_gates_probe.sv \
                         tests/clock_gates/tb_clock_gates.sv
CLOCK_GATES_PERIOD_NS := $(CHECK_PERIOD_NS)
CLOCK_GATES_SECONDS   := 30

# planted faults and the RTL files that each one edits
CLOCK_GATES_CASE       ?= clock_gate_bank_stuck
CLOCK_GATES_CASE_DIR    = $(CHECK_DIR)/clock_gates_case/$(CLOCK_GATES_CASE)
clock_gate_bank_stuck_rtl  := rtl/pallene_sram_bank.sv
clock_gate_queue_stuck_rtl := rtl/pallene_queue_ram.sv
clock_gate_copy_stuck_rtl  := rtl/pallene_config_sync.sv
clock_gate_lane_stuck_rtl  := rtl/pallene_lane.sv rtl/pallene_rvs.sv
stage_active_unreset_rtl   := rtl/pallene_lane.sv
CLOCK_GATES_CASE_RTL    = $($(CLOCK_GATES_CASE)_rtl)

# $(call clock_gates_run,folder,design files): the testbench built and run
# in the folder; prints the tables and PASS or FAIL. A run passes as a
# sign-off bench does, on BENCH PASS as its last line before the
# simulator's own report.
define clock_gates_run
	@mkdir -p $(1)
	@rm -f $(1)/run.log
	@$(CHECK_VERILATOR) --top-module tb_clock_gates \
	  $(addprefix $(CURDIR)/,$(2) $(CLOCK_GATES_BENCH)) --Mdir $(1)/obj > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "FAIL clock gates: the testbench does not build"; exit 1; }
	@timeout $(CLOCK_GATES_SECONDS) $(1)/obj/Vtb_clock_gates +period_ns=$(CLOCK_GATES_PERIOD_NS) \
	  > $(1)/run.log 2>&1; status=$$?; \
	  grep -E '^(clock gate |one-cycle reset |probe of |  [^ ]|FAIL|PASS|BENCH)' $(1)/run.log; \
	  last=$$(grep -v '^- ' $(1)/run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && grep -q '^PASS clock gates' $(1)/run.log \
	     && ! grep -Eq '^(FAIL|BENCH FAIL|%Error|%Fatal)' $(1)/run.log; then exit 0; fi; \
	  grep -q '^FAIL clock gates' $(1)/run.log \
	    || echo "FAIL clock gates: no result, status $$status, last line '$$last' in $(1)/run.log"; \
	  exit 1
endef

.PHONY: check-clock-gates check-clock-gates-case check-clock-gates-flat

check-clock-gates:
	$(call clock_gates_run,$(CLOCK_GATES_DIR),$(CLOCK_GATES_RTL))

# CLOCK_GATES_CASE names a sed script under tests/cases, which must change
# every file that it is listed for.
check-clock-gates-case:
	@[ -n "$(CLOCK_GATES_CASE_RTL)" ] || { echo "check-clock-gates-case: no RTL file for $(CLOCK_GATES_CASE)"; exit 1; }
	@mkdir -p $(CLOCK_GATES_CASE_DIR)/rtl
	@for file in $(CLOCK_GATES_CASE_RTL); do \
	  sed -f tests/cases/$(CLOCK_GATES_CASE).sed $$file > $(CLOCK_GATES_CASE_DIR)/rtl/$$(basename $$file); \
	  if cmp -s $$file $(CLOCK_GATES_CASE_DIR)/rtl/$$(basename $$file); then \
	    echo "check-clock-gates-case: $(CLOCK_GATES_CASE) changed nothing in $$file"; exit 1; \
	  fi; \
	done
	$(call clock_gates_run,$(CLOCK_GATES_CASE_DIR),$(filter-out $(CLOCK_GATES_CASE_RTL),$(CLOCK_GATES_RTL)) \
	  $(addprefix $(CLOCK_GATES_CASE_DIR)/rtl/,$(notdir $(CLOCK_GATES_CASE_RTL))))

# The same testbench on the design flattened by Yosys into one module, with
# only the cell models left as instances, as the mutant check of sign-off
# builds it.
CLOCK_GATES_FLAT_DIR := $(CHECK_DIR)/clock_gates_flat
CLOCK_GATES_FLAT     := $(CLOCK_GATES_FLAT_DIR)/pallene_rvs_flat.v

check-clock-gates-flat:
	@mkdir -p $(CLOCK_GATES_FLAT_DIR)
	@yosys -q -l $(CLOCK_GATES_FLAT_DIR)/yosys.log -p "read_verilog -sv -lib $(CLOCK_GATES_MODELS); \
	  read_slang $(CLOCK_GATES_RTL) --top pallene_rvs; hierarchy -top pallene_rvs; proc; flatten; opt_clean; \
	  write_verilog -noattr $(CLOCK_GATES_FLAT)" > /dev/null 2>&1 \
	  || { tail -n 20 $(CLOCK_GATES_FLAT_DIR)/yosys.log; echo "FAIL clock gates: the design does not flatten"; exit 1; }
	@[ "$$(grep -c '^module ' $(CLOCK_GATES_FLAT))" = 1 ] && grep -q '^module pallene_rvs(' $(CLOCK_GATES_FLAT) \
	  || { echo "FAIL clock gates: $(CLOCK_GATES_FLAT) is not one module pallene_rvs"; exit 1; }
	$(call clock_gates_run,$(CLOCK_GATES_FLAT_DIR),$(CLOCK_GATES_FLAT))

# ------------------------------------------------------------------
# Testbench on a wrong expected word
# ------------------------------------------------------------------

# The directed file with one expected word off by one LSB must make the
# top-level testbench print BENCH FAIL, on that word.
BENCH_BAD_DIR     := $(CHECK_DIR)/bench_bad
BENCH_BAD_SOURCES := rtl/pallene_pkg.sv $(filter-out rtl/pallene_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                     tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv \
                     model/pallene_model_pkg.sv tb/pallene_tb_pkg.sv tb/pallene_rvs_tb.sv
BENCH_BAD_CASES   := tests/cases/directed_bad.hex

.PHONY: check-bench-bad

check-bench-bad:
	@mkdir -p $(BENCH_BAD_DIR)
	@rm -f $(BENCH_BAD_DIR)/run.log
	@$(CHECK_VERILATOR) --timescale 1ns/1ps --top-module pallene_rvs_tb $(addprefix $(CURDIR)/,$(BENCH_BAD_SOURCES)) \
	  --Mdir $(BENCH_BAD_DIR)/obj > $(BENCH_BAD_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_BAD_DIR)/build.log; echo "check-bench-bad: the testbench does not build"; exit 1; }
	@$(BENCH_BAD_DIR)/obj/Vpallene_rvs_tb +test=directed +cases=$(BENCH_BAD_CASES) +period_ns=$(CHECK_PERIOD_NS) \
	  > $(BENCH_BAD_DIR)/run.log 2>&1; \
	  grep -q '^BENCH FAIL' $(BENCH_BAD_DIR)/run.log \
	    && grep -q 'directed case tag 3 pixel 0 rank 0' $(BENCH_BAD_DIR)/run.log \
	    && ! grep -q '^BENCH PASS' $(BENCH_BAD_DIR)/run.log \
	  || { tail -n 20 $(BENCH_BAD_DIR)/run.log; \
	       echo "check-bench-bad: the testbench did not fail on the wrong word of $(BENCH_BAD_CASES)"; exit 1; }
	@echo "check-bench-bad: the testbench fails as it should: $$(grep -m 1 'directed case tag 3 pixel 0 rank 0' $(BENCH_BAD_DIR)/run.log)"

# Checks of a layout read its files (placed and routed DEF, parasitics,
# final netlist, chain and spares reports, sign-off run) and run once for
# each layout, as does the Makefile's equiv-final on the final netlist. The
# latency and clock-gate simulations, the four-state and random-start runs,
# rtl-faults and check-selftest read only the RTL, the shared synthesized
# netlist or fixed cases, so one run, beside the released layout's checks,
# serves both layouts.
CHECKS_RTL := check-latency check-clock-gates

checks: check-utilization check-floorplan check-floorplan-routed check-slvt check-fanout \
        check-stage-balance $(if $(filter pallene_rvs,$(CHECK_LAYOUT)),$(CHECKS_RTL)) check-scan \
        selftest-scan_macro_unheld check-clock-plan check-spares
	@$(if $(filter pallene_rvs,$(CHECK_LAYOUT)),:,echo "checks: $(CHECKS_RTL) read only the RTL and run with the released layout's checks")

# ------------------------------------------------------------------
# Seen to fail
# ------------------------------------------------------------------

CASES := tests/cases/checks

# $(call expect_fail,name,command,patterns): the command must fail and print
# every pattern, each a line of its own
define expect_fail
	@mkdir -p $(CHECK_DIR)/selftest
	@if $(2) > $(CHECK_DIR)/selftest/$(1).log 2>&1; then \
	  cat $(CHECK_DIR)/selftest/$(1).log; echo "check-selftest: $(1) passed a bad input"; exit 1; \
	fi; \
	for pattern in $(3); do \
	  grep -Eq "$$pattern" $(CHECK_DIR)/selftest/$(1).log \
	    || { cat $(CHECK_DIR)/selftest/$(1).log; echo "check-selftest: $(1) failed without '$$pattern'"; exit 1; }; \
	done; \
	echo "check-selftest: $(1) fails as it should: $$(grep '^FAIL' $(CHECK_DIR)/selftest/$(1).log | head -n 1)"
endef

FLOORPLAN_FAULTS := '^  \[fail\] outline' \
                    '\[fail\] macro count.*is R0 \(expected MY\)' \
                    '\[fail\] macro arrangement.*not in the north-east' \
                    '\[fail\] macro grid.*off the 0.001 um grid' \
                    '\[fail\] macro keep-outs.*open at' \
                    '\[fail\] pin sides.*m_axis_tvalid on west' \
                    '\[fail\] pin sides.*s_axis_a_\* pins are not all north' \
                    '\[fail\] routing layer setting.*sets M8' \
                    '\[fail\] signal routing.*scan_en on M8' \
                    '\[fail\] scan chains.*core chains range 1 to 3' \
                    '\[fail\] scan chains.*in no chain' \
                    '\[fail\] scan chains.*synchronizer flops in chains' \
                    '\[fail\] scan chains.*not on clk_core' \
                    '^FAIL floorplan and scan targets: 9 of 9'

# The square's cases are the good case made square, with its banks in three
# columns at the north edge or in two at the west, and with bank B0 moved
# out of its column.
FLOORPLAN_SQUARE_FAULTS := '\[fail\] macro arrangement: fakeram7_64x256 in 4 columns \[1, 1, 2, 2\]' \
                           '^FAIL floorplan and scan targets: 1 of 9 items \(macro arrangement\)'
FLOORPLAN_WEST_FAULTS   := '\[fail\] macro arrangement.*g_slope\[1\]\.g_bank\[0\]\.u_bank\.u_macro is out of its column' \
                           '^FAIL floorplan and scan targets: 1 of 9 items \(macro arrangement\)'
SQUARE_CASES            := $(CASES)/floorplan_square.sed
WEST_CASES              := $(SQUARE_CASES) $(CASES)/floorplan_square_two_columns.sed
WEST_PLAN               := --aspect $(pallene_rvs_sq_aspect) --arrangement two_columns_west

CLOCK_PLAN_CASE := python3 scripts/check_clock_plan.py --name pallene_rvs --def $(CASES)/floorplan_good.def
CLOCK_PLAN_FAULTS := '^  \[fail\] skew: 40.5 ps' '^  \[fail\] insertion delay: 335.2 ps' \
                     '^  \[fail\] port register skew: 31.2 ps' '^FAIL clock plan: 3 of 3 figures over'
CLOCK_PLAN_SQUARE_FAULT := 'insertion delay: 335.2 ps \(at most 330 ps'

SPARES_FAULTS := '\[fail\] groups by region: lane0 has 2 groups for 6 registers \(expected 3\)' \
                 '\[fail\] registers by region: lane0 has 6 registers in the report, 5 in the DEF' \
                 '\[fail\] group contents: spare_apb_01 lacks spare_apb_01_INVx2_0' \
                 '\[fail\] share of placed cells: 11 of 20 cells, 55.00%' '^FAIL spares: 4 of 4 items'

# Each stuck enable must fail its own rows, with the expected count of the
# good traffic.
CLOCK_GATES_BANK_FAULTS  := '^FAIL clock gates: bank A0 gives [0-9]+ edges, expected 256, [0-9]+ of them outside an access' \
                            '^FAIL clock gates: bank C1 gives [0-9]+ edges, expected 256, [0-9]+ of them outside an access' \
                            '^FAIL clock gates: 6 of [0-9]+ gates'
CLOCK_GATES_QUEUE_FAULTS := '^FAIL clock gates: queue gives [0-9]+ edges, expected 1024, [0-9]+ of them outside an access' \
                            '^FAIL clock gates: 1 of [0-9]+ gates'
CLOCK_GATES_COPY_FAULTS  := '^FAIL clock gates: coefficient copies 0 gives [0-9]+ edges, expected 6, [0-9]+ of them outside the load windows' \
                            '^FAIL clock gates: broadcast lane 0 copies gives [0-9]+ edges, expected 6, [0-9]+ of them outside the load windows' \
                            '^FAIL clock gates: lane 0 config copies gives [0-9]+ edges, expected 6, [0-9]+ of them outside the load windows'

# Lane 2's multiply gate alone is held open, so it fails outside its
# pairings and after each one-cycle reset. The predict valid bit without its
# reset carries a lane's pairing through the one-cycle reset into the
# reduce, select and score gates of every lane that held one.
CLOCK_GATES_LANE_FAULTS  := '^FAIL clock gates: lane 2 multiply gives [0-9]+ edges, expected 907, [0-9]+ of them outside an existing pairing' \
                            '^FAIL clock gates: lane 2 multiply gives [0-9]+ edges after the one-cycle resets? of lanes? ' \
                            '^FAIL clock gates: 1 of [0-9]+ gates'
CLOCK_GATES_STAGE_FAULTS := '^FAIL clock gates: lane 0 reduce gives [0-9]+ edges after the one-cycle resets? of lanes? ' \
                            '^FAIL clock gates: lane 2 select gives [0-9]+ edges after the one-cycle resets? of lanes? ' \
                            '^FAIL clock gates: lane 3 score gives [0-9]+ edges after the one-cycle resets? of lanes? ' \
                            '^FAIL clock gates: 12 of [0-9]+ gates'

# Each case is a target of its own, and check-selftest runs them
# SELFTEST_JOBS at a time with every simulator build on one thread, so
# that the six planted-fault builds run side by side within SELFTEST_JOBS
# cores. The builds come first, since they take longest.
SELFTEST_JOBS    ?= 6
SELFTEST_THREADS := 1
SELFTEST_CASES   := bench_bad clock_gate_bank_stuck clock_gate_queue_stuck clock_gate_copy_stuck clock_gate_lane_stuck \
                    stage_active_unreset scan floorplan_good floorplan floorplan_square_good floorplan_square \
                    floorplan_west_good floorplan_west utilization slvt fanout stage_balance latency clock_plan spares missing_input
SELFTEST_TARGETS := $(addprefix selftest-,$(SELFTEST_CASES))

.PHONY: check-selftest $(SELFTEST_TARGETS) selftest-scan_macro_unheld
check-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@rm -f $(CHECK_DIR)/selftest/*.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(SELFTEST_JOBS) --output-sync=target \
	  CHECK_THREADS=$(SELFTEST_THREADS) $(SELFTEST_TARGETS)
	@echo "check-selftest: every check fails on its bad input"

# The floorplan cases are held to each layout's plan whatever LAYOUT is.
selftest-floorplan_good:
	@mkdir -p $(CHECK_DIR)/selftest
	@python3 scripts/check_floorplan.py --def $(CASES)/floorplan_good.def \
	  --settings $(CASES)/floorplan_settings.tcl $(FLOORPLAN_BASE) $(call layout_plan,pallene_rvs) \
	  > $(CHECK_DIR)/selftest/floorplan_good.log 2>&1 \
	  || { cat $(CHECK_DIR)/selftest/floorplan_good.log; echo "check-selftest: the good floorplan case fails"; exit 1; }
	@echo "check-selftest: the good floorplan case passes"

selftest-floorplan:
	$(call expect_fail,floorplan,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_faults.def \
	  --settings $(CASES)/floorplan_settings_faults.tcl $(FLOORPLAN_BASE) $(call layout_plan,pallene_rvs),$(FLOORPLAN_FAULTS))

# $(call square_case,DEF written,scripts): the good case through each script
# in turn, each of which must change it
define square_case
	@mkdir -p $(CHECK_DIR)/selftest
	@cp $(CASES)/floorplan_good.def $(1)
	@for script in $(2); do \
	  sed -f $$script $(1) > $(1).next; \
	  if cmp -s $(1) $(1).next; then echo "check-selftest: $$script changed nothing"; exit 1; fi; \
	  mv $(1).next $(1); \
	done
endef

# $(call square_good,name,scripts,plan options)
define square_good
	$(call square_case,$(CHECK_DIR)/selftest/$(1).def,$(2))
	@python3 scripts/check_floorplan.py --def $(CHECK_DIR)/selftest/$(1).def \
	  --settings $(CASES)/floorplan_settings.tcl $(FLOORPLAN_BASE) $(3) > $(CHECK_DIR)/selftest/$(1).log 2>&1 \
	  || { cat $(CHECK_DIR)/selftest/$(1).log; echo "check-selftest: the $(1) case fails"; exit 1; }
	@echo "check-selftest: the $(1) case passes"
endef

selftest-floorplan_square_good:
	$(call square_good,floorplan_square_good,$(SQUARE_CASES),$(call layout_plan,pallene_rvs_sq))

selftest-floorplan_square:
	$(call square_case,$(CHECK_DIR)/selftest/floorplan_square_bank_moved.def,\
	  $(SQUARE_CASES) $(CASES)/floorplan_square_bank_moved.sed)
	$(call expect_fail,floorplan_square,python3 scripts/check_floorplan.py \
	  --def $(CHECK_DIR)/selftest/floorplan_square_bank_moved.def --settings $(CASES)/floorplan_settings.tcl \
	  $(FLOORPLAN_BASE) $(call layout_plan,pallene_rvs_sq),$(FLOORPLAN_SQUARE_FAULTS))

selftest-floorplan_west_good:
	$(call square_good,floorplan_west_good,$(WEST_CASES),$(WEST_PLAN))

selftest-floorplan_west:
	$(call square_case,$(CHECK_DIR)/selftest/floorplan_west_bank_moved.def,\
	  $(WEST_CASES) $(CASES)/floorplan_square_bank_moved.sed)
	$(call expect_fail,floorplan_west,python3 scripts/check_floorplan.py \
	  --def $(CHECK_DIR)/selftest/floorplan_west_bank_moved.def --settings $(CASES)/floorplan_settings.tcl \
	  $(FLOORPLAN_BASE) $(WEST_PLAN),$(FLOORPLAN_WEST_FAULTS))

selftest-utilization:
	$(call expect_fail,utilization,python3 scripts/check_utilization.py --def $(CASES)/utilization_low.def \
	  $(CHECK_LEF_ARGS),'^FAIL utilization 23.18%')

selftest-slvt:
	$(call expect_fail,slvt,python3 scripts/check_slvt.py --def $(CASES)/slvt_excess.def \
	  $(CHECK_LEF_ARGS),'^FAIL SLVT share 40.00%')

selftest-fanout:
	$(call expect_fail,fanout,python3 scripts/check_fanout.py --def $(CASES)/fanout_twenty.def \
	  $(CHECK_LEF_ARGS) $(FANOUT_ARGS),'^FAIL flop fanout: worst 20 sinks')

selftest-stage_balance:
	$(call expect_fail,stage_balance,python3 scripts/check_stage_balance.py \
	  --table $(CASES)/stages_unbalanced.txt --period-ps $(CHECK_PERIOD_PS),'^FAIL stage balance: spread 150.7 ps')

selftest-latency:
	$(call expect_fail,latency,python3 scripts/check_latency.py --table $(CASES)/latency_uneven.txt \
	  --lanes 4,'^FAIL read-to-score latency: latency varies' 'latency 15 exceeds 14' '^PASS egress latency')
	$(call expect_fail,latency_egress,python3 scripts/check_latency.py --table $(CASES)/latency_egress_uneven.txt \
	  --lanes 4,'^FAIL egress latency: rank 0 latency varies' 'rank 1 follows rank 0 by 3 cycles in 1 of [0-9]+ pixels' \
	  '^PASS read-to-score latency')

selftest-scan:
	$(call expect_fail,scan,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-case,\
	  '^chain  5 .* [1-9][0-9]* wrong' '^FAIL scan shift: 1 of 17 chains')

# It needs the final netlist, so it runs with the checks after a layout
# rather than in check-selftest.
selftest-scan_macro_unheld:
	$(call expect_fail,scan_macro_unheld,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  check-scan-macro-case,'^macro [0-9]+ +g_slope\[1\]\.g_bank\[0\]\.u_bank\.u_macro +fakeram7_64x256 +64 words. [1-9][0-9]* changed' \
	  '^FAIL scan shift: 1 of 7 SRAM macros changed in shift: g_slope\[1\]\.g_bank\[0\]\.u_bank\.u_macro \([0-9]+ words\)$$')

# The figures over the plan fail against either layout's targets, and a
# report of an earlier layout cannot judge at all.
selftest-clock_plan:
	$(call expect_fail,clock_plan,$(CLOCK_PLAN_CASE) --report $(CASES)/clock_plan_over.json \
	  $(call clock_plan_targets,pallene_rvs),$(CLOCK_PLAN_FAULTS))
	$(call expect_fail,clock_plan_square,$(CLOCK_PLAN_CASE) --report $(CASES)/clock_plan_over.json \
	  $(call clock_plan_targets,pallene_rvs_sq),$(CLOCK_PLAN_FAULTS) $(CLOCK_PLAN_SQUARE_FAULT))
	$(call expect_fail,clock_plan_stale,$(CLOCK_PLAN_CASE) --report $(CASES)/clock_plan_stale.json \
	  $(call clock_plan_targets,pallene_rvs),'^FAIL clock plan cannot be judged: .* is of an earlier $(CASES)/floorplan_good.def')

selftest-spares:
	$(call expect_fail,spares,python3 scripts/check_spares.py --def $(CASES)/spares_short.def $(CHECK_LEF_ARGS) \
	  --report $(CASES)/spares_short.rpt --settings $(CASES)/spares_settings.tcl,$(SPARES_FAULTS))

selftest-missing_input:
	$(call expect_fail,missing_input,python3 scripts/check_slvt.py --def $(CASES)/no_such.def \
	  $(CHECK_LEF_ARGS),'^FAIL SLVT share cannot be measured: missing file')

# A planted fault's build serves only to be seen failing, so its simulator
# objects (about 200 MB each) are removed once its log is read, to keep the
# build area small on CI hosts.
drop_case_objects = @rm -rf $(CHECK_DIR)/clock_gates_case/$(1)/obj

selftest-clock_gate_bank_stuck:
	$(call expect_fail,clock_gate_bank_stuck,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  check-clock-gates-case CLOCK_GATES_CASE=clock_gate_bank_stuck,$(CLOCK_GATES_BANK_FAULTS))
	$(call drop_case_objects,clock_gate_bank_stuck)

selftest-clock_gate_queue_stuck:
	$(call expect_fail,clock_gate_queue_stuck,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  check-clock-gates-case CLOCK_GATES_CASE=clock_gate_queue_stuck,$(CLOCK_GATES_QUEUE_FAULTS))
	$(call drop_case_objects,clock_gate_queue_stuck)

selftest-clock_gate_copy_stuck:
	$(call expect_fail,clock_gate_copy_stuck,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  check-clock-gates-case CLOCK_GATES_CASE=clock_gate_copy_stuck,$(CLOCK_GATES_COPY_FAULTS))
	$(call drop_case_objects,clock_gate_copy_stuck)

selftest-clock_gate_lane_stuck:
	$(call expect_fail,clock_gate_lane_stuck,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  check-clock-gates-case CLOCK_GATES_CASE=clock_gate_lane_stuck,$(CLOCK_GATES_LANE_FAULTS))
	$(call drop_case_objects,clock_gate_lane_stuck)

selftest-stage_active_unreset:
	$(call expect_fail,stage_active_unreset,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  check-clock-gates-case CLOCK_GATES_CASE=stage_active_unreset,$(CLOCK_GATES_STAGE_FAULTS))
	$(call drop_case_objects,stage_active_unreset)

selftest-bench_bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-bench-bad
	@rm -rf $(BENCH_BAD_DIR)/obj

CI_TARGETS += check-utilization check-floorplan check-clock-gates check-selftest

# ------------------------------------------------------------------
# Planted faults of the tie flag, egress stage and bank reads
# ------------------------------------------------------------------

# Each fault of the tie compare must make the testbench's directed run fail
# on a tie bit, each fault of the egress output stage with the error that
# its check prints, a bank read outside its pixels on the access count that
# the SRAM models keep, and a lane gate opened without a pairing on the edge
# counts that the clock-gate model keeps.
RTL_FAULT_DIR   := $(CHECK_DIR)/faults
FAULT_TIE_ERROR := tie 0\), expected .* tie 1\)|tie 1\), expected .* tie 0\)
RTL_FAULTS      := tie_compare_bit_dropped tie_compare_bit_inverted egress_flag_from_output \
                   egress_offered_early egress_offered_alone egress_load_without_offer bank_read_every_cycle \
                   lane_multiply_gate_open
FAULT_BENCH     := $(sort $(wildcard tb/models/*.sv)) model/pallene_model_pkg.sv tb/pallene_tb_pkg.sv \
                   tb/pallene_rvs_tb.sv

fault_file_tie_compare_bit_dropped    := pallene_target_solver.sv
fault_file_tie_compare_bit_inverted   := pallene_target_solver.sv
fault_file_egress_flag_from_output    := pallene_egress.sv
fault_file_egress_offered_early       := pallene_egress.sv
fault_file_egress_offered_alone       := pallene_egress.sv
fault_file_egress_load_without_offer  := pallene_egress.sv
fault_file_bank_read_every_cycle      := pallene_rvs.sv
fault_file_lane_multiply_gate_open    := pallene_lane.sv

fault_error_tie_compare_bit_dropped   := $(FAULT_TIE_ERROR)
fault_error_tie_compare_bit_inverted  := $(FAULT_TIE_ERROR)
fault_error_egress_flag_from_output   := $(FAULT_TIE_ERROR)
fault_error_egress_offered_early      := egress word transferred twice
fault_error_egress_offered_alone      := no rank 1 word offered in the cycle after a rank 0 transfer
fault_error_egress_load_without_offer := rank 0: got .* rank 1 valid
fault_error_bank_read_every_cycle     := reads, not whole frames of 64 pixels
fault_error_lane_multiply_gate_open   := the predict gate passed [0-9]+ edges since the core reset, the multiply gate

# $(call fault_directed,folder,design files,first error): the testbench's
# directed run on the files, which must print BENCH FAIL with a first error
# that matches the extended regular expression
define fault_directed
	@mkdir -p $(1)
	@$(CHECK_VERILATOR) --timescale 1ns/1ps --top-module pallene_rvs_tb \
	  $(addprefix $(CURDIR)/,$(2) $(FAULT_BENCH)) --Mdir $(1)/obj > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "rtl-faults: the testbench does not build in $(1)"; exit 1; }
	@$(1)/obj/Vpallene_rvs_tb +test=directed +cases=tests/cases/directed.hex +period_ns=$(CHECK_PERIOD_NS) \
	  > $(1)/run.log 2>&1; \
	  grep -q '^BENCH FAIL' $(1)/run.log && grep -m 1 'ERROR' $(1)/run.log | grep -Eq '$(3)' \
	    && ! grep -q '^BENCH PASS' $(1)/run.log \
	  || { tail -n 5 $(1)/run.log; echo "FAIL rtl-faults: $(1) did not fail with '$(3)'"; exit 1; }
	@echo "rtl-faults: $(notdir $(1)) fails as it should: $$(grep -m 1 'ERROR' $(1)/run.log | cut -c 1-160)"

endef

.PHONY: rtl-faults
rtl-faults:
	@$(foreach fault,$(RTL_FAULTS),mkdir -p $(RTL_FAULT_DIR)/$(fault); \
	  sed -f tests/cases/$(fault).sed rtl/$(fault_file_$(fault)) > $(RTL_FAULT_DIR)/$(fault)/$(fault_file_$(fault)); \
	  if cmp -s rtl/$(fault_file_$(fault)) $(RTL_FAULT_DIR)/$(fault)/$(fault_file_$(fault)); then \
	    echo "FAIL rtl-faults: tests/cases/$(fault).sed changes nothing"; exit 1; \
	  fi;)
	$(foreach fault,$(RTL_FAULTS),$(call fault_directed,$(RTL_FAULT_DIR)/$(fault),\
	  $(filter-out rtl/$(fault_file_$(fault)),$(RTL_FILES)) $(RTL_FAULT_DIR)/$(fault)/$(fault_file_$(fault)),$(fault_error_$(fault))))
