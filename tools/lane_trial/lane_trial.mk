# ------------------------------------------------------------------
# lane_trial.mk
# Lane trial: synthesis, placement, stage timing
# ------------------------------------------------------------------

# Run from the repository root: make -f tools/lane_trial/lane_trial.mk lane-trial

LANE_TRIAL_DIR      ?= build/lane/trial
LANE_TRIAL_FLAVOURS ?= LVT
LANE_TRIAL_AIM      ?= 0.9
LANE_TRIAL_GATE     ?= rtl/pallene_clock_gate.sv
LANE_TRIAL_SOURCES  ?= rtl/pallene_lane.sv $(LANE_TRIAL_GATE)
LANE_TRIAL_THREADS  := 4

.PHONY: lane-trial lane-trial-synth lane-trial-place

lane-trial: lane-trial-place

lane-trial-synth: $(LANE_TRIAL_DIR)/pallene_lane.v

$(LANE_TRIAL_DIR)/pallene_lane.v: $(LANE_TRIAL_SOURCES) constraints/pallene_lane.sdc tools/lane_trial/lane_synth.tcl
	mkdir -p $(LANE_TRIAL_DIR)
	gatesyn tools/lane_trial/lane_synth.tcl $(LANE_TRIAL_DIR) "$(LANE_TRIAL_FLAVOURS)" $(LANE_TRIAL_AIM) $(LANE_TRIAL_SOURCES) \
	  > $(LANE_TRIAL_DIR)/synth.log 2>&1 || (tail -20 $(LANE_TRIAL_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(LANE_TRIAL_DIR)/synth.log

lane-trial-place: $(LANE_TRIAL_DIR)/pallene_lane.v
	LANE_TRIAL_DIR=$(LANE_TRIAL_DIR) LANE_TRIAL_FLAVOURS="$(LANE_TRIAL_FLAVOURS)" \
	  laypnr -threads $(LANE_TRIAL_THREADS) -exit flow/lane_trial/place.tcl > $(LANE_TRIAL_DIR)/place.log 2>&1 \
	  || (tail -20 $(LANE_TRIAL_DIR)/place.log; exit 1)
	sed -n '/^stage /,/^Design area/p' $(LANE_TRIAL_DIR)/place.log
