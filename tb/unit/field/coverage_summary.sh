#!/usr/bin/env bash
# ============================================================================
# coverage_summary.sh : line coverage per RTL file
# ============================================================================
# usage: coverage_summary.sh ANNOTATED_DIR
# verilator_coverage marks a counted line with six digits, and a line that
# never ran with a leading '%'.

folder=$1
files=$(ls "$folder"/uci_*.sv 2>/dev/null)
if [ -z "$files" ]; then
  echo "coverage_summary: no annotated RTL in $folder"
  exit 1
fi

printf "%-26s %8s %8s %7s\n" "File" "Lines" "Hit" "Percent"
for file in $files; do
  awk -v name="$(basename "$file")" '
    /^%[0-9]{6}/ { total++; next }
    /^ [0-9]{6}/ { total++; hit++ }
    END {
      if (total == 0) { printf "%-26s %8s %8s %7s\n", name, 0, 0, "-"; exit }
      printf "%-26s %8d %8d %6.1f%%\n", name, total, hit, 100 * hit / total
    }' "$file"
done
