# Field Path Unit Benches

## 1. Design

Three testbenches check the field path units at their own ports against the bit-exact model. Each bench reads a stimulus file and an expected file from a case folder under `tests/cases/unit`, drives the unit as the crossbar would (Interface Specification, section 2.2) and compares every accepted output word with the model. The case folders are written by a generator next to each bench, which takes the expected values from `ucimodel.rx` and `ucimodel.records`. Every bench is built in both wrapper views.

The benches are listed in the following table.

| Bench | Units | Expected values |
|---|---|---|
| `tb_field_unit` | `uci_field_unit` with FIELD 0, 1 and 2 side by side | `fold_polar` per slot |
| `tb_small_fold` | `uci_small_fold` | `fold_small` with the placeholder tags of `placeholder_pattern` |
| `tb_record_mux` | `uci_record_mux` fed by `uci_data_ring` | `header_record`, `data_records`, `abort_record` |

The field unit bench gives each of the three units the same stream. The parameters of the other two fields are set to a different polar code, so a unit that reads the wrong field fails. The record multiplexer bench keeps the data ring in front of the multiplexer, because the ring output kinds are internal. Its inputs are therefore the crossbar events, the data stream and the six field sources.

## 2. Case Files

Every file holds one item per line, fields in hexadecimal separated by one space, and `#` starts a comment. A bench fails on any line that it cannot parse, on a missing file and on a stimulus file without its `E` line. The stimulus directives are listed in the following table.

| Line | Bench | Action |
|---|---|---|
| `S ...` | all | parameters of the next slot, applied with its `xb_sos` and held until the next one |
| `W flags count ...` | all | one crossbar word (flags bit 0 sos, bit 1 eos, bit 2 abort, bit 3 `xb_word` in the multiplexer bench) |
| `R n count llr` | field | n plain words |
| `P n k` | small fold | the next k word lines are repeated n times |
| `G n` | all | n idle cycles |
| `D [words]` | all | wait until the output has delivered everything expected so far |
| `H mode` | all | output ready random (0), held low (1) or always high (2) |
| `F n` or `F cause` | all | flush for n cycles, or a flush request with its cause (multiplexer) |
| `Z open` | multiplexer | wait for `flushing`, end the open slot with the flush cause, wait for the flush to end |
| `A value` | field | `field_room` must reach the value within 200 cycles |
| `X kind` | field | inject an ECC error into the next buffer word written (0 none, 1 one data bit, 2 two check bits) |
| `T pattern` | field | load the sub-block pattern (160 bits, entry 0 in bits 4:0) |
| `L budget` | field | measure the cycles from the slot's last LLR to its last output word |
| `M` | multiplexer | admit a slot (`slot_admit`) once `slot_room` is high |
| `Y source wait words`, `V ...` | multiplexer | a field record shown on a source after the wait |

Expected files hold `O slot last count llr` lines (field unit and small fold), or the record lines of `records.hex` and an `X slot` line for every slot that ends with ABORT (multiplexer).

## 3. Checks

Every accepted output word is compared in slot, last flag, valid count and the valid lanes. The benches also apply the following rules.

| Bench | Rule |
|---|---|
| field unit | the latency of a marked slot is within its budget of 2,620 cycles (2,200 fold plus 420 output) |
| field unit | after an injected single-bit error the output is exact, and `ecc_corrected` pulses at least once and at most once per read of the word |
| field unit | after an injected double-bit error `ecc_failed` pulses in the same way, and `ecc_corrected` never does |
| field unit | a buffer word is `{check, data}` of `uci_secded_encode` |
| multiplexer | HEADER comes first in its slot, ABORT last, and an aborted slot has no field record |
| multiplexer | DATA records hold 1,024 LLRs, except the last of the data or of an aborted slot, and carry an exact prefix of the data |
| multiplexer | a record is never interrupted, and every word but the last of a record holds 16 LLRs |
| multiplexer | a field record that waits while another record leaves goes before DATA, and ACK before CSI1 before CSI2 |
| multiplexer | `slot_done`, `slot_aborted` and `abort_event` pulse once per slot with the right slot and cause |

A field record counts as waiting when it was shown at least 16 cycles before the competing record reached the output and its HEADER had left 16 cycles before that. The margin covers the multiplexer pipeline, so a rule broken within it is not seen. Each case prints how often the priority rules were exercised.

## 4. Results

The following table gives the results of `make unit-field unit-small-fold unit-record-mux` in both views.

| Bench | Cases | Result |
|---|---|---|
| field unit | 8 | pass in both views, 2,321 cycles for 2 x 8,192 LLRs at N = 1,024 |
| small fold | 5 | pass in both views |
| record multiplexer | 6 | pass in both views |

`make unit-field-negative` runs 21 broken inputs, and each must fail: corrupted expected values, a word too many or too few, malformed and unterminated stimulus, a missing case, a latency budget of 2,048, a wrong `field_room` value, a decoder without correction, 15-bit polar and 24- and 26-bit small-block accumulators, reversed priority rules, a missing abort marker, a runner time-out and a missing binary.

`make unit-field-coverage` measures line coverage in the ASIC view and writes it to `build/coverage/unit_field`. Every RTL file of the three benches reached 97.5% or more on the last run.

## 5. Special Cases

A slot starts only with `field_room` high and at least 4 cycles after the previous start, because the engine and the crossbar sit between the room check and `xb_sos`. With the output held, a third slot can find room high. The bench then sends it and still expects every record exactly.

A flush in the multiplexer bench is given only while no field record of a slot in flight has been shown, because the Interface Specification does not say whether a slot whose field record has already left may still end with ABORT.

Arrays of queues are not used in the benches, because the simulator in use (5.046) loses entries when such an array is indexed by a variable.
