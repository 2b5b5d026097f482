# SDRAM Controller and Trigger Buffer Out of Context

## 1. Setup

`sdram_ctrl` and `trigger_buffer` were each synthesized with `synth_ecp5 -nowidelut` and placed and routed alone by `make sdram-ooc`, which runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static` on seeds 1, 2 and 3 side by side. The clocks are constrained a third above their image frequencies by `flow/ooc/sdram/sdram_clocks.py`: 166.7 MHz for clk_sdram and clk_sdram_ext, 66.7 MHz for the core clock of the trigger buffer. The target fails unless every seed of both units passes.

nextpnr places BB and ODDRX1F only on package pins, so `flow/ooc/sdram/io_stub.sv` replaces the data buffer by tristate logic and the clock cell by one register, and the `syn_useioff` marks are removed. The pin registers are therefore timed as fabric flops next to their logic, and the paths through the I/O cells are not timed here.

## 2. Results

The routed maximum frequency of clk_sdram in each run is listed in the following table, in MHz, against the 166.7 MHz target. Every run is the previous one plus the change in its row.

| Run | Change before the run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 1 | first controller, command encoded then decoded into timer starts | 153.5 | not run | not run |
| 2 | run commands decided as flat flags, bank precharge with A10 low | 162.8 | 153.4 | 165.7 |
| 3 | hit flag of the arriving request computed beside the stored ones, timer starts from the head bank | 148.9 | 155.0 | 158.6 |
| 4 | timers and bank table driven from the command stage a cycle later | 179.7 | 194.1 | 195.5 |
| 5 | request slots as separate registers with a reset address, for Icarus | 191.6 | 191.1 | 197.9 |
| 6 | refresh interval counted from the last refresh of the power-up sequence | 184.1 | 186.9 | 189.1 |

Run 1 is commit 5cd0107, run 2 is 62971ae and run 4 is 31df8f1. Run 3 was not committed on its own, and its change is part of run 4. Run 6 is commit 1eb4311, placed two seeds at a time. The trigger buffer RTL is the same in every run, and its figures in run 6 are listed in the following table with the resources of both units.

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | LUT4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| sdram_ctrl | clk_sdram, 166.7 MHz | 184.1 | 186.9 | 189.1 | 452 | 459 | 0 |
| trigger_buffer | clk_core, 66.7 MHz | 107.6 | 110.7 | 109.9 | 883 | 446 | 12 |

```
sdram_ctrl: 452 LUT4  13 CCU2C  0 TRELLIS_DPR16X4  459 TRELLIS_FF  0 DP16KD
  seed 1: Max frequency for clock 'clk_sdram': 184.13 MHz (PASS at 166.72 MHz)
  seed 2: Max frequency for clock 'clk_sdram': 186.88 MHz (PASS at 166.72 MHz)
  seed 3: Max frequency for clock 'clk_sdram': 189.11 MHz (PASS at 166.72 MHz)
trigger_buffer: 883 LUT4  34 CCU2C  0 TRELLIS_DPR16X4  446 TRELLIS_FF  12 DP16KD
  seed 1: Max frequency for clock 'clk_core': 107.60 MHz (PASS at 66.70 MHz)
  seed 2: Max frequency for clock 'clk_core': 110.69 MHz (PASS at 66.70 MHz)
  seed 3: Max frequency for clock 'clk_core': 109.90 MHz (PASS at 66.70 MHz)
```

## 3. Causes and Fixes

The first run missed on the decision path. The command was chosen, encoded into the four command bits, and then compared back against each command to start the bank timers, seven LUTs in one cycle with most of the delay in routing:

```
run 1, seed 1: Max frequency for clock 'clk_sdram': 153.49 MHz (FAIL at 166.72 MHz)
  ... Source ..._TRELLIS_FF_Q_CE_TRELLIS_FF_CE_1_Q_TRELLIS_FF_Q.CE
  1.65 ns logic, 4.86 ns routing
