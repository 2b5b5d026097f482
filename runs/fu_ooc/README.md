# Field Path Out-of-Context Timing

## 1. Runs

The polar field buffer (`uci_field_buffer`) and the polar core (`uci_fu_core`,
with `uci_fu_fold`) were timed alone at 66.7 MHz, a third above the 50 MHz
core clock. Each top was read with `read_slang`, synthesized with
`synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 66.7 --seed 1`.
The runs are repeated with `make field-ooc`.

The clock gate of the core is replaced by `ooc_clock_gate.sv`, a pass-through,
because the gated-clock conversion of the FPGA build is not part of an
out-of-context run. The enable that the conversion ANDs into every clock
enable of the core is therefore missing from these runs.

## 2. Results

The final runs gave the figures below (buffer RTL at commit 8897dd5, core RTL
at commit 9abff01). LUT4, CCU2C, DPR16X4 and FF are the `synth_ecp5` counts,
and COMB is the nextpnr count of logic cells.

| Top              | Fmax (MHz) | LUT4  | CCU2C | DPR16X4 | FF    | COMB  | DP16KD |
|------------------|-----------:|------:|------:|--------:|------:|------:|-------:|
| uci_field_buffer |      88.28 | 2,899 |    52 |      33 | 1,522 | 3,243 |     16 |
| uci_fu_core      |      81.78 | 3,960 |   561 |      76 | 2,072 | 5,964 |      8 |

Both tops pass at 66.7 MHz. A second run with `--seed 2`, on the core RTL of
commit 8897dd5, gave 93.68 MHz for the buffer and 83.36 MHz for the core. The
buffer's critical path runs from the second read stage (`r2_raw`) through the
SECDED decoder and the segment shifter to `seg_llr` (11.33 ns, 8.58 ns of it
routing). The core's runs from the column counter through the column-length
compare to `group_rows` (12.23 ns).

```
Info: Max frequency for clock 'clk': 88.28 MHz (PASS at 66.70 MHz)    uci_field_buffer
Info: Max frequency for clock 'clk': 81.78 MHz (PASS at 66.70 MHz)    uci_fu_core
```

## 3. Failing Runs and Fixes

The core failed three times before it passed. The table below lists the core
runs in order with the change made before each.

| Run | Change before the run                                  | Fmax (MHz) | Critical path                                          |
|-----|--------------------------------------------------------|-----------:|--------------------------------------------------------|
| 1   | setup product as a shift-and-add chain                 |      46.19 | setup search through the product and compare           |
| 2   | product registered, two cycles per search step         |      55.83 | the product alone, eight adders in series (17.9 ns)    |
| 3   | size search in steps of 16 and 1, two positions a word |      50.50 | EBR output, select, saturate, pack, queue (19.8 ns)    |
| 4   | binary search without product, output in three stages  |      83.93 | column length to `group_rows`                          |
| 5   | output rotated after saturation                        |      82.32 | column length to `group_rows` (12.15 ns)               |
| 6   | skewed transposer in eight small memories              |      84.15 | column length to `group_rows` (11.88 ns)               |
| 7   | transposer rotation merged into the bank rotation      |      83.46 | column length to `group_rows` (11.98 ns)               |
| 8   | output queue emptied by a flush before the first word  |      81.78 | column length to `group_rows` (12.23 ns)               |

The setup first formed T(T+1)/2 with a product, and registering the product
did not help because the shift-and-add chain alone took 17.9 ns. The size T
is now found by a binary search on tri(a + k) = tri(a) + k a + tri(k) with k
a power of two, so no product is formed. The output path of run 3 went from
the EBR data output through the position select, saturation and packing into
the output queue in one cycle. It now takes three registered stages, and the
queue was deepened to eight words so that the extra stages cost no
throughput.

The buffer passed from its first run at 88.28 MHz and was not changed for
timing.

## 4. Not Checked

Only seeds 1 and 2 were run. Hold is not reported by these runs. The gate
enable missing from the core (section 1) adds one AND to every clock enable
and was not timed. No I/O timing applies out of context.

The logic counts exceed the estimates of the specification. The buffer
estimate is 1,000 LUTs against 3,243 cells. Synthesis with one part removed
at a time puts the two SECDED decoders at about 550 LUT4, the segment shifter
at about 420 and the row assembler's shifter at about 480. The field unit
estimate is 6,500 LUTs and 6 EBRs for the polar core and the small-block fold
together, against 5,964 cells and 8 EBRs for the polar core alone.
