# Twenty-Slot Run at the Size of the Product

## 1. Run

The twenty-slot run drives the image at its pins in Verilator (FPGA wrapper
view). The demapper board sends at 600 Mb/s per lane, the decoder board
returns its credits promptly, and the SDRAM part model sits on the SDRAM
pins with TRACE_CTRL.ENABLE set before the first slot. The case is generated
at run time by `tb/long/gen_long.py --preset fullsize --seed 41` and runs in
two batches of 16 and 4 slots, the second batch reusing the descriptor
entries of slots 00 to 03.

Every slot carries UCI at the stated share, the largest whole number of REs
within a tenth of its LLRs (9.9% or 10.0%), so no slot is beyond the share.
The slots fall into three groups.

* Five slots of 273 PRBs, 256QAM and four layers (00, 04, 08, 0c, 10), 0.84
  to 1.36 million LLRs each. Polar fields take at most 2 x 8192 LLRs, and a
  HARQ-ACK or Reed-Muller field takes the rest of the share (up to E =
  103,488).
* Eight 20-PRB slots in pi/2-BPSK (01, 05, 0b, 12) and QPSK (02, 06, 0d, 11).
* Five slots of the largest polar expansion (03, 07, 0a, 0f, 13), whose three
  fields are one polar block each with E between 516 and 552 and N = 1,024.

The figures below come from commit 9d55348, exported into a clean folder
and run with `make twenty-slot` (Verilator 5.046, one core for the
simulation, 12 min 39 s for the whole target). A run of the same case on
commit dd43d0e gave the same figures.

## 2. Slots

The slots and their measured figures are listed in the following table.
B_in and B_out are the ingress and egress beats of the Specification,
section 6.1, and Env. marks whether conditions 1 and 2 of the full-rate
envelope hold. Beats runs from the slot's control beat to its last LLR at the
ingress pins, Held counts the beats in which the demapper board had data but
no credit, and Wait counts the core cycles in which the slot's first word
waited at the subsystem input. Latency is in core cycles from the slot's
last LLR to its last UCI LLR.

| Slot | PRB | Qm | Layers | LLRs      | B_in    | B_out   | Env.    | Beats   | Held  | Wait  | Latency |
|------|-----|----|--------|-----------|---------|---------|---------|---------|-------|-------|---------|
| 00   | 273 | 8  | 4      | 1,362,816 | 136,283 | 114,173 | inside  | 136,284 | 0     | 0     | 2,756   |
| 01   | 20  | 1  | 1      | 2,400     | 241     | 232     | inside  | 241     | 0     | 0     | 2,666   |
| 02   | 20  | 2  | 1      | 5,280     | 529     | 498     | inside  | 529     | 0     | 0     | 2,451   |
| 03   | 26  | 2  | 2      | 15,860    | 1,587   | 1,612   | outside | 1,587   | 0     | 1,630 | 2,127   |
| 04   | 273 | 8  | 4      | 1,257,984 | 125,800 | 105,328 | inside  | 127,545 | 1,745 | 0     | 2,610   |
| 05   | 20  | 1  | 1      | 1,200     | 121     | 121     | inside  | 121     | 0     | 0     | 2,672   |
| 06   | 20  | 2  | 1      | 3,760     | 377     | 370     | inside  | 377     | 0     | 0     | 331     |
| 07   | 17  | 6  | 1      | 15,552    | 1,557   | 1,587   | outside | 1,558   | 0     | 1,833 | 2,281   |
| 08   | 273 | 8  | 4      | 1,048,320 | 104,833 | 87,821  | inside  | 106,845 | 2,012 | 0     | 2,629   |
| 09   | 100 | 6  | 2      | 141,600   | 14,161  | 12,112  | inside  | 14,162  | 0     | 0     | 786     |
| 0a   | 14  | 4  | 2      | 16,576    | 1,659   | 1,673   | outside | 1,659   | 0     | 0     | 748     |
| 0b   | 20  | 1  | 1      | 1,920     | 193     | 169     | inside  | 193     | 0     | 0     | 531     |
| 0c   | 273 | 8  | 4      | 1,257,984 | 125,800 | 105,419 | inside  | 125,801 | 0     | 0     | 2,650   |
| 0d   | 20  | 2  | 1      | 3,840     | 385     | 328     | inside  | 385     | 0     | 0     | 268     |
| 0e   | 60  | 4  | 3      | 82,800    | 8,281   | 7,156   | inside  | 8,281   | 0     | 0     | 1,458   |
| 0f   | 14  | 8  | 1      | 16,128    | 1,614   | 1,636   | outside | 1,615   | 0     | 0     | 682     |
| 10   | 273 | 8  | 4      | 1,144,320 | 114,433 | 95,741  | inside  | 114,433 | 0     | 0     | 2,610   |
| 11   | 20  | 2  | 2      | 8,640     | 865     | 788     | inside  | 866     | 0     | 0     | 2,149   |
| 12   | 20  | 1  | 1      | 1,920     | 193     | 188     | inside  | 193     | 0     | 1,559 | 2,177   |
| 13   | 27  | 4  | 1      | 15,552    | 1,557   | 1,587   | outside | 2,959   | 1,401 | 268   | 1,109   |

