# Netlist Smoke Run

## 1. Design and Run

The full image was synthesized by `make synth` (flow/synth.tcl with the gated-clock conversion and `synth_ecp5 -nowidelut`) and written back to Verilog from its JSON. The netlist was then simulated under the unchanged top-level testbench (tb/top/tb_top.sv) with the CI case of `top-test`, which is tests/cases/top/short with seed 3 and stalls of 40 and 20 per mille on the two links. The records were compared with the model output by tools/check_records.py, as in the RTL run.

The synthesized RTL is that of commit 16f9464. Synthesis read the tree before commit 277d1ac, whose only RTL change removes an unused package constant (`POLAR_MAX_N`). The simulation glue and make file are those of commit af65ae9. The tools were yosys 0.69 and Verilator 5.046.

The run is repeated with the following commands.

```
make synth BUILD=build/netlist
make netlist-smoke BUILD=build/netlist
make netlist-directed netlist-selftest dp16kd-test netlist-models-selftest BUILD=build/netlist
make netlist-stub-selftest BUILD=build/netlist
```

`netlist-smoke` depends on the synthesized JSON, so it resynthesizes whenever an RTL file is newer. For this record the RTL of the tree had moved on after synthesis, and the runs were made with `-o build/netlist/netlist/obj/Vtb_top` so that the netlist built from the commit above was kept.

## 2. Simulation Netlist

The netlist is written by yosys with `read_json`, a rename of `canoas_top` to `canoas_top_netlist`, and `write_verilog -noattr`. The 32 tristate drivers of USB_DQ come back from JSON as `$_TBUF_` instances, which no simulator library provides, so they are mapped to conditional assignments first. The stand-in tb/netlist/canoas_top.sv wraps the netlist under the name the testbench expects.

The cells of the netlist and their simulation models are listed in the following table.

| Cell             | Count  | Model                                          |
|------------------|--------|------------------------------------------------|
| LUT4             | 53,542 | yosys ecp5/common_sim.vh                       |
| TRELLIS_FF       | 37,614 | yosys ecp5/common_sim.vh                       |
| CCU2C            | 5,441  | yosys ecp5/ccu2c_sim.vh                        |
| TRELLIS_DPR16X4  | 661    | yosys ecp5/common_sim.vh                       |
| DP16KD           | 114    | tb/netlist/DP16KD.sv                           |
| MULT18X18D       | 1      | tb/netlist/MULT18X18D.sv                       |
| EHXPLLL          | 2      | tb/ecp5/EHXPLLL.sv                             |
| ECLKSYNCB        | 3      | tb/ecp5/ECLKSYNCB.sv                           |
| CLKDIVF          | 2      | tb/ecp5/CLKDIVF.sv                             |
| IDDRX2F          | 10     | tb/ecp5/IDDRX2F.sv                             |
| ODDRX2F          | 12     | tb/ecp5/ODDRX2F.sv                             |
| ODDRX1F          | 2      | tb/ecp5/ODDRX1F.sv                             |
| DELAYF           | 10     | tb/ecp5/DELAYF.sv                              |

The cells_sim.v of yosys 0.69 includes common_sim.vh and ccu2c_sim.vh and adds only an empty DP16KD. The I/O and clock primitives exist there only as black boxes in cells_bb.v, so all of them are simulated with their tb/ecp5 models, as in the RTL run. tb/netlist/ecp5_cells.sv includes the two files directly to leave the empty DP16KD out, and `netlist-cells-check` fails the build if a later cells_sim.v declares anything else. MULT18X18D is not in cells_sim.v at all. The image has one, unregistered and unsigned, which multiplies the held word count of the speed bridge by five.

The DP16KD modes that the image uses are listed in the following table. Every instance has RSTA and RSTB tied low, chip selects at zero and all INITVAL words zero.

| Port widths | Write mode       | Reset mode | Count |
|-------------|------------------|------------|-------|
| 36 and 36   | NORMAL           | ASYNC      | 88    |
| 18 and 18   | READBEFOREWRITE  | ASYNC      | 10    |
| 9 and 9     | READBEFOREWRITE  | ASYNC      | 16    |

