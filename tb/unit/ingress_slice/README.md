# Ingress Slice Unit Bench

## 1. Design

The testbench drives `ingress_slice` as the LLR input select would and checks every output against a reference queue of its own. Its rules are taken from the register slice paragraph of the Specification, section 3.6, from the input rules of the Interface Specification, section 1.2, and from the reset rule of the Interface Specification, section 7.1. The RTL was read for its port list only, and afterwards for the lines that the planted faults change.

A word accepted at `s_*` is placed at the tail of the queue with the number of aborts accepted before it. An abort with words held marks the last of them, and its `m_abort` is then due in the cycle after that word is accepted at `m_*`. An abort with no word held is due in the next cycle. A reset clears the queue, so every word and abort held at that point is lost.

Each cycle the inputs are set three times before they settle (all low, valid and ready high, abort high), and every output is sampled after each setting. `s_ready`, `m_valid`, `m_abort` and the `m_*` word must not move with them, which shows that they leave registers. `s_ready` is also compared with the reference state, and must be high exactly when fewer than two words are held, except in the first cycle after a reset, where it must be low. The clock edge takes the last setting.

The source follows the rules of the Specification: `s_abort` never comes with `s_valid`, and a word is accepted between two aborts. The traffic changes its profile every 50 to 2,000 cycles, with `s_valid` at 5% to 100%, `m_ready` at 0% to 100% and aborts at 0% to 40% of the allowed cycles. A profile with `m_ready` held low lasts 50 to 500 cycles. Resets come at random in mid-traffic. `rst_n` falls either early or late inside a cycle, is held for one to four cycles, and rises just after a clock edge as a synchronizer would release it. The first cycle after a reset offers a word or carries an abort in most cases.

## 2. Checks

The checks are listed in the following table.

| Check | Rule |
|---|---|
| word order | a word shown at `m_*` equals the head of the queue in every field, and no word is shown with none held |
| no bubble | `m_valid` is high whenever a word accepted in an earlier cycle is held and no abort is due |
| ready model | `s_ready` is high exactly when fewer than two words are held and the cycle is not the first after a reset, and at most two words are held |
| ready probe | no output moves when `m_ready`, `s_valid`, `s_abort` or the `s_*` word change inside a cycle |
| abort timing | `m_abort` is high exactly in the cycle in which an abort is due |
| abort alone | `m_abort` never comes with `m_valid` |
| abort order | each abort leaves after every word accepted before it and before every word accepted after it |
| reset quiet | no `m_valid` or `m_abort` right after `rst_n` falls, while it is low, and in the first cycle after it rises |
| reset port | `s_ready` is low right after `rst_n` falls and while it is low (`reset_port` run only) |
| throughput | 1,000 words with `s_valid` and `m_ready` held high pass in at most 1,001 cycles from the first entry to the last delivery |
| drain | after the last cycle every word and abort has left exactly once |
| coverage | aborts with 0, 1 and 2 words held, both held words marked, resets with 0, 1 and 2 words held, a word offered and an abort in the first cycle after a reset, an `m_ready` stall of 200 cycles and `m_ready` high for 1,000 |

A run fails on any error, on a check that was never evaluated and on a case not reached. It prints one `FAIL check <name>` line per failed check and ends with `PASS unit-ingress-slice` or `FAIL unit-ingress-slice`.

## 3. Runs

`make unit-ingress-slice` builds the bench with Verilator under `build/unit_slice` and runs it with seed 1 (`SLICE_SEED`). The runs are listed in the following table, with the figures of the last run.

| Run | Cycles | Words | Aborts | Resets | Result |
|---|---|---|---|---|---|
| `random` | 201,096 | 67,746 | 5,708 | 66 | pass, throughput 1,000 words in 1,001 cycles |
| `reset_port` | 21,492 | 9,043 | 416 | 323 | pass |

In the `random` run, 1,433, 2,844 and 1,431 aborts arrived with 0, 1 and 2 words held, and both held words were marked 507 times. The longest `m_ready` stall was 966 cycles and the longest run of `m_ready` high 3,890 cycles. The build takes about 30 s and both runs about 4 s.

`SLICE_MISSES` lists runs that must still fail on one named check, so that a fix shows up as an error until the list is updated. It is empty. The `reset_port` run first failed on `reset port` alone, because `s_ready` was decoded from the second word place only and stayed high while `rst_n` was low. The slice now holds `s_ready` low in reset and in the first cycle after it, the Specification says so, and the run passes.

## 4. Planted Faults

`make unit-ingress-slice-negative` builds copies of the RTL, each changed by one sed expression, runs the `random` run on each, and passes only when every copy fails on its listed check. The faults are listed in the following table with the checks that failed on the last run.

| Fault | Change | Listed check | Checks failed |
|---|---|---|---|
| `abort_early` | the mark sends the abort while its word is still shown | abort timing | no bubble, abort timing, abort order |
| `ready_through` | `s_ready` also high when `m_ready` is high | ready probe | word order, no bubble, ready model, ready probe, abort timing, abort order, drain |
| `reset_hold` | `main_valid` is not cleared by reset | reset quiet | word order, no bubble, ready model, abort timing, abort order, reset quiet |
| `skid_lost` | the first place always loads the input word | word order | word order |
| `half_rate` | `s_ready` low while any word is held | throughput | ready model, throughput, coverage |

## 5. Limits

The probe finds a path from an input to an output only in the states that the traffic reaches. Before the slice refused its source in reset, the run reached every one of the 33 annotated lines of the slice under Verilator line coverage (run by hand, not a target), and this was not repeated after the change. The bench runs two-state, so an unknown value after reset is not seen. Behaviour outside the source rules is not driven. The no-bubble rule, the requirement that a shown word equals the head while it waits, and the model of `s_ready` from the held count are the bench's reading of "a word can pass in every cycle" and of two word places, since the Specification gives no cycle-level table for the slice.