## 3. Result

The run carries 6,404,452 LLRs in 9,684.4 us from the first LLR to the last,
which is 661.3 M LLR/s against a ceiling of 666.6 M LLR/s for the case
(B_in beats with no idle beat). The rate target is missed by 0.8%, and the
sender was held back for 3,757 beats in slots inside the envelope, so
`make twenty-slot` fails. Every other check passes, as listed in the
following table.

| Figure                                   | Limit                 | Measured                 |
|------------------------------------------|-----------------------|--------------------------|
| Ingress rate, first to last LLR          | 666.5 M LLR/s         | 661.3 M LLR/s (miss)     |
| Beats held in slots inside the envelope  | 0                     | 3,757 (miss)             |
| Worst UCI latency after the last LLR     | 6,000 core cycles     | 2,756 (slot 00)          |
| Records matching the model               | 20 of 20              | 20 of 20                 |
| TRACE_DROPPED, all eight streams         | 0                     | 0                        |
| TRACE_OVERFLOW                           | 0                     | 0                        |
| Trace entries matching the model         | every entry           | 42,725 of 42,725         |
| Trace input FIFO peak                    | 4,096 entries         | 2,936 entries            |
| Trace output FIFO peak                   | 512 entries           | 189 entries              |
| Simulation wall time                     |                       | 630 s after a 107 s build |

The bench reports the following lines.

```
  held by credit                5158 beats, longest run 1495
  measured rate                661.3 M LLR/s
  ceiling of the case          666.6 M LLR/s (B_in beats, no idle beat)
  held, field half              5290
  output blocked                   0
  idle, no credit                  0
ERROR 9940.000 us: long: the sender was held back 3757 beats in slots inside the envelope
ERROR 9940.000 us: long: ingress rate 661.3 M LLR/s, below the bound of 666.5
```

## 4. Cause of the Rate Shortfall

The input was held only at slot starts, for 5,290 core cycles in all, while
the slot's first word waited for a free half of a field buffer (slots 03,
07, 12 and 13). The egress never blocked the record output and never ran
out of decoder credit, and the planner, slot tracker and data ring never
held the input.

