#!/usr/bin/env bash
# ============================================================================
# trace_timing.sh : summary of the trace capture OOC runs
# ============================================================================

run=$1
shift
status=0

if ! grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)" "$run/utilization.txt"; then
  echo "no cell counts in $run/utilization.txt"
  status=1
fi

# The input FIFO banks and the output FIFO must sit in exactly 48 + 4 blocks
blocks=$(awk '$2 == "DP16KD" { print $1 }' "$run/utilization.txt" | tail -n 1)
if [[ $blocks != 52 ]]; then
  echo "DP16KD: ${blocks:-none}, want 52"
  status=1
fi

for seed in "$@"; do
  log="$run/pnr$seed.log"
  if [[ ! -f $log ]]; then
    echo "seed $seed: no log"
    status=1
    continue
  fi
  if ! grep -q "Program finished normally" "$log"; then
    echo "seed $seed: did not finish"
    status=1
    continue
  fi

  # The last line of each clock is the routed figure
  for clock in clk_core clk_sdram; do
    line=$(grep -E "Max frequency for clock +'$clock'" "$log" | tail -n 1)
    if [[ -z $line ]]; then
      echo "seed $seed $clock: no frequency line"
      status=1
      continue
    fi
    echo "seed $seed $clock: ${line#*: }"
    [[ $line == *PASS* ]] || status=1
  done
  grep -E "Max delay posedge clk_(core|sdram) +-> posedge clk_(core|sdram)" "$log" \
    | tail -n 2 | sed "s/^Info: /seed $seed /"
done

exit $status
