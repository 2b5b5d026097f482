# Trace Capture Out of Context

## 1. Setup

`trace_capture` was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed by `make trace-ooc`, which runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static` two seeds at a time. `flow/ooc/trace/trace_clocks.py` sets the targets a third above the design clocks, 66.7 MHz for clk_core and 166.7 MHz for clk_sdram. The run compared here is the fix of the position-record decision (runs/trace_fill) against its parent commit 2cf518d, seeds 1 and 2, with the command below.

```
make trace-ooc TRACE_OOC_SEEDS="1 2"
```

The parent was placed from a copy of its trace_capture.sv with the same commands.

## 2. Results

The routed maximum frequencies in MHz and the resources are listed in the following table. Both trees miss both targets by about the same amount on seed 2.

| Tree | clk_core seed 1 | clk_core seed 2 | clk_sdram seed 1 | clk_sdram seed 2 | LUT4 | TRELLIS_FF | CCU2C | DP16KD |
|------|-----------------|-----------------|------------------|------------------|------|------------|-------|--------|
| parent 2cf518d | not placed | 45.71 | not placed | 137.49 | 9,321 | 5,915 | 584 | 36 |
| fix | 46.59 | 45.77 | 128.29 | 139.16 | 9,416 | 5,970 | 588 | 36 |

```
seed 1 clk_core: Max frequency for clock  'clk_core': 46.59 MHz (FAIL at 66.70 MHz)
seed 1 clk_sdram: Max frequency for clock 'clk_sdram': 128.29 MHz (FAIL at 166.72 MHz)
seed 2 clk_core: Max frequency for clock  'clk_core': 45.77 MHz (FAIL at 66.70 MHz)
seed 2 clk_sdram: Max frequency for clock 'clk_sdram': 139.16 MHz (FAIL at 166.72 MHz)
```

The fix adds 95 LUT4 and 55 flops, most of them the decision flags and sequence numbers of the four staging entries and the four waiting places. Its logic is not on a critical path. The clk_core path of both fixed runs starts at `in_sos_q` or `in_room_q` and runs through the quota cut and the per-slot loss sums into the enables of the quota mark queue (`quota_marks.storage`), 7.6 ns logic and 13.9 ns routing on seed 1. The clk_sdram paths start at the output FIFO read pointer (seed 1) and at an input FIFO block RAM output (seed 2). These paths are the same in the parent.

## 3. Placer

The first run of the fix on seeds 1 and 2 was stopped after 27 minutes, when the static placer still had a RAM overlap of 44.4% and its penalty kept rising. The second run, on a netlist synthesized again after two signals were renamed, converged on both seeds in a few minutes. Seed 1 of the parent showed the same stall (RAM overlap 44.4%, penalty rising) and was stopped after 4 minutes to keep the machine free, so it has no figures. `make trace-ooc` now stops each seed after TRACE_OOC_LIMIT seconds (1,200 by default), so a seed that does not converge fails the target instead of holding it open. The heap placer finished seed 1 in 4 minutes on both trees and missed the targets further (clk_core 42.81 MHz on the parent, 43.57 MHz with the fix).

## 4. Not Checked

- Seed 3 was not run, and seed 1 of the parent was not placed.
- Neither tree meets the 66.7 MHz target of clk_core or the 166.7 MHz target of clk_sdram, so the fix was only shown not to move the critical paths.

## 5. After the Mark Pipeline and the Staging Change

Commit 4afaade moves the per-slot cut sums and the push of the mark queue a
cycle behind the quota cut, and commit fb14d94 lets a pop of a field staging
queue free its place only for the next cycle, so the grant of the input FIFO
no longer reaches the staging enables. `make trace-ooc` on commit fb14d94
(seeds 1 to 3, two at a time) gives the figures in the following table.

| Seed | clk_core (MHz) | clk_sdram (MHz) | core to sdram (ns) | sdram to core (ns) |
|------|----------------|-----------------|--------------------|--------------------|
| 1 | 61.52 | 141.54 | 1.06 | 1.12 |
| 2 | 59.05 | 149.97 | 1.12 | 1.15 |
| 3 | 57.05 | 148.35 | 1.14 | 0.94 |

```
seed 1 clk_core: Max frequency for clock  'clk_core': 61.52 MHz (FAIL at 66.70 MHz)
seed 3 clk_core: Max frequency for clock  'clk_core': 57.05 MHz (FAIL at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source in_sos_q_TRELLIS_FF_Q.Q
Info: 6.37 ns logic, 11.16 ns routing
```

Every seed now passes the 50 MHz and 125 MHz clocks of the image, and none
reaches the targets a third above them. The worst core path of seed 3 still
starts at the slot start of the quota cut and ends in the loss registers
(`last_slot`), with two thirds of its delay in routing, because the 36 block
RAMs of the two FIFOs spread the unit over the EBR rows of the device. The
position staging keeps its same-cycle pop, because without it the decision
wait of a position record filled the queue and lost records in a run within
the share. The clk_sdram path is the input FIFO read enable into the block
RAM clock enables.

## 6. After the Read Port Change

Commit 85d8aa0 reads the block RAMs of both FIFOs at the head address in
every cycle, so no enable depends on the writer's handshake, and commit
658d6bb cuts the input FIFO into 36 block RAMs of 4,096 x 4 bits with a
register behind each output, which removes the eight-way depth select. The
check of the block RAM count now expects 36 + 4. `make trace-ooc` with
`TRACE_OOC_SEEDS="1 2"` on commit 658d6bb gives the figures in the following
table.

| Seed | clk_core (MHz) | clk_sdram (MHz) | core to sdram (ns) | sdram to core (ns) |
|------|----------------|-----------------|--------------------|--------------------|
| 1 | 55.67 | 164.72 | 1.15 | 0.97 |
| 2 | 60.77 | 180.41 | 1.13 | 1.32 |

```
seed 1 clk_sdram: Max frequency for clock 'clk_sdram': 164.72 MHz (FAIL at 166.72 MHz)
seed 2 clk_sdram: Max frequency for clock 'clk_sdram': 180.41 MHz (PASS at 166.72 MHz)
Info:   clk-to-q  4.26  4.26 Source output_fifo.g_block.g_slice[0].storage.0.0.DOB5
Info: 4.26 ns logic, 1.81 ns routing
```

Between the two changes, commit 85d8aa0 alone gave 147.82 MHz on seed 1,
limited by a block RAM output (4.26 ns) through the depth select into the
held entry. The clk_sdram path of seed 1 is now a block RAM output into its
own register 29 tiles away, and seed 2 passes the target a third above
125 MHz. clk_core is unchanged in kind, 55.67 and 60.77 MHz against 66.7:
the path runs from the input write flag through the loss ports into the
loss registers, 13.6 ns of its 18.0 ns in routing. Seed 3 was not run.

## 7. After the Two-Bank Input FIFO

Commit ed792f3 builds the input FIFO as two banks of 2,048 entries that take
two entries a cycle (runs/trace_staging), and the block RAM check now
expects 32 + 4. `make trace-ooc TRACE_OOC_SEEDS=1` was run on it, and the
parent 029c8f4 was placed from a copy of its trace_capture.sv with the same
synthesis script and nextpnr command. The figures are listed in the
following table.

| Tree | clk_core (MHz) | clk_sdram (MHz) | LUT4 | TRELLIS_FF | CCU2C | DP16KD |
|------|----------------|-----------------|------|------------|-------|--------|
| parent 029c8f4 | 57.22 | 220.17 | 6,561 | 6,134 | 585 | 40 |
| a9688ae (bank select after the entry registers) | 60.09 | 168.32 | 7,624 | 6,388 | 607 | 36 |
| ed792f3 | 61.26 | 194.89 | 7,417 | 6,401 | 611 | 36 |

```
seed 1 clk_core: Max frequency for clock  'clk_core': 61.26 MHz (FAIL at 66.70 MHz)
seed 1 clk_sdram: Max frequency for clock 'clk_sdram': 194.89 MHz (PASS at 166.72 MHz)
Info:   clk-to-q  0.40  0.40 Source in_room_q_TRELLIS_FF_Q_2.Q
Info: 6.46 ns logic, 9.87 ns routing
```

The clk_core path of the parent runs from the input write flag through the
loss port of the granted entry into `loss_q` (17.48 ns, 12.92 ns of it
routing). With the fix it runs from the quota cut into `last_slot`
(16.33 ns), the path of section 5, so the arbiter is no longer the longest
path on this seed. The clk_sdram path of both trees runs from an input FIFO
read pointer into the registered idle flag (4.54 and 5.13 ns). The fix
costs 856 LUT4 and 267 flops, mostly the second 144-bit source multiplexer
and the bank multiplexer on the read side, and saves 4 block RAMs. Seeds 2
and 3 were not run, and clk_core still misses the target a third above
50 MHz.

## 8. After the Three-Bank Input FIFO

The input FIFO of three banks of 2,048 entries (commit d60c37b) was first
placed alone on commit 13354e7, on seeds 1 to 3 (`make trace-ooc`). The
clk_sdram path then ran from the pop flags of the banks through the choice
between the input and output FIFOs (`pick_output`) and `in_pop` into the
enables of the 144-bit spare register (6.20 ns on seed 1, 2.16 ns of it the
last net). Two changes of the read port were placed the same way.

| Tree | Seed 1 core / sdram (MHz) | Seed 2 | Seed 3 |
|------|---------------------------|--------|--------|
| 13354e7, three banks | 59.96 / 161.16 | 60.80 / 169.81 | 60.89 / 147.97 |
| spare loaded in every cycle it is empty (not committed) | 62.28 / 125.77 | 60.49 / 140.11 | 62.12 / 140.88 |
| 0bfd4a6, fetch flag from the valid flags | 62.00 / 165.70 | 59.16 / 178.41 | 61.06 / 161.24 |

Loading the spare whenever it is empty took the choice off the enables but
put it on the spare's data, 7.95 ns on seed 1, so it was dropped. Commit
0bfd4a6 writes the fetch flag as the spare's empty flag and the two FIFOs'
valid flags, which is the same function as `in_pop || out_pop`. Its clk_sdram
path now runs through `pick_output` into the data of the held register
(6.03 ns on seed 1, of which 2.19 ns is the net that fans the choice out to
144 multiplexers).

```
seed 1 clk_sdram: Max frequency for clock 'clk_sdram': 165.70 MHz (FAIL at 166.72 MHz)
seed 2 clk_sdram: Max frequency for clock 'clk_sdram': 178.41 MHz (PASS at 166.72 MHz)
seed 3 clk_sdram: Max frequency for clock 'clk_sdram': 161.24 MHz (FAIL at 166.72 MHz)
```

clk_sdram misses the target a third above 125 MHz on seeds 1 and 3, by 0.6%
and 3.3%. clk_core misses it on every seed: the paths run from the quota cut
and the slot-start flag into the loss ports and the mark decision (16.13 to
16.90 ns, 10.0 to 12.5 ns of it routing). The netlist of 0bfd4a6 has 8,097
LUT4, 6,670 flip-flops, 646 CCU2C and 52 DP16KD.