A polar field of 2 x 8192 LLRs keeps its buffer half until its field unit
has folded it, which takes 2,321 core cycles after the slot's last LLR
(Specification, section 6.2). Each field buffer has two halves. Slot 00
holds one half of both CSI part 1 and CSI part 2, and the 20-PRB slots 01
and 02 take the other halves. They last only 770 beats (577 core cycles),
so slot 03 reaches the core about 690 cycles after the end of slot 00 and
waits 1,630 cycles for its halves, which adds up to the 2,321 cycles of the
field unit. Slot 07 waits in the same way behind the CSI part 2 field of
slot 04, and slot 12 behind the CSI part 1 field of slot 10. The ingress
credit window exceeds the credit round trip by only 387 beats
(Specification, section 3.6), so about 430 beats of each wait are absorbed
and the rest is held at the sender while the next slot is sent. The wait
of slot 03 lasts 2,173 beats and 1,745 are held in slot 04, and the wait
of slot 07 lasts 2,444 beats and 2,012 are held in slot 08. The wait of
slot 12 ends the run, so only 1,401 beats are held, in slot 13.

A trial case was run to confirm the cause, with the same tree and seed but
with block-coded fields only in the 20-PRB slots, so that they take no
field buffer half. The changed payloads shift the later random draws, so
its slot layouts differ from the case above (5,803,452 LLRs). The
following table compares the two runs.

| Figure                               | Case above     | Trial case     |
|--------------------------------------|----------------|----------------|
| Core cycles waiting for a field half | 5,290          | 549            |
| Beats held at the sender             | 5,158          | 305            |
| Ingress rate, first to last LLR      | 661.3 M LLR/s  | 666.3 M LLR/s  |
| Ceiling of the case                  | 666.6 M LLR/s  | 666.6 M LLR/s  |
| Records matching the model           | 20 of 20       | 20 of 20       |
| TRACE_DROPPED                        | 0              | 0              |
| Trace input FIFO peak                | 2,936 entries  | 3,060 entries  |

The one wait left in the trial is the same effect. Slot 04 finds both
CSI part 2 halves taken by slots 00 and 03, which follow slot 00 by only
1,772 core cycles, and waits the remaining 549 of the 2,321 cycles.

The full-rate envelope of the Specification, section 6.1, has no condition
for this. A slot with a polar field of a given type runs at the full rate
only if the slot two before it that used the same buffer has finished its
field unit work, which for a field of 2 x 8192 LLRs means that the two
slots in between carry at least about 31,000 LLRs (2,321 cycles at 13.33
LLRs per cycle). The case is kept as it is, and the missing condition is
listed as an open item.

## 5. Egress Arithmetic

The five expansion slots lie outside condition 2 of the envelope. The
following table gives the shortfall that the egress arithmetic of the
Specification, section 6.1, predicts for each of them, as the rate at which
a run of such slots alone would leave the sender (666.7 M LLR/s x B_in /
B_out).

| Slot | B_in  | B_out | Excess | Predicted rate  |
|------|-------|-------|--------|-----------------|
| 03   | 1,587 | 1,612 | 1.6%   | 656.3 M LLR/s   |
| 07   | 1,557 | 1,587 | 1.9%   | 654.1 M LLR/s   |
| 0a   | 1,659 | 1,673 | 0.8%   | 661.1 M LLR/s   |
| 0f   | 1,614 | 1,636 | 1.4%   | 657.7 M LLR/s   |
| 13   | 1,557 | 1,587 | 1.9%   | 654.1 M LLR/s   |

Together the five slots need 121 egress beats more than their ingress beats.
The other slots leave the egress with room (B_out is 84% of B_in in the
273-PRB slots), so the excess is absorbed by the egress FIFO and never
reaches the sender. The egress sent no idle beat for lack of credit and
never blocked the record output. The shortfall of such slots therefore
shows only in a longer run of them, which this case does not have.

## 6. Trace

The trace was checked from the SDRAM part model's storage rather than over
the bridge. The bench wrote words 0 to TRACE_POINTER - 1 (196,030 words) and
the TRACE_DROPPED values read over the bridge, and `tools/check_trace.py`
compared every entry of every stream with the model's trace of the case.

