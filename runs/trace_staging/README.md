# Trace Field Inputs Lost in the Staging Queues

## 1. Cause

Field input entries of slots below their quota were counted as lost to a full FIFO (MARK entries of cause 1, TRACE_OVERFLOW rising) while the input FIFO held a few dozen entries. `trace_capture` gave each source a staging queue of 4 entries ahead of an arbiter that wrote one entry per core cycle and took the sources in turn. A field at 16 LLRs a cycle fills an entry every cycle, so every cycle granted to another source left one more entry in its queue. With HARQ-ACK on reserved REs, CSI part 2 also receives a zero LLR from each punctured lane, and the field inputs fill two entries a cycle, which one write a cycle can never follow.

The dense runs of the unit bench show it. They fill all 16 lanes of every slot word with UCI, put every lane of half of the slots on a HARQ-ACK RE that punctures CSI part 2, give each slot a quota of a tenth of its lanes, close a position record every 512 lanes and start slots at least 32 cycles apart. On the parent commit 029c8f4, with the FIFO fill monitor of the bench pointed at its single FIFO:

```
ERROR 8925000: full-FIFO mark 00000000000000000000010900000010 in a run that fills no FIFO
input FIFO peak 28 entries (banks 28 and 0), staging peak 2 4 3 4 1
entries 5327, quota lost 173002/34302/172374, dropped 0 178314 34302 178134 0 0 0 0, overflow 11072
FAIL tb_trace_capture seed 7: 2737 errors
```

## 2. Fix

The input FIFO is built as two banks of 2,048 entries, and consecutive entries go to alternate banks, so the FIFO takes two entries a cycle while each bank takes one and its Gray pointer still steps by one. The arbiter grants the first two sources that hold an entry in the order CSI2_IN, ACK_IN, MARK, CSI1_IN, POS, and registers each granted entry for the bank it goes to. The read side takes the banks in turn. The staging depth stays at 4, derived in the Specification, section 6.4. The banks take 32 EBRs in place of 36, because a 2,048-deep block RAM holds 9 bits of every entry.

## 3. Results

The unit bench runs of `make trace-smoke` before and after the fix are listed in the following table (LLRs counted lost to a full FIFO).

| Run | Before | After |
|---|---|---|
| dense_long (seed 7, slots up to 448 words) | 11,072 lost, FAIL | 0, PASS |
| dense_short (seed 8, slots up to 40 words) | 0, PASS | 0, PASS |
| plain1 to plain4, slow, outage, fill | PASS | PASS |

Seeds 11 to 18 of both dense settings with 1,000 and 300 slots lose nothing, with staging peaks of 3 entries for POS and at most 2 for the field queues. The slow run (heavy inputs of up to 48 LLRs a cycle, reader at 3%) no longer counts any loss (6,769 LLRs before). The fill runs of seeds 1 to 4 bring the banks to 2,046 or 2,047 entries each.

## 4. Not Checked

- The top-level regression cases of slots beyond the share (10 to 30 PRBs) and of the densest slot within the share are not part of this change.
- The staging bound for POS assumes that the symbols of a slot differ in length by less than a factor of two. No bench sends a slot whose UCI stretch spans more position records.
- The bank write and read parity is checked only through the entry order of the benches. No assertion compares the two banks' fill.
