#!/usr/bin/env bash
# ============================================================================
# pe_timing.sh : summary of the position engine OOC runs
# ============================================================================

run=$1
shift
committed=$1
status=0

if ! grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF)" "$run/utilization.txt"; then
  echo "no cell counts in $run/utilization.txt"
  status=1
fi

for seed in "$@"; do
  log="$run/pnr$seed.log"
  if [[ ! -f $log ]]; then
    echo "seed $seed: no log"
    status=1
    continue
  fi

  # A seed that stopped before the end of routing has only the placement
  # estimate, so its last frequency line would read as a routed figure
  if ! grep -q "Program finished normally" "$log"; then
    echo "seed $seed: did not finish"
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