```
  ACK_IN     21105 expected  21105 in the dump  match
  CSI1_IN    10270 expected  10270 in the dump  match
  CSI2_IN     8663 expected   8663 in the dump  match
  CSI2_OUT    1008 expected   1008 in the dump  match
  TRACE_DROPPED 0 0 0 0 0 0 0 0 (model 0 0 0 0 0 0 0 0)
PASS check_trace
```

The first check of this run compared the field output streams in slot
order and failed on all three of them (65, 146 and 134 entries out of
place). The CSI part 2 record of slot 06, a Reed-Muller field, left before
the polar CSI part 2 record of slot 04 had finished its fold, which the
multiplexing rule of the Interface Specification, section 7.2, allows. The model writes its trace in slot
order, so the output streams are now compared record by record, which
is the checker's default, with the order inside each record still exact.

The slots within the share lost no trace. The input FIFO peaked at 2,936 of
4,096 entries in a run whose largest slot has 13 data symbols and UCI over
1.3 symbols. The trace read-back over the bridge, which tb_top runs with
`+trace_smoke`, is skipped here with `+trace_no_readback`, because in this
tree every word that a memory read returns over the bridge is 0 while the
part model holds the expected ring. `make top-trace-smoke` fails the same
way on commit 60df819, before any change of this run. From the code, the
part model drives the data of a READ from 5.4 ns (tAC) after SDRAM clock
edge CL to 2.5 ns after edge CL + 1, which is 33.4 to 38.5 ns after the
controller edge that puts the READ on the pins, while the controller
samples at 32 ns (CAPTURE_EDGES = 4) and next at 40 ns. Neither edge falls
in the window. This reading was not traced in a simulation.

## 7. Earlier Runs

The earlier case of this target had 20 slots of 20 to 100 PRBs with UCI up
to 9.7% and no trace. At commit e2657b4 it reached 572.9 M LLR/s, because
the egress framer chose its beat from a stage-full flag registered from the
previous cycle and sent an idle beat with 11 or more bytes staged. The flag
now follows the stage count after that cycle's insert or beat. The
following table compares the two runs of that case.

| Figure                             | e2657b4        | After the framer fix |
|------------------------------------|----------------|----------------------|
| Measured ingress rate              | 572.9 M LLR/s  | 666.6 M LLR/s        |
| Beats held at the demapper board   | 19,767         | 0                    |
| Egress idle beats, stage short     | 39,279         | 1,182                |
| Worst UCI latency, core cycles     | 2,923          | 897                  |
| Records matching the model         | 20 of 20       | 20 of 20             |

## 8. Rerun on the Final Tree

`make twenty-slot` was run again on the RTL of commit fb14d94 with the
benches of commit 4ebdfd9 (16 minutes). The figures are those of section 3:
661.3 M LLR/s with the sender held back 3,768 beats inside the envelope, the
worst UCI latency 2,755 core cycles, 20 of 20 record sets exact and the trace
in the SDRAM model exact. The area work did not change the rate or the
latency.

## 9. Rerun After the Timing Fixes

`make twenty-slot` was run on the tree of commit 8738371, which adds the
ingress register slice, the trace FIFO reads in every cycle with one entry
taken in three, the spare read entry and the later rx restart. The run
failed on the listed miss alone, with the figures of section 3 within a
core cycle:

```
ERROR 9940.400 us: long: ingress rate 661.3 M LLR/s, below the bound of 666.5
ERROR 9940.400 us: long: the sender was held back 3768 beats in slots inside the envelope
  worst net latency 2756 core cycles over 20 slots (limit 6000)
  input FIFO peak               3560 of 4096 entries
  TRACE_DROPPED         0 0 0 0 0 0 0 0
20 passed, 0 failed
PASS check_trace
```

The slice adds a core cycle to the latency (2,756 against 2,755). The trace
input FIFO peaked at 3,560 of its 4,096 entries without a loss, against
2,936 in section 3, so the margin for the densest burst fell from 1,160 to
536 entries. The cause was not traced. The read port now gives the writer
a new entry at most every other cycle and the FIFO one entry in three
cycles, which can leave the writer's second entry of a group late more
often, and a group of one entry costs a header word more per entry.

