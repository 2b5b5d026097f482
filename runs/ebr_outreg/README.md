# Block RAM Output Registers

## 1. Cause

A DP16KD read in REGMODE NOREG has a clock-to-out of 4.07 ns on port A and 4.26 ns on port B in the Trellis timing database for speed grade 8, against 0.68 ns to 0.74 ns with REGMODE OUTREG. The RTL already places a register straight behind most block RAM reads, but `synth_ecp5` leaves it in the fabric, and the placer can put it several nanoseconds of routing away from the block RAM. In the trace capture out-of-context runs of the parent tree, the worst clk_sdram path of seed 2 is such a read:

```
Info:   clk-to-q  4.26  4.26 Source input_fifo.g_block.g_slice[23].storage.0.0.DOB2
Info:    routing  1.24  5.51 Net input_fifo.g_block.read_word[94] (64,70) -> (62,61)
Info:                          Sink input_fifo.rd_data_TRELLIS_FF_Q_87.M
```

## 2. Fix

The yosys pass `ebr_outreg` (flow/ebr_outreg.py) runs on the mapped netlist after `synth_ecp5` in the image synthesis (flow/synth.tcl), in the link out-of-context synthesis (mk/link.mk) and in the trace capture out-of-context synthesis (flow/ooc/trace/trace_synth.tcl). A read port is switched to OUTREG when all of the following hold:

- the port is in REGMODE NOREG and its RST pin is tied inactive,
- every used DO bit drives exactly one load, the DI pin of a TRELLIS_FF,
- those flops are on the port's clock net and edge, share one clock enable or none, have LSR unused or tied inactive, REGSET RESET and no keep attribute.

OCE is then driven from the flop enable (through a LUT4 when CEMUX inverts it, or tied high when there is none), each DO bit takes the Q net of its flop, and the flops are removed. Any other port is left as it is and counted by reason in the log. A REGMODE, width, clock, reset or CEMUX value the pass does not know stops synthesis with an error.

In the 36-bit mode DOA and DOB form one read port on CLKB. The PDPW16KD lowering in nextpnr (ecp5/pack.cc) copies the single REGMODE into REGMODE_A and REGMODE_B and connects OCER to OCEB only, leaving OCEA open. The pass therefore sets both REGMODE parameters and drives OCEA and OCEB from the same enable, which covers either pin gating the low half of the word. It also requires RSTA and RSTB to be tied inactive.

The simulation model tb/netlist/DP16KD.sv now has the output register. The register loads the read latch on OCE and clears with RST in the RESETMODE of the block. A 36-bit read uses REGMODE_B and OCEB for the whole word, following the nextpnr lowering.

## 3. Results

The counts reported by the pass are given in the following table.

| Synthesis | Ports absorbed | Flops removed | Ports skipped | Reason |
|-----------|----------------|---------------|---------------|--------|
| trace_capture out of context | 40 (36 input FIFO, 4 output FIFO in 36-bit mode) | 287 | 0 | none |
| link_tx out of context | 0 | 0 | 8 | flop asynchronous reset in use |
| whole image | 88 (48 field units, 36 trace input FIFO, 4 trace output FIFO) | 719 | 102 | see section 3.3 |

### 3.1 Trace capture

`make trace-ooc TRACE_OOC_SEEDS="1 2"` was run on the parent a7c64b7 and on this tree. The routed maximum frequencies in MHz are listed in the following table (targets 66.7 MHz for clk_core and 166.7 MHz for clk_sdram).

| Tree | clk_sdram seed 1 | clk_sdram seed 2 | clk_core seed 1 | clk_core seed 2 | TRELLIS_FF | LUT4 | DP16KD |
|------|------------------|------------------|-----------------|-----------------|------------|------|--------|
| parent a7c64b7 | 178.51 | 181.59 | 58.39 | 56.47 | 6,421 | 9,427 | 40 |
| with ebr_outreg | 193.39 | 204.83 | 56.18 | 58.66 | 6,134 | 9,427 | 40 |

No block RAM read is on the worst clk_sdram path of either seed after the change. Both seeds now start that path at the input FIFO's synchronized write pointer (`input_fifo.wr_gray_at_rd`). The clk_core figures move by about 2 MHz either way, which is within the spread between seeds, and clk_core misses its target on both trees as before. The target still exits with an error because of clk_core.

### 3.2 Link transmitter

`make link-ooc LINK_OOC_UNITS=link_tx LINK_OOC_SEED=n` was run for seeds 1 to 3 on both trees. The results are listed in the following table (tx_sclk target 200 MHz).

| Tree | tx_sclk seed 1 | tx_sclk seed 2 | tx_sclk seed 3 | clk seed 1 | clk seed 2 | clk seed 3 |
|------|----------------|----------------|----------------|------------|------------|------------|
| parent a7c64b7 | 191.72 | 194.06 | 186.71 | 131.96 | 136.22 | 121.21 |
| with ebr_outreg | 191.72 | 194.06 | 186.71 | 131.96 | 136.22 | 121.21 |

The figures are identical because nothing was absorbed. The register behind the egress FIFO read (`fetched` in link_tx) is cleared by the asynchronous frame reset `rst_frame_n`. The pass leaves such flops in the fabric, because RST of a DP16KD acts on the whole read port in the RESETMODE of the block, and that was not shown to match the clear of one register. The eight read ports of link_tx therefore keep NOREG, and the tx_sclk gap to 200 MHz remains. Without that reset on `fetched` the pass would absorb the register, but whether the egress logic relies on the cleared value was not checked, and the RTL was not changed.

