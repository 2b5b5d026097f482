# Field-Room Race Run

## 1. Run

The field race case drives the subsystem testbench (ASIC wrapper view) with
`make subsystem-field-race subsystem-field-race-selftest`. The case is
`tests/cases/model/field_race`, written by
`model/gen_vectors.py --seed 21 --preset field_race`. The input runs without
stalls and the output is stalled in 90% of cycles, so a field buffer half
stays in FULL or READ while the next slots arrive.

The slots of the case are listed in the following table. Slots 00 and 04
hold one half of each polar buffer, and the short slots behind them meet
the other half free.

| Slot | Qm | Layers | PRBs | Symbols | LLRs  | Polar fields (E)                 |
|------|----|--------|------|---------|-------|----------------------------------|
| 00   | 4  | 2      | 8    | 14      | 8,448 | CSI1 (1,048)                     |
| 01   | 2  | 1      | 2    | 2       | 48    | CSI1 (32)                        |
| 02   | 2  | 1      | 2    | 2       | 72    | CSI1 (32)                        |
| 03   | 2  | 1      | 2    | 2       | 72    | CSI1 (20)                        |
| 04   | 4  | 2      | 8    | 14      | 9,984 | ACK (1,408), CSI2 (3,376)        |
| 05   | 2  | 1      | 4    | 2       | 144   | ACK (18), CSI2 (18)              |
| 06   | 2  | 1      | 4    | 2       | 144   | ACK (24), CSI2 (20)              |
| 07   | 2  | 1      | 4    | 2       | 96    | ACK (22), CSI2 (20)              |

## 2. Result

All eight slots are exact against the model and the free-half assertion of
the field buffers stays silent. The monitor reports the following figures.
A claim is counted from the engine's admission of the slot to the arrival
of its start at the buffer.

| Field | Claims | One free half, other draining | Slots held, no free half | Held by a claim in flight | Claim latency | Closest ready slot after a claim |
|-------|--------|-------------------------------|--------------------------|---------------------------|---------------|----------------------------------|
| ACK   | 4      | 1                             | 2 (876 cycles)           | 0                         | 19            | 62                               |
| CSI1  | 4      | 2                             | 2 (832 cycles)           | 0                         | 19            | 40                               |
| CSI2  | 4      | 2                             | 2 (1,926 cycles)         | 0                         | 19            | 62                               |

The selftest prints the following lines.

```
no output stall: caught, field_race: cover missed, no ACK claim met one free half beside a draining one
fault no_claim_check: not caught, field_race: window not reached, no ready slot was held by a claim in flight
fault no_buffer_check: caught, ... polar slot 2 started with no free half
PASS subsystem-field-race-selftest
```

## 3. Cause and Fix

The window of review C4 is never reached from the LLR input. The planner
reads 31 descriptor words for every plan and starts the next plan only
when the engine takes the last one, so the slot behind a polar slot has its
plan ready 40 cycles after that admission at the earliest. The claim lands
in the buffer 19 cycles after admission, and the next slot then sees the
buffer itself without a free half.

While tracing the window, a gap in the rule was found. The claim was
counted from `pe_sos` at the engine output, so it covered the 5 crossbar
cycles and not the 14 engine cycles before them. A probe on `polar_cases`
slot 00 showed the admission at cycle 2654, `pe_sos` at 2668 and `xb_sos`
at 2673. Only the planner spacing kept a second slot out of those 14
cycles. The engine now reports the polar fields of each admitted slot on
`field_claim`, and the claim is counted from there.

The rule before and after the fix is compared in the following table. The
records were exact in both, because no input reaches the window.

| Item                                    | Before (60df819) | After (ac7fc32) |
|-----------------------------------------|------------------|-----------------|
| Cycles of the way to the buffer guarded | 5 of 19          | 19 of 19        |
| Closest ready CSI1 slot after a claim   | 40               | 40              |
| field_race records                      | 8 passed         | 8 passed        |

## 4. Not Reached or Not Run

- No slot is held by a claim in flight, so the planted copy without the
  in-flight term is not caught. The term only matters for a planner that
  finishes a plan within 19 cycles.
- The case runs in the ASIC wrapper view only.
- Synthesis and packing of the whole image were not rerun after the new
  engine output. `make lint`, `make shell-lint`, `subsystem-test`,
  `subsystem-div-reset`, `unit-pe`, `pe-smoke` and `top-test` pass.
