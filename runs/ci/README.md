# Parallel CI Run

## 1. Cause and Fix

`make ci` ran its 32 simulation targets one at a time beside synthesis,
because `subsystem-test` and `subsystem-div-reset` each started their own
`make` of the two subsystem bench binaries, and two of those running at once
write the same Verilator folders. The planted-bug rows ran one at a time
after both (453 s in runs/mutants). In a timed `-j3` run of the simulation
targets their recipes add up to about 2,470 s, so one lane needs about 41
minutes, and the whole run about 48.

The subsystem binaries are now prerequisites of both targets, like the
top-level, ring and field-race builds already were. Every other output of
the CI targets was checked for a second writer with `make -n -B` of each
target, and each run file has its own name. `make ci` now runs synthesis
and the simulations in one `make -k -j` with `CI_LANES + 1` job slots
(`CI_LANES` is 6), so the simulations take the slots that synthesis leaves.
The targets are listed longest chain first, so the top-level bench build
starts at once. The planted-bug rows need no netlist, and they start when
the simulations are done, `CI_LANES` rows at a time, each in its own copy
of the tree. Their lines and results.tsv keep table order, so the output
does not depend on `--jobs`.

The second run under `.ci/run` showed that row 2 (model-test) ran into the
900 s row time-out instead of failing in about 30 s:

```
baseline model-test: passes on the unchanged tree (28 s)
mutant 2: caught by model-test (model/ucimodel/scrambling.py:23 constant-bump, 900 s)
```

`.ci/run` sets `CI=true`, and pytest then prints whole assertion diffs. The
diff of a mutated model case took longer than the time-out. The rows now
run with `CI` and `BUILD_NUMBER` unset.

## 2. Results

Every run started from an empty build folder, with `CI_LANES=3` (at most
seven cores) on the shared machine. Run 1 was `make ci
PYTHON=/work/main/build/venv/bin/python --output-sync=target` on commit
76ac8a1. Runs 2 and 3 were `env -i PATH="$PATH" HOME= CI=true TERM=dumb
CI_LANES=3 bash .ci/run`, run 2 on commit 76ac8a1 and run 3 with the rows
run without `CI` (commit 4cb1f6c). The phases of the three runs are listed
in the following table, in seconds from the start.

| Phase                              | Run 1          | Run 2          | Run 3          |
|------------------------------------|----------------|----------------|----------------|
| Debian and Python packages         | not run        | 0 to 22        | 0 to 20        |
| Synthesis                          | 0 to 1,402     | 23 to 1,520    | 21 to 1,178    |
| Packing                            | 1,402 to 1,426 | 1,537 to 1,558 | 1,178 to 1,201 |
| Simulations, 32 targets in 3 lanes | 0 to 892       | 23 to 1,057    | 21 to 829      |
| Planted-bug rows, 3 at a time      | 892 to 1,162   | 1,057 to 2,077 | 829 to 1,002   |
| Whole run                          | 1,426          | 2,077          | 1,201          |

Synthesis took 1,385 s in yosys in run 1 and 1,142 s in run 3
(`End of script ... time: 1141.74s`), and it sets the length of the run.
The simulations and the rows end 3 to 4 minutes before it.

The result lines of the three runs, with times removed and sorted, are the
same 232 lines, apart from the line number of the mutants recipe in
mk/mutants.mk, which moved between the runs. The three results.tsv files
agree in every column but the time. Every simulation target and the
packing pass in every run, which ends as follows:

```
make[2]: *** [mk/mutants.mk:14: mutants] Error 1
make[1]: *** [Makefile:56: ci-mutants] Error 2
Info: 	        TRELLIS_COMB:   80306/  83640    96%
make: *** [Makefile:47: ci] Error 2
```

`make ci` fails in both runs on rows 6 and 20 of the planted-bug table,
which are missed (`17 passed, 2 failed`). The record of those rows is in
runs/mutants.

## 3. Clean Run of the Image with the Area Work

`env -i PATH="$PATH" HOME= CI=true TERM=dumb bash .ci/run` on a fresh clone
of commit 0b44a8d passed in 760 s, with the place and route runs of the
image sharing the machine. It ran 42 targets, among them the reset, trace,
trigger, link replay and SDRAM benches added after the runs above, and the
22 planted-bug rows that are not equivalent, all caught. Synthesis of the
image, down to 69,879 logic cells after the area work, no longer sets the
length of the run by as much as before.

