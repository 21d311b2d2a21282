#!/bin/sh
# ------------------------------------------------------------------
# random_start_seed.sh
# One random-start run of the built testbench, judged
# ------------------------------------------------------------------

folder=$1
seed=$2
shift 2
log=$folder/run_$seed.log

"$folder/obj/Vpallene_rvs_tb" +test=random_start +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  +period_ns=0.889 "$@" > "$log" 2>&1
status=$?

# only a last line of BENCH PASS passes
last=$(grep -v '^-' "$log" | grep -v '^$' | tail -n 1)
order=$(grep -o 'in order [0-9]' "$log" | head -n 1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  echo "seed $seed, first resets $order: PASS"
else
  echo "seed $seed, first resets $order: FAIL, $(grep -m 1 '^ERROR' "$log")"
fi
