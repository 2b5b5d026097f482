# Twenty-Slot Run at the Link Rate

## 1. Run

The twenty-slot run drives the image at its pins in Verilator (FPGA wrapper
view) with the demapper board sending at 600 Mb/s per lane and the decoder
board returning credits promptly. All figures below come from commit
e2657b4, exported into a clean folder and run with `make twenty-slot` and
`make back-to-back`. The case is generated at run time by
`tb/long/gen_long.py --preset twenty --seed 41 --uci-share 0.1`.

The slots are 20 to 100 PRBs with mixed Qm and layers. Slots 01, 05 and 0f
are 20-PRB pi/2-BPSK and slots 02, 06 and 11 are 20-PRB QPSK. The random
DMRS layout gave them 1,920 to 5,280 LLRs. Slots 10 to 13 form the second
batch, whose descriptors reuse the entries of slots 00 to 03. They are
written once those four slots have released their entries, while slots 04
to 0f still stream, so the ingress has no gap between the batches.

The following table lists every slot with its measured figures. B_in and
B_out are the ingress and egress beats of the Specification, section 6.1.
Every slot meets conditions 1 and 2 of the full-rate envelope. Beats runs
from the slot's control beat to its last LLR at the ingress pins, and Held
counts the beats in which the demapper board had data but no credit.
Latency is in core cycles from the slot's last LLR to its last UCI LLR.

| Slot | PRBs | Qm | Layers | LLRs | UCI (%) | B_in | B_out | Beats | Held | M LLR/s | Latency |
|------|------|----|--------|------|---------|------|-------|-------|------|---------|---------|
| 00 | 40 | 2 | 2 | 24,960 | 7.8 | 2,497 | 2,189 | 2,497 | 0 | 666.4 | 946 |
| 01 | 20 | 1 | 1 | 2,160 | 3.7 | 217 | 207 | 217 | 0 | 663.7 | 789 |
| 02 | 20 | 2 | 1 | 5,280 | 3.3 | 529 | 491 | 530 | 0 | 665.4 | 912 |
| 03 | 100 | 4 | 2 | 126,800 | 3.2 | 12,681 | 11,552 | 12,682 | 0 | 666.6 | 2,083 |
| 04 | 60 | 6 | 1 | 55,800 | 8.9 | 5,581 | 4,721 | 5,581 | 0 | 666.6 | 1,748 |
| 05 | 20 | 1 | 1 | 1,920 | 5.5 | 193 | 175 | 193 | 0 | 663.5 | 1,710 |
| 06 | 20 | 2 | 1 | 4,800 | 8.3 | 481 | 454 | 481 | 0 | 665.4 | 1,495 |
| 07 | 80 | 8 | 2 | 199,680 | 9.1 | 19,969 | 16,940 | 21,964 | 1,995 | 606.1 | 2,923 |
| 08 | 50 | 2 | 4 | 47,000 | 6.2 | 4,701 | 4,365 | 6,253 | 1,551 | 501.1 | 2,520 |
| 09 | 30 | 4 | 1 | 17,280 | 9.3 | 1,729 | 1,679 | 2,226 | 497 | 517.6 | 2,740 |
| 0a | 90 | 6 | 3 | 211,356 | 5.1 | 21,137 | 18,613 | 25,964 | 4,826 | 542.7 | 2,431 |
| 0b | 20 | 2 | 2 | 9,600 | 3.1 | 961 | 915 | 1,235 | 273 | 518.6 | 2,549 |
| 0c | 75 | 1 | 1 | 9,000 | 1.8 | 901 | 838 | 1,344 | 442 | 446.7 | 2,454 |
| 0d | 64 | 4 | 4 | 119,808 | 9.7 | 11,982 | 10,044 | 13,720 | 1,738 | 582.2 | 2,534 |
| 0e | 100 | 8 | 1 | 115,200 | 6.0 | 11,521 | 10,205 | 14,302 | 2,781 | 537.0 | 2,474 |
| 0f | 20 | 1 | 1 | 1,920 | 7.4 | 193 | 183 | 193 | 0 | 663.3 | 2,547 |
| 10 | 45 | 6 | 2 | 77,184 | 6.2 | 7,720 | 6,724 | 9,407 | 1,687 | 547.0 | 2,437 |
| 11 | 20 | 2 | 1 | 4,260 | 2.1 | 427 | 395 | 578 | 151 | 491.4 | 2,506 |
| 12 | 100 | 2 | 1 | 24,000 | 7.6 | 2,401 | 2,065 | 3,322 | 920 | 481.7 | 2,102 |
| 13 | 36 | 8 | 4 | 150,336 | 4.8 | 15,035 | 13,276 | 17,941 | 2,906 | 558.6 | 2,462 |

## 2. Result

The run carries 1,208,344 LLRs in 2,109.3 us from the first LLR to the last
at the ingress pins, which is 572.9 M LLR/s against 666.7 M LLR/s. With no
idle beat the case would take its 120,856 B_in beats and reach 666.5 M LLR/s.
The rate target is missed. Every record of the twenty slots matched the
model (`20 passed, 0 failed`), and the worst latency was 2,923 core cycles
against the limit of 6,000. The simulation took 124 s of wall time on one
core after a 91 s build. `make long-selftest` shows each check of the run
failing once on a bad input (a rate bound of 700 M LLR/s, decoder credits
withheld in a rate run, an egress hold released before any slot, and a
damaged envelope table).

