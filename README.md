# canoas-uci

Pre-silicon prototype of the PUSCH UCI demultiplexer and polar de-rate
matcher of a 5G NR baseband SoC, on one LFE5U-85F (speed grade 8, CABGA554).
The repository holds the subsystem RTL as it goes to the ASIC, with its SRAMs,
clock gates and clock divider behind wrappers that have an ASIC view and an
FPGA view, the prototype shell (links, clocks, pins, host bridge), and a
bit-exact Python model.

## Documents

| Document | Contents |
| --- | --- |
| doc/specification.rst | function, clocks and resets, field rules, link protocol, budgets, pins |
| doc/interface.rst | ports, records, registers, descriptor, link characters, collisions, vector files |
| doc/design_review.rst | review findings, fixes and covering tests |
| runs/ | records of the runs that decided something, with report excerpts |

## Layout

| Folder | Contents |
| --- | --- |
| rtl/pkg, rtl/subsystem | subsystem RTL (identical in both builds) |
| rtl/wrappers/asic, rtl/wrappers/fpga | the two wrapper views |
| rtl/shell | image top level, links, clocks, host bridge |
| constraints | LPF with every pin, I/O standard and clock |
| model | bit-exact Python model, vector generator, Murphi models |
| tb | testbenches and ECP5 simulation models |
| tests | model tests, generated cases (tests/cases), planted-bug table |
| flow, tools, mk | synthesis flow, generators, make fragments |

## Test command

```
bash .ci/run
```

It installs the Python packages into `build/venv` and runs `make ci`. The
full-size runs are outside CI: `make release` (model checking, full place and
route on four seeds, long Verilator runs).

## Status

What is met and what is open is listed below, each figure with the commit of
the run that made it.

### Known issues

| Item | State | Reason |
| --- | --- | --- |
| Everything below the model | open | being written |
