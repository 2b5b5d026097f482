# Trace at the Pins

## 1. Design and Run

The top-level testbench (tb/top/tb_top.sv with tb/top/trace_host.svh) runs a trace case at the pins, waits for TRACE_STATUS.IDLE, reads TRACE_STATUS, TRACE_POINTER, TRACE_OVERFLOW, TRACE_DROP_LAST and the eight TRACE_DROPPED words over the USB bridge, and reads the SDRAM ring back with opcode 4 memory reads of 1,000 words. The dump, the drop counters and the records received by the decoder board are then compared with the model by tools/check_trace.py. The ring wrap runs on a second build of the same bench with RING_WORDS set to 2,048 (`-GRING_WORDS`). The RTL is that of commit 60df819, simulated with Verilator 5.046.

The runs are repeated with the following command.

```
make top-trace-content top-trace-overflow top-sdram-wrap top-trace-selftest
```

The SDRAM part model of the top-level testbench drives read data with no access time and no board delay. With the 5.4 ns access time of the assumed part, the controller samples DQ at its fourth edge after the READ, 1.4 ns before the data is driven, and every read returned the unknown bus (`top-trace-smoke` failed with filler at word 0). The results below therefore hold only for the idealised part model.

## 2. Results

The results are listed in the following table.

| Run | Case, stalls per mille (input, decoder) | Result |
|-----------------------|--------------------------|-----------------------------------------------------------------|
| trace_content         | trace_content, 0 and 20  | 396 words, 84 entries exact, TRACE_DROPPED 0, TRACE_DROP_LAST 0 |
| trace_reorder         | trace_reorder, 0 and 100 | 1,183 words exact, CSI1 records left in slot order 00 01 04 02 |
| trace_overflow        | trace_overflow, 0 and 0  | TRACE_DROPPED 8 (CSI1_IN) and 31 (CSI2_IN), TRACE_DROP_LAST 80000c00, as the model |
| trace_overflow_off    | trace_overflow_off, 0 and 0 | no trace written, 26 credit messages and 288 input words at the same times as trace_overflow, same records |
| trace_wrap            | trace_wrap, 0 and 0      | 4,055 words written in a 2,048-word ring, WRAPPED set, last ring's worth exact |

The refresh figures of the wrap run are listed in the following table. Gaps are counted in SDRAM clock cycles and the limit is the REFRESH_INTERVAL of the part model (7.8 us).

| Figure | Value |
|-------------------------------------------|---------------|
| Periodic refreshes                        | 49            |
| Gap between refreshes                     | 957 to 972    |
| Refreshes inside write runs               | 8             |
| SDRAM model errors                        | 0             |

## 3. Checker Fault

The first run of a case with heavy decoder stalls failed check_trace, although the records themselves were exact.

```
CSI1_OUT entry 33: expected slot 02 count 16 727a447f80807f80fb807f807f7f7f80
CSI1_OUT entry 33:      got slot 04 count 16 5793652f98bfa148cbcd3f00f720ffc9
FAIL check_trace: 22 errors
```

The polar CSI1 record of slot 04 had left before the Reed-Muller CSI1 record of slot 02, which the record multiplexer allows (Interface Specification, section 7.2). trace.hex lists the output streams in slot order, so the checker compared a correct trace against an order that the design need not follow. The checker now puts the output streams of trace.hex in the order of the records that the bench received (`--records`), and without that file it compares them record by record. The case is kept as trace_reorder.

| Check of the trace_reorder run | Before | After |
|--------------------------------|---------------------------------|------------------|
| check_trace                    | FAIL, 22 errors (CSI1_OUT, CSI2_OUT) | PASS       |
| check_records                  | 6 passed                        | 6 passed         |

No fault was found in trace_capture, trace_writer or usb_bridge.

## 4. Not Run

The trace test of the design review at a 273-PRB 64QAM slot with CSI filling symbol 0 was not run, so the depth of the trace input FIFO at the densest in-share burst is not shown at the pins. No case fills a trace FIFO (cause 1 MARK entries), resets the SDRAM domain during a trace, uses RESTART, or reads the ring while the writer writes it. The trace tests run in the FPGA wrapper view only.