### 3.3 Whole image

`make pack` was run on the parent a7c64b7 and on this tree. Both images pack, and only the flop count changes, as the following lines from the two pack logs show.

```
parent           DP16KD:     190/    208    91%   TRELLIS_FF:   38901/  83640    46%   TRELLIS_COMB:   70453/  83640    84%
with ebr_outreg  DP16KD:     190/    208    91%   TRELLIS_FF:   38182/  83640    45%   TRELLIS_COMB:   70453/  83640    84%
```

The skipped read ports of the image are listed in the following table.

| Block RAMs | Ports | Reason |
|------------|-------|--------|
| u_subsystem.g_field | 24 | DO bit drives a LUT4 |
| u_subsystem.g_field | 24 | DO bit with 2 loads |
| u_subsystem.data_ring | 16 | DO bit drives a LUT4 |
| u_link_rx.u_bridge | 16 | DO bit drives a TRELLIS_DPR16X4 |
| u_trigger_buffer.g_bank | 12 | DO bit drives a LUT4 |
| u_link_tx.memory | 8 | flop asynchronous reset in use |
| u_subsystem.registers | 2 | DO bit drives a LUT4 |

The reads of these blocks go into logic or into more than one load before any register, so they keep the NOREG clock-to-out. Which of them lie on worst paths of the placed image was not checked, because the image was not placed.

### 3.4 Packing and OUTREG timing

A small design (a 1,024 x 18 block RAM read, a register, and an accumulator behind it) was synthesized with and without the pass and placed with `nextpnr-ecp5 --out-of-context --freq 300`. Both netlists packed and routed. The critical path before and after the pass is shown below. nextpnr uses the OUTREG clock-to-out of the timing database for the absorbed port.

```
before  Info:   clk-to-q  4.26  4.26 Source memory.0.0.DOB4
        Info: Max frequency for clock 'clk': 198.65 MHz (FAIL at 300.00 MHz)
after   Info:   clk-to-q  0.72  0.72 Source memory.0.0.DOB0
        Info: Max frequency for clock 'clk': 334.11 MHz (PASS at 300.00 MHz)
```

The 36-bit case of the pass tests (tests/cases/flow/ebr_outreg/absorb.sv) was also placed and routed after the pass, and it packed without error.

### 3.5 Egress fetch register without reset

Run 10c placed the image of commit 28da9da, and its seed 3 still started the
worst tx_sclk path at a NOREG read of the egress FIFO (runs/full_pnr,
section 7.4). Commit a4b372f moves the fetch register of link_tx
(`fetched`) into a clocked block of its own without reset. Its value is read
only when `fetch_valid` is set, and `fetch_valid` is cleared by the frame
reset, so the cleared value was never used; the link benches (link-smoke,
link-replay, top-retrain-egress, top-link-loss, top-test) pass on that
commit. The synthesis of the image of commit ed4012e (run 11) reports:

```
Absorbed 96 DP16KD read port(s), 863 flop(s) removed.
Skipped 94 read port(s), 110 write-only port(s) not counted.
    54  DO bit drives a LUT4
    16  DO bit drives a TRELLIS_DPR16X4
    24  DO bit with 2 loads
```

The eight egress read ports are now absorbed, and the row of u_link_tx.memory
in the table above no longer applies to the image. The link_tx out-of-context
runs of section 3.2 were not repeated.

## 4. Tests

The tests that were run are listed in the following table.

| Command | Result | Check of the check |
|---------|--------|--------------------|
| `make ebr-outreg-test` | 6 passed | an after-netlist with every driven OCE tied high gives 1,122 mismatches in 3,000 cycles and fails the comparison |
| `make dp16kd-test` | 0 mismatches in 9 modes | `+oce_ignored` (reference ignores OCE) fails with 4,413, 4,330 and 8,364 mismatches in the three OUTREG modes and none in the six NOREG modes, and `+plant` still fails |

The pytest synthesizes each case in tests/cases/flow/ebr_outreg, checks the absorbed and skipped counts and skip reasons given in the case, and simulates the netlists before and after the pass side by side under Verilator with tb/netlist/DP16KD.sv. It also sets an unknown REGMODE and expects the pass to stop with an error. A copy of the pass with OCE tied high instead of the flop enable was run once and failed `test_netlist_matches_before_pass[absorb]`. That fault is not kept in the tree.

## 5. Not Checked

- The whole-image place and route and the netlist smoke test were not run with this change alone. Runs 10c and 11 of runs/full_pnr place images that contain it.
- The OUTREG, OCE and RST behaviour of the model follows the port names and the nextpnr PDPW16KD lowering. No vendor simulation model or hardware was available to compare against. The pass never absorbs a port with RST in use, so the reset branch of the model is not reached by any netlist.
- Which OCE pin gates DOA in the 36-bit mode is not documented. The pass drives both pins alike, and the model uses OCEB.
- The Trellis timing database lists the DOA arcs from CLKA only. In the 36-bit mode DOA belongs to the read port on CLKB. A 36-bit test design with the write on a second clock, placed before and after the pass, reported no path from that clock into the read clock, but the clock that nextpnr assigns to the DOA bits was not determined. In the trace capture output FIFO the two clocks differ.
- The out-of-context flows of the host bridge and the SDRAM controller do not run the pass.
- Seed 3 of the trace capture was not run.
