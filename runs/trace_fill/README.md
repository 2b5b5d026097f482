# Trace Capture with a Full Input FIFO

## 1. Cause

The fill run of the trace capture bench (seed 9, dense field inputs, 600 slots, reader stopped for the first 15,000 core cycles) lost position records without counting them:

```
ERROR 331990000: stream 0: 3920 LLRs missing, 3648 counted lost to a full FIFO
input FIFO peak 4095 entries
```

Two faults in the slot decision of the position records were behind the 272 LLRs.

A staged record read its decision from the 16-entry `decision` ring by the 4-bit sequence number of its slot, and the decision counted as known only while that slot start lay one to twelve starts back. With the input FIFO full, the head of the position staging waited for a grant while slot starts went on. At 13 starts or more behind, the head was no longer known and blocked its staging, and after the sequence number wrapped it read the decision of a slot sixteen starts later. A record of a traced slot was then popped as untraced, so it neither entered the FIFO nor was counted. In the fill run the head sat 13 to 15 starts behind in 650 core cycles, and 18 records (288 LLRs) were lost this way.

A record lost at a full staging before its slot start was seen waited in one register (`lost_wait`). A loss of a second such slot counted the waiting one at once, whatever its decision. The bench sends the records of a short slot ahead of its start, so two slots can wait together. In the fill run one record of slot 240 was counted although ENABLE was low at that slot start, 16 LLRs too many.

## 2. Fix

The position staging is now `trace_decide_stage`. Each entry holds the known flag and the decision of its slot. An entry whose slot start has not been seen takes ENABLE in the cycle of that start, so the decision survives any wait behind the FIFO. A record whose slot is known and not traced is no longer staged.

A loss ahead of its slot start waits in one of four places, selected by the low two bits of the sequence number. At that slot start the loss is counted on port 11 if ENABLE is high and cleared otherwise. The four places cover the sequence numbers that are not yet known (sos_seq to sos_seq + 3), so two waiting slots never share a place. The count of a place is six bits wide, like every loss port. A simulation assertion therefore fires when a fourth record of one slot is lost ahead of its start.

## 3. Results

The fill run before and after each fix is listed in the following table. Stream 0 is the position record stream.

| Tree | Stream 0 missing (LLRs) | Counted lost (LLRs) | Result |
|------|-------------------------|---------------------|--------|
| before | 3,920 | 3,648 | FAIL |
| decision kept in the staging entry | 3,920 | 3,936 | FAIL |
| and losses waiting per sequence number | 3,920 | 3,920 | PASS |

`make trace-smoke` now includes the fill run, and `make trace-fill` runs it alone. The bench used to require an input FIFO peak of exactly 4,095 entries, which only holds when the arbiter writes in each of the three cycles after the space flag falls. Seeds 1 and 6 of the fill scenario reach 4,094 and failed on that alone. The bench now fails any run whose peak is above 4,095, any cycle in which the space flag is low although more than three places were free in the cycle before, and a stall run whose peak stays below 4,092. Seeds 1 to 11 of the fill scenario pass.

The following faults were planted in copies of the trace capture and run on the fill scenario, or on trace-smoke where named.

| Planted fault | Bench result |
|---------------|--------------|
| space flag at `<= DEPTH - 3` (planted-bug row 6) | `input FIFO peak 4096 entries, above 4095` |
| space flag at `< DEPTH - 4` | `input FIFO space withheld at 4092 entries` |
| `lost_wait` set out of reset (trace-smoke, seed 1) | `full-FIFO mark of no LLRs` |
| assertion limit lowered to one record | `more than three position records of slot 171 lost ahead of its start`, run stopped |

Row 6 is caught by trace-smoke in the planted-bug run:

```
$ python tools/mutants.py run 6 14 20
mutant 6: caught by trace-smoke (rtl/shell/trace_capture.sv:1162 relation-shift, 28 s)
mutant 14: FAIL, line gone from rtl/shell/trace_capture.sv
mutant 20: caught by sdram-smoke (rtl/shell/sdram_ctrl.sv:51 constant-bump, 15 s)
2 passed, 1 failed
```

## 4. SDRAM Command Timing

Planted-bug row 20 raises T_RAS of `sdram_ctrl` from 6 to 7 cycles. Every command still meets the part timing, so sdram-smoke missed it. The bench now times the commands of the queue head. The open-row policy leaves no idle cycle in front of them, so once the head request has waited in the queue each of its commands must reach the pins in the first cycle that the part table of the Specification, section 6.6, allows after the previous command. The rules are as follows.

| Command | First allowed cycle, the latest of |
|---------|-----------------------------------|
| PRECHARGE, one bank | previous command + 1, ACTIVE + tRAS, WRITE + tWR |
| ACTIVE | previous command + 1, PRECHARGE + tRP, ACTIVE + tRC, any ACTIVE + tRRD, REFRESH + tRFC |
| READ | previous command + 1, ACTIVE + tRCD |
| WRITE | previous command + 1, ACTIVE + tRCD, READ + CL + 2 |

