# Whole Image Place and Route

## 1. Run 1, seed 1

The whole image was synthesized with `make synth` (flow/synth.tcl: read_slang,
gated-clock conversion, `synth_ecp5 -nowidelut`) and placed and routed with
`make pnr` (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8
--placer static --seed 1`, router1, no allow-fail option) from a clean
export whose RTL, flow and constraints are those of commit f7a19d4.
Synthesis took 21 minutes and place and route 53 minutes (placement 17,
routing 28). It routed completely and missed timing on three clocks.

The packed utilization is listed in the following table.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 71,860 | 83,640 | 85% |
| TRELLIS_FF | 37,421 | 83,640 | 44% |
| TRELLIS_RAMW (LUT RAM) | 661 | 10,455 | 6% |
| DP16KD | 106 | 208 | 50% |
| TRELLIS_IO | 121 | 365 | 33% |
| EHXPLLL | 2 | 4 | 50% |

The routed figure of every clock is listed in the following table. Hold is
reported by nextpnr only as violations, and none was reported.

| Clock | Fmax (MHz) | Constraint (MHz) | Result |
|---|---|---|---|
| clk_core | 49.93 | 50.00 | fail |
| rx_sclk | 132.77 | 150.01 | fail |
| tx_sclk | 146.50 | 150.01 | fail |
| clk_bridge | 150.53 | 100.00 | pass |
| clk_sdram | 1,416.43 | 125.00 | pass (idle pins only) |
| CLK25 (reset synchronizers) | 259.13 | 25.00 | pass |

```
Info: Max frequency for clock '$glbnet$clk_core': 49.93 MHz (FAIL at 50.00 MHz)
Info: 3.99 ns logic, 16.03 ns routing
Info: Max frequency for clock '$glbnet$rx_sclk': 132.77 MHz (FAIL at 150.01 MHz)
Info:   clk-to-q  0.40  0.40 Source u_link_rx.u_decode.header_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  7.53 Source u_link_rx.u_decode.error_TRELLIS_FF_DI.DI
Info: Max frequency for clock '$glbnet$tx_sclk': 146.50 MHz (FAIL at 150.01 MHz)
Info: Max delay posedge $glbnet$clk_core -> posedge $glbnet$tx_sclk : 12.15 ns
```

The placement of run 3 was drawn with tools/placement_png.py
(only the picture of section 8.4 is kept; one pixel block per tile, coloured by the unit with
the most cells in it; the placements of runs 1 and 2 look alike):
position engine red, crossbar orange, data ring yellow, small-block folds
purple, field units blue, record multiplexer teal, registers grey, ingress
and speed bridge green (right edge, bank 3), egress pink (left edge,
bank 6), host bridge brown (top right).

## 2. Causes

The core path runs 20 ns, 16 ns of it routing. It starts in the output
queue of one field unit, passes the record multiplexer's choice of the next
source, the output queues of the other field paths and of the data ring,
and returns into the multiplexer's record state. The choice between records
was made from the valid flags of all seven sources in the same cycle, so the
seven output queues, spread over the device by the placement above, formed
one path.

The rx_sclk path lies in the beat decoder of the ingress, from the
registered beat header to its error flag (2.5 ns logic, 5.1 ns routing). The
unit alone reached 155.9 MHz, so the image took 15% back, about half of the
third that the out-of-context target allows.

The tx_sclk path lies in the framer's payload shifter, which builds an
11-byte beat from the staged record bytes through a carry chain.

The core to tx_sclk delay of 12.15 ns is the credit message, which crosses
in a toggle handshake with its 26 bits held stable. Its bound is six
tx_sclk cycles (40 ns) in the crossing table of the Specification,
section 3.6.

## 3. Fixes and Next Runs

The record multiplexer now chooses the source of the next record from the
valid flags of the cycle before, so the path from the sources into its
record state is one level of logic. The unit, subsystem and top-level
benches pass with the change. Its full-image run is listed in section 4.

The rx_sclk and tx_sclk paths are not fixed. The decoder's error flag and
the framer's shifter each need one more register stage, which the
out-of-context runs of the links (runs/link_ooc) had already reached twelve
times without meeting 200 MHz.

## 4. Later Runs

The runs after the fix are listed in the following table.

| Run | Commit | Router | Result |
|---|---|---|---|
| 1 | f7a19d4 | router1 | core 49.93, rx_sclk 132.77, tx_sclk 146.50 MHz |
| 2 | 4afa751 | router1 | core 53.16 (pass), rx_sclk 127.63, tx_sclk 143.29 MHz |
| 3 | 6898b4c, seed 2 | router1 | core 50.60 (pass), rx_sclk 131.42, tx_sclk 149.90 MHz |
| 4 | 6898b4c, seed 1 | router2 | stopped unrouted, overuse rising again after iteration 26 |
| 5 | 6898b4c, seed 1 | router1 | stopped unrouted after 60 minutes of routing, about 18,000 arcs still overused and no longer falling |

Run 2 is the design of commit 4afa751, before the multiplexer fix, with the
position engine's later planner and the 2,048-word speed bridge. It used 86%
of the logic cells (72,054) and 106 DP16KD, and took 83 minutes on a loaded
machine (placement 16, routing 38).

```
Info: Max frequency for clock '$glbnet$clk_core': 53.16 MHz (PASS at 50.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_subsystem.g_field[1].field_unit.core.fold.out_read_..._Q
Info:      setup  0.00 18.81 Source u_subsystem.g_field[0].small_fold.read_pointer_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.CE
Info: 3.28 ns logic, 15.54 ns routing
Info: Max frequency for clock '$glbnet$rx_sclk': 127.63 MHz (FAIL at 150.01 MHz)
Info:   clk-to-q  0.40  0.40 Source u_link_rx.g_lane[1].u_lane.slip_..._Q
Info:      setup  0.00  7.84 Source u_link_rx.u_enable.meta_..._TRELLIS_FF_DI.DI
Info: Max frequency for clock '$glbnet$tx_sclk': 143.29 MHz (FAIL at 150.01 MHz)
Info:   clk-to-q  0.40  0.40 Source u_clock_reset.u_sync_tx.stages_TRELLIS_FF_DI.Q
Info:      setup  0.10  6.98 Source TX_D[10]$tr_io$IOL.LSR
Info: Max delay posedge $glbnet$clk_core -> posedge $glbnet$tx_sclk : 6.22 ns
```

The core passes with 6% to spare, on the same kind of path as run 1, which
the multiplexer fix shortens. The rx_sclk path moved into the lane slip
logic, and the tx_sclk path is the tx reset fanning out to the set/reset
lines of the eleven output DDR cells, 6.3 ns of routing. The link clocks
therefore miss by 10 to 15% on paths that change from run to run, which
points at the placement of the link logic away from its pins as much as at
any one path.

Run 3 is the first with the multiplexer fix (commit 6898b4c), on seed 2.
It used 72,307 logic cells (86%) and 114 DP16KD, and routed in 21 minutes
after 17 minutes of placement. The link fix of commit fccaadd came later and
is not in it.

```
Info: Max frequency for clock '$glbnet$clk_core': 50.60 MHz (PASS at 50.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_subsystem.record_mux.active_source_..._TRELLIS_FF_Q.Q
Info:      setup  0.00 19.76 Source u_subsystem.g_field[2].small_fold.read_pointer_TRELLIS_FF_Q_1.CE
Info: 2.91 ns logic, 16.85 ns routing
Info: Max frequency for clock '$glbnet$rx_sclk': 131.42 MHz (FAIL at 150.01 MHz)
Info:   clk-to-q  0.40  0.40 Source u_link_rx.g_lane[0].u_lane.slip_..._Q
Info: 2.19 ns logic, 5.41 ns routing
Info: Max frequency for clock '$glbnet$tx_sclk': 149.90 MHz (FAIL at 150.01 MHz)
Info:   clk-to-q  0.40  0.40 Source u_link_tx.read_enable_..._Q
Info:      setup  0.00  6.67 Source u_link_tx.read_enable_..._TRELLIS_FF_Q.CE
Info: Max delay posedge $glbnet$clk_core -> posedge $glbnet$tx_sclk : 7.08 ns
```

The core path now starts at the registered choice, but it still crosses the
device to the read pointer of a small-block fold, 16.9 ns of routing for
2.9 ns of logic. The remaining fix is to register the ready of each source,
with a skid register at the source so that no path runs from the
multiplexer to a distant queue in one cycle. The rx_sclk path is the lane
slip decision that the out-of-context runs also show after the decoder fix.
tx_sclk misses by 0.1 MHz on the egress FIFO read enable.

Run 5, seed 1 of the same netlist with router1, ran beside runs 3 and 4 on a
loaded machine. Its overuse fell to about 17,600 arcs within 50 minutes of
routing and then stopped falling, so it was stopped unrouted. Seed 1 of this
netlist is therefore not a usable committed seed, and the next full-size run
should route all four seeds of the netlist with the link fix before one is
chosen.

Run 4 tried router2 on seed 1 of the same netlist. Its overuse fell from
10,394 wires at iteration 6 to 2,311 at iteration 26 and then rose to 5,684
at iteration 46, so it was stopped after 45 minutes of routing. Router1
completed every run.

Hold was never reported as violated, and the clock domain crossings were
reported between 0.9 and 12.2 ns, each below its bound in the crossing
tables of the Specification, sections 3.6 and 6.7.

## 5. Image with the Trace Capture

The runs of this section place the image that holds the trace capture, the
SDRAM controller and the trigger buffer. Each netlist was packed, counted by
unit (`make unit-cells`, runs/unit_cells) and placed and routed with
`make pnr` on the seeds named.

| Run | Netlist | Logic cells | Placer and regions | Result |
|---|---|---|---|---|
| 6a | tree of 521b24f with the short-adder mapping of 7eb04e4 | 80,362 (96%) | static, floorplan regions | stopped after 35 minutes of strict legalisation of 415 cells: the trace and trigger regions held fewer EBR sites than their 48 block RAMs |
| 6b | same | 80,362 (96%) | static, no regions | placed, post-placement estimate core 42.25, clk_sdram 74.39, rx_sclk 129.02, tx_sclk 125.23 MHz; stopped after 22 minutes of routing with 259,036 of 332,725 arcs left and no longer falling |
| 7 | 5fb7190 (field path area work) | 72,952 (87%) | static, floorplan regions without block RAMs | stopped after 8 minutes of the final strict legalisation of 76,813 cells, to free the cores for run 8 |
| 8a | fb14d94 (all area work) | 69,879 (83%) | analytical (HeAP), floorplan regions | failed at once: a carry-chain feed cell found no legal place (`Unable to find legal placement for cell '$nextpnr_CCU2C_806$CCU2_COMB0'`), also with the chain cells left out of the regions |
| 8b | same | 69,879 (83%) | static, regions of the pin units only | stopped after 35 minutes of the final strict legalisation of 74,927 cells |
| 8c | same | 69,879 (83%) | static, no regions, seeds 1 to 4 and 5 | see below |

The first netlist with the trace (82,747 cells, 98.9%) was not placed. Its
unit counts showed the trace capture at 9,446 cells and the carry-chain feed
cells at 4,388, which led to the mapping of adders and compares of up to six
bits to LUTs and to the area work on the field path and the engine.

The floorplan regions of the Specification, section 9.1, were tried three
ways and none placed: the static placer's final strict legalisation does not
finish once regions are set (runs 6a, 7 and 8b), and the analytical placer
cannot place the carry chains that cross a region (run 8a). The release runs
of this image therefore place without regions, and `make pnr` takes the
regions only when FLOORPLAN names the script.

### 5.1 Run 8c, seeds 1 to 5

Seeds 1 to 4 of commit fb14d94 placed in about 23 minutes and routed
completely with router1 in 2,877 s, 2,075 s, 1,958 s and 4,376 s, on a
machine shared with other runs. A fifth seed, run beside them, routed in
3,544 s. The routed figures are listed in the following table with those of
run 3, the last routed image before the trace capture. Hold was not reported
as violated on any seed.

| Clock | Constraint (MHz) | Run 3, 6898b4c seed 2 | Run 8c seed 1 | Run 8c seed 2 | Run 8c seed 3 | Run 8c seed 4 | Run 8c seed 5 |
|---|---|---|---|---|---|---|---|
| clk_core | 50.00 | 50.60 | 50.84 | 49.13 | 51.88 | 51.26 | 52.95 |
| rx_sclk | 150.01 | 131.42 | 146.54 | 151.84 | 145.75 | 142.65 | 142.84 |
| tx_sclk | 150.01 | 149.90 | 154.11 | 146.89 | 153.87 | 134.64 | 149.14 |
| clk_sdram | 125.00 | not built | 101.16 | 92.09 | 107.99 | 104.93 | 88.59 |
| clk_bridge | 100.00 | passes | 166.92 | 172.95 | 153.12 | 171.73 | 157.28 |
| Logic cells | 83,640 | 72,307 (86%) | 69,879 (83%) | 69,879 (83%) | 69,879 (83%) | 69,879 (83%) | 69,879 (83%) |
| DP16KD | 208 | 114 | 186 | 186 | 186 | 186 | 186 |

```
Info: Max frequency for clock            '$glbnet$clk_core': 51.88 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock             '$glbnet$tx_sclk': 153.87 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock             '$glbnet$rx_sclk': 145.75 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock           '$glbnet$clk_sdram': 107.99 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_trace_writer.pointer_TRELLIS_FF_Q_22.Q
Info:    routing  3.75  9.00 Net u_trace_capture.hold_..._C[3] (59,21) -> (120,46)
Info:      setup  0.26  9.26 Source u_trace_capture.input_fifo.g_block.storage.0.4.CEB
Info: 2.22 ns logic, 7.04 ns routing
```

Every clock meets its constraint on at least one seed except clk_sdram,
which misses by 14% at best. The committed seed 1 meets the core, tx_sclk
and the bridge clock and misses rx_sclk and clk_sdram. Its path runs from the trace writer's status
and pointer logic through the read enable of the trace input FIFO into the
clock enables of its 32 block RAMs, which the placer spreads over the EBR
rows of the whole device (the block RAM at x 120 sits 61 tiles from the
logic that drives it). The next fix is a registered read enable for each
group of block RAMs, so that the enable crosses the device in a cycle of its
own. The core path of seed 3 runs from the speed bridge queue through the
start of the position engine (15.5 ns of routing for 3.8 ns of logic), and
rx_sclk misses on the route from the lane enable to a lane's delay control,
3 ns across the height of bank 3. Both are the kind of path that the
regions of the floorplan would keep short, which no placer finished with.

The clock crossings of all five seeds pass `tools/crossings.py` against the
tables of the Specification, sections 3.6 and 6.7 (worst core to sdram
6.37 ns against 24 ns). `tools/io_registers.py` on the routed netlist of
seed 3 finds every SDRAM, USB and link data pin and STATUS registered in
its I/O cell, and one fabric register on a pin:

```
RX_CRD           output  TRELLIS_FF -         -                  FAIL: output not from an I/O-cell register
io_registers: 121 pins, 1 failed
```

RX_CRD, the credit line of the ingress, is driven by the credit sender's
register in fabric. Its bits last many core cycles and are sampled eight
times a bit, so the missing I/O register costs no margin, but it breaks the
rule of the image and is listed.

The placement of seed 3 was drawn (picture not kept, see section 7.4; x from the
left, y from the top): trace capture and writer top left, position engine
on the right beside the ingress, field units and small folds below.

## 6. Runs 9a to 9d, Fixes by Cause

Each run of this section follows the critical paths of the one before it.
The netlists were synthesized with `make synth` and placed and routed with
`make pnr-seeds` (seeds 1 to 4 side by side, static placer, no regions) in
a worktree of the commit named, two or three runs sharing the machine.

| Run | Commit | Change | Logic cells | DP16KD |
|---|---|---|---|---|
| 9a | c7f1272 | ingress register slice, trace FIFO block reads without a pop-driven enable, registered page-room flags, one restart register per rx lane, gearbox select from a register, RX_CRD register with syn_useioff | 69,869 (83%) | 186 |
| 9b | 658d6bb | 9a and the trace input FIFO in 36 block RAMs of 4,096 x 4 bits with registered outputs | 69,778 (83%) | 190 |
| 9c | 8c482a9 | 9b and a spare entry behind the trace read port, a registered FIFO idle flag, the writer's own copy of the controller's ready, and the rx restart a cycle later through the lane copies | 69,767 (83%) | 190 |
| 9d | 8738371 | 9c and the held trace entry moving a cycle after it is taken (74b7cd2), the deskew search on registered heads (74b7cd2), and five local reset stages for the SDRAM pins | 69,685 (83%) | 190 |

### 6.1 Causes Taken from Run 8c

The core path of seeds 1 to 4 of run 8c started at the read queue of the
speed bridge (LUT RAM), ran through the slot-gap compare and the input
select into the position engine and ended 15 to 17 ns later at its word
phase or plan registers. A two-word register slice between the input select
and the subsystem cuts it: its output and its ready toward the source leave
registers, and `in_abort` is kept in order with the words (Specification,
section 3.6). The clk_sdram path ran from the trace writer's page-room
compare through the entry handshake into the read enables of the 32 block
RAMs of the trace input FIFO. The FIFO now reads its head address in every
cycle, so a pop moves only its pointer, and the page-room flags leave
registers. rx_sclk missed on the fan-out of the single lane restart
register across the height of bank 3 (seeds 2 to 5) and on the gearbox
select of one lane (seed 1).

### 6.2 Run 9a

Seeds 3, 4 and 5 routed in 2,347 s, 2,690 s and 2,719 s. Seeds 1 and 2 were
stopped after 72 and 73 minutes of routing with 40,082 and 71,215 arcs
left and no longer falling, to free the cores for run 9c. Seed 6 ran beside
them and was still routing after 83 minutes. The core passed on every
routed seed with 14% to 17% to spare, and RX_CRD was found registered in
its I/O cell (`tools/io_registers.py` on seed 3: 121 pins, 0 failed).

| Clock | Constraint (MHz) | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|
| clk_core | 50.00 | 58.34 | 57.24 | 57.64 |
| rx_sclk | 150.01 | 155.18 | 125.75 | 145.20 |
| tx_sclk | 150.01 | 153.85 | 161.16 | 150.83 |
| clk_sdram | 125.00 | 111.36 | 110.79 | 103.81 |
| clk_bridge | 100.00 | 157.51 | 173.16 | 173.07 |

```
Info:   clk-to-q  4.26  4.26 Source u_trace_capture.input_fifo.g_block.storage.0.18.DOB0
Info: 4.62 ns logic, 4.36 ns routing          (seed 3, clk_sdram, into the held entry)
Info:   clk-to-q  0.40  0.40 Source u_sdram_ctrl.ready_TRELLIS_FF_Q.Q
Info:    routing  2.32  7.32 Net u_trace_capture.hold_load (56,21) -> (11,12)
Info: 1.48 ns logic, 7.55 ns routing          (seed 4, clk_sdram)
Info:    routing  1.56  6.44 Net u_link_rx.restart_next (123,38) -> (123,60)
```

The core path moved into the trace capture's quota cut and into the
position engine's own logic. clk_sdram now ran from a block RAM output
(4.26 ns) through the eight-way depth select into the held entry (seed 3),
and from the controller's ready through the entry handshake into the FIFO
pops (seed 4). The rx restart copies sat in the lanes as intended, but the
sequencer logic in front of them was spread over 50 rows of the bank, so
its output crossed the bank in the same cycle.

### 6.3 Run 9b

Seeds 1, 3 and 4 routed in 1,783 s, 2,017 s and 2,036 s. Seed 2 was still
routing after 40 minutes with 12,617 arcs left.

| Clock | Constraint (MHz) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core | 50.00 | 53.19 | 54.12 | 56.26 |
| rx_sclk | 150.01 | 140.79 | 151.93 | 132.29 |
| tx_sclk | 150.01 | 137.80 | 143.74 | 145.67 |
| clk_sdram | 125.00 | 105.90 | 103.17 | 113.56 |
| clk_bridge | 100.00 | 178.06 | 145.12 | 161.45 |

The block RAM output path left the clk_sdram report. What remained were the
handshake paths into the FIFO pops and into the writer's restart check
through the FIFO idle flag, which run 9c addresses, and on seed 1 a path
inside the trace writer with 7.4 ns of its 9.5 ns in routing. rx_sclk
missed on the restart path (seed 4) and on the deskew pop, which reaches
the read pointers of all ten lane FIFOs (seed 1). tx_sclk missed on all
three seeds, from the egress header logic into the FIFO read enable and the
payload registers, a path that passed on the seeds of run 9a.

### 6.4 Run 9c

Seeds 1 and 2 routed in 3,290 s and 1,953 s. Seeds 3 and 4 were stopped
after 53 and 58 minutes of routing with 83,118 and 17,330 arcs left, to
free the cores for run 9d.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_core | 50.00 | 56.68 | 56.47 |
| rx_sclk | 150.01 | 144.53 | 145.35 |
| tx_sclk | 150.01 | 143.53 | 124.89 |
| clk_sdram | 125.00 | 119.27 | 99.15 |
| clk_bridge | 100.00 | 157.85 | 167.76 |

```
Info:   clk-to-q  0.40  0.40 Source rst_sdram_n_TRELLIS_FF_Q.Q
Info: 0.68 ns logic, 7.71 ns routing          (seed 1, clk_sdram, into SDRAM_A[3] IOLOGIC LSR)
Info: 1.29 ns logic, 8.79 ns routing          (seed 2, clk_sdram, into the held entry enables)
Info:   clk-to-q  4.26  4.26 Source u_link_tx.memory.0.5.DOB17
Info: 4.26 ns logic, 3.74 ns routing          (seed 2, tx_sclk)
```

The handshake paths of run 9b left the clk_sdram report. Seed 1 missed on
the release of the SDRAM reset into the I/O-cell registers of the pins,
7.7 ns from the reset synchronizer to the far bank, and seed 2 on the
enables of the 144 flip-flops of the held trace entry, which still waited on
the writer's handshake. rx_sclk missed on both seeds on a path of nine LUTs
inside the deskew, from a lane FIFO read through the head compare of the
search. tx_sclk missed on the egress FIFO's block RAM output (4.26 ns) into
the word register (seed 2) and on the stage arithmetic (seed 1).

### 6.5 Run 9d

Run 9d places the netlist of commit 8738371, which adds to run 9c the held
trace entry that moves a cycle after it is taken, so that its enables
leave a register, the deskew search on registered heads, and five local
reset stages for the SDRAM pins. The four seeds placed in about 20 minutes
beside the CI and simulation runs of the same tree. Seed 2 routed in
4,197 s. The other three had not finished when this record was written:

| Seed | Routing time (s) | Arcs left | Trend |
|---|---|---|---|
| 1 | 4,286 | 14,908 | not falling since 13,367 at 2,825 s |
| 3 | 4,594 | 17,750 | falling, 123,415 at 2,978 s |
| 4 | 4,611 | 22,956 | not falling since 22,307 at 3,051 s |

| Clock | Constraint (MHz) | Seed 2 |
|---|---|---|
| clk_core | 50.00 | 54.14 |
| rx_sclk | 150.01 | 152.58 |
| tx_sclk | 150.01 | 142.19 |
| clk_sdram | 125.00 | 112.91 |
| clk_bridge | 100.00 | 187.83 |

```
Info:   clk-to-q  0.40  0.40 Source u_sdram_ctrl.stage_addr_TRELLIS_FF_Q_3.Q
Info:    routing  8.36  8.76 Net u_sdram_ctrl.stage_addr[7] (107,5) -> (4,95)
Info:      setup  0.10  8.86 Source SDRAM_A[7]$tr_io$IOL.TXDATA0
```

The held-entry and reset paths left the report. clk_sdram now misses on
the path that the floorplan section of the Specification names: the
controller sat in the top right corner and drove the address register of
a pin in the bottom left corner, 8.4 ns of routing in one net. Keeping the
controller next to the bottom banks needs either a region, which no placer
finished with, or a further register stage in front of the address and
command pins, with the write data and the read capture moved by the same
cycle. rx_sclk passed with the deskew still on its path, and tx_sclk missed
on the egress stage arithmetic. The crossings pass and every pin is
registered in its I/O cell on seed 2 (121 pins, 0 failed).

The placement of seed 1 was drawn (picture not kept, see section 7.4; x from
the left, y from the top): trace capture and writer across the top left
under the SDRAM data pins, host bridge top right, ingress along the right
edge, egress on the left, the field units and small folds in the middle and
lower half, and the position engine in patches on the right and along the
bottom.

### 6.6 Before and After

The following table compares the committed seed of run 8c with the best
seed of runs 9a to 9c for each clock. The seeds of a run meet different
clocks, so the best figures of a column come from different seeds.

| Clock | Constraint (MHz) | Run 8c seed 1 (fb14d94) | Run 8c best | Runs 9a to 9c best | Run 9c seed 1 (8c482a9) |
|---|---|---|---|---|---|
| clk_core | 50.00 | 50.84 | 52.95 (seed 5) | 58.34 (9a seed 3) | 56.68 |
| rx_sclk | 150.01 | 146.54 | 151.84 (seed 2) | 155.18 (9a seed 3) | 144.53 |
| tx_sclk | 150.01 | 154.11 | 154.11 (seed 1) | 161.16 (9a seed 4) | 143.53 |
| clk_sdram | 125.00 | 101.16 | 107.99 (seed 3) | 119.27 (9c seed 1) | 119.27 |
| Seeds routed to the end | | | 5 of 5 | 9 of 14 | |

Run 9d seed 2 (commit 8738371) gave 54.14, 152.58, 142.19 and 112.91 MHz in
the same order.

The core passes on every routed seed of runs 9a to 9c, at 53.19 to 58.34
MHz against 49.13 to 52.95 in run 8c, since the ingress register slice. clk_sdram gained 10% at best and misses on every
seed: each fix removed its path, and the next one in the report was one
register hop across the device, from the EBR rows of the trace FIFOs to the
writer or to the SDRAM pins. The link clocks stay within a few percent of
150 MHz either way, depending on where the placer puts the lane logic
along bank 3 and the egress logic along bank 6. Seed 3 of run 9a met every
clock except clk_sdram. No seed met every clock, and the committed seed 1
met every clock on no run.

### 6.7 Not Checked

- The hold report: nextpnr printed no hold violation on any routed seed of
  runs 9a to 9c, which is only as strong as its model of the ECP5 global
  clocks (no skew).
- The Murphi models were not rerun after the rx restart moved a cycle
  later; they model the credit and relock protocol, not the lane restart.
  The link benches, the replay of every Murphi counterexample and the
  top-level link scenarios pass on commit 8738371.
- Regions were not tried again (section 5).
- Seeds of run 9a that were stopped (1, 2 and 6), of run 9c (3 and 4) and
  seeds 1, 3 and 4 of run 9d give no figures.

## 7. Runs 10a to 10c, Link Depth and SDRAM Pin Stages

The runs of this section place the netlists of the commits named with
`make pnr-seeds` (seeds 1 to 4 side by side, static placer, router1, no
regions) in a worktree of each commit.

| Run | Commit | Change | Logic cells | DP16KD |
|---|---|---|---|---|
| 10a | ab16cbe (not on main) | 9d, one pin-only SDRAM stage, the first link_tx and link_rx depth changes | 70,423 (84%) | 190 |
| 10b | 5fb2149 | 10a and the rest of the link depth changes (runs/link_ooc, sections 3.1 and 6) | 70,453 (84%) | 190 |
| 10c | 28da9da | 10b, a second pin-only SDRAM stage, and 88 block RAM read registers moved into the block RAMs (runs/ebr_outreg) | 70,333 (84%) | 190 |

### 7.1 Run 10a

All four seeds stalled in router1. After 40 to 45 minutes of routing the
arcs left were no longer falling (84,413, 85,684, 126,200 and 277,669 on
seeds 1 to 4), and the runs were stopped for run 10b. Run 10a gives no
routed figures.

### 7.2 Run 10b

Every seed routed with router1, in 2,135 s, 2,013 s, 3,360 s and 1,249 s.
Seeds 2 and 3 meet every clock. The committed seed 1 misses clk_sdram
alone and seed 4 misses tx_sclk and clk_sdram. nextpnr reported no hold
violation on any seed, the crossings of seed 1 pass (`tools/crossings.py`,
0 failing) and every pin is registered in its I/O cell
(`tools/io_registers.py` on seed 1: 121 pins, 0 failed).

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.00 | 55.51 | 56.72 | 55.62 | 55.80 |
| rx_sclk | 150.01 | 166.39 | 158.18 | 170.97 | 158.68 |
| tx_sclk | 150.01 | 176.37 | 175.47 | 169.49 | 138.06 |
| clk_sdram | 125.00 | 120.29 | 126.33 | 128.44 | 108.11 |
| clk_bridge | 100.00 | 146.61 | 167.53 | 156.01 | 142.25 |

```
Info:   clk-to-q  0.40  0.40 Source u_sdram_ctrl.stage_addr_TRELLIS_FF_Q_8.Q
Info:    routing  7.82  8.21 Net u_sdram_ctrl.stage_addr[5] (30,5) -> (121,95)
Info:      setup  0.10  8.31 Source SDRAM_A[5]$tr_io$IOL.TXDATA0      (seed 1, clk_sdram)
Info:   clk-to-q  4.26  4.26 Source u_trace_capture.output_fifo.g_block.g_slice[0].storage.0.0.DOB9
Info: 4.26 ns logic, 4.99 ns routing                                (seed 4, clk_sdram)
Info: 1.48 ns logic, 5.77 ns routing                                (seed 4, tx_sclk, egress cut decision)
```

On seed 1 the placer kept the pin-only stage beside the controller under
the data pins in the top left, so the route to SDRAM_A[5] in the bottom
right corner still crossed the device in one cycle. Commit 98f6b18 adds a
second pin-only stage. On seed 4 the clk_sdram path is a block RAM read of
the trace output FIFO without its output register (4.26 ns) into a
register five nanoseconds of routing away. The pass of runs/ebr_outreg now
moves such registers into the block RAM. The tx_sclk miss of seed 4 is
routing (5.77 of 7.25 ns) around the egress cut decision, along bank 6.

### 7.3 Router2 on the Netlist of Run 10b

Seeds 1 to 4 of the 10b netlist were also placed and routed with
`--router router2` beside the router1 runs, and seed 5 with its congestion
heat map. Router2 finished seeds 2 and 4 in 785 s and 721 s, but with every
clock but clk_bridge failing (core 44.94 and 44.17 MHz, tx_sclk 138.70 and
121.94 MHz, clk_sdram 114.32 and 96.24 MHz), so the release flow keeps
router1. Seeds 1, 3 and 5 were stopped. The heat map of seed 5 names the
nets that stayed overused. At its 59th iteration 30% of the overuse was on
nets of field unit 1, 15% on the trigger buffer, 14% on the trace capture
and 13% on the position engine. No region of the device held more than 3%
of the overuse at its sixth iteration.

### 7.4 Run 10c

A first run of commit 98f6b18 was stopped during placement, because
`make unit-sdram` failed on that commit: `ready` rose before the MODE
command had passed the two pin stages. Commit 5122b0a holds `ready` back by
those two cycles, and run 10c places the netlist of 28da9da, which adds the
block RAM output register pass. Seeds 5 to 8 were placed beside seeds 1 to
4 to learn how often the netlist routes and closes.

Seeds 3 and 6 meet every clock, with no hold violation reported, the
crossings passing (`tools/crossings.py`, 0 failing) and 121 of 121 pins
registered in their I/O cells (`tools/io_registers.py`) on both. Seeds 3, 4,
5, 6 and 7 routed, in 1,709 s, 4,997 s, 3,299 s, 1,905 s and 1,296 s.
Seeds 1, 2 and 8 were stopped after 94, 93 and 59 minutes of routing with
228,216, 117,287 and 23,938 arcs left, when a thousand iterations took 37
to 183 s against 2 to 8 s while routing progressed. Seed 4 had looked
stalled at 27,000 arcs for 30 minutes before it finished.

| Clock | Constraint (MHz) | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 |
|---|---|---|---|---|---|---|
| clk_core | 50.00 | 56.94 | 56.56 | 53.40 | 57.95 | 57.58 |
| rx_sclk | 150.01 | 152.37 | 144.78 | 167.70 | 162.00 | 147.04 |
| tx_sclk | 150.01 | 174.95 | 146.52 | 182.08 | 167.08 | 138.60 |
| clk_sdram | 125.00 | 129.45 | 143.62 | 112.16 | 129.05 | 119.92 |
| clk_bridge | 100.00 | 154.87 | 155.64 | 167.00 | 164.45 | 138.85 |

```
Info:   clk-to-q  0.40  0.40 Source u_sdram_ctrl.stage_addr_TRELLIS_FF_Q_2.Q
Info: 0.50 ns logic, 7.23 ns routing                       (seed 3, clk_sdram, into SDRAM_A[10])
Info:   clk-to-q  4.26  4.26 Source u_link_tx.memory.0.0.DOB9
Info: 4.26 ns logic, 1.45 ns routing                       (seed 3, tx_sclk, into the fetch register)
Info: 0.86 ns logic, 7.48 ns routing                       (seed 7, clk_sdram, SDRAM reset into the stage_addr LSR)
Info: 0.94 ns logic, 7.98 ns routing                       (seed 5, clk_sdram, trace_writer slot_free into the trace capture)
Info: 1.48 ns logic, 5.35 ns routing                       (seed 4, tx_sclk, egress load_word into the cut decision)
```

The clk_sdram path of seed 3 is again one route to an address pin, now
from the last of the two pin stages, which the placer still left near the
controller, but at 7.23 ns it passes. The egress FIFO reads keep their
4.26 ns clock-to-out, because the fetch register behind them has an
asynchronous reset and the pass leaves it in the fabric (runs/ebr_outreg,
section 3.2). On seed 7 the reset of the pin stages, which has no need of
one, crosses the device to their LSR inputs, and on seed 5 a handshake
between the trace writer and the trace capture does. The tx_sclk misses of
seeds 4 and 7 and the rx_sclk misses of seeds 4 and 7 are routing around
the egress cut decision and the lane judge registers.

The placement of seed 3 was drawn in placement_28da9da_seed3.png, which the
picture of section 8.4 has replaced (x from the left, y from the top, colours of tools/placement_png.py): the trace
capture (pink) and writer across the top left under the SDRAM data pins,
the host bridge top right, the ingress (green) along the right edge, the
egress (magenta) on the lower left, the small folds (purple) and field
units (blue) over the middle and lower half, and the position engine (red)
in patches top centre and lower right.

### 7.5 Before and After

The following table compares the committed seed of run 9c with the routed
seeds of runs 10b and 10c.

| Clock | Constraint (MHz) | Run 9c seed 1 (8c482a9) | Run 10b seed 1 (5fb2149) | Run 10b seeds 2 and 3 | Run 10c seeds 3 and 6 (28da9da) |
|---|---|---|---|---|---|
| clk_core | 50.00 | 56.68 | 55.51 | 56.72, 55.62 | 56.94, 57.95 |
| rx_sclk | 150.01 | 144.53 | 166.39 | 158.18, 170.97 | 152.37, 162.00 |
| tx_sclk | 150.01 | 143.53 | 176.37 | 175.47, 169.49 | 174.95, 167.08 |
| clk_sdram | 125.00 | 119.27 | 120.29 | 126.33, 128.44 | 129.45, 129.05 |
| Seeds routed of 1 to 4 | | 2 (others stopped) | 4 | | 2 (and 3 of 5 to 8) |

The link depth changes moved rx_sclk and tx_sclk from misses on most seeds
to passes on most seeds. clk_sdram passes for the first time, on five of
the nine routed seeds of runs 10b and 10c. Four seeds meet every clock
(10b seeds 2 and 3, 10c seeds 3 and 6), but the committed seed 1 met every
clock on no run. Router1 completed every seed of run 10b and five of the
eight seeds of run 10c, seed 1 not among them, on netlists of nearly the
same size (70,453 and 70,333 logic cells), so completion seems to depend
on the placement more than on these changes, and the image at 84% of the
device has no margin for it.

### 7.6 Not Checked

- Hold: nextpnr printed no hold violation on any routed seed, which is only
  as strong as its model of the ECP5 global clocks (no skew).
- The crossings and I/O registers were read on seed 1 of run 10b and seeds
  3 and 6 of run 10c only.
- Regions were not tried again (section 5).


## 8. Runs 11 to 13, Area Work and Fixes by Cause

The runs of this section place the netlists of the commits named with
`make pnr-seeds` (static placer, router1, no allow-fail option) in a
worktree of each commit, with seeds 5 to 8 beside the release seeds 1 to 4
to learn how often the netlist routes and closes.

| Run | Commit | Change | Logic cells | DP16KD |
|---|---|---|---|---|
| 11 | ed4012e | 10c, the fixes by cause of run 10c (a4b372f) and the area work on the trace capture, field units and position engine (runs/unit_cells) | 65,128 (78%) | 190 |
| 12 | fb5d5ec | 11, the fixes by cause of run 11 (83ef931) and the SDRAM pin-stage regions of flow/pin_stages.py | 65,273 (78%) | 190 |
| 12b | 94ed8a5 | the netlist of run 12 placed without regions | 65,273 (78%) | 190 |
| 13 | 5f3a0b4 | 12b, the writer's entry register and the smaller loss accounting of the trace capture, both reverted after the run | not counted | 190 |

### 8.1 Causes Taken from Run 10c

Commit a4b372f acts on the misses of run 10c. The egress fetch register
lost its reset, so the block RAM output register pass absorbs the eight
egress read ports (96 ports in all, runs/ebr_outreg, section 3.5). The
SDRAM relay and pin stages lost their reset, whose route crossed the device
on seed 7 (Specification, section 9.1). The trace writer's request port got
a register slice, because the controller's ready reached the writer's
grant and its payload enables on seed 5. The lane training check compares
the received byte with a registered expected byte instead of adding one to
the last byte in the same cycle (rx_sclk misses of seeds 4 and 7).

### 8.2 Run 11

Seeds 2, 3, 4, 6 and 8 routed, in 1,297 s, 1,111 s, 1,040 s, 1,739 s and
1,532 s, after 10 to 11 minutes of placement. Seed 4 meets every clock.
nextpnr reported no hold violation on any routed seed, the crossings pass
(`tools/crossings.py`, 0 failing) and 121 of 121 pins are registered in
their I/O cells (`tools/io_registers.py`) on all five. Seed 1 was stopped
after 53 minutes of routing with 47,686 arcs left, when a thousand
iterations took 614 s, seed 5 after 74 minutes with 18,863 arcs left (225 s
a thousand iterations) and seed 7 after 87 minutes with 12,938 arcs left
(646 s a thousand iterations). Router1 thus stalled on three of eight
seeds with 5,205 fewer logic cells than run 10c, where it stalled on three
of eight as well.

| Clock | Constraint (MHz) | Seed 2 | Seed 3 | Seed 4 | Seed 6 | Seed 8 |
|---|---|---|---|---|---|---|
| clk_core | 50.00 | 53.99 | 53.66 | 58.69 | 56.09 | 54.72 |
| rx_sclk | 150.01 | 167.20 | 165.67 | 179.63 | 182.28 | 169.09 |
| tx_sclk | 150.01 | 144.11 | 148.02 | 165.48 | 159.39 | 158.65 |
| clk_sdram | 125.00 | 127.84 | 116.97 | 134.44 | 121.73 | 112.25 |
| clk_bridge | 100.00 | 151.45 | 149.28 | 167.76 | 174.40 | 148.57 |

```
Info:   clk-to-q  0.40  0.40 Source u_link_tx.silence_next_LUT4_Z_7_C_TRELLIS_FF_Q.Q
Info: 1.84 ns logic, 4.92 ns routing                       (seed 3, tx_sclk, silence count to the silent flag)
Info:    routing  3.06  3.45 Net u_trace_capture.pick_output_LUT4_Z_A[3] (16,25) -> (71,12)
Info:                          Sink u_trace_writer.write_grant_LUT4_Z.B
Info: 0.94 ns logic, 7.61 ns routing                       (seed 3, clk_sdram, urgency into the write grant)
Info:    routing  2.98  6.44 Net u_trace_writer.ctrl_up_LUT4_C_Z_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_B_1_Z_LUT4_Z_1_D[2] (79,21) -> (20,24)
Info: 1.29 ns logic, 7.61 ns routing                       (seed 8, clk_sdram, write grant to the payload enables)
Info:   clk-to-q  0.40  0.40 Source u_sdram_ctrl.relay_addr_TRELLIS_FF_Q_11.Q
Info: 0.40 ns logic, 7.82 ns routing                       (seed 6, clk_sdram, relay to the last pin stage)
Info: 1.12 ns logic, 5.82 ns routing                       (seed 2, tx_sclk, payload beat into the sent counter)
```

Three causes stand behind the misses. The egress silence counter fed its
silent flag through eight LUT levels. The trace writer's write grant, placed
near the SDRAM controller, took the trace capture's urgency flag from the far
side of the device and drove the enables of the writer's 256 payload
flip-flops beside the trace capture, so one grant path crossed the device
twice. The two SDRAM pin stages stayed near the controller on every seed
(mean row 14 to 30 against the address pins on row 95), so one of the
three hops to a bottom-edge pin crossed most of the device. The tx_sclk
miss of seed 2 is the payload beat decision into the 24-bit sent counter
along bank 6 (2.21 ns for one route).

Commit 83ef931 takes the silent flag from the count registers
(`retrain_held || silence > 1`, equal to the old flag, with a simulation
check), registers the urgency flag in the writer, and puts a two-entry word
queue between the writer's group assembly and its request arbitration. The
assembly pushes on the queue's registered room, and the grant pops the
queue, so the grant no longer reaches the payload enables. Both new
simulation checks were seen to fail: `silent > 2` in place of `> 1` stops
link-smoke and the top-level benches with "silent flag differs from the
silence count", and a queue whose room is always set stops top-trace-smoke
with "word pushed into a full queue". The trace writer alone
(`make hb-ooc HB_OOC_UNITS=writer`) reaches 195.08 MHz on clk_sdram against
166.7. The payload beat path of seed 2 was not changed.

Router1's stalls were examined on the placement of seed 1 with router2 and
its heat map (`--router router2 --router2-heatmap`, same netlist and seed,
stopped at iteration 42). The overuse falls on wide buses and shifter
stages rather than on one region. At iteration 7 (7,837 overused wires) it
lay on the trace capture (19.7%), the data ring (14.0%), field unit 0
(10.2%), the trigger buffer (10.1%), the position engine (9.6%) and the
crossbar (8.7%). At iteration 42 (3,130 overused wires) it lay on the
crossbar's rotate stages (28.0%), the data ring's bank read and write data
(24.2%) and the trace capture (21.1%, of which the twelve-port loss
accounting held 378 and the registered input LLRs 202 of 1,326 overuse
counts), around x 21 to 41, y 63 to 73 and x 50 to 55, y 21 to 25.

### 8.3 Run 12

Run 12 placed the netlist of 83ef931 with flow/pin_stages.py as a pre-place
script. The script finds the 19 pin stages that drive command and address
pins on the bottom edge, and constrains each to a region within 8 tiles of
its pad and its relay to a region within 10 tiles of the point halfway
between the pad and row 8. On the routed seeds the stages sat on mean rows
88 and 89 and the relays on rows 45 and 48, as intended. The script stops
nextpnr when no stage or relay matches, as it did on the trace writer's
out-of-context netlist.

Seed 6 meets every clock (clk_core 56.12, rx_sclk 173.46, tx_sclk 166.83,
clk_sdram 140.98 and clk_bridge 152.51 MHz), with no hold violation
reported, the crossings passing and 121 of 121 pins in their I/O cells. Its
worst clk_sdram path has 6.23 ns of routing. Seed 4 misses clk_sdram alone
(118.75 MHz, the other clocks at 55.46, 173.37, 174.61 and 183.99 MHz), on
the entry handshake between the trace capture and the writer:

```
Info:   clk-to-q  0.40  0.40 Source u_trace_capture.hold_take_TRELLIS_FF_DI.Q
Info:    routing  2.68  4.17 Net u_trace_capture.hold_take_TRELLIS_FF_DI_Q_LUT4_D_Z (9,31) -> (57,25)
Info:    routing  2.21  7.07 Net u_trace_writer.ctrl_up_LUT4_C_Z_LUT4_D_Z[2] (57,25) -> (28,36)
Info: 1.12 ns logic, 7.31 ns routing
```

The static placer's strict legalisation of seed 1 ran 18 minutes without
end and was stopped, as with the unit regions of runs 6a, 7 and 8b. Seeds
3, 5 and 8 routed at 62 to 224 s a thousand iterations from the start, with
over 227,000 arcs left after 12 to 15 minutes, and were stopped, and seeds
2 and 7 were stopped after 29 and 32 minutes of routing with 36,854 and
19,808 arcs left. Seed 2 of run 12b, without regions, routed as slowly
from the start, so the slow routing is not shown to come from the regions.
Eight place-and-route runs and the netlist smoke build shared the 15 cores
while these seeds routed. A trial of the script on seed 6 of the run 11 netlist
routed in 2,734 s, but nextpnr then exited with status 1 without writing
its timing report, and the cause was not found. The release flow therefore
places without the script, which `make pnr PIN_STAGES=flow/pin_stages.py`
still applies (commit 94ed8a5). Run 12b places the netlist of run 12
without the script.

Commit 6d08644 takes the capture's entry into a register of the writer on a
ready that is the writer's own entry flag, so neither side's enables wait
on the other. Entries arrive at most every second cycle, so the register
costs no rate (`long-trace-short` 62.52 M words/s). The merge 5f3a0b4 also
brings the loss accounting of the trace capture cut to the streams each
port can reach (190 LUT4 fewer in the unit alone), proven equal to the
former logic by a yosys equivalence check (12,137 of 12,137 points) that
fails with a port moved to another stream.

### 8.4 Run 12b

Run 12b placed the netlist of run 12 (RTL of 83ef931) without regions, as
`make pnr-seeds` on commit 94ed8a5 does. Seeds 1, 3 and 4 routed, in
1,703 s, 2,140 s and 1,692 s after 7 to 9 minutes of placement, and each
meets every clock, with no hold violation reported, the crossings passing
(`tools/crossings.py`, 0 failing) and 121 of 121 pins registered in their
I/O cells (`tools/io_registers.py`). The committed seed 1 meets every clock
for the first time on the image with the trace capture.
`tools/timing_summary.py --release` on the four logs prints "3 passed, 1
failed" (seed 2, no routed clock report) and "release timing: met
(committed seed and one other)".

| Clock | Constraint (MHz) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core | 50.00 | 56.27 | 55.40 | 55.19 |
| rx_sclk | 150.01 | 163.35 | 162.52 | 163.08 |
| tx_sclk | 150.01 | 186.46 | 163.69 | 158.40 |
| clk_sdram | 125.00 | 126.65 | 126.04 | 130.04 |
| clk_bridge | 100.00 | 174.22 | 168.15 | 147.65 |
| CLK25 | 25.00 | 237.87 | 223.31 | 249.75 |

```
Info: Max frequency for clock            '$glbnet$clk_core': 56.27 MHz (PASS at 50.00 MHz)
Info: 3.99 ns logic, 13.78 ns routing                      (seed 1, clk_core, trace capture input write flag)
Info: 1.94 ns logic, 5.95 ns routing                       (seed 1, clk_sdram, core-up flag through the read grant into the read FIFO count)
Info: 1.84 ns logic, 4.29 ns routing                       (seed 1, rx_sclk, lane slip step)
Info: 1.48 ns logic, 4.84 ns routing                       (seed 4, tx_sclk, payload beat)
```

Seed 2 routed at 42 to 204 s a thousand iterations from its 25th minute
of routing and was stopped after 55 minutes with 200,348 arcs left. It
gives no routed figures.

The clk_sdram margin is small on all three seeds (1.3% to 4.0%). The worst
path of seed 1 runs from the writer's core-up flag through the read offer
and the write and read grants into the read FIFO's outstanding count. The
placement of seed 1 was drawn in placement_94ed8a5_seed1.png, replaced by the picture of section 9 (x from the
left, y from the top, colours of tools/placement_png.py): the trace capture
(pink) top left under the SDRAM data pins, the host bridge (brown) along
the top, the trigger buffer (dark blue) in the top centre, the ingress
(green) along the right edge, the egress (magenta) on the lower left, the
position engine (red) on the right and lower right, the data ring (yellow)
and crossbar (orange) in the centre, and the small folds (purple) and field
units (blue) around them.

### 8.5 Run 13

Run 13 placed commit 5f3a0b4, which adds to the RTL of run 12b the writer's
entry register (6d08644, for the clk_sdram miss of run 12 seed 4) and the
trace capture's smaller loss accounting. The netlist routed on seeds 1 to
6 in 1,214 s to 1,908 s after 6 to 8 minutes of placement. Seed 7 was
stopped after 24 minutes of routing with 203,945 arcs left, routing at 110
to 172 s a thousand iterations, and seed 8 after 50 minutes with 48,363
arcs left, routing at 122 s a thousand iterations. Seeds 2 and 4 meet every clock, and
clk_sdram misses on seeds 1, 3, 5 and 6, on the committed seed by 15%.
Hold, crossings and I/O registers pass on all six routed seeds.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 50.00 | 57.35 | 52.82 | 53.60 | 56.35 | 56.13 | 56.97 |
| rx_sclk | 150.01 | 168.01 | 176.34 | 170.68 | 178.32 | 151.72 | 173.49 |
| tx_sclk | 150.01 | 176.68 | 168.95 | 155.23 | 181.23 | 182.82 | 163.24 |
| clk_sdram | 125.00 | 106.59 | 131.04 | 124.44 | 129.15 | 110.45 | 124.35 |
| clk_bridge | 100.00 | 160.05 | 177.71 | 193.35 | 170.01 | 177.21 | 173.76 |

```
Info:   clk-to-q  0.40  0.40 Source u_sdram_ctrl.queue_next_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:    routing  2.27  5.96 Net u_sdram_ctrl.cmd_addr_LUT4_Z_1_A_LUT4_Z_D[0] (69,13) -> (95,29)
Info:      setup  0.00  9.38 Source u_trace_writer.req_write_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_Q.DI
Info: 2.02 ns logic, 7.37 ns routing                       (seed 1, controller queue to its ready and the writer's request slice)
Info:    routing  2.54  6.58 Net u_sdram_ctrl.issue_refresh_LUT4_C_D[1] (92,53) -> (87,21)
Info: 1.84 ns logic, 6.20 ns routing                       (seed 3, refresh count through the command choice)
```

None of the misses is on the changed logic. Two paths of the SDRAM
controller remain. Its ready to the writer's request slice is formed from
the controller's queue state through about eight LUT levels, and its
command choice takes the refresh count through ten LUT levels into the
issued command register. Both are short in a compact placement (run 12b)
and miss when the placer spreads the controller over 30 to 40 rows, as on
seeds 1, 3, 5 and 6 of this run. Registering the controller's ready and
taking the refresh decision from a register are the next fixes, and were
not made in this record's time.

Because the committed seed of run 13 misses, the tree keeps the RTL placed
in run 12b. Commits 777bbce and b33f3da revert the loss accounting merge
and the writer's entry register, so the RTL, the synthesis flow and the
constraints of the tree equal those of 83ef931 (`git diff 83ef931 --
rtl flow/synth.tcl flow/gated_clock_to_enable.py flow/ebr_outreg.py
constraints` is empty).

### 8.6 Before and After

The following table compares the committed seed of run 10c, which stopped
in routing, with the release seeds of run 12b.

| Clock | Constraint (MHz) | Run 10c seed 1 (28da9da) | Run 12b seed 1 (94ed8a5) | Run 12b seeds 3 and 4 |
|---|---|---|---|---|
| clk_core | 50.00 | stopped in routing | 56.27 | 55.40, 55.19 |
| rx_sclk | 150.01 | stopped in routing | 163.35 | 162.52, 163.08 |
| tx_sclk | 150.01 | stopped in routing | 186.46 | 163.69, 158.40 |
| clk_sdram | 125.00 | stopped in routing | 126.65 | 126.04, 130.04 |
| Logic cells | | 70,333 (84%) | 65,273 (78%) | |
| Seeds routed of 1 to 4 | | 2 | 3 | |
| Seeds meeting every clock of 1 to 4 | | 1 (seed 3) | 3 (seeds 1, 3 and 4) | |

Of the 28 seeds placed in the runs of this section, 16 routed and 7 met
every clock (run 11 seed 4, run 12 seed 6, run 12b
seeds 1, 3 and 4, run 13 seeds 2 and 4). clk_core, rx_sclk and tx_sclk pass
on every routed seed of runs 12b and 13, and clk_sdram decides the rest.

### 8.7 Not Checked

- Hold: nextpnr printed no hold violation on any routed seed, which is only
  as strong as its model of the ECP5 global clocks (no skew).
- Routing completion: router1 stalled on at least one seed of every run of
  this section. The heat map of section 8.2 names the congested buses, but
  no change was made against them.
- The tx_sclk path of run 11 seed 2 (payload beat into the sent counter)
  and the two SDRAM controller paths of run 13 were not changed.
- Run 12 and run 13 shared the machine with up to 13 other place-and-route
  runs, so their routing times are not comparable with earlier runs.
- The netlist smoke test was run on the netlist of 83ef931, not on those of
  runs 11 and 13.

## 9. Run 14, the Mends at the Ports

Run 14 placed commit 9936ddc. Against the RTL of run 12b it carries the
placeholder tag of a punctured CSI part 2 position (engine and crossbar),
the owed ABORT and the early slot count of the record multiplexer, the
synchronized copies of CTRL and DESC_VALID with the synchronized core
events and the held-entry release, the DROP_WORDS pulse at a LENGTH abort,
the end of a pending loss at the cut in the speed bridge, the set-back of
an egress record whose control beat has not left the pins, and the trace
input FIFO in two banks taking two entries a cycle. The netlist packs to
67,128 logic cells (80%), 38,474 flip-flops and 186 DP16KD, against 65,273,
37,747 and 190 in run 12b.

`make pnr-seeds PNR_SEEDS="1 2 3 4 5 6"` placed seeds 1 to 6, and seeds 7
to 14 were started later with `make pnr PNR_SEED=n` while the first ones
routed, up to 14 runs sharing the 15 cores. Placement took 35 to 40 minutes
on the loaded machine and routing 38 to 76 minutes where it completed.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 4 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Seed 12 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 50.00 | 57.40 | 58.45 | 58.34 | 54.33 | 55.56 | 59.91 | 56.43 | 58.51 |
| rx_sclk | 150.01 | 165.45 | 169.92 | 169.64 | 162.13 | 173.13 | 163.08 | 169.43 | 171.73 |
| tx_sclk | 150.01 | 157.83 | 188.22 | 144.65 | 173.28 | 175.28 | 127.49 | 176.62 | 148.46 |
| clk_sdram | 125.00 | 125.72 | 124.41 | 134.16 | 118.86 | 121.34 | 105.90 | 128.53 | 127.60 |
| clk_bridge | 100.00 | 180.93 | 153.37 | 186.12 | 180.18 | 155.52 | 183.39 | 179.73 | 163.72 |
| CLK25 | 25.00 | 241.49 | 214.78 | 246.97 | 270.05 | 233.05 | 249.19 | 268.82 | 249.56 |
| Routing (s) | | 3,450 | 2,883 | 2,796 | 4,559 | 2,382 | 3,448 | 2,305 | 2,368 |

The committed seed 1 and seed 9 meet every clock, and
`tools/timing_summary.py --release` on their two logs prints "release
timing: met (committed seed and one other)". Of the default release seeds
1 to 4, only seed 1 meets every clock, so `make pnr-seeds` with its default
seeds reports the release timing as not met. clk_sdram passes seed 1 by
0.6%.

```
Info: Max frequency for clock           '$glbnet$clk_sdram': 125.72 MHz (PASS at 125.00 MHz)
Info: 1.88 ns logic, 6.08 ns routing      (seed 1, clk_sdram, writer read offer and grants into the read count)
Info: 3.99 ns logic, 13.43 ns routing     (seed 1, clk_core, trace capture input start flag)
Info: 2.06 ns logic, 5.98 ns routing      (seed 2, clk_sdram 124.41, writer core-up flag through the grants)
Info: 1.29 ns logic, 5.62 ns routing      (seed 4, tx_sclk 144.65, payload beat into the sent count)
Info: 1.65 ns logic, 6.76 ns routing      (seed 6, clk_sdram 118.86, controller queue through the command choice)
```

The misses are the paths that the known issues already name: the trace
writer's read offer and grants, the SDRAM controller's queue into its
command choice, and the egress payload beat. None of them was changed in
this round. Of 14 seeds, 8 routed and 2 met every clock. Seed 3 was
stopped after 84 minutes of routing with 24,120 arcs left, seed 5 after 40
minutes with 270,581, seed 10 after 21 minutes with 201,270, seed 11 after
19 minutes with 155,494, and seeds 13 and 14 after 44 and 43 minutes with
25,625 and 14,715, to free the machine for the records.

On seeds 1 and 9 nextpnr reported no hold violation, and 121 of 121 pins
are registered in their I/O cells (`tools/io_registers.py`). The crossing
check on each crossing's own routed nets (`tools/crossings.py` on the
routed netlist and SDF, runs/crossings) passes on seeds 1, 2, 4, 6 and 9
with 0 failing rows. Its first run on seed 1 failed with the four Gray
pointers of the two input FIFO banks of the trace capture, which no row
named, and the row patterns now name the banks.

```
Trace entries, two FIFOs           gray/34    core     sdram         0.95      8.00  pass
Trace FIFO read pointers           gray/34    sdram    core          0.78      8.00  pass
core reset into tx_sclk            reset/2    core     tx_sclk       6.48     13.33  pass
crossings: PASS (0 failing)
```

ecppack packed the routed configuration of every routed seed (1, 2, 4, 6,
7, 8, 9 and 12, from 1,759,699 to 1,775,869 bytes) with the bank 8 pins in
use. The
netlist smoke test (`make netlist-smoke`, 3 passed) and the four-state run
(`make top-fourstate`, 30,100 samples of 41 control outputs, none unknown)
ran on the netlist and RTL of the same commit.

The placement of seed 1 is drawn in placement_9936ddc_seed1.png (x from the
left, y from the top, colours of tools/placement_png.py).

### 9.1 Not Checked

- Hold is only as strong as nextpnr's violation report.
- The crossing check ran on five seeds, not on every routed one, and the
  I/O-register check on seeds 1 and 9.
- No seed was run with the machine to itself, so the routing times are not
  comparable with runs 12b and 13.

## 10. Run 15, Slots Without Data and the Three-Bank Trace FIFO

Run 15 placed and routed commit d60c37b: the record multiplexer mend for
slots without data, the trace input FIFO in three banks of 2,048 entries
(6,144) and the registered read offer of the trace writer. The release
seeds were named before the run: seed 1 (committed) and seeds 2, 3 and 4,
started with `make pnr-seeds PNR_SEEDS="1 2 3 4"`. The netlist packs to
67,770 logic cells (81%), 38,780 flip-flops and 202 of 208 DP16KD.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_core | 50.00 | 58.00 | 52.42 | 58.55 |
| rx_sclk | 150.01 | 175.47 | 151.52 | 175.62 |
| tx_sclk | 150.01 | 189.11 | 184.54 | 171.20 |
| clk_sdram | 125.00 | 131.23 | 120.08 | 132.52 |
| clk_bridge | 100.00 | 174.92 | 150.20 | 145.94 |
| CLK25 | 25.00 | 215.01 | 234.47 | 264.48 |

`tools/timing_summary.py --release` on seeds 1 to 3 prints "release timing:
met (committed seed and one other)", with no hold violation reported on any
of them. Seed 2 misses clk_sdram. Seed 4 was still routing when the record
was written and is not reported. The crossing check (`tools/crossings.py`)
passes on seeds 1 and 3 with 0 failing rows, `tools/io_registers.py` finds
121 of 121 pins in I/O cells on both, and ecppack packed seeds 1 and 3.
The placement of seed 1 is drawn in placement_d60c37b_seed1.png.

### 10.1 Not Checked

- Seed 4 did not finish routing in the session, so only three of the four
  named seeds are reported.
- The netlist smoke test, the four-state run and the twenty-slot run were
  not run on this commit.
- The SDRAM controller's command choice and the egress payload beat were not
  changed; seed 2 still misses clk_sdram.
- The trace and record multiplexer units were not timed out of context after
  their changes.

## 11. Runs 16 and 17, the Trace Writer Stage

Run 16 placed and routed commit 13354e7, which adds the stage register of
the trace writer to the netlist of run 15, and run 17 commit 0bfd4a6, which
adds the group start behind the last filler word and the fetch flag of the
trace capture. Both were started with `make pnr-seeds PNR_SEEDS="1 2 3 4"`,
seeds named before the run. Run 16 packs to 67,913 logic cells, 38,927
flip-flops and 202 DP16KD, and run 17 to 67,759 logic cells, 38,927
flip-flops and 202 DP16KD.

| Clock | Constraint (MHz) | Run 16 seed 1 | Run 16 seed 3 | Run 16 seed 4 | Run 17 seed 3 |
|---|---|---|---|---|---|
| clk_core | 50.00 | 58.14 | 56.83 | 56.49 | 59.99 |
| rx_sclk | 150.01 | 145.07 | 164.99 | 169.95 | 165.40 |
| tx_sclk | 150.01 | 154.01 | 161.68 | 176.83 | 178.19 |
| clk_sdram | 125.00 | 113.48 | 122.93 | 120.22 | 123.47 |
| clk_bridge | 100.00 | 169.35 | 145.37 | 144.61 | 157.04 |
| CLK25 | 25.00 | 226.65 | 267.31 | 243.90 | 251.38 |

Seed 2 of run 16 was still routing with about 270,000 overused wires after
132 minutes and was stopped. Seeds 1 and 4 of run 17 still had 12,000
and 64,000 overused wires after 98 and 100 minutes of routing and were
stopped. Seed 2 of run 17 finished after 74 minutes of routing with clk_sdram at
107.65 MHz, tx_sclk at 136.46 MHz and every other clock met. No finished seed
meets clk_sdram. The worst clk_sdram path is
a different one on each seed, and routing takes 6 to 7.5 ns of each.

```
Info: 0.86 ns logic, 7.46 ns routing      (run 16 seed 4, clk_sdram 120.22)
```

| Seed | Worst clk_sdram path | Change for run 18 |
|---|---|---|
| run 16 seed 1 | SDRAM controller queue push through the slot write enable into the row hit flags, from row 65 to row 18 and back to row 69 | write data slots enabled from replica flags |
| run 16 seed 3 | trace capture pop choice into the spare register enables | fetch flag from the valid flags (commit 0bfd4a6, run 17) |
| run 16 seed 4 | shell reset synchronizer through an inverter into the controller's reset, 3.02 and 4.44 ns of routing | controller reset from a local stage |
| run 17 seed 3 | trace writer pointer compare at the page end into the enables of the group registers | page end as a register, stage loaded without the entry's valid flag |
| run 17 seed 2 | single write stage register through an inverter into the output enables of the 32 data pins, 9.29 ns | one write stage copy per data byte, holding the release (run 19) |
| run 16 seed 1 | rx_sclk 145.07: lane 5 delay trim judgement, seven levels | none |

## 12. Run 18, the SDRAM Domain Changes

Run 18 placed and routed commit e4e7a42 with the changes of the table
above, seeds 1 to 4 named before the run (`make pnr-seeds PNR_SEEDS="1 2 3
4"`). The netlist packs to 67,860 logic cells, 38,931 flip-flops and 202
DP16KD. Every seed routed, in 18 to 32 minutes of router time.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.00 | 56.27 | 56.52 | 57.51 | 55.19 |
| rx_sclk | 150.01 | 184.91 | 158.70 | 172.83 | 151.31 |
| tx_sclk | 150.01 | 172.32 | 163.27 | 181.36 | 180.64 |
| clk_sdram | 125.00 | 118.48 | 123.14 | 119.98 | 130.02 |
| clk_bridge | 100.00 | 158.40 | 172.86 | 160.26 | 167.64 |
| CLK25 | 25.00 | 268.38 | 261.92 | 268.02 | 242.60 |

Seed 4 meets every clock with no hold violation reported, and the committed
seed 1 misses clk_sdram, so `tools/timing_summary.py --release` prints
"release timing: not met (committed seed and one other)". On seed 1 the
crossing check passes with 0 failing rows and `tools/io_registers.py` finds
121 of 121 pins in I/O cells, and ecppack packed all four seeds. The
placement of seed 1 is drawn in placement_e4e7a42_seed1.png. None of the paths of runs 16 and 17 is the worst
path of a seed in run 18. Two seeds now fail on the reset of the command
pins: the stage register of the pin reset drove the set/reset line of the
I/O cells through a LUT inverter, and the placer put stage and inverter far
from the pins.

```
Info:   clk-to-q  0.40  0.40 Source SDRAM_A_TRELLIS_FF_Q_LSR_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:    routing  4.95  5.34 Net SDRAM_A_TRELLIS_FF_Q_LSR_LUT4_Z_D (17,26) -> (62,93)
Info:    routing  2.71  8.23 Net SDRAM_A_TRELLIS_FF_Q_LSR (62,93) -> (121,95)
Info:      setup  0.10  8.34 Source SDRAM_A[4]$tr_io$IOL.LSR          (seed 3)
```

| Seed | Worst clk_sdram path | Change for run 19 |
|---|---|---|
| 1 | trace writer controller-ready copy through the write flag and the restart check into the ring pointer, 8.44 ns | restart check without the write flag, which an idle writer never raises |
| 2 | command pin reset stage through an inverter into the I/O cells, 8.12 ns | pin reset active high from its stages |
| 3 | the same, 8.34 ns | the same |
| 4 | the path of seed 1, 7.69 ns (met) | |

## 13. Run 19, the SDRAM Pin Reset and Write Stage Copies

Run 19 placed and routed commit 20e9e2a: the pin reset of the SDRAM driven
active high from its stages, so that no inverter sits between a stage and
the I/O cells, one write stage copy per data byte for the output enables
(run 17 seed 2), and the writer's restart check without the write flag. The
seeds were named before the run (`make pnr-seeds PNR_SEEDS="1 2 3 4"`). The
netlist packs to 67,827 logic cells, 38,934 flip-flops and 202 DP16KD.

Seed 1 routed in 20 minutes and misses clk_sdram at 101.54 MHz (core 54.08,
rx_sclk 164.42, tx_sclk 172.86, clk_bridge 162.63, CLK25 217.44 MHz). Its
worst path runs from the writer's request slice through the trace capture's
choice of FIFO into the held register, with two nets of 3.94 and 3.53 ns,
because the placer put one LUT of the 144-bit multiplexer at (83,45), far
from the rest of the capture's read side.

```
Info:    routing  3.94  5.50 Net u_trace_capture.fetched_LUT4_Z_100_C_LUT4_Z_C[2] (15,24) -> (83,45)
Info:    routing  3.53  9.21 Net u_trace_capture.fetched_LUT4_Z_82_C[1] (83,45) -> (24,28)
Info:      setup  0.00  9.85 Source u_trace_capture.hold_TRELLIS_FF_Q_108.DI
```

Seed 2 routed in 44 minutes and misses clk_sdram at 117.62 MHz (core 55.19,
rx_sclk 175.35, tx_sclk 165.18, clk_bridge 166.64 MHz), on a path from the
writer's controller-ready copy through the write flag and the group state
into the enables of the payload register (8.50 ns). Seed 3 routed in 58
minutes and misses clk_sdram at 110.14 MHz and tx_sclk at 124.04 MHz (core
54.39, rx_sclk 179.47, clk_bridge 176.52 MHz). Seed 4 still had 2,583
overused wires after 65 minutes of routing and was stopped. On seed 1 the
crossing check passes with 0 failing rows and `tools/io_registers.py` finds
121 of 121 pins in I/O cells. The stopped seed 4 left a partial
configuration, which the flow of that commit packed into a bitstream of
1,211,645 bytes as if it had routed. `make pnr` now keeps the configuration
only when nextpnr printed its finish line, and a copy of the step with a
stand-in nextpnr that stops early leaves no configuration, so `make
bitstream` fails on it with "no routed configuration".

The netlist smoke test (3 passed, 0 failed), the four-state run and the
twenty-slot run (the listed rate miss of 661.3 M LLR/s alone, every record
and trace stream exact) pass on commit 20e9e2a.

## 14. Release Timing After Runs 16 to 19

Runs 16 to 19 each took the worst clk_sdram paths of the run before and
changed their cause, and each time other paths of the SDRAM domain took
their place, at 101.54 to 123.47 MHz on the committed seed. The domain
spans the trace capture's read side and the trace writer next to the block
RAMs, the SDRAM controller, and pins on the top bank and both ends of the
bottom banks, and routing is 6 to 9 ns of every failing 8 ns path. Of the
12 seeds that finished in runs 16 to 19, only seed 4 of run 18 meets every
clock. The release rule (every clock on the committed seed and on one of
three others) is therefore not met after four attempts, and the best
figures are those of run 18 seed 4 and of run 15 (commit d60c37b, before the
trace writer stage), whose seeds 1 and 3 met every clock.

### 14.1 Not Checked

- The bitstream of run 19 seed 4 comes from a partial configuration and is
  not a routed image.
- The crossing check reads each run's committed seed only; seeds 2 to 4 of
  runs 18 and 19 were not checked.
- A floorplan region for the SDRAM domain was not tried on runs 16 to 19
  (the regions of section 5 did not finish placing).
