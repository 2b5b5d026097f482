#!/usr/bin/env bash
# ============================================================================
# pe_timing.sh : summary of the position engine OOC runs
# ============================================================================

run=$1
shift
committed=$1
status=0

grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF)" "$run/utilization.txt"

for seed in "$@"; do
  log="$run/pnr$seed.log"
  if [[ ! -f $log ]]; then
    echo "seed $seed: no log"
    status=1
    continue
  fi

  # The last frequency line is the routed figure
  line=$(grep -E "Max frequency for clock 'clk'" "$log" | tail -n 1)
  if [[ -z $line ]]; then
    echo "seed $seed: no frequency line"
    status=1
    continue
  fi
  echo "seed $seed: ${line#*: }"

  if [[ $seed == "$committed" && $line != *PASS* ]]; then
    status=1
  fi
done

exit $status
