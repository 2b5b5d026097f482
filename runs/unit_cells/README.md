# Packed Cells per Unit

`make unit-cells` packs the whole-image netlist with nextpnr-ecp5 and runs
flow/unit_cells.py as a pre-place script, which counts the packed cells of
each unit by the hierarchical prefix of their names and stops nextpnr. The
packer names a cell after its output net, so a cell whose output crosses a
unit boundary is counted in the unit that names the net, and the feed cells
of carry chains, which have no net of their own, stay unattributed. The
tables in this folder are written by that target and kept as it printed them.

| File | Netlist |
|---|---|
| unit_cells_b804a46.txt | commit b804a46, before the trace capture, SDRAM controller and trigger buffer |
| unit_cells_5fb7190.txt | commit 5fb7190, field path area work, short adders and compares in LUTs |
| unit_cells_fb14d94.txt | commit fb14d94, with the engine and record path area work, used by the place and route runs 8 |
| unit_cells_8c482a9.txt | commit 8c482a9, with the timing fixes of place and route runs 9a to 9c |
| unit_cells_ed4012e.txt | commit ed4012e, with the area work on the trace capture packers, the field units and the position engine planner, placed in run 11 |

The TRELLIS_COMB cells of the two ends are compared in the following table.

| Unit | b804a46 | fb14d94 |
|---|---|---|
| position engine | 12,863 | 10,358 |
| crossbar | 3,450 | 3,156 |
| data ring | 3,960 | 3,108 |
| field buffer 0 | 3,132 | 2,113 |
| field buffer 1 | 3,105 | 2,243 |
| field buffer 2 | 3,104 | 2,159 |
| field unit core 0 | 5,384 | 3,838 |
| field unit core 1 | 5,350 | 3,835 |
| field unit core 2 | 6,101 | 3,954 |
| small fold 0 | 3,819 | 2,798 |
| small fold 1 | 3,796 | 2,811 |
| small fold 2 | 3,798 | 2,799 |
| record multiplexer | 1,439 | 1,820 |
| trace tap | not built | 1,083 |
| registers | 148 | 223 |
| subsystem, other | 4 | 7 |
| ingress link | 5,494 | 5,100 |
| egress link | 2,384 | 4,071 |
| host bridge | 659 | 418 |
| trace capture | not built | 9,319 |
| trace writer | not built | 876 |
| SDRAM controller | not built | 494 |
| trigger buffer | not built | 856 |
| clocks and resets | 88 | 76 |
| unattributed | 3,992 | 2,364 |
| Total | 72,070 | 69,879 |
The image with the trace capture, the SDRAM controller and the trigger
buffer (11,545 cells together) holds 2,191 fewer logic cells than the image
without them. The savings come from the field path (field unit cores,
small folds with their result queues in EBR, field buffers), the position
engine, the trace tap and the mapping of adders and compares of up to six
bits to LUTs (82,747 cells before that change on the first netlist with the
trace, 80,362 after). Building the image with wide LUTs (`synth_ecp5`
without `-nowidelut`) gave 82,547 on that netlist, so it was not kept. The
growth of the egress link and the record multiplexer follows from the
registered ready with source skids and the egress FIFO look-ahead, and from
the net names that the packer gives the cells on their boundary.

The netlist of commit 8c482a9, placed and routed in run 9c, holds 69,767
logic cells, 112 fewer than fb14d94, 38,211 flip-flops, 737 more, and 190
DP16KD, four more, because the trace input FIFO now takes 36 block RAMs of
4,096 x 4 bits. The new flip-flops are the ingress register slice, the
registered outputs and spare entry of the trace FIFOs and the lane restart
copies. The packer names a cell after its output net, so counts move
between units from one netlist to the next without a change of their logic
(egress link 582 fewer, host bridge 774 more, unattributed 744 more), and
the ingress register slice has no line of its own. The position engine
shows 9,448 cells against 10,358 for that reason too, and its RTL did not
change.

The netlist of commit ed4012e holds 65,128 logic cells (78% of the device),
4,639 fewer than 8c482a9 and 5,205 fewer than 28da9da of run 10c (70,333).
The units whose RTL changed are compared in the following table.

| Unit | 8c482a9 | ed4012e | Change |
|---|---|---|---|
| trace capture | 9,370 | 6,590 | packers rotate each lane in four levels and form the first and tail push in one select per lane, staging places load the word of their parity |
| position engine | 9,448 | 8,781 | three-bit RE class, planner stage table with a write enable per field, RE and LLR counts per symbol in LUT RAM |
| field unit cores 0 to 2 | 11,637 | 10,646 | both halves of a bank word pass their own adder in the fold, segments arrive skewed for the transposer, column length kept in a flop |
| field buffers 0 to 2 | 6,380 | 6,027 | segment extraction picks each lane from one word and rotates by the offset |

The link units, the SDRAM controller and the trace writer changed too
between the two netlists (runs/full_pnr, sections 7 and 8). The trace tap,
whose RTL did not change, shows 901 more cells and the trace writer 721
more. Part of that is the packer's naming across the trace capture boundary,
which the trace capture's 2,780 fewer cells include. Which share is new logic
was not separated.
