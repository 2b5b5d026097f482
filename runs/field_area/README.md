# Field Path Logic Cells

## 1. Method

Each unit was measured alone. The RTL was read with `read_slang`, passed
through the gated-clock conversion of the image build
(`flow/gated_clock_to_enable.py`), synthesized with `synth_ecp5 -nowidelut`
and packed with `nextpnr-ecp5 --85k --package CABGA554 --out-of-context
--pack-only`. TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW and DP16KD are read from
the pack log. The commands were run by hand from a scratch script, so no make
target repeats them.

```
yosys -y flow/gated_clock_to_enable.py -p "read_verilog -sv -lib rtl/wrappers/fpga/uci_clock_gate.sv;
  read_slang --top TOP rtl/pkg/uci_pkg.sv rtl/wrappers/fpga/uci_sram_1r1w.sv rtl/subsystem/...;
  hierarchy -check -top TOP; proc; flatten; opt_clean; gated_clock_to_enable;
  synth_ecp5 -nowidelut -top TOP -json TOP.json"
nextpnr-ecp5 --85k --package CABGA554 --out-of-context --json TOP.json --pack-only
```

Every step was proven by `make unit-field` or `make unit-small-fold`, then
`make subsystem-test subsystem-div-reset` in both wrapper views on the
commit itself. The SECDED step also ran `make field-smoke` and
`make unit-record-mux`. Most steps change internal state that the outputs
only see under a condition (forward register, pack lanes, skid storage), so
they were not run through a yosys equivalence check. The lane mask of the
small fold changes no state and was also proven equivalent to the version
before it, and a copy shifted by one lane more was seen to fail.

```
read_slang ... --top fold_gold --top fold_gate; proc; flatten fold_gold fold_gate;
memory fold_gold fold_gate; memory_map fold_gold fold_gate; opt_clean; async2sync;
equiv_make fold_gold fold_gate equiv; hierarchy -top equiv;
equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert
Found 8880 $equiv cells in equiv: Of those cells 8880 are proven and 0 are unproven.
ERROR: Found 16 unproven $equiv cells in 'equiv_status -assert'.     (planted fault)
```

## 2. Causes and Fixes

The output stage of the core chose lane k of a chunk from all sixteen row
positions and saturated through two 32-bit compares per lane. A chunk always
starts at a multiple of its own size, so lane k now selects only among the
positions whose low bits match k. The shorten test compares the row once
against e_block, and saturation tests that bits 7 up agree.

The record path of the core shifted a pack register down by one chunk per
write, kept eight words in a queue and copied each word into a two-entry
skid, which Yosys also put into LUT RAM. One memory of FIFO_DEPTH + 3 words
now holds the queue, the skid words and the word in fill. A chunk is
written into its own lanes, and the output reads the memory at the count of
words taken. The counts that decide valid and last are unchanged.

In the fold, the gate that writes zeros on a clear sat in a second LUT level
because the ungated sum also fed the forward register. The forward register
now takes the gated write data, which equals the sum whenever it is read.
The group row counts of the core moved from flops with a clear multiplexer
per entry into one 4 x 4 LUT RAM per column.

The result queue of the small fold (16 x 266 bits, registered read) was
67 LUT RAMs. The FPGA wrapper now passes the parameter FPGA_RAM_STYLE to the
ram_style attribute, and the fold asks for block RAM, so the queue takes
8 EBRs. The 29 Reed-Muller accumulators of the fold were meant to add in
24 bits, but a size cast to 27 bits made the addition context-determined at
27 bits, so each chain was one CCU2C too long. The sum is now formed in a
24-bit variable and then sign-extended. The sixteen compares of a lane
number against the word's count each took a short carry chain, and a mask
shifted by the count now gives the same bits.

The SECDED decoder flips each data bit on one AND of two syndrome
predecodes instead of a seven-bit compare per bit. The slot and parameters
of the buffer's two halves moved from 14 LUT RAMs of two entries into flops,
which need one 2:1 multiplexer per bit.

## 3. Results

The counts before and after are listed in the following table.

| Unit               | COMB before | COMB after | FF before | FF after | RAMW before | RAMW after | DP16KD before | DP16KD after |
|--------------------|------------:|-----------:|----------:|---------:|------------:|-----------:|--------------:|-------------:|
| uci_fu_core        |       6,136 |      4,207 |     1,496 |    1,250 |         114 |         90 |             8 |            8 |
| uci_small_fold     |       3,673 |      3,160 |     2,288 |    2,022 |          67 |          0 |             0 |            8 |
| uci_field_buffer   |       2,315 |      2,211 |       639 |      751 |          33 |         19 |            16 |           16 |

With three instances of each field unit, the field path drops from 36,372 to
28,734 logic cells. Measured as one top (`uci_field_unit`), a polar field
unit goes from 8,478 to 6,430 logic cells. The SECDED change also takes the data ring from 3,472
to 3,435 logic cells (only its logic cells were measured). The small folds
take 24 more EBRs.

The out-of-context timing runs at 66.7 MHz (seed 1) are listed below. The
core and the buffer were run with `make field-ooc`, and the small fold with
the `xb-ooc` rule for `uci_small_fold`, on commit 521b24f before and on
commit 6a51343 (core), on the last buffer commit and on the last small-fold
commit after.

| Top              | Fmax before (MHz) | Fmax after (MHz) |
|------------------|------------------:|-----------------:|
| uci_fu_core      |             82.97 |            80.68 |
| uci_field_buffer |             94.37 |            96.67 |
| uci_small_fold   |             90.85 |            83.49 |

```
Info: Max frequency for clock 'clk': 80.68 MHz (PASS at 66.70 MHz)     uci_fu_core
Info: Max frequency for clock 'clk': 96.67 MHz (PASS at 66.70 MHz)     uci_field_buffer
Info: Max frequency for clock 'clk': 83.49 MHz (PASS at 66.67 MHz)     uci_small_fold
```

The core's critical path still runs from the column counter through the
column length to the group row counts (12.40 ns, 7.47 ns of it routing).

## 4. Open Points

The whole image was not synthesized or routed with these changes. In the
image, the small fold's words now leave an EBR output register through one
multiplexer, and the core's words leave a LUT RAM read port, and neither
path to the record multiplexer has been timed there.

In the ASIC view, the core's record memory is a register file of eleven
words, so fo_llr passes an eleven-way multiplexer there.

Tried and dropped, because the count did not fall: a log rotator for the
fold lanes (6 cells less), the buffer's tail words in flops (24 more),
a halving register in place of the setup shifter (22 more), narrower setup
and fold-position arithmetic (30 to 70 more), and a thermometer count of the
row lanes (25 less, at the cost of a new invariant). Single runs differ by
tens of cells after small changes, so gains below about 30 cells are not
told apart from the spread of ABC.
