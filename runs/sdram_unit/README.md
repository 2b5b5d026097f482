# SDRAM Controller Against the Part Model

## 1. Run

`make unit-sdram` runs `tb/sdram/tb_sdram_ctrl.sv` with the image's parameters and the full 25,000-cycle power-up wait. The bench writes an 8,192-word stream across a row boundary, reads it back, runs 4,000 random reads and writes over five rows of every bank, writes a ring across the end of the address space one and a half times, and resets the controller alone in mid-traffic. The part model `tb/sdram/sdram_model.sv` checks every command against the timing of the Specification, section 6.6. The clock-to-pad, flight and input-register figures of the read budget are added to the model's output timing. Since commit 1eb4311 the bench runs at both ends of the clock-to-pad range (4.0 and 5.5 ns) in Verilator and at the slow end in four-state Icarus.

## 2. Read Capture

On commit 60df819 every read returned the word of the read before, in the stream, the random traffic, the ring and the reads after the reset. `make sdram-smoke`, whose model has no delays, passed.

```
verilator: FAIL read-back          8192 words, 8192 wrong, 0 missing
verilator: FAIL random             4000 operations, 2074 reads wrong, 0 model errors
verilator: FAIL ring-wrap          1536-word ring from fffd00, 1536 reads wrong, 0 words not the newest
```

The fault was in the part model. It started a beat tAC after the SDRAM edge CL cycles after the READ and held it tOH past the next edge. SDR SDRAM data sheets define the beat as valid at edge n + CL and driven tAC after edge n + CL - 1, so the model was one cycle late. With 5.0 ns of clock-to-pad and flight its data reached the FPGA pins at 38.4 ns after the READ edge, between controller edges 4 and 5. Counted as the data sheets count it, the data is valid at the pins from 30.4 to 35.5 ns at the fast end and from 31.9 to 37.0 ns at the slow end. Edge 4 (32 ns) is the one edge inside both windows with the input register's setup and hold, so the controller was left at `CAPTURE_EDGES` = 4. Edge 5 would have passed the old model but fails on the part at the fast end, where the data is gone at 34.0 ns less hold.

The model now starts each beat one edge earlier, and its self-test samples every beat 0.1 ns after tAC from the edge before and 0.1 ns before tOH past its own edge. A copy of the model with the old timing fails that test (`make sdram-model-selftest`).

```
FAIL read data 2.5 ns before edge 143: zzzzzzzz, expected 10000000
```

## 3. Refresh After the Re-init

The model reported a late refresh after the mid-traffic reset. The controller started its 960-cycle interval at ready, which comes tRFC and tMRD after the last refresh of the power-up sequence. The first refresh in service was therefore 976 cycles after the sequence at power-up, exactly at the limit of 64 ms over 8,192 rows, and 978 cycles after it at the re-init.

```
ERROR sdram_model: refresh-late at cycle 98257 (786064000): no AUTO REFRESH for more than 976 cycles
```

The interval now counts from each refresh of the power-up sequence, so the last one starts it. The longest gap is 965 cycles in every run of `make unit-sdram` and of `make sdram-smoke`.

## 4. Before and After

The figures of both commits are listed in the following table.

| Check | 60df819 | 1eb4311 |
|---|---|---|
| read-back, 8,192 words | 8,192 wrong | 0 wrong at 4.0 and 5.5 ns and in Icarus |
| random, 4,000 operations | 2,074 reads wrong | 0 wrong |
| ring-wrap, 1,536 words | 1,536 wrong | 0 wrong |
| first access after the reset | 134 reads wrong | 0 wrong |
| model errors besides the one expected unwritten read | 1 (refresh-late) | 0 |
| longest refresh gap | 976 at power-up, 978 at the re-init | 965 |
| write bandwidth, 8,192 words | 8,368 cycles, 97.9% | 8,370 cycles, 97.9% (3.91 Gb/s) |

## 5. Planted Faults

`make unit-sdram-negative` checks that a corrupted expected word is the one read-back failure of the clean build, and that a capture at edge 3 (slow end) and at edge 5 (fast end) each fail the read-back with 8,192 words wrong. An input setup of 0.5 ns at the slow end, 0.4 ns past the margin, fails the same way, which shows that the bench resolves the 0.1 ns margin. `make sdram-smoke` still fails its copy with a read-to-write gap of CL + 1 on bus contention.

## 6. Not Checked

* Every figure of the read budget is assumed. The setup margin at the slow end is 0.1 ns, and an input setup of 0.5 ns would fail there. A clock pin at 135 degrees would leave at least 1.0 ns on every side but was not tried, because the phase is set in `clock_reset`.
* The board is modelled as one fixed delay on the model's output. Skew between DQ pins, clock jitter and the part's tHZ are not modelled. The model releases DQ tOH after its last beat.
* The out-of-context runs time no I/O cell (runs/sdram_ooc, section 5), so the clock-to-pad figures are not taken from nextpnr.
