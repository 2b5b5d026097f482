# Position Engine Out-of-Context Runs

## 1. Setup

The position engine (`uci_position_engine` and its `uci_pe_*` submodules) is
built alone with `make pe-ooc`. Yosys 0.69 reads the sources with
`read_slang` and runs `synth_ecp5 -nowidelut`. nextpnr-ecp5 then places
and routes the netlist for an LFE5U-85F, CABGA554, speed grade 8, with
`--out-of-context --placer static --freq 66.7`. The target is 66.7 MHz
(50 MHz x 4/3, a 15 ns period), so the unit leaves a third of margin to the
full image. The budget of the unit is 8,500 LUTs and 4 EBRs.

Note that `synth_ecp5` in this Yosys already maps with ABC9 by default. The
runs marked "abc" and "abc9" below therefore produced the same netlist, and
the plain ABC mapper needs `-noabc9`.

## 2. Results

Every run that decided something is listed in the following table. LUT4
and CCU2C are synthesis counts, COMB is the packed LUT count that nextpnr
reports, and Fmax is the routed figure of seed 1.

| Run | Commit  | Mapper  | LUT4   | CCU2C | FF    | COMB   | Fmax (MHz) | Result |
|-----|---------|---------|--------|-------|-------|--------|------------|--------|
| 1   | 8fb719c | ABC9    | 13,028 | 1,537 | 6,899 | 17,460 | 42.47      | fail   |
| 2   | c0c97bc | ABC9    | 10,075 | 1,080 | 7,197 | 13,285 | 45.31      | fail   |
| 3   | 9ea1f39 | -noabc9 | 9,742  | 1,080 | 7,197 | not placed | not run | size only |
| 4   | a3e1dd2 | ABC9    | none   | none  | none  | none   | none       | elaboration error |

## 3. Run 1, expander lane mapping

The critical path ran from the expander input register through the RE
index of each lane into the 16-way class select and the placeholder logic.

```
Info: Max frequency for clock 'clk': 42.47 MHz (FAIL at 66.70 MHz)
Sink u_expander.lane_class_LUT4_Z_12_D_..._CCU2C_A0_CIN_CCU2C_COUT_A1_LUT
Sink u_expander.lane_ph_LUT4_Z_26_B_..._CCU2C_S1_CIN_CCU2C_COUT
```

Cause: each lane computed its RE as (phase + lane) / (Qm x layers) and its
position within Qm as a remainder. Division by 3, 6, 12, 18 and 24 turned
into carry chains per lane, in series with the class select. The same
logic also made the expander about 3,000 LUTs on its own.

Fix: the RE starts of a word are the lane mask of period Qm x layers
shifted by the first start, and a prefix count of that mask gives each
lane its RE. The positions within Qm are two masks made the same way. The
rank expansion of each classifier stage was rebuilt the same way, as a
shifted step grid cut after the last hit, in place of a 256-entry table per
rank. One pipeline stage was added to the expander.

## 4. Run 2, planner scan step

The expander left the top of the report. The critical path moved into the
planner, whose scan step evaluates one classifier stage of one symbol per
cycle.

```
Info: Max frequency for clock 'clk': 45.31 MHz (FAIL at 66.70 MHz)
Info: 5.63 ns logic, 16.44 ns routing
clk-to-q 0.40 0.40 u_planner.tbl_rd_en_LUT4_Z_D_...
Sink u_planner.left_now_LUT4_Z_16.D
setup 0.00 22.07 u_planner.plan_TRELLIS_FF_Q_332_DI_..._CCU2C_COUT_C
```

Cause: the scan selected the RE and LLR counts of the current symbol from
14 entries and compared the symbol with the hop and start symbols, all in
series with the available-LLR subtraction, the 21-bit fit compare and the
write of the stage plan. Most of the 22 ns was routing across the wide
plan register.

Fix: the symbol values (RE count, LLR count, hop, hop entry and the two
start flags) are registered when the scan moves to a symbol, computed from
the next symbol index in parallel with the current step.

## 5. Run 4

Run 4 stopped in `read_slang`, because the new scan-step logic read
`divide_done`, `divide_quotient` and `later_found` above their
declarations. Verilator had accepted the file, so the smoke bench passed.

```
rtl/subsystem/uci_pe_planner.sv:176:44: error: identifier 'divide_done' used before its declaration
Build failed: 4 errors, 0 warnings
```

Fix: the block was moved below the declarations, and every source change
is now also elaborated with `read_slang` before it is committed. The timing
of the fixed planner was not measured before this record was written.

## 6. Open Items

The following items are not met or were not checked.

| Item | State |
|------|-------|
| 66.7 MHz | not met in runs 1 and 2, fixed planner not yet placed |
| 8,500 LUTs | not met, 13,285 packed LUTs in run 2 |
| Seeds 2 and 3 | not run for runs 1 and 2 |
| -noabc9 timing | run 3 was synthesized but not placed |
