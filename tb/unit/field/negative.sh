#!/usr/bin/env bash
# ============================================================================
# negative.sh : every unit bench check caught on a broken input
# ============================================================================
# usage: negative.sh BUILD_DIR CASE_DIR
# The field, small fold and record mux binaries of the asic view must exist
# under BUILD_DIR. Mutant builds are made here.

build=$1
cases=$2
work=$build/negative
verilate="verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --timescale 1ns/1ps -CFLAGS -O1"
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# copy CASE NAME: a writable copy of a case folder
copy() {
  mkdir -p "$work/$2"
  cp "$cases/$1/stim.txt" "$cases/$1/expect.txt" "$work/$2/"
}

# expect_fail WHAT BINARY FOLDER [PLUSARG...]: the run must not pass
expect_fail() {
  local what=$1 binary=$2 folder=$3
  shift 3
  local log=$work/$(basename "$folder").log
  timeout 100 "$binary" +case=probe +stim="$folder/stim.txt" +expect="$folder/expect.txt" "$@" \
    > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS probe" "$log"; then
    echo "MISSED $what"
    missed=$((missed + 1))
  else
    echo "CAUGHT $what: $(grep -m 1 '^ERROR\|%Error' "$log" | cut -c 1-150)"
    caught=$((caught + 1))
  fi
}

# changed FILE: the edit before it must have changed FILE
changed() {
  if cmp -s "$1" "$1.orig"; then
    echo "MISSED edit of $1 did not apply"
    missed=$((missed + 1))
    return 1
  fi
}

# corrupt FILE PREFIX: flip lane 0 of the first line that starts with PREFIX
corrupt() {
  cp "$1" "$1.orig"
  python3 - "$1" "$2" <<'PY'
import sys
path, prefix = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")
for number, line in enumerate(lines):
    if line.startswith(prefix):
        lines[number] = line[:-2] + f"{int(line[-2:], 16) ^ 0x5a:02x}"
        break
open(path, "w").write("\n".join(lines))
PY
  changed "$1"
}

edit() {
  cp "$1" "$1.orig"
  sed -i "$2" "$1"
  changed "$1"
}

field=$build/field/asic/Vtb_field_unit
small=$build/small_fold/asic/Vtb_small_fold
mux=$build/record_mux/asic/Vtb_record_mux

# ----------------------------------------------------------------------------
# Polar field unit bench
# ----------------------------------------------------------------------------
copy field_modes field_value
corrupt "$work/field_value/expect.txt" "O " &&
  expect_fail "field LLR value" "$field" "$work/field_value"

copy field_modes field_extra
edit "$work/field_extra/expect.txt" '0,/^O /{/^O /d}' &&
  expect_fail "field word the model does not expect" "$field" "$work/field_extra"

copy field_modes field_missing
echo "O 7f 1 10 00000000000000000000000000000000" >> "$work/field_missing/expect.txt"
expect_fail "field word never delivered (drain time-out)" "$field" "$work/field_missing"

copy field_modes field_parse
edit "$work/field_parse/stim.txt" '5s/^W \(.\) /W \1  /' &&
  expect_fail "field stimulus line with two spaces" "$field" "$work/field_parse"

copy field_modes field_noend
edit "$work/field_noend/stim.txt" '/^E$/d' &&
  expect_fail "field stimulus without end line" "$field" "$work/field_noend"

mkdir -p "$work/field_nofile"
expect_fail "field case without files" "$field" "$work/field_nofile"

copy field_limits field_latency
edit "$work/field_latency/stim.txt" 's/^L a3c$/L 800/' &&
  expect_fail "latency over a 2,048-cycle budget" "$field" "$work/field_latency"

copy field_abort field_room
edit "$work/field_room/stim.txt" '0,/^A 1$/s/^A 1$/A 0/' &&
  expect_fail "field_room check" "$field" "$work/field_room"

