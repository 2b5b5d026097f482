# Link Units Out of Context

## 1. Setup

link_rx, speed_bridge and link_tx were each placed and routed alone by
`make link-ooc`, which runs yosys `synth_ecp5` with default options and then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static --seed 1`. The clocks are constrained a third above their image
frequencies by `flow/ooc/link/link_clocks.py`: 200 MHz for rx_sclk and
tx_sclk, 400 MHz for the edge clocks and 66.7 MHz for the core clock. link_rx
contains the speed bridge and the credit sender, so its figures include
those of speed_bridge.

nextpnr accepts DELAYF, IDDRX2F and ODDRX2F only next to package pins, which
an out-of-context run does not have ("DELAYF must be connected directly to
top level input or output"). `flow/ooc/link/io_stub.v` replaces each of them
by one register on the slow clock, so the fabric paths into and out of the
lanes are timed and the cells themselves are not.

## 2. Results

The routed maximum frequencies of the nineteen runs are listed in the
following table, in MHz. Every run is the previous one plus the change in its row.

| Run | Change before the run | speed_bridge rx_sclk | link_rx rx_sclk | link_tx tx_sclk | Worst core clock |
|---|---|---|---|---|---|
| 1 | first make run | 176.1 | 106.3 | 124.3 | 106.6 |
| 2 | parallel Gray decode, registered control word | 212.1 | 118.5 | 134.2 | 108.6 |
| 3 | header checks a stage early, length queue registered | 223.8 | 98.1 | 144.7 | 85.5 |
| 4 | lane slip and framer flags registered | 225.2 | 107.4 | 156.4 | 76.4 |
| 5 | CRC in two stages, synchronizer inputs registered | 209.7 | 107.4 | 155.1 | 85.8 |
| 6 | lane checks registered, egress CRC in two stages | 209.7 | 129.7 | 160.6 | 86.4 |
| 7 | lane readiness registered after deskew | 209.7 | 142.6 | 160.6 | 83.8 |
| 8 | decoder judges a beat and acts a cycle later | 209.7 | 144.8 | 160.6 | 85.7 |
| 9 | deskew enable registered, new link-up announcement | 207.0 | 156.6 | 160.6 | 62.7 (FAIL) |
| 10 | announcement summed over two held cycles | 214.3 | 159.5 | 160.6 | 78.0 |
| 11 | hold line of 14 samples instead of 13 | 221.0 | 158.7 | 160.6 | 74.7 |
| 12 | 2,048-word FIFO in 16 EBRs, lane counter flags registered | 212.1 | 155.9 | 160.6 | 76.5 |
| 13 | framer stage-full flag from the count after the cycle's insert or beat | 207.0 | 155.9 | 167.2 | 76.6 |
| 14 | decoder judgement from registered flags, framer flags compared ahead of the beat choice | 207.0 | 152.1 | 152.0 | 74.7 |
| 15 | commit 60df819: hold line and read queue in LUT RAM, CRC as four byte-pair terms, lane sequencer acting a cycle after it judges | 210.6 | 105.6 (FAIL) | not rerun | 74.5 |
| 16 | first opened slot kept for the core after a core reset | 192.1 | 123.1 (FAIL) | not rerun | 80.3 |
| 17 | CRC term bits as parities of fixed bit sets | not rerun | 168.4 | not rerun | 80.1 |
| 18 | commit 1c82bd6: egress flags formed a cycle ahead, stage moved after its beat, count marks in the FIFO | not rerun | not rerun | 176.6 | 137.1 |
| 19 | commit 217373f: fetch register after the EBR, cut register, credit compare over two cycles | not rerun | not rerun | 191.7 | 132.0 |

The core clock passes 66.7 MHz in every run except 9. The speed bridge meets
200 MHz from run 2 on. link_rx and link_tx still miss 200 MHz in run 14,
although both pass the 150 MHz of the image. speed_bridge was not rerun for
run 13, and its RTL is the same in runs 13 and 14. Run 15 is the first run
after three changes that were committed without a run of their own, and
link_rx falls below the 150 MHz of the image there. link_tx changed after
run 14 and was not rerun. speed_bridge has the same RTL in runs 16 and 17.

Runs 13 and 14 were also placed with seeds 2 and 3 from the same netlists,
because the seed 1 figures moved in the opposite direction to the logic
depth. The following table lists the rx_sclk and tx_sclk figures, in MHz.

| Unit | Run | Seed 1 | Seed 2 | Seed 3 | Worst |
|---|---|---|---|---|---|
| link_rx | 13 | 155.9 | 142.4 | 138.3 | 138.3 |
| link_rx | 14 | 152.1 | 153.9 | 151.9 | 151.9 |
| link_tx | 13 | 167.2 | 155.3 | 138.9 | 138.9 |
| link_tx | 14 | 152.0 | 156.1 | 159.2 | 152.0 |
| speed_bridge | 15 | 210.6 | 220.8 | 206.2 | 206.2 |
| speed_bridge | 16 | 192.1 | 213.4 | 213.7 | 192.1 |
| link_rx | 15 | 105.6 | 111.4 | 118.3 | 105.6 |
| link_rx | 16 | 123.1 | 120.4 | 110.6 | 110.6 |
| link_rx | 17 | 168.4 | 167.7 | 164.2 | 164.2 |
| link_tx | 17 | 169.9 | 156.3 | 160.6 | 156.3 |
| link_tx | 18 | 176.6 | 173.8 | 180.2 | 173.8 |
| link_tx | 19 | 191.7 | 194.1 | 186.7 | 186.7 |

The spread between seeds is larger than the change of any one run. In run
13 two seeds of link_rx and one of link_tx fall below the 150 MHz of the
image, and the worst rx_sclk path of link_rx on seed 3 is the decoder error
flag that failed in the image. In run 14 every seed of both units passes
150 MHz, and the worst rx_sclk path on all three seeds is the lane slip
decision. Runs 15 to 17 were placed with seeds 2 and 3 in the same way. In
run 17 every seed of link_rx passes 150 MHz. The core clock of link_rx is
69.4 MHz on seed 3 of run 16 and at least 74.5 MHz on every other seed of
runs 15 to 17. Its worst core path is the same on seed 1 of run 15 and
seed 3 of run 16, from the read queue head into CONSUMED.

link_tx was placed on the tree of run 17 with seeds 1 to 3 before runs 18
and 19, which changed link_tx and link_tx_lane only. Commit 3a6e7ef adds a
simulation check to run 19 and was placed again with the same figures. The
worst core clock of link_tx is 121.2 MHz (seed 3) in run 19.

## 3. Causes and Fixes

The first runs failed on long single-cycle paths that the beat rate does not
need. A beat arrives at most every other rx_sclk cycle, so most fixes added a
register stage and let the logic use two cycles. In the speed bridge the
write-side room check decoded the synchronized read pointer through an
eleven-stage XOR chain and then subtracted, all in front of the beat accept:

```
run 1, speed_bridge: Max frequency for clock 'rx_sclk': 123.82 MHz (FAIL at 200.00 MHz)
  read_ptr_rx[9] ... read_ptr_rx[0] ... u_read_gray.q