The DP16KD model refuses output registers, unknown widths, INITVAL below 9 bits and mixed widths below 9 bits with `$fatal`, so a mode outside this table cannot pass silently.

## 3. Results

The RTL and netlist runs of the CI case are compared in the following table. Both runs were made on this machine while other builds shared it.

| Figure                         | RTL (FPGA view) | Netlist        |
|--------------------------------|-----------------|----------------|
| Build wall time                | 88 s            | 24 min 24 s    |
| Simulation wall time           | 4.1 s           | 28.4 s         |
| Simulated time                 | 102 us          | 101 us         |
| Records received               | 14              | 14             |
| tools/check_records.py         | 3 passed        | 3 passed       |
| Bench verdict                  | PASS            | PASS           |
| Worst net latency (core cycles)| 181             | 151            |

The netlist build used `-j 4` and `-O1` for the C++ compiler. Verilation took 478 s and 5.2 GB, and the C++ build of 348 files (357 MB) took 944 s. The synthesis itself took 1,196 s.

The other checks of this run are listed in the following table.

| Target                    | What it does                                                   | Result                    |
|---------------------------|----------------------------------------------------------------|---------------------------|
| netlist-directed          | link_loss, frame_error, late_slip, retrain_egress on the netlist | all PASS, records exact   |
| dp16kd-test               | DP16KD model against a bit-level reference, six width and write modes, 20,000 cycles each | 0 mismatches |
| netlist-models-test       | uci_sram_1r1w 512x72, 1024x32, 2048x64 and a signed and unsigned multiplier, RTL against their synth_ecp5 netlists | 0 mismatches |
| netlist-selftest          | wrong ID expected, one record corrupted                        | both caught               |
| dp16kd-test, planted      | write data bit 0 inverted in the second half                   | 33,734 mismatches         |
| netlist-models-selftest   | empty DP16KD of cells_sim.v under the 512x72 RAM               | 18,984 mismatches in 20,000 cycles |
| netlist-stub-selftest     | whole image with the empty DP16KD                              | no record, time-out at 1,000 us |

A multiplier model that ignores SIGNEDA was also tried by hand against the multiplier netlist and gave 50,261 mismatches in 100,000 operand sets.

## 4. Findings

The records of the netlist run equal those of the model. Three points came out of building the run.

The first is the empty DP16KD. With cells_sim.v as shipped, all EBRs read zero, and the 512x72 RAM test shows it at once. The whole image built with that library (`netlist-stub-selftest`, a second build of 18 min 45 s) loads its tables and brings both links up, but sends no record before the bench times out at 1,000 us.

The second is the probes of tb_top. The bench reads `clk_core`, `in_valid`, `in_ready`, `in_sos`, `in_slot`, `in_eosym` and three flags of `u_link_rx` inside the DUT. Synthesis keeps `clk_core` and `in_slot` as nets, and merges the others into LUTs. The stand-in drives them low. They serve only the starting condition of retrain_nonempty and the `+debug` messages, so retrain_nonempty is not run on the netlist, and no file of tb/top was changed.

The third is a start-up offset of one oscillator period on the egress. With both stall settings at zero, the ingress figures of the two runs are identical and the record files are byte for byte the same, but TX_CLK starts 40 ns later in the netlist (24 fewer TX_CLK edges at 10 us, egress first UP at 6.56 us against 6.52 us). The EHXPLLL model raises LOCK with a blocking assignment on the CLKI edge, and the LLC lock is ANDed into the asynchronous reset of the clk25 reset synchronizer of the egress (`u_sync_tx_osc`). The release therefore falls on the same time step as the clock edge that samples it, and the order of evaluation decides the cycle. In the netlist the reset passes through a LUT4 and the LSR input of TRELLIS_FF, so it is seen some delta cycles later. An RTL build of the same commit with the LOCK output of the model delayed by 1 ps (a scratch copy, not committed) moves the RTL egress first UP from 6.52 us to the 6.56 us of the netlist, which confirms the race. In hardware the synchronizer absorbs an asynchronous release, so the offset has no bearing on the design. Raising LOCK off the CLKI edge in tb/ecp5/EHXPLLL.sv would remove the race from both runs.

