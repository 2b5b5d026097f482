# Crossbar and Small-Block Fold Timing Runs

## 1. Setup

Each unit is synthesized alone with `read_slang` and `synth_ecp5 -nowidelut`,
then placed and routed out of context with `nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static --freq 66.67 --seed 1`.
The target of 66.67 MHz (15 ns) is a third above the 50 MHz core clock, so
the full device can lose that much to routing. The runs are repeated with
`make xb-ooc`, and the logs are written to `build/xb/ooc/`.

The gated-clock pass of the image build runs before `synth_ecp5`, so the
gate enable of the fold reaches the clock enable of its flops and is timed.
Fold runs 1 to 3 below were made before the pass was available, with the
gate replaced by a wire.

## 2. Crossbar

The first run failed at 39.67 MHz. Its critical path ran through the count of
unselected lanes, which was built as a running sum from lane 0 to lane 15 of
each destination, so every lane waited for the one below it.

```
Info: Max frequency for clock 'clk': 39.67 MHz (FAIL at 66.67 MHz)
Info:   clk-to-q  0.40  0.40 Source sel_row_LUT4_Z_67_D_LUT4_Z_B_TRELLIS_FF_Q.Q
Info:                               rtl/subsystem/uci_crossbar.sv:103.37-103.49
```

The selection masks are now registered, and the shift amount of each lane is
the count of unselected lanes in its group of four plus the totals of the
groups below it. This adds one pipeline stage, so the crossbar latency is
five cycles. The second run passed with the path from the mask register
through the group counts.

```
Info: 1.80 ns logic, 3.78 ns routing
Info: Max frequency for clock 'clk': 179.40 MHz (PASS at 66.67 MHz)
```

The two runs are compared in the following table.

| Run | Change | Fmax (MHz) | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|
| 1 | serial skip count | 39.67 | 3,421 | 116 | 3,376 |
| 2 | registered masks, group counts | 179.40 | 3,438 | 28 | 4,232 |

## 3. Small-Block Fold

The first run met timing at 112.50 MHz but used 2,893 LUT4 and 1,279 CCU2C
for one fold, which is too large for three instances. Two causes were found
in the synthesis statistics. The saturation of the 32 results compared a
32-bit value against both limits, so each result had two carry chains. A slot
start loaded the accumulators instead of adding, which put a multiplexer in
front of all 864 accumulator bits.

Saturation now tests whether the bits above bit 7 are all equal. The slot
result is stored from the adder outputs in the cycle of the last word, and
the accumulators clear through the synchronous reset of their flops, so the
next slot can start in the following cycle without a load path. The
Reed-Muller rotator was also cut to a rotation of 16 lanes by the start
position modulo 16, with bit 4 of the position choosing accumulator j or
j + 16. The last run passed with the path from the adder tree through the
accumulator adder and the saturation into the write data of the result queue.

```
Info:      setup  0.00  10.43 Source result_queue.array.0.5$DPRAM_COMB1.WD
Info: 3.67 ns logic, 6.76 ns routing
Info: Max frequency for clock 'clk': 95.86 MHz (PASS at 66.67 MHz)
```

The runs are compared in the following table. The routing result of the
middle version was not kept, so only its synthesis figures are given.

| Run | Change | Fmax (MHz) | LUT4 | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|---|---|
| 1 | first version | 112.50 | 2,893 | 1,279 | 2,411 | 67 |
| 2 | bit-check saturation, rotation modulo 16 | not routed | 3,317 | 551 | 2,411 | 67 |
| 3 | result from adder outputs, synchronous clear | 95.86 | 2,416 | 551 | 2,402 | 67 |
| 4 | run 3 with the gated-clock pass | 93.82 | 2,440 | 551 | 2,402 | 67 |

In run 4 the worst path starts at the Reed-Muller operand flags, which fan out
to all 32 accumulators, and again ends at the result queue (10.66 ns, of
which 7.94 ns is routing). The crossbar gave 178.64 MHz in the same run.

## 4. Data Ring and Record Multiplexer

