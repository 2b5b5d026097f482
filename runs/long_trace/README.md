# Long Trace Run into the 64 MB Ring

## 1. Run

`make long-trace` simulates `trace_capture`, `trace_writer`, `sdram_ctrl` and the SDRAM part model in Verilator with the ring at its image size of 16 M words (64 MB). The core clock runs at 50 MHz and the SDRAM clock at 125 MHz, and the part model carries the read timing of the fast end of the budget in the Specification, section 6.6. The traffic is the trace of one model case, `model/gen_vectors.py --seed 71 --slots 16 --uci-share 0.1 --trace on`, which `tb/long_trace/gen_replay.py` turns into trace tap items. Each slot gives a slot start with its quota, its position records spread over its field input words, a slot end, and its field output words. The bench replays the case in passes and renumbers the slots of each pass, so the same 1,182 entries come back with new slot numbers.

Entries leave in bursts of 16, one per core cycle, at an average of 13.8 M entries per second, which is the entry rate of the trace budget in the Specification, section 6.4. The feed stops at the end of the pass that takes the SDRAM writes past 1.1 ring lengths. During the feed the bench reads eight pages of 512 words through the memory-read port of the writer, each four pages behind the writer, and compares every word with the part's array as it arrives. At the end the whole ring is dumped from the part's array, oldest word first, and `tb/long_trace/check_long_trace.py` walks every group from the first page boundary. The entries of each stream must be exactly the last ones that the bench fed into that stream, because the ring keeps the newest 16 M words. The check also fails on any padding lane, broken group, filler, address gap, loss count or a ring that did not wrap.

The figures below come from commit 8b88d03 and the `LONG_TRACE_BURST` setting of commit 894eed7, with the same RTL.

## 2. Results

The results of the run with bursts of 16 are listed in the following table.

| Figure | Value |
|---|---|
| Passes of the case | 3,416 |
| Entries fed | 4,037,712 in 292.6 ms (13.80 M entries/s) |
| SDRAM words written | 18,457,736 (63.08 M words/s, 4.57 words an entry) |
| Groups holding two entries | 78.3% |
| Ring depth at that rate | 0.266 s |
| First wrap of the ring | 266.2 ms after the first write |
| TRACE_OVERFLOW and TRACE_DROPPED | 0 in every stream |
| Entries in the ring, every stream the last ones fed | 3,670,015 |
| Words read through the port during the feed | 4,096, 0 wrong |
| Part model errors | 0, longest refresh gap 965 cycles (limit 976) |
| Simulation wall time | 208 s, and 18 s for the check |

```
long trace: 18457736 SDRAM words written in 292.587 ms, 63.08 M words/s, 4.57 words an entry
long trace: ring of 16777216 words holds 0.266 s at that rate, first wrap at 266.152 ms
check_long_trace: 16777216 ring words from 19a488, 2058744 groups from the first page boundary, 1611271 of them with two entries (78.3%), 3670015 entries, 4.57 ring words an entry
PASS check_long_trace
```

The rate of 63.08 M words/s matches the 63.1 M words/s of the trace budget, and the ring holds 0.266 s, above the quarter second of the requirement. The ring was written with entries of all seven data streams, and no MARK entry was expected or found.

## 3. Pairing and Ring Depth

The words that an entry takes depend on how often the writer pairs two entries in one group. The run of section 2 paired entry B only when it already waited as the header went out. Commit b7d276b makes the header wait up to 64 SDRAM cycles for B, as the Interface Specification, section 6.3, states. Both traffic shapes were run again on that commit, with the results in the following table.

| Figure | Bursts of 16, 8b88d03 | One at a time, 8b88d03 | Bursts of 16, b7d276b | One at a time, b7d276b |
|---|---|---|---|---|
| Groups holding two entries | 78.3% | 2.5% | 98.2% | 98.2% |
| Words an entry | 4.57 | 5.00 | 4.53 | 4.53 |
| SDRAM words per second | 63.08 M | 69.02 M | 62.53 M | 62.53 M |
| Ring depth | 0.266 s | 0.243 s | 0.268 s | 0.268 s |
| Longest refresh gap (cycles) | 965 | | 967 | |
| Check | PASS | PASS | PASS | PASS |

Without the wait, evenly spaced entries about nine SDRAM cycles apart were written one to a group and the ring held less than a quarter second. With the wait the depth no longer depends on the burstiness of the streams.

```
long trace: 18455432 SDRAM words written in 295.158 ms, 62.53 M words/s, 4.53 words an entry
long trace: ring of 16777216 words holds 0.268 s at that rate, first wrap at 268.519 ms
check_long_trace: 16777216 ring words from 199b88, 1867763 groups from the first page boundary, 1834995 of them with two entries (98.2%), 3702758 entries, 4.53 ring words an entry
```

## 4. Short Form

`make long-trace-short` runs the same bench with a ring of 128 K words filled 1.5 times, and is part of CI. It passes at 62.98 M words/s and 4.56 words an entry, with 4,096 words read through the port and 0 wrong, in about 40 s with its build. It also runs two planted faults, and each one fails as required. A live read compared against a word with one bit flipped fails the bench, and a dump with one payload bit flipped fails the check.

```
check_long_trace: ACK_IN dump entry 9593: slot 9d count 16 620cf1f6 98cf5b04 478642fa 39566f04, expected slot 9d count 16 620cf1f6 98cf5a04 478642fa 39566f04
```

## 5. Not Run and Not Checked

* The traffic is a replay of one 16-slot case at a fixed average rate, not the tap of the subsystem. Its stream mix is about 8% position records, 71% field inputs and 21% field outputs, against 9%, 30% and 60% in the trace budget.
* No quota cut, slot abort, FIFO overflow, RESTART, ENABLE change or reset of either domain happens in the long run. Those cases run only at small size, in `make trace-smoke` and the top-level trace cases.
* The ring is read back from the part's array, not through the port. Only 4,096 words went through the memory-read port, all from pages that the writer had finished.
* The part model runs at the fast end of the read budget only. The slow end is run by `make unit-sdram`.
* A lost entry at the oldest end of the ring cannot be told from the cut of the ring, and the check relies on the loss counters for it.