# ECC counts with the decoder left uncorrected, and accumulators one bit short
mkdir -p "$work/rtl"
cp rtl/subsystem/uci_secded.sv "$work/rtl/uci_secded.sv"
edit "$work/rtl/uci_secded.sv" 's/data_out\[j\] = ~data\[j\]/data_out[j] = data[j]/' &&
  $verilate --top-module tb_field_unit -Mdir "$work/secded" -o Vtb \
    rtl/pkg/uci_pkg.sv rtl/wrappers/asic/*.sv "$work/rtl/uci_secded.sv" \
    rtl/subsystem/uci_field_buffer.sv rtl/subsystem/uci_fu_fold.sv rtl/subsystem/uci_fu_core.sv \
    rtl/subsystem/uci_field_unit.sv tb/unit/field/tb_field_unit.sv > "$work/secded.build.log" 2>&1 &&
  expect_fail "ECC correction removed from the decoder" "$work/secded/Vtb" "$cases/field_ecc"

cp rtl/pkg/uci_pkg.sv "$work/rtl/uci_pkg.sv"
edit "$work/rtl/uci_pkg.sv" 's/POLAR_ACC_BITS = 16;/POLAR_ACC_BITS = 15;/' &&
  $verilate --top-module tb_field_unit -Mdir "$work/polar15" -o Vtb \
    "$work/rtl/uci_pkg.sv" rtl/wrappers/asic/*.sv rtl/subsystem/uci_secded.sv \
    rtl/subsystem/uci_field_buffer.sv rtl/subsystem/uci_fu_fold.sv rtl/subsystem/uci_fu_core.sv \
    rtl/subsystem/uci_field_unit.sv tb/unit/field/tb_field_unit.sv > "$work/polar15.build.log" 2>&1 &&
  expect_fail "15-bit polar accumulators at 256 folds" "$work/polar15/Vtb" "$cases/field_limits"

# ----------------------------------------------------------------------------
# Small-block fold bench
# ----------------------------------------------------------------------------
copy small_fold_codes small_value
corrupt "$work/small_value/expect.txt" "O " &&
  expect_fail "small fold LLR value" "$small" "$work/small_value"

copy small_fold_fullscale small_block
edit "$work/small_block/stim.txt" '$s/^E$/P 2 2\nW 0 10 00000000 00000000000000000000000000000000\nE/' &&
  expect_fail "small fold stimulus ending inside a repeated block" "$small" "$work/small_block"

for bits in 24 26; do
  cp rtl/pkg/uci_pkg.sv "$work/rtl/uci_pkg_$bits.sv"
  edit "$work/rtl/uci_pkg_$bits.sv" "s/SMALL_ACC_BITS = 27;/SMALL_ACC_BITS = $bits;/" &&
    $verilate --top-module tb_small_fold -Mdir "$work/small$bits" -o Vtb \
      "$work/rtl/uci_pkg_$bits.sv" rtl/wrappers/asic/*.sv rtl/subsystem/uci_small_fold.sv \
      tb/unit/small_fold/tb_small_fold.sv > "$work/small$bits.build.log" 2>&1 &&
    expect_fail "$bits-bit small-block accumulators at full scale" "$work/small$bits/Vtb" \
      "$cases/small_fold_fullscale"
done

# ----------------------------------------------------------------------------
# Record multiplexer bench
# ----------------------------------------------------------------------------
expect_fail "priority rules reversed" "$mux" "$cases/record_mux_priority" +invert_priority

copy record_mux_packing mux_header
corrupt "$work/mux_header/expect.txt" "0 " &&
  expect_fail "HEADER byte" "$mux" "$work/mux_header"

copy record_mux_packing mux_data
corrupt "$work/mux_data/expect.txt" "1 " &&
  expect_fail "DATA LLR" "$mux" "$work/mux_data"

copy record_mux_abort mux_marker
edit "$work/mux_marker/expect.txt" '0,/^X /{/^X /d}' &&
  expect_fail "aborted slot expected to complete" "$mux" "$work/mux_marker"

copy record_mux_basic mux_field
corrupt "$work/mux_field/expect.txt" "2 " &&
  expect_fail "field record LLR" "$mux" "$work/mux_field"

# ----------------------------------------------------------------------------
# Runner: time-out and missing binary count as failures
# ----------------------------------------------------------------------------
if tb/unit/field/run_cases.sh probe 1 "$work/runner" "asic=$field" "$cases/field_limits" \
     > "$work/runner.log" 2>&1; then
  echo "MISSED runner time-out"; missed=$((missed + 1))
else
  echo "CAUGHT runner time-out: $(tail -1 "$work/runner.log")"; caught=$((caught + 1))
fi
if tb/unit/field/run_cases.sh probe 10 "$work/runner" "asic=$work/none" "$cases/field_limits" \
     > "$work/runner.log" 2>&1; then
  echo "MISSED runner without binary"; missed=$((missed + 1))
else
  echo "CAUGHT runner without binary: $(tail -1 "$work/runner.log")"; caught=$((caught + 1))
fi

echo "unit-field-negative: $caught passed, $missed failed"
[ $missed -eq 0 ]
