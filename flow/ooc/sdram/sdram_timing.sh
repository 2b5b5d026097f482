#!/usr/bin/env bash
# ============================================================================
# sdram_timing.sh : summary and pass check of the SDRAM OOC runs
# ============================================================================

run=$1
shift
seeds="1 2 3"
status=0

for unit in "$@"; do
  utilization="$run/$unit/utilization.txt"
  if [[ ! -f $utilization ]]; then
    echo "$unit: no synthesis statistics"
    status=1
    continue
  fi
  cells=""
  for cell in LUT4 CCU2C TRELLIS_DPR16X4 TRELLIS_FF DP16KD; do
    count=$(grep -E "^\s+[0-9]+\s+$cell$" "$utilization" | tail -n 1 | awk '{print $1}')
    cells+="${count:-0} $cell  "
  done
  echo "$unit: $cells"

  for seed in $seeds; do
    log="$run/$unit/pnr_seed$seed.log"
    if [[ ! -f $log ]]; then
      echo "  seed $seed: no nextpnr log"
      status=1
      continue
    fi

    # nextpnr prints the placed figures first and the routed figures last
    clocks=$(grep -oE "Max frequency for clock +'[^']+'" "$log" | sed -E "s/.*'(.*)'/\1/" | sort -u)
    if [[ -z $clocks ]]; then
      echo "  seed $seed: no frequency line"
      status=1
      continue
    fi
    for clock in $clocks; do
      line=$(grep -E "Max frequency for clock +'$clock'" "$log" | tail -n 1)
      echo "  seed $seed: ${line#*: }"
      [[ $line == *PASS* ]] || status=1
    done
  done
done

exit $status