These two units were synthesized alone but not placed. The data ring steered
each of three assembled words to any of eight banks and picked each of two
read words from any of eight banks. Because the words of one cycle are
consecutive, the ring now makes the even and odd choice once and each bank
picks between two words. The record multiplexer searched the slot tracker
from the head with an indexed read per entry and source, which became two
priority encoders per source. The synthesis figures are listed in the
following table.

| Unit | Version | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| uci_data_ring | any-bank steering | 4,403 | 177 | 2,730 | 47 | 16 |
| uci_data_ring | parity steering | 3,066 | 175 | 2,154 | 47 | 16 |
| uci_record_mux | indexed search | 2,793 | 9 | 465 | 26 | 0 |
| uci_record_mux | priority encoders | 2,068 | 16 | 465 | 26 | 0 |

## 5. Record Multiplexer Slot Closing

The record multiplexer retired slots only from the head of its tracker, so a
slot that completed before an older one was counted late, and a core reset in
between lost the count. A flush also let a slot whose END token had already
left retire as done without any record. Each slot now closes in the cycle
after its last record enters the output queue, in any order, and its entry is
still freed in order from the head. A flushed slot with its END token gone
owes an ABORT record, which waits in the header stage register while no
header is queued and leaves through the same take as a header.

The unit was placed and routed with `make build/xb/ooc/uci_record_mux_pnr.log`
on seed 1 before and after the change, and with nextpnr alone on the same
netlists for seeds 2 and 3. The critical path after the change starts at the
captured source register and runs through the tracker search into a tracker
flop, the same search that limited the unit before.

```
Info: 2.56 ns logic, 7.79 ns routing
Info: Max frequency for clock 'clk': 96.67 MHz (PASS at 66.67 MHz)
```

The synthesis figures and the seed 1 result are compared in the following
table.

| Version | Fmax (MHz) | LUT4 | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|---|
| retire from the head | 101.83 | 1,665 | 16 | 925 | 63 |
| close in any order, owed ABORT | 96.67 | 1,919 | 19 | 951 | 63 |

Seeds 2 and 3 gave 98.27 and 100.23 MHz before the change and 96.15 and
97.16 MHz after it. An intermediate version that read the slot number of the
owed ABORT into a register of its own gave 86.95 MHz on seed 1, because the
slot table then took a second LUT RAM read port, so it was dropped. The
change was not timed in context on the full image.

## 6. Record Multiplexer with Slots without Data

Commit 8ac17ce closes a slot without data once its header and last field
record are in the output queue, and sends the ABORT of such a flushed slot
from the header stage. The unit was placed and routed again on commit
13354e7 with `make build/xb/ooc/uci_record_mux.json` and nextpnr on seeds 1
to 3 with the flow of section 5.

| Seed | Fmax (MHz) | Logic (ns) | Routing (ns) |
|---|---|---|---|
| 1 | 84.09 | 3.37 | 8.52 |
| 2 | 88.49 | 2.56 | 8.75 |
| 3 | 85.84 | 2.91 | 8.73 |

Every seed passes 66.67 MHz, a third above the core clock, with less margin
than the 96.2 to 97.2 MHz of section 5. The netlist has 1,957 LUT4, 19
CCU2C, 987 flip-flops and 64 DPR16X4 (1,919, 19, 951 and 63 before). On
seed 1 the worst path starts at the flop of the head's free flag and runs
through the carry chain of the oldest-first mask (`at_or_above_head`) into a
tracker flop, the same search as in section 5.

## 7. Open Points

Only seed 1 was run for each unit. The fold still takes about 3,500 LUT4
equivalents when each CCU2C is counted as two, so the three folds need about
10,500, and the unit table of the Specification (section 3.1) has no line for them. The
saturation of the 32 results alone takes about 700 LUT4 of each fold. The
data ring is three times the 1,000 LUTs that the unit table gives a buffer,
mostly in the row assembler (about 750 LUT4) and the bank steering. None of
these units has been timed in context on the full image.
