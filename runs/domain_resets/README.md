# Domain Resets at the Top Level

## 1. Method

Each run of `make top-resets` resets one domain of the image alone while
slots stream through it, and checks the effect against the reset table of
the Interface Specification, section 7.1. The image has no reset pin or
register per domain, so the bench forces the asynchronous input of the
domain's two-flop synchronizer in `clock_reset` low for about 1 us and then
releases it. The reset asserts at once and ends on the domain's own clock,
as a PLL lock loss would end it. Every run uses the six-slot case
`tests/cases/top/resets` in the FPGA wrapper view.

The access made in the first cycle of the domain clock after the release is
listed in the following table. The bench fails the run when nothing waits
at the port in that cycle.

| Domain | Synchronizer forced | Reset falls | Access waiting in the first cycle after the release |
|--------|---------------------|-------------|------------------------------------------------------|
| rx | `u_sync_rx` | 8 beats into slot 02, with slot 01 complete in the speed bridge | payload beats of slot 02 on the ingress pins |
| tx | `u_sync_tx` | inside a DATA record on the egress, with a complete record queued | the queued record in the egress FIFO |
| core | `u_sync_core` | slot 02 open at the subsystem input | register reads at the USB chip |
| divided | `u_sync_div` | slot 02 open at the subsystem input | an APB read held on `apb_pready` |
| sdram | `u_sync_sdram` | slot 02 open, trace on, a memory read of 512 words under way | trace data on the tap |
| bridge | `u_sync_bridge` | inside a write packet of 12 words | a read packet at the USB chip |

The bench writes one rule per slot that the reset may end (abort with a
cause, flushed prefix, or one cut record), and `tools/check_reset_records.py`
requires every other slot to match the model exactly. The link figures,
counters and registers of section 2 are read over the bridge at the end.

## 2. Results

The results of commit 5b7e22e are listed in the following table. The whole
set takes 61 s after a 100 s build.

| Domain | Checked | Result |
|--------|---------|--------|
| rx | slot 02 open and slot 03 sent into the dead link end with ABORT (LINK), ingress relock 52.0 us, egress untouched, RX_LOSSES 1, TX_RETRAINS 0 | fail: slot 01 is aborted instead of kept |
| tx | DATA record of slot 00 cut, the queued record and all later records exact, one egress retrain, ingress untouched | pass |
| core | slots 01 and 02 flushed without ABORT, reads after the release return TRIG_PRE 0, RX_LOSSES 0, TX_RETRAINS 0, CTRL 3, STATUS 2, both links retrain, slots 03 to 05 exact | pass |
| divided | reads after the release return CTRL 0, DESC_VALID 0, SLOTS_DONE 0, slots 01 and 02 end with ABORT (TABLES), LAST_ABORT cause 5, slots 03 to 05 exact after the reload | pass |
| sdram | memory read closed by opcode 14 with 505 of 512 words due, SDRAM ready again after 202 us, trace in the SDRAM from word 0 with 23 position records, markers of 1,302 LLRs equal to TRACE_OVERFLOW, every slot exact | pass |
| bridge | reads after the release return TRIG_PRE 0x155, CTRL 3 and ID, no stray word from the cut write packet, every slot exact | pass |

The check output of the rx run shows the miss.

```
slot 01 (exact): ACK: expected 1 records, got 0
slot 01 (exact): DATA: expected 2 records, got 1
slot 01 (exact): unexpected ABORT
slot 02 (abort 1): HEADER ABORT
slot 03 (abort 1): HEADER ABORT
5 passed, 1 failed
FAIL reset-rx
```

## 3. Port Checks

`tb/top/port_reset_checks.sv` is bound into `canoas_top` in every top-level
run and fails the run when a port takes a transfer while the logic behind
it is in reset. The ports and the resets that guard them are listed in the
following table.

| Port | Clock | Transfer | Guarding reset |
|------|-------|----------|----------------|
| deframer to speed bridge | rx_sclk | beat into the repacker | rx |
| speed bridge to subsystem | core | `in_valid` and `in_ready` | core |
| stimulus FIFO to subsystem | core | `stim_valid` and `stim_ready` | core, bridge FIFO |
| subsystem to link_tx | core | `out_valid` and `out_ready` | core |
| egress FIFO to framer | tx_sclk | word into the framer | tx, framer |
| bridge to APB | core, div_phase cycles | `psel`, `penable` and `pready` | divided (both synchronizers), core |
| trace capture to writer | sdram | `ent_valid` and `ent_ready` | sdram, controller not ready |
| writer to SDRAM controller | sdram | `req_valid` and `req_ready` | sdram, controller not ready |
| SDRAM read data to bridge | core | `read_valid` and `read_ready` | core, bridge |
| USB pins to host word FIFO | bridge | word into the FIFO | bridge FIFO |

`make top-resets-selftest` plants three faults, and each was caught on
commit ed16665. It forces `apb_pready` high during a divided reset, which
the bridge to APB check must see. It checks the tx run against a rules file
without its cut record, which the record check must refuse. It sends the
read packet of the bridge run 1 us after the release, which the
first-cycle check must report.

## 4. Misses and Open Items

The rx miss comes from the release hold of the speed bridge. Slot 01 ended
0.14 us before the reset, so its last words were younger than the 2 us hold.
An rx reset is handled as a link loss, which freezes the hold line and
rewinds the write pointer to the last released word, so the tail of slot 01
is discarded and the slot ends with ABORT (LINK). The reset table asks for
complete slots in the speed bridge to be kept. No RTL change was made. In
the image an rx reset alone only follows a lost ingress clock (rx_ready of
the edge clock sequencer), and the words of the last 2 us before such a
loss can be corrupt, which is the reason for the hold (the Murphi case
early_release_corrupt_tail). The forced reset with the forwarded clock
still running is therefore stricter than any event the image can see. The
table should say that slots released from the hold are kept and that a
slot still inside the hold is aborted (LINK) with the open slot. A slot
released from the hold and waiting in the speed bridge is kept through an
rx reset in `make top-retrain-nonempty`. `make top-resets-ci` holds rx as a
listed miss that must still fail.

After the core reset, DESC_VALID keeps the bit of the flushed slot 02 to the
end of the run (0x00000004). The reset table says nothing about it, but a
host that waits for the bit to clear before it reuses the entry
(Interface Specification, section 8) would wait forever.

The trace of the sdram run is read from the SDRAM model and not over the
bridge, because every memory read over the bridge returns zeros on this
commit, with or without a reset. `make top-trace-smoke` fails the same way,
also on commit 60df819 before the reset runs were added. The words on the SDRAM pins are correct, and the read data lies
outside the capture edge of the controller.

The six runs give the same results in the ASIC wrapper view
(`make top-resets-asic`, seed per domain as in the FPGA view). The
four-state run and the netlist were not run. The stand-in top level of the
netlist bench has none of the nets that these hooks probe, nor clk_sdram,
which the bench already probed, so the netlist bench was not built. Each
reset was applied once, at one point of one case.
