# Clock Crossing Check

## 1. Cause

`tools/crossings.py` took the worst routed delay of each clock pair from the nextpnr log and compared it with the row's bound in destination cycles. That delay belongs to whichever path of the pair is longest, not to the crossing, and a cycle count says nothing about the skew of a Gray-coded bus or the settling of bundled data. A log with 9.35 ns on the core to clk_sdram pair, the skew of the first tool test below, passed the old check on the read pointer of the memory read FIFO, whose bits may differ by at most one 8 ns period:

```
Memory read FIFO read pointer    clk_core   clk_sdram       9.35     24.00  pass
crossings: PASS (0 failing)
```

The table of Specification 6.7 also listed the host bridge requests and completions as toggle handshakes. They cross in the host-word and reply FIFOs of the USB bridge, with Gray pointers.

## 2. Fix

The pnr target writes the routed SDF beside the routed netlist, and the check reads both. It finds every flop input, LUT RAM write port and block RAM input that is reached from a flop or LUT RAM of another clock, with the clock of each input taken from its SDF timing check. Each table row names its registers by role in the tool, and the check bounds the crossing's own paths:

- a Gray pointer by the spread of its bits' arrivals at the first stage, clock-to-out included, against the shorter of the two periods,
- bundled data by its latest arrival plus setup against the request's latency in destination cycles,
- a level, pulse or reset by its routed delay in destination cycles.

A row whose registers are not found, a crossing that no row claims, a first stage behind logic and any table cell or SDF entry that cannot be read all fail. The host bridge rows now name the two FIFOs and their read pointers.

## 3. Results

The check was first run on the packed image of this tree (`nextpnr-ecp5 --pack-only --write`) with a zero-delay SDF written from the netlist, which tests the matching but no delay. The first run found every row of the links missing, because the speed bridge is `u_link_rx.u_bridge` and the credit line synchronizer is in `u_link_tx.u_credit`, and it found four crossings that the tables did not list. They were added to the tables as listed below, and the last structural run found every row with no unlisted crossing.

| Crossing found | Clocks | Row added |
|----------------|--------|-----------|
| `u_clock_reset.rx_tick_sync` (ingress clock activity) | rx_sclk to osc | Ingress clock activity, 3 cycles |
| words of `u_link_tx.length_memory` (LUT RAM) | core to tx_sclk | length queue, data 2 cycles |
| bridge reset into `u_trace_writer.u_link_reset_sdram` | bridge to sdram | Core or bridge reset, read path |
| sdram and bridge resets into `u_trace_writer.u_link_reset_core` | sdram or bridge to core | SDRAM or bridge reset, read path |

The tool tests of `tests/flow/test_crossings.py` route the trace writer out of context (nextpnr-ecp5 0.11.1, seed 1) and pass on it. Its figures are listed in the following table.

| Row | Part | Figure ns | Bound ns |
|-----|------|-----------|----------|
| TRACE_CTRL.RESTART | bit | 0.97 | 24.00 |
| Memory read request | data, 28 inputs | 1.23 | 15.77 |
| Memory read data | Gray skew, 6 bits | 0.35 | 8.00 |
| Memory read data | data, 32 inputs | 1.23 | 39.77 |
| Memory read FIFO read pointer | Gray skew, 6 bits | 0.33 | 8.00 |
| Trace status and write pointer | data, 19 inputs | 1.22 | 39.77 |

The same tests fail, as they should, with 9 ns added to one bit of the read pointer (skew 9.28 ns against 8.00 ns), with 16 ns added to one bit of the read request data, with the RESTART row taken out of the table, with its synchronizer renamed in the netlist, with an unreadable bound, with a bound above the shorter period and with a truncated SDF.

The whole image of this tree was then placed and routed on seed 1 with `make pnr PNR_SEED=1` (the netlist of this tree, whose RTL is that of the parent 029c8f4, so the clocks match run 12b seed 1: core 56.27, rx_sclk 163.35, tx_sclk 186.46, clk_sdram 126.65 MHz). `make crossings PNR_SEED=1` passed with every row found and no unlisted crossing. The closest figures to their bounds are listed in the following table.

| Row | Part | Figure ns | Bound ns |
|-----|------|-----------|----------|
| core reset into tx_sclk | reset, 2 flops | 7.32 | 13.33 |
| Core reset into the trace FIFOs | reset, 2 flops | 7.13 | 16.00 |
| Reset release, sdram domain | reset, 2 flops | 5.41 | 16.00 |
| Host words and stimulus | data, 601 inputs | 15.00 | 39.73 |
| flush request, cut pointer | data, 23 inputs | 2.01 | 13.10 |
| egress write pointer | Gray skew, 11 bits | 0.95 | 6.67 |
| Trace entries, two FIFOs | Gray skew, 23 bits | 0.76 | 8.00 |

```
credit message (26 bits)           data/26    core     tx_sclk       1.55     13.10  pass
Memory read data                   data/32    sdram    core          5.78     39.78  pass
crossings: PASS (0 failing)
```

## 4. Not Checked

The check was run on seed 1 only, and not on the layout of this round's RTL changes. The SDF of nextpnr has no clock network delay, so clock skew between the flops of one Gray bus is not in the figures, and it has one delay corner. LUT RAM has no write-to-read arc in the SDF, so a LUT RAM word is taken to launch at its write clock edge with no delay. Registers are matched by the names that synthesis leaves, so a later change of naming shows as a missing row or an unlisted crossing, never as a pass.
