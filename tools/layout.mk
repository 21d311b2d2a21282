# ------------------------------------------------------------------
# layout.mk
# Layout tool command on eight threads
# ------------------------------------------------------------------

# Runs an OpenROAD-language script on 8 threads and exits; the script reads
# its inputs from the environment.
LAYOUT_RUN = laypnr -no_init -no_splash -threads 8 -exit

# laypnr's hold repair also pads ends that already meet the margin, which
# took about 1,700 more buffers on this block; this option leaves them.
LAYOUT_HOLD_OPTIONS = -hold_missed_only
export LAYOUT_HOLD_OPTIONS
