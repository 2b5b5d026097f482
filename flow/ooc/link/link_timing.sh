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

  # The last statistics block of the synthesis log is the whole unit
  cells=""
  for cell in LUT4 CCU2C TRELLIS_DPR16X4 TRELLIS_FF DP16KD; do
    count=$(grep -E "^\s+[0-9]+\s+$cell$" "$run/synth_$unit.log" | tail -n 1 | awk '{print $1}')
    cells+="${count:-0} $cell  "
  done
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