The worst latency differs between the runs with stalls (181 against 151 core cycles), probably because the random stall draws of the two boards fall at other times once the egress starts 40 ns later. Without stalls the three slot latencies differ by one core cycle at most.

## 5. Not Checked

* Timing. The cell models have no delays (specify blocks are ignored by Verilator) and no routed netlist or SDF was simulated.
* Unknown values. Verilator is two-state. TRELLIS_FF starts at its set or reset value as the device does after configuration, so an unreset flop cannot show up as unknown here. The Icarus four-state run (`top-fourstate`) covers the RTL, not this netlist.
* Only the short case and the four directed cases above ran on the netlist. The long twenty-slot case and retrain_nonempty did not.
* The DP16KD model returns old data when both ports touch one address at the same edge, and drops a write while RST is high. Neither occurs in the image as synthesized, so neither hardware behaviour was confirmed.
* MULT18X18D registers, cascade and bypass modes are refused by the model and were not tested.

## 6. Rerun on the Image with the Trace

The netlist of commit fb14d94, which holds the trace capture, the SDRAM
controller, the trigger buffer and the area work, was simulated with the
benches of commit 4ebdfd9 by `make netlist-smoke` (25 minutes, most of it
the Verilator build of the netlist). The netlist holds 56,287 LUT4, 37,502
TRELLIS_FF, 4,011 CCU2C and 186 DP16KD. The SDRAM and USB data pins are
kept as hierarchy in synthesis, so the simulation netlist is flattened and
their TRELLIS_IO buffers are mapped to tristate assignments first
(tb/netlist/trellis_io_map.v). The reset scenarios of tb_top force nets that
the netlist does not keep and are left out of the netlist build. The
`top-test` case passed with every record exact:

```
PASS tb_top normal
3 passed, 0 failed
netlist-smoke: PASS
```

`netlist-directed` and the netlist self-tests were not run again.

## 7. Rerun After the Timing Fixes

`make netlist-smoke` was run on the netlist of commit 8738371 (the image of
place and route run 9d) with the benches of the same tree, in 40 minutes
beside the place and route runs. The `top-test` case passed with every
record exact, the worst net latency at 203 core cycles:

```
PASS tb_top normal
3 passed, 0 failed
netlist-smoke: PASS
```

`netlist-directed` and the netlist self-tests were not run again.

## 8. Netlist with the Block RAM Output Registers

`make netlist-smoke` was run on the netlist of commit 28da9da (the image
of place and route run 10c), in which the output register pass has moved
the read registers of 88 block RAM ports into the block RAMs
(runs/ebr_outreg). The simulation uses the project's DP16KD model with
its output register. The `top-test` case passed with every record exact:

```
PASS tb_top normal
3 passed, 0 failed
netlist-smoke: PASS
```

`netlist-directed` and the netlist self-tests were not run again.

## 9. Netlist with the Trace Writer Word Queue

`make netlist-smoke` was run on the netlist of commit 83ef931 (the image of
place and route runs 12 and 12b), which adds the area work of runs/unit_cells
and the timing fixes of place and route runs 11 and 12 (runs/full_pnr,
section 8). The build and run took 25 minutes while eight place-and-route
runs shared the machine. The `top-test` case passed with every record
exact:

```
  worst net latency 151 core cycles over 3 slots (limit 6000)
PASS tb_top normal
3 passed, 0 failed
netlist-smoke: PASS
```

`netlist-directed` and the netlist self-tests were not run again.

## 10. Netlists of Runs 16, 18 and 19

`make netlist-smoke` passed on the synthesized netlists of run 16 (commit
13354e7), run 18 (commit e4e7a42) and run 19 (commit 20e9e2a), 3 passed and
0 failed on each.
`netlist-directed` was not run on them.