```

Each Gray bit is now decoded by its own XOR reduction and the room flag is a
register with eight words in hand. The repacker joins a beat to the pending
LLRs in one stage and cuts words in the next.

In link_rx the decoder computed the control-word CRC, the header checks and
the slot length checks in one cycle, and the lane trim sequencer decided on a
character in the cycle it arrived. The CRC now takes two stages of four bytes,
the header checks are registered a stage early, the decoder judges a beat in
one cycle and acts in the next, and the lane sequencer works from registered
character checks. In link_tx the beat was chosen in the cycle the gearbox
took it. The next beat is now built into a register in the cycle after a
take, and the control word and its CRC come from a registered copy of the
length queue head.

The first whole-image place and route missed rx_sclk and tx_sclk on the two
paths below, although both units had passed 150 MHz alone.

```
Info: Max frequency for clock '$glbnet$rx_sclk': 132.77 MHz (FAIL at 150.01 MHz)
Info:   clk-to-q  0.40  0.40 Source u_link_rx.u_decode.header_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  7.53 Source u_link_rx.u_decode.error_TRELLIS_FF_DI.DI   (2.48 ns logic, 5.05 ns routing)
Info: Max frequency for clock '$glbnet$tx_sclk': 146.50 MHz (FAIL at 150.01 MHz)
Info:      setup  0.00  6.83 Source u_link_tx.payload_LUT4_Z_60_..._CCU2C_S1_COUT_CCU2C_CIN_COUT... (1.65 ns logic, 5.17 ns routing)
```

The decoder judged a beat by decoding its kind, record end and length from
the header register, then comparing the slot counters (a 19-bit zero test
of `remaining`, an equality with the beat length and a zero test of
`symbols_left`) in the same cycle. Run 14 decodes the kind, record end,
symbol check and beat length in the stage that already settles the header
checks, and merges the CRC and control byte checks into one flag. The
counters keep `remaining_short`, `remaining_fits` and `symbols_done` as
registers beside them. The values after a beat are computed in the judging
cycle into `act_remaining` and `act_symbols`, so the acting cycle loads the
counter and its flags from registers. The judgement now reads only
registered single-bit flags and a 5-bit compare.

In the framer of run 13 the stage-full flag was compared after a multiplexer
that chose the stage count after an insert or a payload beat, and the beat
choice drove that multiplexer. Run 14 compares the three outcomes (held,
after an insert, after a non-tail beat) from registers and uses the beat
choice only to select the result. The control-word choice tested
`words_left` against zero, which is now the registered flag `words_done`,
and the beat choice is written as two flat terms instead of a priority
chain. The remaining link_tx path passes six LUTs whose cell names point to
the beat choice and the enables of the framer registers, with 5.11 ns of
its 6.58 ns in routing. Its cells were not traced back to RTL signals.

```
run 14, link_tx: Max frequency for clock 'tx_sclk': 151.95 MHz (FAIL at 200.00 MHz)
  1.48 ns logic, 5.11 ns routing
