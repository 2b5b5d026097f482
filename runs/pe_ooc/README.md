# Position Engine Out-of-Context Runs

## 1. Setup

The position engine (`uci_position_engine` and its `uci_pe_*` submodules) is
built alone with `make pe-ooc`. Yosys 0.69 reads the sources with
`read_slang` and runs `synth_ecp5 -nowidelut`. nextpnr-ecp5 then places
and routes the netlist for an LFE5U-85F, CABGA554, speed grade 8, with
`--out-of-context --placer static --freq 66.7` on seeds 1, 2 and 3 side by
side. Seed 1 is the committed seed. The target is 66.7 MHz (50 MHz x 4/3,
a 15 ns period), so the unit leaves a third of margin to the full image.
The budget of the unit is 8,500 LUTs and 4 EBRs.

Note that `synth_ecp5` in this Yosys already maps with ABC9 by default. The
runs marked ABC9 and "abc" below therefore produced the same netlist, and
the plain ABC mapper needs `-noabc9`. Out of context, the ports carry no
timing, so only paths between flip-flops of the unit are reported.

## 2. Results

Every run that decided something is listed in the following table. LUT4,
CCU2C and MULT are synthesis counts (a CCU2C holds two LUTs), COMB is the
packed LUT count that nextpnr reports, and Fmax is the routed figure of
seeds 1, 2 and 3. A seed marked "stopped" was ended once an earlier seed
had shown the next fix.

| Run | Source  | LUT4   | CCU2C | MULT | FF    | COMB   | Fmax (MHz)           | Result |
|-----|---------|--------|-------|------|-------|--------|----------------------|--------|
| 1   | 8fb719c | 13,028 | 1,537 | 0    | 6,899 | 17,460 | 42.47, -, -          | fail   |
| 2   | c0c97bc | 10,075 | 1,080 | 0    | 7,197 | 13,285 | 45.31, -, -          | fail   |
| 3   | 9ea1f39 | 9,742  | 1,080 | 0    | 7,197 | not placed | not run          | size only, -noabc9 |
| 4   | a3e1dd2 | none   | none  | none | none  | none   | none                 | elaboration error |
| 5   | 7450e02 | 9,664  | 1,076 | 4    | 7,230 | 12,870 | 46.42, 49.19, 48.82  | fail   |
| 6   | b2250a1, first form | 12,553 | 1,004 | 0 | 6,930 | 15,585 | 54.66, stopped, stopped | fail |
| 7   | b2250a1 | 9,250  | 1,002 | 0    | 6,987 | 12,266 | stopped              | size only |
| 8   | ac1c795 | 9,549  | 912   | 0    | 6,974 | 12,205 | 57.18, 55.35, stopped | fail  |
| 9   | 9f2f431 | 9,615  | 912   | 0    | 7,047 | 12,271 | 73.01, 73.20, 72.07  | pass   |
| 10  | a294b48 | 9,573  | 914   | 0    | 7,047 | 12,233 | 73.09, 69.73, 70.11  | pass   |
| 11  | a294b48 with two changes | 9,709 | 971 | 0 | 7,076 | not read | 61.33, 62.64, 60.78 | fail, reverted |
| 12  | a294b48 with the descrambler change | 9,714 | 923 | 0 | 7,047 | 12,396 | 69.55, 72.04, 70.22 | pass, not kept |
| 13  | dd23414 | 9,067  | 469   | 0    | 7,177 | 10,289 | stopped              | size only |
| 14  | f2fa82d | 8,355  | 444   | 0    | 7,313 | 9,515  | 76.81, 80.46, not run | pass   |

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

The critical path moved into the planner, whose scan step evaluates one
classifier stage of one symbol per cycle.

```
Info: Max frequency for clock 'clk': 45.31 MHz (FAIL at 66.70 MHz)
Info: 5.63 ns logic, 16.44 ns routing
Sink u_planner.left_now_LUT4_Z_16.D
setup 0.00 22.07 u_planner.plan_TRELLIS_FF_Q_332_DI_..._CCU2C_COUT_C
```

Cause: the scan selected the RE and LLR counts of the current symbol from
14 entries and compared the symbol with the hop and start symbols, all in
series with the available-LLR subtraction, the 21-bit fit compare and the
write of the stage plan.