```

Run 2 decides each command as its own flag and encodes only toward the pins. Two seeds still missed, on paths from the request slot through the bank select of the head into the timer and row-register enables (`open_row[3]` CE, 1.48 ns logic, 5.24 ns routing). Run 3 moved the arrival select of the hit flags to their last level and started the timers from the head bank, which changed the paths but not their depth, and all seeds got worse.

Run 4 starts the timers and updates the bank table from the fabric command stage, one cycle after the decision, with each timer a cycle shorter. The decision now drives only the command stage, the queue pointers and `req_ready`. In the cycle after a command its timer has not started yet, so ACTIVE, PRECHARGE and REFRESH hold the queue off for two cycles and the stage flags cover WRITE before PRECHARGE (tWR) and READ before WRITE. No command moves later, because tRCD and tRP already exceed the two cycles. The worst paths of run 4 end in `stage_cmd` and `req_ready` with 1.48 ns logic and 3.6 to 4.1 ns routing. The smoke run (`make sdram-smoke`) checks every command against the part timing and passes on seeds 1 to 7 of its traffic after this change.

Run 5 was forced by Icarus, which could not elaborate a variable index followed by a part select on the packed slot arrays. Each slot is now its own register set, and the slot address resets, because the four-state run (`make sdram-fourstate`) found unknown bank and address pins during the NOPs before the first request. The worst paths of run 5 end in `stage_cmd` and `table_stale` (1.48 ns logic, 3.6 to 3.8 ns routing).

Run 6 changed only the refresh counter. It now runs in every state and restarts at each refresh of the power-up sequence, because counting from ready put the first refresh in service 978 cycles after the sequence's last one, against 976 for 64 ms over 8,192 rows. The counter is one more condition on ten flops. The 2 to 9 MHz lost against run 5 was not traced further, and every seed keeps at least 17 MHz of margin. The worst path of seed 1 now ends in `stage_addr` through the address mux (1.48 ns logic, 3.96 ns routing). The capture edge was not changed, because the read timing fault was in the part model and not in the controller.

## 4. Pin Registers

`make sdram-pins` packs the controller alone on its image pins (pins from `constraints/canoas_top.lpf`, `--lpf-allow-unconstrained` for the request ports, which have no pins, `--pack-only`). All 53 pins use I/O logic. Each of the 32 DQ pins has its input, output and tristate registers in the cell (mode IREG_OREG with TSREG, SRMODE ASYNC), the 20 address, bank, command and CKE pins have their output register there, and the clock pin has its ODDRX1F.

Two things were needed for the data pins. An inferred tristate gets an inverter in front of the buffer's enable, and nextpnr then refuses the enable register, so `sdram_dq_pin` instantiates BB. The 32 enable registers have one input, and synthesis merged them into one register that no I/O cell can take, so `sdram_dq_pin` keeps its hierarchy. A copy without the kept hierarchy fails as below, and the target checks that it does.

```
ERROR: Failed to pack flipflop 'g_dq[26].u_pin.release_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

## 5. Local Reset Stage and Write Data Replicas

Commit e4e7a42 resets the controller logic from a local stage and enables
the write data slots from replica copies of the ready flag and the write
pointer, after whole-image runs 16 and 17 (runs/full_pnr, section 11). The
controller was placed alone again with `make sdram-ooc
SDRAM_OOC_UNITS=sdram_ctrl` on seeds 1 to 3.

| Seed | Before (MHz) | e4e7a42 (MHz) |
|---|---|---|
| 1 | 184.1 | 199.76 |
| 2 | 186.9 | 195.43 |
| 3 | 189.1 | 201.17 |

The netlist has 446 LUT4, 565 flip-flops and 13 CCU2C. Out of context the
pins are stand-ins, so the distance between the data and command pins that
the replicas address is not part of these runs.

## 6. Not Met and Not Checked

* The I/O cells, the SDRAM pin timing and the clk_sdram_ext clock are not timed out of context. The clock stand-in has a constant input and is removed, so clk_sdram_ext has no load in these runs.
* The whole image, which now instantiates the controller, was not placed in these runs.
* Hold time is not reported by nextpnr-ecp5 and was not checked.
* Runs 1 to 3 of the controller are kept only as figures here. Run 1 was placed with seed 1 only.
* The trigger buffer crosses no clock domain, and the controller's request port is in the SDRAM domain, so neither run has a crossing.
