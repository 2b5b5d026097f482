#!/usr/bin/env bash
# ============================================================================
# run_cases.sh : run unit bench cases in each view and count
# ============================================================================
# usage: run_cases.sh LABEL TIMEOUT LOGDIR VIEW=BINARY[,VIEW=BINARY] CASE_DIR... [-- PLUSARG...]
# With COVERAGE_DIR set, each run writes its coverage file there.

label=$1
limit=$2
logs=$3
views=$4
shift 4

cases=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  cases+=("$1")
  shift
done
[ "${1:-}" = "--" ] && shift
extra=("$@")

passed=0
failed=0
if [ ${#cases[@]} -eq 0 ]; then
  echo "FAIL $label: no case folders"
  failed=1
fi

# A case that crashes, times out or prints no verdict counts as failed
for pair in ${views//,/ }; do
  view=${pair%%=*}
  binary=${pair#*=}
  mkdir -p "$logs/$view"
  if [ ! -x "$binary" ]; then
    echo "FAIL $label $view: no bench binary $binary"
    failed=$((failed + ${#cases[@]} + 1))
    continue
  fi
  for folder in "${cases[@]}"; do
    name=$(basename "$folder")
    log=$logs/$view/$name.log
    if [ ! -f "$folder/stim.txt" ] || [ ! -f "$folder/expect.txt" ]; then
      echo "FAIL $view $name: missing stim.txt or expect.txt"
      failed=$((failed + 1))
      continue
    fi
    coverage=()
    [ -n "${COVERAGE_DIR:-}" ] && coverage=(+verilator+coverage+file+"$COVERAGE_DIR/${view}_$name.dat")
    timeout "$limit" "$binary" +case="$name" +stim="$folder/stim.txt" \
      +expect="$folder/expect.txt" "${extra[@]}" "${coverage[@]}" > "$log" 2>&1
    status=$?
    verdict=$(grep -E "^(PASS|FAIL) $name( |$)" "$log" | tail -1)
    grep -E "^(LATENCY|NOTE|ECC|SUM)" "$log" | sed "s/^/  $view: /"
    if [ $status -eq 0 ] && [ "${verdict%% *}" = "PASS" ]; then
      echo "PASS $view $name"
      passed=$((passed + 1))
    else
      echo "FAIL $view $name (status $status${verdict:+, $verdict})"
      grep -m 6 "^ERROR\|%Error" "$log" | cut -c 1-400 | sed 's/^/  /'
      [ -z "$verdict" ] && tail -3 "$log" | sed 's/^/  /'
      failed=$((failed + 1))
    fi
  done
done

echo "$label: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