Fix: the symbol values are registered when the scan moves to a symbol. Run
4 stopped in `read_slang` on identifiers used above their declarations,
which Verilator had accepted. Every change is now elaborated with
`read_slang` before it is committed.

## 5. Run 5, candidate window

Run 5 placed the planner fix for the first time. All three seeds failed on
the same path, from the first pipeline register of the engine (p1) to the
candidate mask of the first classifier stage.

```
Info:   clk-to-q  0.40  0.40 Source p1_TRELLIS_FF_Q_149.Q
Info:      setup  0.00  21.54 Source p2_cand_TRELLIS_FF_Q_9.DI
Info: 8.60 ns logic, 12.95 ns routing
ERROR: Max frequency for clock 'clk': 46.42 MHz (FAIL at 66.70 MHz)
```

Cause: the RE count of a word, (phase + count - 1) / (Qm x layers), used
the `/` and `%` operators on 6-bit values. Yosys builds them as divider
carry chains, not as the small table that the package comment assumed, and
the window (1 << n) - 1 added a 17-bit carry chain. The netlist also held
four MULT18X18D, one per classifier stage, for the rank of the last hit.

Fix: quotients and remainders by 3, 6 and 9 are 64-entry tables, the
window is a thermometer code moved up by one lane when the word starts on
an RE, and the rank of the last hit comes from a 256-entry span table.

## 6. Runs 6 and 7, planner scan in two cycles and the plan store

Run 6 split each scan step into a prepare cycle (stage select, available
REs and LLRs) and a decide cycle (fit compare and writes), and let the
planner build straight into the free one of the two stored plans. The plan
of 752 bits was held three times before (the plan being built and two
stored plans), and now twice.

```
Info:   clk-to-q  0.40  0.40 Source u_stage_ack_rvd.in_cand_..._TRELLIS_FF_Q.Q
Sink u_stage_csi2.rank_now_CCU2C_S1_14$CCU2_COMB0.F
Info:      setup  0.00  18.30 Source u_stage_csi2.count_now_TRELLIS_FF_DI.DI
Info: 5.11 ns logic, 13.19 ns routing
ERROR: Max frequency for clock 'clk': 54.66 MHz (FAIL at 66.70 MHz)
```

Cause of the path: the candidate ranks of a stage were a running sum over
16 lanes, twelve carry chains in series. Cause of the 15,585 COMB: every
plan write named its generation by a variable index, so each write became a
select across both plans.

Fix: ranks and RE starts come from a prefix network (counts within groups
of four plus group bases). Plan writes name their generation by a constant
index, and the stage table has one read-modify-write port shared by its
sixteen entries. Run 7 synthesized that form and was stopped after
placement started, at 12,266 COMB against 12,870 in run 5. The planner
alone went from 3,409 LUT4 and 202 CCU2C holding one plan to 3,112 LUT4 and
278 CCU2C holding both.

## 7. Run 8, in_ready

```
Info:   clk-to-q  0.40  0.40 Source tables_valid_..._TRELLIS_FF_Q_1.Q
Sink u_planner.target_entry_LUT4_Z_1.F
Sink start_slot_LUT4_Z.F
Info:      setup  0.00  17.49 Source u_descrambler.window_now_..._LUT4_C_D_L
ERROR: Max frequency for clock 'clk': 57.18 MHz (FAIL at 66.70 MHz)
```

Seed 2 ended on the clock enable of the open flag at 18.07 ns over the same
start. Cause: the planner target came from the ring search over the valid
descriptors, and the planner compared it combinationally, so the search,
the plan-ready flag, in_ready, the slot start and the descrambler load were
one path.

Fix: the target is registered, a taken plan is dropped through its own
input (so in_ready never waits on the target), and the descrambler's start
state is registered from the next plan's x2 before the load.

## 8. Run 9, target met

Run 9 met 66.7 MHz on all three seeds. Seeds 1 and 2 end in the output
stage of a classifier stage, where the span table, the step grid and the
rank of each lane select the hits. Seed 3 ends in the prepare cycle of the
planner scan.

