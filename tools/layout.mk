# ------------------------------------------------------------------
# layout.mk
# Layout tool command on eight threads
# ------------------------------------------------------------------

# Runs an OpenROAD-language script on 8 threads and exits; the script reads
# its inputs from the environment.
LAYOUT_RUN = laypnr -no_init -no_splash -threads 8 -exit