A command is timed only if its request was taken at least four cycles before the previous command reached the pins. The decision is two cycles ahead of the pins, so the request was then in the queue when the previous command was chosen. The bench also fails a command whose bank, row, column or direction is not that of the head request, and a run in which a PRECHARGE bound by tRAS, one bound by tWR, an ACTIVE or an access was never timed. The controller's own two-cycle hold after ACTIVE, PRECHARGE and REFRESH never binds, because tRCD, tRP and tRFC are longer.

The results on the unchanged controller and on planted copies are listed in the following table.

| Controller | Result |
|------------|--------|
| unchanged | 3,826 PRECHARGE (907 bound by tRAS, 64 by tWR), 3,978 ACTIVE and 6,127 accesses timed, 0 mistimed, PASS |
| T_RAS 7 (row 20) | 905 mistimed, first `mistimed PRECHARGE at cycle 5849, first allowed 5848` |
| T_WR 3 | fails, first `mistimed PRECHARGE at cycle 6039, first allowed 6038` |
| T_RP 4 | fails, first `mistimed ACTIVE at cycle 5821, first allowed 5820` |
| READ_TO_WRITE CL + 1 | fails, `mistimed WRITE at cycle 5858, first allowed 5859`, and the contention check |

```
$ python tools/mutants.py run 20 9 16
baseline sdram-smoke: passes on the unchanged tree (35 s)
mutant 9: caught by sdram-smoke (rtl/shell/sdram_ctrl.sv:517 constant-bump, 20 s)
mutant 16: caught by sdram-smoke (rtl/shell/sdram_timer.sv:19 constant-bump, 18 s)
mutant 20: caught by sdram-smoke (rtl/shell/sdram_ctrl.sv:51 constant-bump, 19 s)
3 passed, 0 failed
```

## 5. Writer Pace in the Densest Slot inside the UCI Share

The top-level case `trace_densest_share` (273 PRBs, 256QAM, four layers,
HARQ-ACK puncturing CSI part 2 in the first 2,129 REs of symbol 1) lost four
MARK entries of cause 1 on commit bb01e4a with the three-bank input FIFO of
6,144 entries. The top-level bench was given a fill probe
(`+trace_fill_us=5`), which prints, every 5 us, the entries written to and
taken from the input FIFO and the write requests that the SDRAM controller
accepted. During the burst the writer took 101 entries and wrote 457 words
in each 625 SDRAM cycles (73%), against the 96.9% of the Specification,
section 6.4.

```
FILL    300.00 us: in +418 -103, out -0, words 467 of 625 cycles, fill 5651
FILL    305.00 us: in +416 -100, out -0, words 457 of 625 cycles, fill 5967
FILL    310.00 us: in +266 -102, out -0, words 459 of 625 cycles, fill 6131
```

Each group of two entries cost 12 cycles for its 9 words. The writer spent
one idle cycle taking entry A and then waited two cycles for entry B,
because the trace capture shows its held entry as not valid in the cycle
after a take. Commit 13354e7 takes entry A of the next group into a stage
register while the words of the group before go out, and starts the group
in the cycle after the last word of the one before.

```
FILL    305.00 us: in +416 -134, out -0, words 605 of 625 cycles, fill 5340
FILL    310.00 us: in +416 -134, out -0, words 605 of 625 cycles, fill 5622
FILL    315.00 us: in +204 -137, out -0, words 621 of 625 cycles, fill 5689
```

The case before and after the change is compared in the following table.

| Figure | bb01e4a | 13354e7 |
|---|---|---|
| SDRAM words per 625 cycles in the burst | 452 to 467 | 601 to 621 |
| Entries drained per 5 us | 99 to 103 | 132 to 137 |
| Input FIFO peak (entries of 6,144) | 6,131 | 5,761 |
| MARK entries of cause 1 | 4 | 0 |
| LLRs lost, ACK_IN and CSI2_IN each | 2,336 | 0 |
| `top-trace-share-trace_densest_share` | FAIL | PASS |

The peak of 5,761 entries lies below the 5,984 that Specification 6.4
derives, because the burst of this case spreads over about 105 us. The trace
writer placed alone (`make hb-ooc HB_OOC_UNITS=writer`, seed 1) reaches
clk_sdram 186.57 MHz against 166.7 (192.7 MHz before the change), with the
worst path from the read FIFO's write pointer into the read offer. On
commit e4e7a42, which takes the page end from a register and loads the stage
without the entry's valid flag, the same run gives 180.21 MHz.

## 6. Not Checked

- Planted-bug row 14 set the single `lost_wait` flag out of reset. That line is gone, and the row now fails the planted-bug run as `line gone`. The same fault on the new four-bit `lost_wait` is caught by trace-smoke (section 3), but the table row was not redrawn.
- A position record that arrives more than three slot starts ahead of its start would be taken as known with a stale decision. The bench sends records of at most two slots ahead of the starts seen, and no assertion covers this case.
- The fill scenario is one seed in trace-smoke. Seeds 1 to 11 were run by hand.
- Commands of a request taken late are not timed (5,631 of 11,758 accesses in sdram-smoke).
- The densest case was run on seed 24 of the bench only, in the FPGA view.
- The trace writer was placed alone on seed 1 only.