```
Info:   clk-to-q  0.40  0.40 Source u_stage_csi2.left_next_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  13.70 Source u_stage_csi2.out_hit_TRELLIS_FF_Q_13.DI
Info: 4.52 ns logic, 9.17 ns routing
Info: Max frequency for clock 'clk': 73.01 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source u_planner.re_shift_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:      setup  0.00  13.88 Source u_planner.avail_llrs_..._CCU2C_COU
```

Routing is about two thirds of each of these paths.

## 9. Run 10, slot rules

Run 10 added the empty-hop check of the slot rules to the planner and
still met the target on all three seeds. Seeds 1 and 2 end in the prepare
cycle of the planner scan, where the LLRs left for CSI part 2 take two
subtractions in series. Seed 3 ends in the descrambler, through the plan
ready flag, in_ready and the slot start.

```
Info:      setup  0.00  13.68 Source u_planner.avail_llrs_..._CCU2C_COUT_
Info: 3.28 ns logic, 10.41 ns routing
Info: Max frequency for clock 'clk': 73.09 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source target_entry_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  14.26 Source u_descrambler.window_now_..._LUT4_C_Z_
Info: Max frequency for clock 'clk': 70.11 MHz (PASS at 66.70 MHz)
```

## 10. Runs 11 and 12, not kept

Run 11 tried to widen the margin of run 10 with two changes. The
descrambler formed its next state from the running state and from the
start state side by side, so that load and take only picked the result,
and the planner kept the REs and LLRs taken by stages 0 and 1 together, so
that the CSI part 2 step had one subtraction instead of two. Every seed
failed, each on a path through the planner prepare cycle.

```
Info:   clk-to-q  0.40  0.40 Source u_planner.qm_code_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  16.45 Source u_planner.tbl_rd_en_..._TRELLIS_FF_Q_CE_LUT4_Z_D_
Info: 5.24 ns logic, 11.21 ns routing
ERROR: Max frequency for clock 'clk': 60.78 MHz (FAIL at 66.70 MHz)
```

The sum of the taken counts added an adder to every write of the taken
registers and a select in front of the prepare subtraction. The failing
paths were 2.0 to 2.6 ns longer than the worst paths of run 10.

Run 12 kept only the descrambler change. It passed on all seeds, but the
committed seed fell from 73.09 to 69.55 MHz, the worst seed from 69.73 to
69.55 MHz, and COMB rose by 163, so it was not kept either. Seed 3 of run
12 again ended in the planner prepare cycle (14.24 ns). The committed
source after these runs was that of run 10.

## 11. Runs 13 and 14, area

Runs 13 and 14 cut the logic of the unit without a change at its ports.
The classifier stages and the expander had built each rank and class select
as a full 16-way select, although a position can only reach the ranks and
classes up to its own index, so each position now selects among those
alone. The step grid of a stage is moved to the gap by one shifter, and the
step grid, the rank limit, the lane mask and the symbol masks are tables.
Sums, compares and negations of a few bits are written as gates, because
Yosys puts every + into a carry chain and a chain of 4 to 6 bits costs more
cells than its LUTs. The planner builds the stage table of a plan in its own
eight entries and copies it into the plan in FINISH, and its scan and
VERIFY share one RE count lookup. The first classifier stage takes its ranks
as lane positions, because its candidates always form one run from lane 0.

Run 13 was stopped after 26 minutes in routing with about 500 arcs still
overused, on a machine with a load average of 26 on 15 cores. Its source
was not routed again, and run 14 routed the later source on seeds 1 and 2
only, so seed 3 is not run. Seed 1 runs from `input_open` to a clock
enable that Yosys named after `pe_params`, and seed 2 ends at the LLR total
of the planner.

```
Info:   clk-to-q  0.40  0.40 Source input_open_TRELLIS_FF_Q.Q
Info:      setup  0.00  13.02 Source pe_params_LUT4_Z_99_B_TRELLIS_FF_Q.CE
Info: 2.56 ns logic, 10.46 ns routing
Info: Max frequency for clock 'clk': 76.81 MHz (PASS at 66.70 MHz)
Info:   clk-to-q  0.40  0.40 Source u_planner.capture_index_TRELLIS_FF_DI_2.Q
Info:      setup  0.00  12.43 Source u_planner.total_llrs_TRELLIS_FF_Q_3.DI
Info: Max frequency for clock 'clk': 80.46 MHz (PASS at 66.70 MHz)
```

