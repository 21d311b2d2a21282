# ------------------------------------------------------------------
# random_start.mk
# Testbench runs from random start states
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

RANDOM_START_DIR   ?= build/bench_reset/random_start
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_START_CASE  := tests/cases/random_start_unreset_flag.sed

RANDOM_START_RTL   := rtl/pallene_pkg.sv $(filter-out rtl/pallene_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RANDOM_START_BENCH := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv \
                      model/pallene_model_pkg.sv tb/pallene_tb_pkg.sv tb/pallene_rvs_tb.sv

# Unique initial values at build time and rand+reset+2 at run time give
# every flop and memory word its own draw from the run's seed.
RANDOM_START_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                          --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module pallene_rvs_tb

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# $(call random_start_runs,folder,rtl files): the bench built in the
# folder, then one +test=random_start run a seed, each seed also picking
# the order of the first resets; prints PASS or FAIL for each seed
define random_start_runs
	@mkdir -p $(1)
	@rm -f $(1)/run_*.log
	@$(RANDOM_START_VERILATOR) $(addprefix $(CURDIR)/,$(2) $(RANDOM_START_BENCH)) --Mdir $(1)/obj \
	  > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "FAIL random start: the testbench does not build"; exit 1; }
	@for seed in $(RANDOM_START_SEEDS); do \
	  $(1)/obj/Vpallene_rvs_tb +test=random_start +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +period_ns=0.889 > $(1)/run_$$seed.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^-' $(1)/run_$$seed.log | grep -v '^$$' | tail -n 1); \
	  order=$$(grep -o 'in order [0-3]' $(1)/run_$$seed.log | head -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/run_$$seed.log; then \
	    echo "seed $$seed, first resets $$order: PASS"; \
	  else \
	    echo "seed $$seed, first resets $$order: FAIL, $$(grep -m 1 '^ERROR' $(1)/run_$$seed.log)"; \
	  fi; \
	done > $(1)/summary.txt
	@cat $(1)/summary.txt
endef

.PHONY: random-start random-start-case

random-start:
	$(call random_start_runs,$(RANDOM_START_DIR)/design,$(RANDOM_START_RTL))
	@grep -q FAIL $(RANDOM_START_DIR)/design/summary.txt \
	  && { echo "FAIL random start: $$(grep -c FAIL $(RANDOM_START_DIR)/design/summary.txt) of $(words $(RANDOM_START_SEEDS)) seeds"; exit 1; } \
	  || echo "PASS random start: $(words $(RANDOM_START_SEEDS)) seeds"

# TAG_MISMATCH without its reset starts as drawn, so some seed must read it
# as 1 in FLAGS after the first resets.
random-start-case:
	@mkdir -p $(RANDOM_START_DIR)/case/rtl
	@sed -f $(RANDOM_START_CASE) rtl/pallene_frame_ctrl.sv > $(RANDOM_START_DIR)/case/rtl/pallene_frame_ctrl.sv
	@cmp -s rtl/pallene_frame_ctrl.sv $(RANDOM_START_DIR)/case/rtl/pallene_frame_ctrl.sv \
	  && { echo "random-start-case: the planted fault changed nothing"; exit 1; } || true
	$(call random_start_runs,$(RANDOM_START_DIR)/case,$(filter-out rtl/pallene_frame_ctrl.sv,$(RANDOM_START_RTL)) \
	  $(RANDOM_START_DIR)/case/rtl/pallene_frame_ctrl.sv)
	@grep -q 'FAIL, .*FLAGS' $(RANDOM_START_DIR)/case/summary.txt \
	  || { echo "random-start-case: no seed failed on the flag without its reset"; exit 1; }
	@echo "random-start-case: the random start fails as it should on $$(grep -c FAIL $(RANDOM_START_DIR)/case/summary.txt) of $(words $(RANDOM_START_SEEDS)) seeds"