run 14, link_rx: Max frequency for clock 'rx_sclk': 152.07 MHz (FAIL at 200.00 MHz)
  g_lane[1].u_lane.slip ... 2.02 ns logic, 4.56 ns routing
```

In run 14 the worst rx_sclk path is again the lane slip decision, whose
logic did not change since run 12, so its move from 155.9 to 152.1 MHz is
placement. Two alternatives were placed with seed 1 and dropped. The
stage-full change alone gave 150.4 MHz for link_tx, and a registered stage
room flag in place of the `stage_count <= 10` compare gave 136.0 MHz with
48 more LUT4s.

With run 14 the link lint, both link loopback benches, the top-level cases
normal, link_loss, frame_error, late_slip, retrain_nonempty and
retrain_egress, and the twenty-slot run pass. The twenty-slot run holds
666.6 M LLR/s with 104,504 payload beats and 1,182 idle beats for a short
stage, the same counts as with run 13, so the framer still sends a payload
beat whenever 11 bytes are staged.

Run 3 also added the slot-gap flagging on the core side, which cost the core
clock 25 MHz. Run 11 lengthened the hold line, because 13 samples could
release a word 98 core cycles after its write, short of 2 us. Run 12 doubled
the FIFO after a top-level case overflowed 1,024 words with a window of
1,636 beats of symbols that do not fill whole words. Run 9 moved the link-up announcement to 13 beats per 8 held
words, and the multiply and add on the read port took the core clock to
62.7 MHz. Run 10 sums it from a registered count over two cycles in which the
port is held.

Run 15 put link_rx at 105.6 MHz on the first decoder stage, from the deskew
output into the CRC terms of the control word. The same path is the worst
on every seed of runs 15 and 16.

```
run 15, link_rx: Max frequency for clock 'rx_sclk': 105.60 MHz (FAIL at 200.00 MHz)
  u_deskew.beat_data ... u_decode.crc_h ... 2.73 ns logic, 6.74 ns routing
