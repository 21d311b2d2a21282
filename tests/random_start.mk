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
RANDOM_START_RUN   := tests/random_start_seed.sh

# In the core-first order few drawn states let a core load before the
# first commit (13 of these 1,000 seeds on a core that does), so that
# order runs from 1,000 seeds, four at a time.
CORE_FIRST_DIR     := $(RANDOM_START_DIR)/core_first
CORE_FIRST_SEEDS   ?= $(shell seq 1 1000)
CORE_FIRST_JOBS    ?= 4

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

# $(call random_start_build,folder,rtl files): the bench built in the folder
define random_start_build
	@mkdir -p $(1)
	@rm -f $(1)/run_*.log
	@$(RANDOM_START_VERILATOR) $(addprefix $(CURDIR)/,$(2) $(RANDOM_START_BENCH)) --Mdir $(1)/obj \
	  > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "FAIL random start: the testbench does not build"; exit 1; }
endef

# $(call random_start_runs,folder,rtl files): the bench built in the
# folder, then one +test=random_start run a seed, each seed also picking
# the order of the first resets; prints PASS or FAIL for each seed
define random_start_runs
	$(call random_start_build,$(1),$(2))
	@for seed in $(RANDOM_START_SEEDS); do sh $(RANDOM_START_RUN) $(1) $$seed; done > $(1)/summary.txt
	@cat $(1)/summary.txt
endef

.PHONY: random-start random-start-case random-start-core-first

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

# The core reset alone comes first and the APB reset only long after the
# core's 31-cycle wait (+start_order=4), so the core meets the drawn
# request of an APB domain that has not been reset. Every seed must still
# show CORE_ENABLE = 0 and no egress word before the first commit. A seed
# without its line in the summary fails the run.
random-start-core-first:
	$(call random_start_build,$(CORE_FIRST_DIR),$(RANDOM_START_RTL))
	@printf '%s\n' $(CORE_FIRST_SEEDS) \
	  | xargs -P $(CORE_FIRST_JOBS) -I {} sh $(RANDOM_START_RUN) $(CORE_FIRST_DIR) {} +start_order=4 \
	  | sort -n -k 2,2 > $(CORE_FIRST_DIR)/summary.txt
	@cat $(CORE_FIRST_DIR)/summary.txt
	@test $$(grep -c '^seed ' $(CORE_FIRST_DIR)/summary.txt) -eq $(words $(CORE_FIRST_SEEDS)) \
	  || { echo "FAIL random start, core reset first: $$(grep -c '^seed ' $(CORE_FIRST_DIR)/summary.txt) of $(words $(CORE_FIRST_SEEDS)) seeds reported"; exit 1; }
	@grep -q FAIL $(CORE_FIRST_DIR)/summary.txt \
	  && { echo "FAIL random start, core reset first: $$(grep -c FAIL $(CORE_FIRST_DIR)/summary.txt) of $(words $(CORE_FIRST_SEEDS)) seeds"; exit 1; } \
	  || echo "PASS random start, core reset first: $(words $(CORE_FIRST_SEEDS)) seeds"
