# Planted-Bug Rows in the Trace and SDRAM Units

## 1. Draws

The planted-bug table (tests/mutants/table.tsv) gained rows in the trace
capture, trace writer, SDRAM controller, SDRAM timer and trigger buffer. Each
row was drawn by `tools/mutants.py draw` with its own seed and committed
before it was run. Rows 5 to 13 came first (seeds 2101 to 2105), and rows
14 to 20 replaced rows that turned out equivalent or did not build (seeds
2111 to 2133).

A drawn HDL row must now pass two front ends before it enters the table:
Verilator lint, as the benches build, and `read_slang`, as synthesis reads
the image. The row's check must also name the file in its recipe
(`make -n -B`). Before this, a mutant that no longer parsed counted as
caught, and about a third of the relation-shift candidates in the trace
capture were nonblocking assignments. The operators themselves are
unchanged, so rows 1 to 4 mutate exactly as before.

## 2. Results

The rows in the new units and their results are listed in the following
table. Times are from the full `make mutants` run on commit 81bb30d and include
the build of the bench in a copy of the tree.

| Row | Unit | Line | Operator | Check | Result | Time (s) |
|-----|------|------|----------|-------|--------|----------|
| 5 | trace_capture | 872 | relation-shift | trace-smoke | equivalent | not run |
| 6 | trace_capture | 1064 | relation-shift | trace-smoke | missed | 33 |
| 7 | trace_writer | 258 | arithmetic-swap | writer-smoke | caught | 16 |
| 8 | trace_writer | 398 | constant-bump | writer-smoke | caught | 16 |
| 9 | sdram_ctrl | 513 | constant-bump | sdram-smoke | caught | 12 |
| 10 | sdram_ctrl | 69 | constant-bump | sdram-smoke | equivalent, proven | not run |
| 11 | sdram_timer | 17 | constant-bump | sdram-smoke | equivalent | not run |
| 12 | trigger_buffer | 85 | constant-bump | trigger-smoke | does not build, removed | not run |
| 13 | trigger_buffer | 241 | constant-bump | trigger-smoke | equivalent | not run |
| 14 | trace_capture | 418 | bool-invert | trace-smoke | caught after the bench fix | 31 |
| 15 | sdram_ctrl | 21 | constant-bump | sdram-smoke | equivalent | not run |
| 16 | sdram_timer | 19 | constant-bump | sdram-smoke | caught | 15 |
| 17 | trigger_buffer | 204 | bool-invert | trigger-smoke | caught | 11 |
| 18 | trigger_buffer | 200 | arithmetic-swap | trigger-smoke | caught | 14 |
| 19 | sdram_ctrl | 428 | constant-bump | sdram-smoke | equivalent, proven | not run |
| 20 | sdram_ctrl | 51 | constant-bump | sdram-smoke | missed | 26 |

Seven rows are caught, two are missed, six are listed as equivalent and
one left the table. Every row was run at least once. The equivalent rows
and row 12 were run and missed before they were marked or removed.

## 3. Missed Rows

Row 6 lets the space flag of `trace_fifo` stay high at DEPTH - 3 entries
instead of DEPTH - 4. The flag is registered and the arbiter is registered
too, so three writes can follow the last high flag, and the input FIFO then
peaks at 4,096 entries instead of 4,095. The FIFO never overflows, but the
entries lost to a full FIFO change. No trace-smoke run fills a trace FIFO
(input peak 1,620 of 4,096 entries in the slow run), so the flag never
decides. The bench now takes `+stall`, which holds the reader off for the
first core cycles, and checks the input-FIFO peak. `make trace-fill` runs it
with dense inputs and catches the mutant (`input FIFO peak 4096 entries,
want 4095`). It is not part of trace-smoke, because it fails on the
unchanged tree:

```
ERROR 331990000: stream 0: 3920 LLRs missing, 3648 counted lost to a full FIFO
input FIFO peak 4095 entries
```

With the input FIFO full, 17 position records (272 LLRs) are lost without
being counted. The cause in the trace capture has not been found. Row 6
therefore stays a miss of trace-smoke.