## 10. Rerun After the Link Timing Work

`make twenty-slot` was run again on the tree of commit 5fb2149, which adds
the egress fetch register and flags (runs/link_ooc, section 3.1), the
ingress depth changes (runs/link_ooc, section 6) and the first SDRAM pin
stage. The run failed on the listed miss alone, with every record and
trace entry exact:

```
ERROR 9940.400 us: long: the sender was held back 3771 beats in slots inside the envelope
ERROR 9940.400 us: long: ingress rate 661.3 M LLR/s, below the bound of 666.5
  worst net latency 2758 core cycles over 20 slots (limit 6000)
  input FIFO peak               3560 of 4096 entries
  output FIFO peak               198 of 512 entries
  TRACE_DROPPED         0 0 0 0 0 0 0 0
```

The fetch register adds two core cycles to the worst latency (2,758
against 2,756). The second SDRAM pin stage of commit 98f6b18 came after
this run and was not run in this case.

## 11. Rerun on the Tree of Place and Route Run 14

`make twenty-slot` was run again on the RTL of commit 9936ddc, whose egress
holds the next control word until the record before it has left the pins
and whose trace input FIFO takes two entries a cycle. It failed on the
listed miss alone, with the same rate and latency as before, every record
exact (20 passed, 0 failed), every trace stream exact and the decoder
board's order check clean. The run took 984 s.

```
ERROR 9940.400 us: long: the sender was held back 3771 beats in slots inside the envelope
ERROR 9940.400 us: long: ingress rate 661.3 M LLR/s, below the bound of 666.5
  worst net latency 2758 core cycles over 20 slots (limit 6000)
NOTE  9940.400 us: decoder: 20 slots with every record begun in order, 0 order errors
  input FIFO peak               3557 of 4096 entries
  TRACE_DROPPED         0 0 0 0 0 0 0 0
```

## 12. Rerun on the Trees of Runs 16, 18 and 19

`make twenty-slot` was run on the RTL of commits 13354e7 (run 16, the trace
writer stage), e4e7a42 (run 18, the SDRAM domain changes) and 20e9e2a (run
19, the SDRAM pin reset). All three failed
on the listed miss alone with the figures of section 11, every record exact
(20 passed, 0 failed), every trace stream exact and TRACE_DROPPED 0. On
e4e7a42 and 20e9e2a the three-bank input FIFO peaked at 2,408 of 6,144
entries.

```
ERROR 9940.400 us: long: ingress rate 661.3 M LLR/s, below the bound of 666.5
  worst net latency 2758 core cycles over 20 slots (limit 6000)
  input FIFO peak               2408 of 6144 entries
```

## 13. Not Checked

The following items were not run or not covered by this case.

| Item                                  | State                                                                   |
|---------------------------------------|-------------------------------------------------------------------------|
| Full-rate envelope, field buffers     | condition 4 of the Specification, section 6.1, added after this run from the cause of section 4; the bench still counts the held beats of slots 03, 07, 12 and 13 as inside the envelope, because it checks conditions 1 and 2 only |
| Envelope condition 3 (planner time)   | not computed, and the planner never held the input in this run          |
| Egress shortfall at the sender        | predicted only. The excess of about 1.9% must first fill the speed bridge, data ring and egress FIFO, so it would take some 3 M LLRs (about 200 expansion slots), more than tb_long tabulates (64 slots) |
| Slots beyond the share                | none in this case, the quota cut is left to the trace benches           |
| Trace read-back over the bridge       | skipped, because every word reads 0 in this tree                        |
| ASIC wrapper view, other seeds        | not run                                                                 |
| Batch rule                            | the second batch is written after slots 00 to 03 released their entries, not after every slot of the first batch ended as the Interface Specification, section 8, states |