```

Each term was written as two calls of the bit-serial `crc16_byte` and a
`crc16_zeros`, and synthesis kept about 15 LUTs in series. In run 17 each
term bit is the parity of a fixed set of the 16 bits of its byte pair, and
the sets are computed from `crc16_byte` when the decoder is elaborated.
`make link-crc-terms` compares the sets against `crc16_byte` for all 65,536
values of each of the four pairs, and it fails when one set bit is flipped.
The worst rx_sclk paths of run 17 are the room check of the speed bridge
(seed 1), the deskew read enable (seed 2) and the lane slip decision (seed
3), each with 1.5 to 2.0 ns of logic and about 4 ns of routing.

Run 16 adds the first opened slot of the Specification, section 3.6. It
costs an 8-bit register and its flag on rx_sclk, a synchronizer each way
and a flag on the core clock, and none of its logic is on a printed worst
path of either clock. The seed 1 loss of the speed bridge, from 210.6 to
192.1 MHz, is on the room check that was already the worst path in run 15,
and seeds 2 and 3 of run 16 pass 200 MHz, so it is placement. The slot
number is read by the core as bundled data, and its path into `last_slot`
is now the worst rx_sclk to core crossing, 2.67 ns in run 17. The core reads
it only after its flag has passed two flops, so it has been stable for at
least one core cycle.

### 3.1 Egress Framer, Runs 18 and 19

On the tree of run 17 the worst tx_sclk path of link_tx started at a framer
register on seeds 1 and 2, passed the beat choice, then nets with fanouts of
85, 178 and 235 (the payload select and the stage, word and read enables)
and ended on a framer enable after six LUTs. On seed 3 it ran from the fill
count through the take decode, with a fanout of 135 into all eleven lanes,
and a four-LUT nibble select.

```
run 17, link_tx seed 2: Max frequency for clock 'tx_sclk': 156.32 MHz (FAIL at 200.00 MHz)
  1.48 ns logic, 4.92 ns routing
run 17, link_tx seed 3: Max frequency for clock 'tx_sclk': 160.62 MHz (FAIL at 200.00 MHz)
  g_lane[0].u_lane.take ... g_lane[6].u_lane.shift_next ... 1.48 ns logic, 4.75 ns routing
```

Run 18 forms every input of these decisions from registers. The messages
and retrain requests are decoded into registers, the FIFO backlog is a
register that compares the Gray codes, and the stage-full flag, which is
exact, also serves as the room test of an insert. Each FIFO word carries
its byte count as a thermometer code in the eleven spare bits of the EBR
width, so the fill after an insert is one selected bit instead of a sum.
The stage moves by a beat in the cycle after the beat is built, so the beat
choice no longer drives the 208-bit stage. The read decision no longer
waits on the load enable or the cut. The control-word CRC is a parity of
fixed bit sets, because synthesis kept the serial form as seven LUTs. Each
lane decodes its take and nibble select a cycle ahead from the fill count
and keeps its own copy.

In run 18 the worst paths were the insert offset into the stage shifter
(four LUTs, fanout 183) and the EBR output into the word register:

```
run 18, link_tx seed 3: Max frequency for clock 'tx_sclk': 180.15 MHz (FAIL at 200.00 MHz)
  memory.0.0 (DP16KD, clk-to-q 4.26 ns) -> word, 1.29 ns routing
