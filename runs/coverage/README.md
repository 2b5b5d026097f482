# Line Coverage of the RTL

## 1. Run

`make coverage` builds tb_top (FPGA wrapper view) and tb_subsystem (both
views) with Verilator `--coverage-line`, reruns the top-level and subsystem
cases of CI with their own seeds and plusargs, and merges the data with
verilator_coverage. Every run must pass its bench and its record check, as
in CI, or the target stops. `tools/coverage_report.py` reads the lcov file
of the merge and reports every file under rtl/, and it fails when the data
is missing, when a line cannot be parsed or when an RTL file of the build
has no data. The top-level figure is the release figure, with a bar of 90%.

The runs that are merged are listed in the following table.

| Bench        | Runs                                                                             |
|--------------|----------------------------------------------------------------------------------|
| tb_top       | short with stalls (top-test), link_loss and frame_error (top-link-loss), late_slip, retrain_nonempty, retrain_egress, short with the trace enabled (as top-trace-smoke, without its read-back) |
| tb_subsystem | pe_small, pe_abort, polar_cases, small_fold_fullscale and the divided-domain reset, each in the ASIC and the FPGA view |

The planted-fault runs of top-selftest and the unit benches are not merged.
After the merge the target runs `coverage-selftest`, which feeds the report
script a missing file, a garbled line, data without link_tx.sv and a bar of
100%, and each must be refused.
The figures below were measured on commit 9d55348, exported into a clean
folder, with Verilator 5.046. The target took 6 minutes, most of it in the
three coverage builds, so it runs at release and not in CI.

## 2. Results

The totals are listed in the following table. A line is a line coverage
point of Verilator, and a line with several points counts as hit when any
of them was hit.

| Data                             | Files | Lines | Hit   | Covered |
|----------------------------------|-------|-------|-------|---------|
| tb_top, release figure           | 42    | 4,955 | 4,628 | 93.4%   |
| tb_top and tb_subsystem merged   | 46    | 5,092 | 4,741 | 93.1%   |

The release bar of 90% is met. Three files have no line coverage point in
either build: rtl/pkg/uci_pkg.sv and rtl/shell/link_pkg.sv, whose functions
Verilator inlines, and rtl/subsystem/uci_field_unit.sv, which only
instantiates its core and fold. rtl/subsystem/uci_pe_pkg.sv gets line
points in the subsystem build alone, where it reaches 55.2%, because most
of its missed lines build the divider, loop and Gold jump tables at
elaboration. The three ASIC wrapper files are run by the subsystem bench
alone and reach 100%.

The files below 95% under tb_top are listed in the following table with the
reason for each.

| File                          | Covered | Missed | Reason                                                                 |
|-------------------------------|---------|--------|------------------------------------------------------------------------|
| rtl/shell/trigger_buffer.sv   | 57.1%   | 48     | no CI run writes TRIG_CTRL, so the buffer is never armed or triggered, and its read port serves only the trace read-back, which is skipped |
| rtl/subsystem/uci_secded.sv   | 68.2%   | 7      | every missed line is in `data_position`, a function evaluated at elaboration |
| rtl/shell/usb_bridge.sv       | 71.5%   | 116    | the host model sends no stimulus packet, no memory read (read-back skipped), no unknown opcode and no resync, and never reads the trigger registers |
| rtl/shell/trace_writer.sv     | 78.9%   | 28     | the memory read path is not run, RESTART is never written, and the short trace run never leaves fewer than five words in a page, so no filler is written |
| rtl/subsystem/uci_position_engine.sv | 82.5% | 40  | no top-level case has a missing or bad descriptor, a misplaced symbol end or slot start, or a flush, and the subsystem case pe_abort raises it to 86.9% |
| rtl/shell/link_rx.sv          | 88.9%   | 12     | a flush request, deskew overflow or decode retry during training and a loss while aligning are never met |
| rtl/subsystem/uci_registers.sv | 88.9%  | 14     | STATUS, ERR, IRQ_ENABLE and the counters are never read, IRQ_ENABLE is never written, and the sub-block pattern is never read back |
| rtl/shell/clock_reset.sv      | 92.6%   | 4      | the forwarded clock is always present when the edge-clock sequencer restarts, so its retry is not run |
| rtl/shell/link_rx_lane.sv     | 94.4%   | 8      | no lane uses up its character slips at one tap, so the half-bit step of the trim is not run |
| rtl/shell/trace_capture.sv    | 94.8%   | 21     | no trace is lost in a CI run, so the full-FIFO counting and its markers are not run |

The memory read over the bridge is left out of the trace run because every
word that it returns is 0 in this tree, so the bench fails. Its lines in
usb_bridge.sv, trace_writer.sv and trigger_buffer.sv are counted as missed.

## 3. Rerun on the Final Tree

The target was run again on the RTL of commit fb14d94 with the benches of
commit 4ebdfd9, after the area work, the trace capture fixes and the merge
of the reset, trace and trigger benches into tb_top. tb_top reached 93.4% of
5,049 lines (4,717 hit), and merged with the subsystem bench 92.7% of 5,216
lines. The least covered files are listed in the
following table. The trigger buffer, the memory reads of the USB bridge and
the read path of the trace writer are exercised by `top-trigger`,
`top-trace-content` and `top-sdram-wrap`, which the coverage runs do not
include.

| File | Covered | Lines missed |
|---|---|---|
| rtl/shell/trigger_buffer.sv | 57.1% | 48 |
| rtl/shell/usb_bridge.sv | 71.8% | 116 |
| rtl/shell/trace_writer.sv | 80.4% | 27 |
| rtl/subsystem/uci_position_engine.sv | 82.6% | 40 |
| rtl/shell/link_rx.sv | 88.9% | 12 |
| rtl/subsystem/uci_registers.sv | 88.9% | 14 |