```
  held by credit               19767 beats, longest run 442
  measured rate                572.9 M LLR/s
  ceiling of the case          666.5 M LLR/s (B_in beats, no idle beat)
ERROR 2420.200 us: long: ingress rate 572.9 M LLR/s, below the bound of 666.4
```

Slots 00 to 06 ran at their B_in beats while the data ring still had room.
From slot 07 on, every slot was held back except the 1,920-LLR slot 0f.

## 3. Cause

The egress framer (`link_tx`) holds the sender back. Its beat choice reads
`stage_full`, a flag registered from the stage count of the previous cycle.
A word enters the stage only in cycles that build no beat, so an insert
often lands in the cycle just before a build. That build still sees the
count from before the insert and sends an idle beat, although the stage
holds 16 or more bytes. The framer comment expects this to happen rarely,
but with builds every two or three tx_sclk cycles it happens on about one
beat in four. A cycle model of the stage refill (a short script, not kept)
gives 72.7% payload beats, and the run measured 71.7% in mid-record.

```
Egress beats between the first and the last LLR
  payload                      99644
  idle, no credit                  0
  idle, stage short            39279
Core between the first and the last LLR
  held, ring in slot           25900
  output blocked               34953
```

The egress therefore carries about 525 M LLR/s of records instead of 733.3.
The record output is blocked, the data ring fills and drops `ring_room`, the
position engine holds `in_ready` inside the slot, the speed bridge fills and
the ingress credits stop the demapper board. The decoder board never
withheld a credit, and the planner, slot tracker and field buffers never
held the input.

## 4. Trial Fix

A copy of the tree was run with one change in `link_tx`. The flag is
registered from the stage count after the cycle's insert and beat
(`stage_next >= 11`), so the build sees the same count as an unregistered
compare. The following table compares the two runs on the same case.

| Figure | e2657b4 | Trial copy |
|--------|---------|------------|
| Ingress rate, first to last LLR | 572.9 M LLR/s | 666.6 M LLR/s |
| Beats held by credit | 19,767 | 0 |
| Egress payload beats | 99,644 | 104,504 |
| Egress idle beats, stage short | 39,279 | 1,182 |
| Core cycles held by the data ring | 25,900 | 0 |
| Record output blocked (core cycles) | 34,953 | 0 |
| Worst latency (core cycles) | 2,923 | 897 |
| Records matching the model | 20 of 20 | 20 of 20 |
| Simulation wall time | 124 s | 137 s |

The trial rate lies above the case ceiling because the demapper board
drifts its forwarded clock by up to 200 ppm. The change is not in the tree,
so `make twenty-slot` still fails at e2657b4. It also needs the out-of-context
timing run of the egress link before it can land.

## 5. Back-to-Back 1-PRB Slots

The back-to-back run sends 32 slots of one PRB (35,370 LLRs, pi/2-BPSK to
256QAM with up to four layers) in two batches, with no idle beat between
the slots of a batch. The decoder board starts full and withholds its
credits, so the first sixteen slots fill the slot tracker and the second
batch backs up into the speed bridge. The sender was held back for 1,340
beats in a row before the credits were released 20 us later, and for 2,551
more in the same run while the backlog drained (3,992 held beats in all).
The load of the second batch left 12,680 idle beats between the batches. Every
record of the 32 slots matched the model, and the worst latency net of the
decoder hold was 2,971 core cycles. The planner held a slot start for 1,126
core cycles in all and the full slot tracker for 3,375. The run took 12 s.
The first batch keeps every field under twelve bits, because its records
wait behind the held egress and a third polar slot of one field would hold
the input for a buffer half.

## 6. Not Checked

The following items were not run or not covered by this case.

| Item | State |
|------|-------|
| Envelope condition 3 (planner time) | not computed, the envelope column covers conditions 1 and 2 |
| Full 10% share with the largest polar expansion | not in the case (largest share 9.7%, largest polar field E = 4,304 into N = 1,024). A shortfall of 2% on the egress is absorbed by the data ring, the egress FIFO and the speed bridge (about 65,000 LLRs), so it reaches the sender only after some 3 M LLRs of such slots, which twenty slots cannot show |
| ASIC wrapper view, other seeds | not run |
| Batch rule | the second batch is written after slots 00 to 03 released their entries, not after every slot of the first batch ended as the Interface Specification, section 8, states |
| Trial fix | run on a copy only, not timed and not in the tree |

## 3. Framer Fix and Rerun

The egress framer chose its beat from a stage-full flag registered from the
previous cycle's stage count. A word enters the stage only in cycles that
build no beat, so it often arrived just before a build, and that build sent
an idle beat with 11 or more bytes staged. The egress carried about 72%
payload beats, the record output was blocked, the data ring held `in_ready`
and the ingress credits stopped the demapper board.

The flag is now registered from the stage count after that cycle's insert or
beat. The rerun of the same case (seed 41) gave the figures below.

| Figure | Before | After |
|---|---|---|
| Measured ingress rate | 572.9 M LLR/s | 666.6 M LLR/s |
| Ceiling of the case (B_in beats, no idle beat) | 666.5 M LLR/s | 666.5 M LLR/s |
| Beats held at the demapper board | 19,767 | 0 |
| Egress idle beats with the stage short | 39,279 | 1,182 |
| Worst UCI latency, core cycles | 2,923 | 897 |
| Records matching the model | 20 of 20 | 20 of 20 |

The rerun took 123 s of simulation after the build. `link_tx` alone out of
context reaches 167.2 MHz on tx_sclk with the fix (160.6 MHz before), below
the 200 MHz unit target and above the 150 MHz of the image. `link-smoke` and
`top-test` pass with it.