```

Run 19 adds a fetch register between the EBR and the word register, with
no other load. The EBR output, the fetch register and the word register
hold three words, and a read is still issued only when the EBR output will
be free, so reads stay two cycles apart. The cut is a register formed a
cycle ahead from the message inputs. The window difference is registered,
and the beat of that cycle chooses between two compares, so a credit message
reaches the window check a cycle later. Because the consumed count only
grows, this can delay a beat but never exceeds the window. The insert shift
is a byte step and a word step, each a four-way select. The following table
lists the worst tx_sclk path of each seed.

| Seed | Run 17 | Run 19 |
|---|---|---|
| 1 | 169.9 MHz, beat choice into a framer enable, 6 LUTs | 191.7 MHz, EBR output into the fetch register, 0.95 ns routing |
| 2 | 156.3 MHz, beat choice into a framer enable, 6 LUTs | 194.1 MHz, EBR output into the fetch register, 0.89 ns routing |
| 3 | 160.6 MHz, fill count into the lane nibble, 6 LUTs | 186.7 MHz, insert offset through the shifter into the stage, 5 LUTs |

Two alternatives of run 19 were placed with seeds 1 to 3 and dropped. The
placed word without its kept net gave 182.8, 189.0 and 186.6 MHz, and the
byte-step offset in two kept copies gave 187.4, 192.2 and 183.3 MHz.

The EBR path of run 19 is the 4.26 ns clock-to-out of a DP16KD without its
output register plus the route to the fetch register, so it cannot reach
200 MHz without the EBR output register, which synth_ecp5 does not infer.
The records leave the egress with one cycle more of latency, because a
word passes the fetch register. The $error checks added to link_tx and
link_tx_lane compare each new register with the logic it replaces (FIFO
backlog, stage full, insert offset, cut, beat flag copy, count marks,
control-word CRC, lane take and loaded fill) in every simulation of the
unit. A planted fault in each of them stopped `tb_link_egress` on its own
check. The planted copies were built outside the repository and are not a
make target. A cut without its retrain term was not
caught by that bench, which retrains only from the far end, so the cut
check was shown with the message term removed instead.

With commit 3a6e7ef the link lint, both link loopback benches, the
top-level cases normal, link_loss, frame_error, retrain_nonempty,
retrain_egress and late_slip and `make pins-check` pass, and
`make top-resets-ci` passes with its listed rx miss, as on the tree of run
17. `make twenty-slot` fails on its two listed misses with the figures of
the tree of run 17 (661.3 M LLR/s, 3,768 beats held back), and every record
and trace entry matches the model. The egress beats between the first and
the last LLR of that run are listed in the following table.

| Figure | Tree of run 17 | Run 19 |
|---|---|---|
| Payload beats | 531,356 | 531,356 |
| Control beats | 5,694 | 5,694 |
| Idle, no credit | 0 | 0 |
| Idle, stage short | 5,704 | 9,371 |
| Idle, next record | 7,270 | 7,269 |
| Idle, nothing queued | 95,541 | 91,875 |
| Worst UCI latency, core cycles | 2,756 | 2,758 |

The egress was not the bottleneck of this case, so the payload count is
unchanged. About 3,670 idle beats moved from nothing queued to stage short,
because the first word of a record reaches the stage a cycle later through
the fetch register. When records of the egress FIFO wait back to back, that
cycle can cost a beat slot at the start of a record. This case was not run,
and issuing the first read of a record in the cycle of its control beat
would remove the cost.

## 4. Resources

nextpnr reports the following use in run 14.

| Unit | TRELLIS_COMB | TRELLIS_FF | DP16KD | TRELLIS_RAMW |
|---|---|---|---|---|
| speed_bridge | 2,683 | 1,495 | 16 | 0 |
| link_rx (with speed_bridge) | 6,289 | 3,432 | 16 | 30 |
| link_tx | 2,651 | 1,266 | 8 | 6 |

In run 19 link_tx uses 2,890 TRELLIS_COMB, 1,568 TRELLIS_FF, 8 DP16KD and
6 TRELLIS_RAMW, against 2,655, 1,281, 8 and 6 on the tree of run 17. The
fetch register takes 144 of the 287 added flip-flops.

The use in runs 15 to 17 is listed in the following table.

| Unit | Run | TRELLIS_COMB | TRELLIS_FF | DP16KD | TRELLIS_RAMW |
|---|---|---|---|---|---|
| speed_bridge | 15 | 2,212 | 912 | 16 | 39 |
| speed_bridge | 16 | 2,240 | 926 | 16 | 39 |
| link_rx (with speed_bridge) | 15 | 6,024 | 2,946 | 16 | 69 |
| link_rx (with speed_bridge) | 16 | 6,074 | 2,961 | 16 | 69 |
| link_rx (with speed_bridge) | 17 | 6,002 | 2,961 | 16 | 69 |

The estimates are 2,600 LUTs and 8 EBRs for the ingress and 2,000 LUTs and
8 EBRs for the egress, so link_rx is 2.4 times and link_tx 1.3 times its LUT
estimate, and the ingress uses twice its EBRs. In link_rx the ten
lane sequencers and the repacker's barrel shifter and read queue take most of
it. For an earlier version of one lane, synth_ecp5 with `-nowidelut` mapped
190 LUT4s where the default mapped 322 LUT4s, 113 PFUMX and 63 L6MUX21. The
image flow uses that option and the out-of-context runs do not.

## 5. Not Met and Not Checked

* link_rx with the speed bridge at 197.6 MHz (run 28, worst of three
  seeds, section 6) and link_tx at 181.2 MHz (run 29, worst of three seeds,
  section 7) miss the 200 MHz target. speed_bridge alone missed it on seed 1
  of run 16 (192.1 MHz) and meets it on seed 1 of run 29 (204.7 MHz).
* The image figures of rx_sclk and tx_sclk are in the run record of the
  whole image. Runs 19 and 28 were not in its runs 9a to 9d.
* Runs 1 to 12 were placed with seed 1 only.
* The I/O cells and the 400 MHz edge clocks are not timed, because of the
  stand-ins of section 1.
* Hold time is not reported by nextpnr-ecp5 and was not checked.
* Cross-domain paths are reported but not constrained. In run 14 the worst
  crossing is 2.01 ns from the core to rx_sclk, the cut pointer loaded into
  the write pointer during the flush handshake, which holds it for at least
  three rx_sclk cycles. The other printed crossings take at most 1.15 ns.
  Only the worst crossing of each direction is printed, so the others were
  not read. On seed 1, runs 16 and 17 print at most 2.56 ns from the core to
  rx_sclk and 2.68 ns from rx_sclk to the core. The other seeds were not
  read for crossings.

## 6. link_rx Toward 200 MHz, Runs 20 to 28

Run 20 is the committed RTL before this series, placed with seeds 1 to 3
like every run after it. Each later run adds the change in its row. The
routed rx_sclk figures of link_rx are listed in the following table, in MHz.

| Run | Change before the run | Seed 1 | Seed 2 | Seed 3 | Worst |
|---|---|---|---|---|---|
| 20 | none (commit 40c1ba0) | 179.7 | 182.4 | 190.0 | 179.7 |
| 21 | room from a registered fill after a two-stage Gray decode, lane wait and tap counts end on a sign bit | 178.4 | 185.5 | 158.2 | 158.2 |
| 22 | deskew readiness registered per lane, four-cycle search round | 184.3 | 172.6 | 184.3 | 172.6 |
| 23 | deskew pops from a register, lane centre offsets registered | 191.8 | 180.4 | 176.7 | 176.7 |
| 24 | deskew FIFO fill levels in registers | 172.3 | 174.5 | 171.1 | 171.1 |
| 25 | decoder repeat check per lane | 184.0 | 180.9 | 191.9 | 180.9 |
| 26 | next training count registered, beat length added as a complement | 196.5 | 198.7 | 190.9 | 190.9 |
| 27 | beat length added from a negative register, lane reload wait on the sign bit | 195.7 | not routed | 197.0 | not known |
| 28 | lane count-end flags judged with the character | 197.6 | 197.6 | 200.5 | 197.6 |

Seed 2 of run 27 did not finish routing. The router was stopped after 511 s
at 38,000 iterations with its overuse not falling, where the other runs
routed in 24 to 35 s. The core clock passes 66.7 MHz on every seed of runs
20 and 28, with 69.3 to 79.9 MHz in run 20 and 77.0 to 81.3 MHz in run 28.

The worst paths of run 20 were the room check of the speed bridge on seed 1,
the Gray decode of the read pointer on seed 2 and the lane step decision on
seed 3. The decode was written as one XOR reduction per bit, but synthesis
shared the reductions and mapped them as a chain of eight LUTs into
`read_ptr_rx_q`. It now takes two registered stages, parities within groups
of four bits and then the groups above. The room flag is taken from a
registered fill one cycle after the subtraction, so it keeps ten words in
hand instead of eight. The lane wait and tap counters hold one less than
the count, so their sign bits replace two zero tests in the step decision.

```
run 20, seed 2: Max frequency for clock 'rx_sclk': 182.38 MHz (FAIL at 200.00 MHz)
  u_bridge.u_read_gray.q ... read_ptr_rx_LUT4_Z_3 ... read_ptr_rx_LUT4_Z_8   1.84 ns logic, 3.65 ns routing