Row 14 sets `lost_wait` out of reset. The capture then sends a full-FIFO
mark of 0 LLRs for slot 0 and sets the full bit of TRACE_DROP_LAST until
the next loss. The bench accepted both, because it added the mark's count
(zero) and read TRACE_DROP_LAST only at the end. It now fails a full-FIFO
mark of no LLRs, and any full-FIFO mark in a run that fills no FIFO:

```
ERROR 1263000: full-FIFO mark of no LLRs, 00000000000000000000000800000000
ERROR 1263000: full-FIFO mark 00000000000000000000000800000000 in a run that fills no FIFO
```

Row 20 raises T_RAS from 6 to 7 cycles. Every command still meets the part
timing, and only the random traffic slows down (37,916 cycles for 6,000
requests against 36,731). sdram-smoke checks minimum command spacing and
data, not throughput, so the row is a miss. A cycle budget on the random
run, or a part-model check that a PRECHARGE held back by tRAS comes exactly
at tRAS, would catch it. Neither was added.

## 4. Equivalent Rows

Rows 10 and 19 are proven by `make mutants-prove`, which runs yosys
`equiv_make`, `equiv_simple` and `equiv_induct` on sdram_ctrl with the
out-of-context I/O stand-ins. The same proof fails on row 9, which
sdram-smoke catches. The other rows are equivalent by the argument in the
following table. Their proofs did not close in yosys, because the widened
registers leave unreachable states that induction does not exclude, and
trace_capture did not finish `equiv_simple` within 15 minutes.

| Row | Mutant | Reason |
|-----|--------|--------|
| 5 | loop over ports runs to PORTS | the extra read of `loss_valid_q[12]` is out of range and returns X, so the `if` takes no branch. A reduced module with the same loop was proven equal after `read_slang` |
| 10 | MODE_WORD 14 bits wide | the value fits 13 bits and the OR with the address truncates to 13 bits |
| 11 | timer counter one bit wider | the counter only holds 0 to CYCLES - 1, which fits either width, and every compare gives the same result |
| 13 | `read_word_q` 4 bits wide | it is loaded only from `rd_addr[2:0]` and reset to 0, so the extra bit stays 0 |
| 15 | `req_wdata` 33 bits wide | the port is only stored into 32-bit slot registers |
| 19 | `stage_wdata` 33 bits wide | proven, the extra bit is never driven to a pin |

Row 12 selects `reg_wdata[24:16]` of a 24-bit vector. Verilator builds it
with a warning and the assignment truncates it to the original bits, but
`read_slang` refuses the select, so the mutant cannot enter the image and
the row left the table.

Five of the eleven constant-bump rows are equivalent, because the first
number of a declaration line is its width. Later draws in HDL can pass
`--operators` without constant-bump if this rate is too high.

## 5. CI Time

The time of `make mutants` before and after the new rows is listed in the
following table. Both runs were on two cores of the shared machine.

| Table | Rows run | Baselines | Time (s) |
|-------|----------|-----------|----------|
| rows 1 to 4 | 4 | 4 | 206 |
| rows 1 to 20 | 13 | 8 | 453 |

Each new row takes 11 to 33 s, most of it the Verilator build of its bench
in the copy, and the four new baselines take 87 s, so the table adds 247 s
to CI (about 26 to 30 minutes in all). The baselines cost as much as the
rows, so running fewer rows saves little. Moving rows 8, 16 and 18, which
repeat a check that another caught row already builds, to the release run
would save about 45 s. A larger saving would come from running two rows at
a time after the parallel part of CI, when both cores are free, which
`tools/mutants.py` does not do yet. Rows 6 and 20 fail `make mutants` until
their checks are strengthened, and they stay in so that CI shows them.

## 6. Not Checked

- No row was drawn in uci_trace_tap or in the memory reads of usb_bridge,
  because their only check, `make top-trace-smoke`, fails on the unchanged
  tree (`trace: filler at word 0, where a group of five still fits`).
- unit-sdram was not used as a check, because it fails on the read capture.
- trace.mk and sdram.mk build with `verilator -j 3`. The runs above were
  held to two cores with `taskset`.
- `make trace-fill` fails on the unchanged tree, as described in section 3.
