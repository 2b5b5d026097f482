#!/usr/bin/env bash
# ============================================================================
# check.sh : build and run one Murphi model, judge the result
# ============================================================================
#
# usage: check.sh MODEL.m OUTDIR [VARIANT EXPECTED_TEXT [RUMUR_OPTION...]]
# Without a variant the model must finish with "No error found". With one,
# the model is rebuilt with BROKEN set to VARIANT and must fail with a
# message containing EXPECTED_TEXT.

set -u

model=$1
outdir=$2
variant=${3:-0}
expected=${4:-}
shift $(( $# < 4 ? $# : 4 ))
extra=("$@")
limit=${MURPHI_TIME_LIMIT:-300}
threads=${MURPHI_THREADS:-2}

command -v rumur >/dev/null || { echo "FAIL: rumur not found (apt-get install rumur)"; exit 2; }
command -v cc >/dev/null    || { echo "FAIL: cc not found"; exit 2; }
[ -f "$model" ]             || { echo "FAIL: $model not found"; exit 2; }

name=$(basename "$model" .m)
tag=$name
[ "$variant" != 0 ] && tag=${name}_broken$variant
[ ${#extra[@]} -gt 0 ] && tag=${tag}_$(echo "${extra[*]}" | tr -c 'a-z0-9' '_' | sed 's/_*$//; s/__*/_/g; s/^_//')
mkdir -p "$outdir"
source_file=$outdir/$tag.m
log=$outdir/$tag.log

# variant selection
sed "s/^  BROKEN   : 0;/  BROKEN   : $variant;/" "$model" > "$source_file"
grep -q "^  BROKEN   : $variant;" "$source_file" \
  || { echo "FAIL: $name has no BROKEN constant to set"; exit 2; }

# generate and compile
rumur --threads "$threads" "${extra[@]}" --output "$outdir/$tag.c" "$source_file" > "$outdir/$tag.rumur.log" 2>&1 \
  || { cat "$outdir/$tag.rumur.log"; echo "FAIL: rumur rejected $tag"; exit 2; }
cc -std=gnu11 -O2 -mcx16 -o "$outdir/$tag" "$outdir/$tag.c" -lpthread \
  || { echo "FAIL: cc failed on $tag"; exit 2; }

# run
start=$(date +%s)
timeout "$limit" "$outdir/$tag" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
message=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
[ -z "$message" ] && message=$(grep -m1 -E 'violated|not hit' "$log" | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "FAIL: $tag timed out after ${limit} s"
  exit 1
fi

if [ "$variant" = 0 ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$states" ]; then
    echo "PASS: $tag, $states, ${elapsed} s"
    exit 0
  fi
  echo "FAIL: $tag exit $status: ${message:-no status line}"
  exit 1
fi

# broken variant
if [ $status -ne 0 ] && grep -qF -- "$expected" "$log"; then
  echo "PASS: $tag fails as expected: $message (${elapsed} s)"
  exit 0
fi
echo "FAIL: $tag exit $status, expected \"$expected\", got: ${message:-no error}"
exit 1