The changes with an unchanged state encoding were checked by Yosys
equivalence against the source before them (`equiv_simple -seq 2` to
`-seq 5`, `equiv_induct`, every cell proven). The stage table of the
planner changes the state, so it was checked by the unit bench, the smoke
bench and the subsystem benches only. A descrambler that keeps two aligned
words of the sequence and an offset passed the same benches but saved no
cell inside the unit, so it was not kept.

## 12. Before and After

The following table compares the run that started this work (run 5), the
run that met the target first with the slot rules (run 10) and the run
whose source is committed (run 14).

| Figure                  | Run 5               | Run 10              | Run 14                |
|-------------------------|---------------------|---------------------|-----------------------|
| LUT4 (synthesis)        | 9,664               | 9,573               | 8,355                 |
| CCU2C (synthesis)       | 1,076               | 914                 | 444                   |
| MULT18X18D              | 4                   | 0                   | 0                     |
| TRELLIS_FF              | 7,230               | 7,047               | 7,313                 |
| COMB (packed)           | 12,870              | 12,233              | 9,515                 |
| Plan copies of 752 bits | 3                   | 2                   | 2                     |
| Fmax seeds 1, 2, 3      | 46.42, 49.19, 48.82 | 73.09, 69.73, 70.11 | 76.81, 80.46, not run |

## 13. Planner Time

The planner reads 31 descriptor words. Words 0 and 1 and the G values come
first, and the scan starts when the 14 symbol words are in, about 26 cycles
after the start. The symbol words are held back while the plan that the
new plan replaces still has words in the pipeline, which can add up to the
pipeline depth of about 15 cycles. In the scan, every used stage takes one
cycle in a symbol where it places nothing and two where it places LLRs. The
last symbol of a stage in a hop adds up to two serial divisions of 2 to 19
cycles each, and two cycles finish the plan.

The following table lists the longest planner time that the benches saw,
from the planner leaving idle to a ready plan.

| Bench run                                      | Longest plan (cycles) |
|------------------------------------------------|-----------------------|
| pe-smoke plain slots up to 40 PRBs             | 165                   |
| pe-smoke slots up to 273 PRBs with aborts      | 178                   |
| pe-smoke slot rule cases                       | 178                   |
| pe-smoke 20-PRB pi/2-BPSK, 12 symbols          | 114                   |
| pe-smoke 20-PRB QPSK, 12 symbols               | 123                   |

Sixteen back-to-back 20-PRB slots of 12 symbols, pi/2-BPSK and QPSK, ran
without a cycle held by `in_ready` after the first word (2,160 words in
2,160 cycles and 9,107 in 9,107). The unit bench reports 37 to 148 cycles
from DOORBELL to the accepted `in_sos`, and for its short random slots 9 of
15 slot boundaries idle, at most 113 cycles, which is the planner condition
of the full-rate envelope (Specification, section 6.1) at work.

## 14. Open Items

The following items are not met or were not checked.

| Item | State |
|------|-------|
| 8,500 LUTs | not met, 9,515 packed LUTs in run 14 (the estimate is neither padded nor cut) |
| Seed 3 of run 14 | not run, because the machine was loaded |
| 4 EBRs | none used, the plans are held in flip-flops |
| Worst planner time | not measured for the slot shape that maximizes it (every stage active in every symbol and two divisions per stage and hop) |
| Full image | the unit was timed out of context only, with no port timing |

## 15. After the Punctured Placeholder Tag and the Reset Crossings

The engine was placed alone again (`make pe-ooc PE_OOC_SEEDS="1 2"`) on the
tree that adds the placeholder tag of a punctured CSI part 2 position
(commit fe7be5c), the synchronized copies of CTRL and DESC_VALID, the held
entries and the dropped-word pulse at a LENGTH abort (commits 5e1e2a3 and
0f2e03c). Both seeds pass 66.7 MHz.

| Figure             | Run 14        | This run       |
|--------------------|---------------|----------------|
| LUT4 (synthesis)   | 8,355         | 7,639          |
| TRELLIS_FF         | 7,313         | 6,700          |
| Fmax seeds 1, 2    | 76.81, 80.46  | 79.26, 73.31   |

Seed 3 was not run.
