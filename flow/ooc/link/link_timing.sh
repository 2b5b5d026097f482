#!/usr/bin/env bash
# ============================================================================
# link_timing.sh : summary and pass check of the link OOC runs
# ============================================================================

run=$1
shift
status=0

for unit in "$@"; do
  log="$run/pnr_$unit.log"
  if [[ ! -f $log ]]; then
    echo "$unit: no nextpnr log"
    status=1
    continue
  fi

  cells=$(grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$" \
            "$run/synth_$unit.log" | awk '{printf "%s %s  ", $1, $2}')
  echo "$unit: $cells"

  # nextpnr prints the placed figures first and the routed figures last
  clocks=$(grep -oE "Max frequency for clock +'[^']+'" "$log" | sed -E "s/.*'(.*)'/\1/" | sort -u)
  if [[ -z $clocks ]]; then
    echo "$unit: no frequency line"
    status=1
    continue
  fi
  for clock in $clocks; do
    line=$(grep -E "Max frequency for clock +'$clock'" "$log" | tail -n 1)
    echo "  ${line#*: }"
    [[ $line == *PASS* ]] || status=1
  done
done

exit $status