```
ci: 42 passed, 0 failed
rc=0 elapsed=760
```

## 4. Clean Run After the Timing Fixes

The same command on a fresh clone of commit 8738371, with the default of
six lanes, passed in 983 s while the four seeds of place and route run 9d
shared the machine. It ran 43 targets, the ingress slice bench among them,
and the 22 planted-bug rows that are not equivalent, all caught. A run of
commit 74b7cd2 with `CI_LANES=3` beside the same place and route passed in
1,223 s.

```
ci: 43 passed, 0 failed
real	16m23.887s
```

## 5. Clean Run with the Block RAM Output Registers

The same command on a fresh clone of commit 28da9da, which adds the block
RAM output register pass to the image synthesis and its test to
`gated-clock-test`, passed in 820 s with the default of six lanes while the
synthesis and placement of place and route run 10c and a netlist build
shared the machine. All 43 targets passed and the 22 planted-bug rows that
are not equivalent were caught.

```
ci: 43 passed, 0 failed
real	13m39.887s
```

## 6. Clean Runs of the Tree of Place and Route Run 12b

`env -i PATH=$PATH HOME= CI=true TERM=dumb bash .ci/run` on a fresh clone of
commit b33f3da failed after 570 s. Every simulation target passed, but the
planted-bug run stopped at its baseline, because the trace writer's unit
bench still checked the arbitration on the writer's request offer and the
unregistered urgency flag, which the word queue of commit 83ef931 changed:

```
baseline writer-smoke: FAIL on the unchanged tree, see .../baseline-writer-smoke/mutant.log
ERROR 22.228 us: write not granted while the FIFO is urgent
```

Commit d0d5e63 checks the rules on the writer's registered flag and queue,
and the interface specification now states the lag. The same command on a
fresh clone of d0d5e63 passed in 595 s while one place-and-route run shared
the machine. All 43 targets passed and the 22 planted-bug rows that are not
equivalent were caught.

```
ci: 43 passed, 0 failed
rc=0 seconds=595
```

## 7. Clean Run of the Tree of Place and Route Run 14

The tree of run 14 adds 13 targets to CI: the relock behind a full speed
bridge, the egress retrain windows and their self-test, trace inside and
beyond the UCI share and its room self-test, five directed subsystem cases,
the CSI part 2 fold check, the trace capture bench and the reset domain
check. `env -i PATH="$PATH" HOME= CI=true TERM=dumb bash .ci/run` on a
fresh clone of commit 2bd346c passed in 1,080 s while seven place-and-route
runs of run 14 shared the machine. All 56 targets passed and the 22
planted-bug rows that are not equivalent were caught.

```
ci: 56 passed, 0 failed
rc=0 seconds=1080
```

The same command on a fresh clone of commit 18744ad, which changes only
README.md, runs/ and the documents after 2bd346c, passed in 1,137 s with
no other run on the machine: 56 targets passed and the 22 rows were
caught. The run is near the 20-minute aim either way, and the time did not
fall with the machine to itself, so the length is set by the run's own
lanes (synthesis and the top-level bench builds) more than by other load.

```
ci: 56 passed, 0 failed
rc=0 seconds=1137
```

An earlier run of the merged tree (commit 195184a, not a clean clone)
failed in two targets, both fixed before the clean run: `model-test`
found the committed trace share cases older than the placeholder column of
pe_out.hex, and `top-trace-share-selftest` held the trace writer at a time
when the case's slots had not started, so no FIFO filled and the room
check was not seen to fail.

## 8. Not Checked

- No run had the machine to itself. With six lanes a Verilator build in
  each lane and synthesis take 13 of the 15 cores.
- Synthesis took 19 to 25 minutes in the runs of sections 1 and 2 and
  about 12 minutes since the area work; scheduling cannot shorten it.
- `make -j` starts the builds of every goal before it returns to the runs
  of the first goals, so a run whose binary is ready can wait for several
  minutes. It ends before synthesis in both runs.
- trace.mk builds its bench with `verilator -j 3`, so that lane can take
  three cores.
