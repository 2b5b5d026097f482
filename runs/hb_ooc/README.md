# Register Block and Host Bridge, Out of Context

## 1. Runs

The register block (`uci_registers` with its FPGA-view clock divider, so the divided domain becomes the core clock with an enable) and the host bridge (`usb_bridge`) were each synthesized with `synth_ecp5 -nowidelut` after the gated-clock conversion, then placed and routed alone with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1`. The targets are a third above the design clocks: 66.7 MHz for the core clock and 133.3 MHz for the bridge clock. The commands are `make hb-ooc`, with the scripts in `flow/ooc/hb/`.

The results of the final runs are listed in the following table.

| Unit           | Clock      | Target (MHz) | Achieved (MHz) | LUT4 (comb) | FF    | EBR | LUT RAM |
|----------------|------------|--------------|----------------|-------------|-------|-----|---------|
| uci_registers  | clk        | 66.7         | 168.5          | 1,287       | 1,076 | 2   | 0       |
| usb_bridge     | clk_bridge | 133.3        | 168.6          | 653         | 554   | 0   | 18      |
| usb_bridge     | clk_core   | 66.7         | 138.4          |             |       |     |         |

Both units fit the 3,000 LUT and 2 EBR estimate of the host bridge, registers and wrappers together (1,940 LUTs and 2 EBRs).

```
registers  Info: Max frequency for clock 'clk': 168.52 MHz (PASS at 66.70 MHz)
bridge     Info: Max frequency for clock 'clk_bridge': 168.58 MHz (PASS at 133.32 MHz)
bridge     Info: Max frequency for clock   'clk_core': 138.39 MHz (PASS at 66.70 MHz)
bridge     Info: Max delay posedge clk_bridge -> posedge clk_core  : 0.97 ns
bridge     Info: Max delay posedge clk_core   -> posedge clk_bridge: 0.97 ns
```

## 2. Descriptor RAM Split into 16 Blocks

The first register run used 16 DP16KD for the 1024 x 32 descriptor RAM, which needs two. The conversion pass had ANDed the divider enable into each of the 32 write-enable bits separately. proc writes a one-bit enable as a 32-bit constant mux, so each bit got its own AND gate, and `memory_libmap` saw 32 different enables and split the RAM by bit. The pass now traces each enable bit back through such a mux to its select and builds one AND gate per distinct source. The test `test_memory_maps_to_expected_blocks` covers it and was seen to fail with the old pass.

| Run                  | DP16KD | LUT4  | FF    | Max (MHz) |
|----------------------|--------|-------|-------|-----------|
| Enable gated per bit | 16     | 1,144 | 1,076 | 165.3     |
| One shared enable    | 2      | 1,069 | 1,076 | 168.5     |

The same fault affected every RAM behind a clock gate in the full image. The full image was synthesized from the committed tree with `flow/synth.tcl` before and after the fix, with `usb_bridge.sv` added to the shell list by hand because the list did not carry it yet, and packed with `nextpnr-ecp5 --pack-only`. The packed figures are listed in the following table.

| Full image           | DP16KD    | LUT RAM (RAMW) | TRELLIS_COMB     | TRELLIS_FF |
|----------------------|-----------|----------------|------------------|------------|
| Enable gated per bit | 192 / 208 | 1,042          | 88,086 / 83,640  | 42,221     |
| One shared enable    | 106 / 208 | 565            | 87,141 / 83,640  | 42,519     |
| Later tree           | 106 / 208 | 661            | 71,860 / 83,640  | 37,421     |

The runs are of different commits of the other units, so only the RAM columns compare. The first two did not fit (104% of the logic cells) and `make pack` failed on its capacity check. The later tree ran `make synth pack` unchanged from a clean export, moved 1,217 clock loads and packed at 85% of the logic cells. Synthesis of the full image takes 21 minutes of one core.

## 3. DQ Pin Registers with Two Resets

The first full-image pack with I/O-cell pin registers stopped with the error below. The DQ output flop had the bridge reset and the DQ input flop had none, and the two share one set/reset line in the I/O cell. The output flop lost its reset, because its value is not seen until the reset tristate control turns the pin around. The bridge alone on its pins reproduces the error with the old code and packs with the new.

```
ERROR: IOLOGIC 'USB_DQ[9]$tr_io$IOL' has conflicting LSR signals 'u_usb_bridge.bridge_reset_sync_TRELLIS_FF_DI_Q_LUT4_D_Z' and 'u_usb_bridge.dq_in_q_TRELLIS_FF_Q_9.LSR$const'
ERROR: Packing design failed.
```

## 4. Full Image, Place and Route on Seed 1

The later tree was placed and routed once with `make pnr` (seed 1, static placer), which took 53 minutes of one core and wrote its report, routed netlist and text configuration under `build/pnr/`. Routing completed, and three clocks miss their targets, so the target exits with an error. The failing paths start in the field units and the links, outside the register block and the bridge. Hold was not checked, and no other seed was run.

```
ERROR: Max frequency for clock            '$glbnet$clk_core': 49.93 MHz (FAIL at 50.00 MHz)
ERROR: Max frequency for clock             '$glbnet$rx_sclk': 132.77 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock             '$glbnet$tx_sclk': 146.50 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock          '$glbnet$clk_bridge': 150.53 MHz (PASS at 100.00 MHz)
```

## 5. Not Checked

Only seed 1 was run. The bridge runs with a fabric flop in place of the ODDRX1F that forwards PCLK, with the DQ tristate turned into logic (`tribuf -formal`) and with the `syn_useioff` marks removed, because an out-of-context run has no I/O cells, so the I/O timing of the slave FIFO pins is not covered here. A separate placement of the bridge alone on its real pins (`--lpf-allow-unconstrained` for the other pins) puts PCLK, the five strobes, both flags and the input and output flops of all 32 DQ pins into I/O cells. The cross-domain paths of the bridge are the Gray-coded FIFO pointers and are reported but not constrained. The core-to-divided paths of the register block are timed as single-cycle core paths, which is pessimistic.

## 6. Registers after the Reset Crossings

The register block was placed alone again (`make hb-ooc HB_OOC_UNITS=registers`,
seed 1) after the core copies of CTRL and DESC_VALID, the synchronized core
events and the held-entry release (commits 0f2e03c, ebe21d3 and f5be854).
It passes 66.7 MHz with a smaller margin than before. The worst path runs
from the held-entry synchronizer through the release mask into the
descriptor RAM write enable.

```
Info: Max frequency for clock 'clk': 120.89 MHz (PASS at 66.70 MHz)   (placement estimate)
Info: Max frequency for clock 'clk': 139.06 MHz (PASS at 66.70 MHz)   (routed)
Info: 1.68 ns logic, 5.51 ns routing
```

The tree before these commits gave 179.89 MHz routed with the same flow.
Seeds 2 and 3 were not run.
