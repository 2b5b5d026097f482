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

The routed maximum frequencies of the twelve runs are listed in the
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

The core clock passes 66.7 MHz in every run except 9. The speed bridge meets
200 MHz from run 2 on. link_rx and link_tx still miss 200 MHz in run 12,
although both pass the 150 MHz of the image.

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

Run 3 also added the slot-gap flagging on the core side, which cost the core
clock 25 MHz. Run 11 lengthened the hold line, because 13 samples could
release a word 98 core cycles after its write, short of 2 us. Run 12 doubled
the FIFO after a top-level case overflowed 1,024 words with a window of
1,636 beats of symbols that do not fill whole words. Run 9 moved the link-up announcement to 13 beats per 8 held
words, and the multiply and add on the read port took the core clock to
62.7 MHz. Run 10 sums it from a registered count over two cycles in which the
port is held.

## 4. Resources

nextpnr reports the following use in run 12.

| Unit | TRELLIS_COMB | TRELLIS_FF | DP16KD | TRELLIS_RAMW |
|---|---|---|---|---|
| speed_bridge | 2,683 | 1,495 | 16 | 0 |
| link_rx (with speed_bridge) | 6,310 | 3,394 | 16 | 30 |
| link_tx | 2,621 | 1,264 | 8 | 6 |

The estimates are 2,600 LUTs and 8 EBRs for the ingress and 2,000 LUTs and
8 EBRs for the egress, so link_rx is 2.4 times and link_tx 1.3 times its LUT
estimate, and the ingress uses twice its EBRs. In link_rx the ten
lane sequencers and the repacker's barrel shifter and read queue take most of
it. For an earlier version of one lane, synth_ecp5 with `-nowidelut` mapped
190 LUT4s where the default mapped 322 LUT4s, 113 PFUMX and 63 L6MUX21. The
image flow does not use that option.

## 5. Not Met and Not Checked

* link_rx at 155.9 MHz and link_tx at 160.6 MHz miss the 200 MHz target. The
  remaining paths are the lane sequencer decision in link_rx and the stage
  insert shift in the framer of link_tx.
* Only seed 1 was run.
* The I/O cells and the 400 MHz edge clocks are not timed, because of the
  stand-ins of section 1.
* Hold time is not reported by nextpnr-ecp5 and was not checked.
* Cross-domain paths are reported but not constrained. In run 12 the worst
  crossing is 2.12 ns from the core to rx_sclk, the cut pointer loaded into
  the write pointer during the flush handshake, which holds it for at least
  three rx_sclk cycles. The Gray pointers cross in at most 1.12 ns. Only the
  worst crossing of each direction is printed, so the others were not read.