```

The deskew then became the worst path on most seeds. Its readiness was the
AND of ten pointer compares into `all_ready_q`, and the pop of every lane
FIFO and the beat register enable came from `&pop`. Readiness is now one
registered flag per lane, and an aligned beat pops from a register set in
the cycle before. A lane that popped in the cycle the flag describes must
have held two characters, any other lane one, so it is never empty when it
pops. Each lane FIFO keeps its fill in a register, so the flags are read
from register bits instead of a pointer subtraction. The search round takes
four cycles instead of three, with the pop choice registered. A beat leaves
the deskew one cycle later, and a lane can hold one more character.

In the decoder the check that all ten bytes of a training beat repeat was
one 80-bit compare and is now ten registered byte compares. The training
count compare added one to the last count in the same cycle, and that sum
is now registered with the count. The compare of `remaining` with the beat
length was taken by synthesis from the carry chain of the subtraction that
computes `act_remaining`, because both had the same operands. The length
is now added from a register of its negative, and the compare maps to LUTs.

After run 27 the lane trim sequencer was the worst path on the routed
seeds, from the registered character flags into the step register. Its step
decision combined the act, the character verdict and the counter end flags
of each transition. Run 28 judges each end flag with its character, where
the counters are already current, and the flag carries the act, so each
transition reads one register.

The worst paths of run 28 are listed in the following table. Each has 1.3
to 1.7 ns of logic and 3.3 to 3.8 ns of routing. The lane paths start at a
flip-flop that has no source line in the netlist and drives a counter carry
chain, and end in the sequencer registers. That flip-flop was not traced
back to an RTL signal.

| Seed | Worst rx_sclk path | Delay |
|---|---|---|
| 1 | lane trim sequencer of lane 2, 7 LUTs | 5.06 ns |
| 2 | speed bridge repacker, join stage into the write word register, 5 LUTs | 5.06 ns |
| 3 | lane trim sequencer of lane 2, 7 LUTs | 4.99 ns |

The relock times printed by the ingress bench and the top-level link cases
are the same as with run 20, and the slipped tail is declared lost after
0.20 us instead of 0.18 us. Simulation checks were added for a lane FIFO
popped while empty, beats in two cycles running and an eye width that moved
in the cycle before an act. Each was seen to fire on the ingress bench with
a planted fault (readiness of one character after a pop, a pop register
that may set in two cycles running, a width that moves outside the acts).
The synthesized unit goes from 4,125 to 4,098 LUT4s, 495 to 606 CCU2Cs and
3,052 to 3,317 flip-flops.

With run 28 the link lint, `make lint`, `pins-check`, `link-smoke`,
`link-replay`, `link-replay-selftest`, `link-crc-terms`, `top-test`,
`top-link-loss`, `top-late-slip` and `top-retrain-nonempty` pass.
`top-resets-ci` passes with its listed miss on the rx reset, whose slot 1
loses one ACK and one DATA record in the same way with run 20.

The following were not done. The whole image was not placed and routed with
these changes, so the image figure of rx_sclk is not known. The speed bridge
was not placed alone. Hold time and the cross-domain paths were not read.
The planted faults of the three simulation checks were run by hand and have
no make target. The ten words kept in hand by the room flag were counted
from the pipeline, and no bench fills the FIFO to the flag.

## 7. Run 29, Speed Bridge Cut and Egress Put-Back

Two link defects were mended before this run. The speed bridge ended a
pending loss only when its read pointer met the cut pointer with the read
queue empty, so a read side that passed the cut with words queued left the
loss pending, and a meeting 4,096 words later with the queue empty aborted
the slot open then. It now also ends the loss when the word at the cut pointer is read.
The egress framer took a record's length entry and words when the control
beat was built, so a cut in the few cycles before that beat left the pins
lost the record. link_tx now returns the words and the entry to the core
side only once the control beat has left, and a cut or a tx reset sets the
read pointer, word count and length index back to the record.

The first form of the put-back drove the pointer enables straight from the
undo decision and gated the lane characters with two flags, and link_tx
reached 158.6 MHz on seed 1. The worst path passed nets named after the
commit term and the read pointer into a clock enable, six LUTs with 1.48 ns
logic and 4.83 ns routing. The
pointers are now set back from a registered copy of the decision, and the
lanes take one registered blank flag as they took the silent flag before.
The figures of `make link-ooc` are listed in the following table, in MHz.
Run 29 is seed 1 for every unit, with `LINK_OOC_SEED=2` and `3` for link_tx.
The rows of 029c8f4 are the tree before the mends, placed again on the same
tools.

| Unit | Clock | Tree | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| link_tx | tx_sclk | 029c8f4 | 188.47 | not run | 191.90 |
| link_tx | tx_sclk | run 29 | 181.19 | 189.97 | 191.57 |
| link_tx | core | 029c8f4 | 122.13 | not run | 136.56 |
| link_tx | core | run 29 | 130.26 | 129.48 | 136.15 |
| speed_bridge | rx_sclk | run 16 | 192.1 | not run | not run |
| speed_bridge | rx_sclk | run 29 | 204.67 | not run | not run |
| speed_bridge | core | run 29 | 81.17 | not run | not run |
| link_rx | rx_sclk | run 28 | 197.6 | 197.6 | 200.5 |
| link_rx | rx_sclk | run 29 | 208.25 | not run | not run |
| link_rx | core | run 29 | 78.08 | not run | not run |

The intermediate link_tx forms gave 158.63 MHz (undo decision driving the
pointers) and 183.02 MHz (pointers registered, lanes gated by silent or
mute) on seed 1. On seeds 2 and 3 the worst tx_sclk path is the insert
shifter into the payload select, as on the tree before (1.29 ns logic,
about 4.0 ns routing). On seed 1 it is a gearbox path of lane 10 into its
nibble register, six LUTs with 1.49 ns logic and 4.03 ns routing. The speed
bridge's worst rx_sclk path is the repacker join into the write word
register, which the mend does not touch.

```
speed_bridge: 1657 LUT4  134 CCU2C  39 TRELLIS_DPR16X4  950 TRELLIS_FF  16 DP16KD
link_tx: 2369 LUT4  222 CCU2C  6 TRELLIS_DPR16X4  1469 TRELLIS_FF  8 DP16KD
```

link_tx grows from 2,256 to 2,369 LUT4s and from 1,424 to 1,469
flip-flops. With these changes `make lint`, `link-smoke` (with the new
cases of both link benches), `link-replay`, `link-replay-selftest`,
`top-test`, `top-selftest`, `top-link-loss`, `top-late-slip`,
`top-retrain-nonempty`, `top-retrain-egress` and `top-resets-ci` (its
listed rx miss only) pass. The whole image was not placed and routed, the
speed bridge and link_rx were placed on seed 1 only, the crossings and hold
were not read, and the twenty-slot run, which would show any change in the
egress rate at record boundaries, was not run.

