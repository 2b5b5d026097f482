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
the build of the bench in a copy of the tree. Rows 6 and 20 were caught after
the checks were strengthened, and rows 21 to 24 were drawn later (section 3).

| Row | Unit | Line | Operator | Check | Result | Time (s) |
|-----|------|------|----------|-------|--------|----------|
| 5 | trace_capture | 872 | relation-shift | trace-smoke | equivalent | not run |
| 6 | trace_capture | 1064 | relation-shift | trace-smoke | missed, caught after the bench fix | 33, 31 |
| 7 | trace_writer | 258 | arithmetic-swap | writer-smoke | caught | 16 |
| 8 | trace_writer | 398 | constant-bump | writer-smoke | caught | 16 |
| 9 | sdram_ctrl | 513 | constant-bump | sdram-smoke | caught | 12 |
| 10 | sdram_ctrl | 69 | constant-bump | sdram-smoke | equivalent, proven | not run |
| 11 | sdram_timer | 17 | constant-bump | sdram-smoke | equivalent | not run |
| 12 | trigger_buffer | 85 | constant-bump | trigger-smoke | does not build, removed | not run |
| 13 | trigger_buffer | 241 | constant-bump | trigger-smoke | equivalent | not run |
| 14 | trace_capture | 418 | bool-invert | trace-smoke | caught after the bench fix, line gone, removed | 31 |
| 15 | sdram_ctrl | 21 | constant-bump | sdram-smoke | equivalent | not run |
| 16 | sdram_timer | 19 | constant-bump | sdram-smoke | caught | 15 |
| 17 | trigger_buffer | 204 | bool-invert | trigger-smoke | caught | 11 |
| 18 | trigger_buffer | 200 | arithmetic-swap | trigger-smoke | caught | 14 |
| 19 | sdram_ctrl | 428 | constant-bump | sdram-smoke | equivalent, proven | not run |
| 20 | sdram_ctrl | 51 | constant-bump | sdram-smoke | missed, caught after the bench fix | 26, 17 |
| 21 | trace_capture | 249 | constant-bump | trace-smoke | equivalent | missed |
| 22 | trace_capture | 30 | constant-bump | trace-smoke | equivalent | missed |
| 23 | trace_capture | 598 | constant-bump | trace-smoke | equivalent | not run |
| 24 | trace_capture | 908 | bool-invert | trace-smoke | caught | 28 |

Seven rows are caught, two are missed, six are listed as equivalent and
one left the table. Every row was run at least once. The equivalent rows
and row 12 were run and missed before they were marked or removed.

## 3. Rows Missed at First

Rows 6 and 20 were missed in the first run and are caught since the checks
were strengthened (runs/trace_fill, rerun on commit fb14d94):

```
mutant 6: caught by trace-smoke (rtl/shell/trace_capture.sv:1196 relation-shift, 31 s)
mutant 20: caught by sdram-smoke (rtl/shell/sdram_ctrl.sv:51 constant-bump, 17 s)
```

Row 6 lets the space flag of `trace_fifo` stay high at DEPTH - 3 entries
instead of DEPTH - 4, so the input FIFO peaks at 4,096 entries instead of
4,095. No trace-smoke run used to fill a trace FIFO. trace-smoke now also
runs the fill scenario, which holds the reader off, and bounds the peak. The
fill run first failed on the unchanged tree, because 17 position records
were lost to a full FIFO without being counted, which was fixed in the
trace capture before the run went into trace-smoke.

Row 20 raises T_RAS from 6 to 7 cycles. Every command still met the part
timing, so only throughput changed. sdram-smoke now checks that every
command of a waiting queue head comes in the first cycle the part table
allows, and 905 commands of the mutant are late.

Row 14 set `lost_wait` out of reset and was caught after the bench fix of
this table. Its line left the trace capture with the fix of the position
losses, so the row left the table (commit c5436f6).

Rows 21 to 24 were drawn in the trace capture after that, each committed
before its run. Rows 21, 22 and 23 are equivalent (section 4), and row 24,
which sets the `any` flag of the loss slot search, is caught by trace-smoke
in 28 s.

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
| 21 | `pack_slot` 9 bits wide | loaded from the 8-bit `cut_slot` and read only through 8-bit slot fields |
| 22 | `out_llr` input 129 bits wide | the extra bit has no driver and every use takes the 128 lane bits |
| 23 | round-robin `sum` 5 bits wide | it holds at most 2 + 5 = 7, so every value and compare is unchanged |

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

- No row was drawn in uci_trace_tap or in the memory reads of usb_bridge.
- unit-sdram is not used as a check of any row.
- Rows 5, 11, 13, 15, 21, 22 and 23 rest on the written arguments above,
  not on proofs.
