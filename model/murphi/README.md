# Murphi Models of the Link Protocol

The credit and relock protocol of the links is checked with two models. The
protocol, the findings and the decisions are in the specification, section 5
(`doc/spec/link_protocol.rst`).

| File | Contents |
|---|---|
| `link_msg.m` | message model: sender, data wire, receiver FIFO with hold stage, credit line, core read side |
| `bridge_pipe.m` | cycle model of the speed bridge: write, release and read pointers, loss declaration, credit sampler, link-up load |
| `check.sh` | builds one model (optionally a broken variant), runs it with a time limit and judges the output |

## Running

rumur comes from the Debian package (`apt-get install rumur`). The make
fragment installs nothing and stops with a message if rumur is missing.

```
make -f mk/murphi.mk model          # case syntax, then every model must pass
make -f mk/murphi.mk model-broken   # every broken variant must fail as listed
```

Each model is translated by rumur with two threads, compiled with
`cc -O2 -mcx16` and run for at most 300 s (`MURPHI_TIME_LIMIT`). A run passes
only with rumur's "No error found" and a state count. An error, a deadlock, a
liveness property left unproved, a cover property not hit, a time-out, a
rumur or compiler failure all fail. Outputs go to `build/murphi/`.

## Results

The following results were obtained on this machine with rumur 2025.02.02.

| Model | States | Time | Result |
|---|---|---|---|
| link_msg | 10,141,468 | 204 s | pass |
| bridge_pipe | 353,319 | 15 s | pass |

link_msg uses about two thirds of the five-minute limit. With two credit
messages in flight it reached 22 M states and did not finish its liveness
proof within the limit, so the credit line holds one message.

## Broken Variants

Each model has a `BROKEN` constant, which `check.sh` sets in a copy of the
model. Every property was seen to fail once on these variants.

| Model | Variant | Fault | Property that fails |
|---|---|---|---|
| link_msg | 1 | link-up announces the full free space | ownership (credit accounting invariant) |
| link_msg | 2 | a loss flushes the whole FIFO | complete slot discarded at loss |
| link_msg | 3 | hold stage releases without waiting for the declaration | corrupted slot delivered unflagged |
| link_msg | 4 | no hold-down after a loss | data beat while aligning (stale UP) |
| link_msg | 5 | abort range attached at the FIFO head | slot order |
| link_msg | 6 | credit message sent only when it changes | deadlock, and liveness with deadlock detection off |
| bridge_pipe | 1 | release gated by the registered loss flag only | corrupted slot delivered unflagged |
| bridge_pipe | 2 | link-up CONSUMED load drops the read of that cycle | ownership (credit accounting invariant) |
| bridge_pipe | 3 | no hold-down after a loss | ownership (credit accounting invariant) |

The FIFO overflow assertion of link_msg is not reached by variant 1, because
the accounting invariant fails first. A cover property was seen to fail by
building bridge_pipe with its cover made unreachable.

## Cases

Every counterexample is written as a scenario in `tests/cases/link/`, one
file each. A case file holds comment lines (`#`), one `model` line, optional
`variant` lines, `step` lines in order and `expect` lines. `make model`
checks that every line parses and fails on any other line. The scenarios are
for the top-level testbench, which is not part of this folder.
