#!/usr/bin/env python3
# ============================================================================
# mutants.py : draws and runs the planted-bug table
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants" / "table.tsv"
COLUMNS = ["id", "file", "line", "operator", "check", "status", "original"]

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------
# Each operator rewrites the first match in a line. The list is fixed, so a
# draw can only pick from it.
OPERATORS = {
    "equality-flip": [(r"==", "!="), (r"!=", "==")],
    "relation-shift": [(r"<=", "<"), (r">=", ">"), (r"(?<![<>=!])<(?![<=])", "<="),
                       (r"(?<![<>=!-])>(?![>=])", ">=")],
    "arithmetic-swap": [(r"(?<![+\w'])\+(?![+=])", "-"), (r"(?<![-\w'])-(?![-=>])", "+")],
    "logic-swap": [(r"&&", "||"), (r"\|\|", "&&"), (r"\band\b", "or"), (r"\bor\b", "and")],
    "constant-bump": [(r"(?<![\w'.])(\d+)(?![\w'.])", None)],
    "bool-invert": [(r"1'b1", "1'b0"), (r"1'b0", "1'b1"), (r"\bTrue\b", "False"),
                    (r"\bFalse\b", "True")],
    "line-drop": [(r"^(.*)$", None)],
}

COMMENT = {".sv": "//", ".v": "//", ".py": "#", ".lpf": "#", ".ys": "#", ".mk": "#",
           ".tcl": "#", ".sh": "#"}


def comment_prefix(path):
    return COMMENT.get(Path(path).suffix, "#")


HDL = {".sv", ".v"}


def statement_assignment(text):
    """Start of the nonblocking assignment of an HDL line, or -1."""
    if re.match(r"\s*assign\b", text):
        return -1
    depth = 0
    for index, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif depth == 0 and text.startswith("<=", index):
            return index
        elif depth == 0 and character == "=" and text[index - 1:index] not in ("<", ">", "!", "=") \
                and text[index + 1:index + 2] != "=":
            return -1
    return -1


def apply(operator, text, path):
    """Return the mutated line, or None when the operator does not apply."""
    if operator == "line-drop":
        prefix = comment_prefix(path)
        if not text.strip() or text.strip().startswith(prefix):
            return None
        return ""
    hdl = Path(path).suffix in HDL
    for pattern, replacement in OPERATORS[operator]:
        # In HDL, "<=" at statement level assigns and "or" separates events,
        # so neither is an operator to mutate.
        if hdl and operator == "logic-swap" and pattern in (r"\band\b", r"\bor\b"):
            continue
        skip = statement_assignment(text) if hdl and pattern == "<=" else -1
        match = next((found for found in re.finditer(pattern, text) if found.start() != skip), None)
        if not match:
            continue
        if operator == "constant-bump":
            value = int(match.group(1))
            return text[:match.start()] + str(value + 1) + text[match.end():]
        return text[:match.start()] + replacement + text[match.end():]
    return None


def code_part(text, path):
    prefix = comment_prefix(path)
    index = text.find(prefix)
    return text if index < 0 else text[:index]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_table(table):
    if not table.exists():
        return []
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"mutants: {table}:{number}: expected {len(COLUMNS)} columns")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(table, rows):
    table.parent.mkdir(parents=True, exist_ok=True)
    lines = ["# Planted-bug table, drawn by tools/mutants.py draw. Rows are only added.",
             "# " + "\t".join(COLUMNS)]
    lines += ["\t".join(row[column] for column in COLUMNS) for row in rows]
    table.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# HDL build and check guards
# ----------------------------------------------------------------------------
LINT = ["verilator", "--lint-only", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ns/1ps"]
LINT_PATHS = ["rtl/shell", "rtl/subsystem", "rtl/wrappers/fpga"]


def front_end(command, marker):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"{command[0]} did not run: {error}"]
    errors = [line for line in (result.stdout + result.stderr).splitlines() if marker in line]
    if result.returncode != 0 and not errors:
        errors = [f"{command[0]} exited with status {result.returncode}"]
    return errors


def lint(tree, name, text=None):
    """Simulation and synthesis front ends on one HDL file of a tree,
    optionally with new text. Returns the error lines, empty when it builds."""
    source = tree / name
    paths = [str(tree / path) for path in LINT_PATHS]
    package = str(tree / "rtl/pkg/uci_pkg.sv")
    top = Path(name).stem
    with tempfile.TemporaryDirectory() as folder:
        if text is not None:
            source = Path(folder) / Path(name).name
            source.write_text(text)

        # Verilator, as the benches build
        command = LINT + [argument for path in paths + [str(tree / "tb/ecp5")]
                          for argument in ("-y", path)]
        errors = front_end(command + [package, str(source), "--top-module", top], "%Error")

        # Slang, as synthesis reads the image. It rejects some selects that
        # Verilator only warns about, such as a constant range past the end.
        cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                               text=True).stdout.strip() + "/ecp5/cells_bb.v"
        libraries = " ".join(f"-y {path}" for path in paths)
        script = (f"read_verilog -lib +/ecp5/cells_io.vh; read_slang --empty-blackboxes {cells} "
                  f"{libraries} --libext .sv {package} {source} --top {top}")
        errors += front_end(["yosys", "-p", script], ": error:")
    return errors


def check_reads(check, name):
    """True when the recipe of a make target and its prerequisites names the file."""
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run(["make", "-n", "-B", "-C", str(ROOT), check, f"BUILD={folder}"],
                                capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"mutants: make -n {check} failed:\n{result.stderr.strip()}")
    return re.search(r"(^|[\s/])" + re.escape(name) + r"(\s|$)", result.stdout, re.M) is not None


# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------
def draw(arguments):
    table = Path(arguments.table).resolve()
    rows = read_table(table)
    generator = random.Random(arguments.seed)
    path = ROOT / arguments.file
    lines = path.read_text().splitlines()
    hdl = path.suffix in HDL
    if hdl and not check_reads(arguments.check, arguments.file):
        sys.exit(f"mutants: make {arguments.check} does not read {arguments.file}")
    if hdl and lint(ROOT, arguments.file):
        sys.exit(f"mutants: {arguments.file} does not build unchanged")

    # HDL lines holding text or a block comment are left out, because a
    # mutant there changes a message or a lint pragma and nothing else.
    operators = arguments.operators or [name for name in OPERATORS if name != "line-drop"]
    candidates = []
    for index, text in enumerate(lines):
        code = code_part(text, arguments.file)
        if not code.strip():
            continue
        if hdl and ('"' in code or "/*" in code):
            continue
        for operator in operators:
            if apply(operator, code, arguments.file) is not None:
                candidates.append((index, operator))
    if not candidates:
        sys.exit(f"mutants: no line of {arguments.file} takes {operators}")

    taken = {(row["file"], int(row["line"])) for row in rows}
    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    drawn = 0
    while drawn < arguments.count and candidates:
        index, operator = candidates.pop(generator.randrange(len(candidates)))
        if (arguments.file, index + 1) in taken:
            continue
        if hdl:
            code = code_part(lines[index], arguments.file)
            mutated = list(lines)
            mutated[index] = apply(operator, code, arguments.file) + lines[index][len(code):]
            errors = lint(ROOT, arguments.file, "\n".join(mutated) + "\n")
            if errors:
                print(f"mutants: {arguments.file}:{index + 1} {operator} does not build, "
                      f"drawn again ({errors[0]})")
                continue
        rows.append({"id": str(next_id), "file": arguments.file, "line": str(index + 1),
                     "operator": operator, "check": arguments.check, "status": "drawn",
                     "original": lines[index]})
        taken.add((arguments.file, index + 1))
        print(f"mutants: row {next_id} {arguments.file}:{index + 1} {operator} -> {arguments.check}")
        next_id += 1
        drawn += 1
    write_table(table, rows)
    print(f"mutants: drew {drawn} rows from {arguments.file}")
    return 0 if drawn == arguments.count else 1


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def locate(lines, row):
    line = int(row["line"]) - 1
    if 0 <= line < len(lines) and lines[line] == row["original"]:
        return line
    matches = [index for index, text in enumerate(lines) if text == row["original"]]
    return matches[0] if len(matches) == 1 else None


def copy_tree(tracked, work):
    shutil.rmtree(work, ignore_errors=True)
    for name in filter(None, tracked):
        source = ROOT / name
        if source.is_file():
            target = work / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)


def make(work, check, timeout):
    # Drop the jobserver of a calling make, so that rows run side by side do
    # not draw on its job slots and each builds as it would alone.
    flags = [flag for flag in os.environ.get("MAKEFLAGS", "").split()
             if not re.match(r"-j\d*$|--jobserver-(auth|fds)=", flag)]
    environment = dict(os.environ, BUILD=str(work / "build"), MAKEFLAGS=" ".join(flags))
    with open(work / "mutant.log", "w") as stream:
        try:
            result = subprocess.run(["make", "-C", str(work), check], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            stream.write(f"mutants: {check} timed out after {timeout} s\n")
            return 124
    return result.returncode


def run_baseline(check, tracked, build, timeout):
    work = build / f"baseline-{check}"
    copy_tree(tracked, work)
    start = time.monotonic()
    status = make(work, check, timeout)
    seconds = time.monotonic() - start
    if status != 0:
        message = f"baseline {check}: FAIL on the unchanged tree, see {work / 'mutant.log'}"
    else:
        message = f"baseline {check}: passes on the unchanged tree ({seconds:.0f} s)"
    result = ("baseline", "", "", "", check, "pass" if status == 0 else "fail", f"{seconds:.0f}")
    return message, result, status != 0


def run_lint(name):
    errors = lint(ROOT, name)
    if errors:
        return f"baseline lint {name}: FAIL on the unchanged file ({errors[0]})", None, True
    return None, None, False


def run_row(row, tracked, build, timeout):
    if row["status"] == "equivalent":
        return (f"mutant {row['id']}: listed as equivalent, not run",
                (row["id"], row["file"], row["line"], row["operator"], row["check"], "equivalent", "0"),
                False)
    work = build / row["id"]
    copy_tree(tracked, work)
    target = work / row["file"]
    lines = target.read_text().splitlines() if target.is_file() else []
    index = locate(lines, row)
    verdict = None
    if index is None:
        message = f"mutant {row['id']}: FAIL, line gone from {row['file']}"
        verdict = "line gone"
    else:
        code = code_part(lines[index], row["file"])
        mutated = apply(row["operator"], code, row["file"])
        if mutated is None:
            message = f"mutant {row['id']}: FAIL, operator {row['operator']} no longer applies"
            verdict = "operator gone"
    if verdict:
        return message, (row["id"], row["file"], row["line"], row["operator"], row["check"],
                         verdict, "0"), True

    lines[index] = mutated + lines[index][len(code):]
    target.write_text("\n".join(lines) + "\n")
    where = f"{row['file']}:{index + 1} {row['operator']}"
    start = time.monotonic()
    errors = lint(work, row["file"]) if target.suffix in HDL else []
    if errors:
        verdict = "does not build"
        message = f"mutant {row['id']}: FAIL, does not build ({where}: {errors[0]})"
    elif make(work, row["check"], timeout) == 0:
        verdict = "missed"
        message = f"mutant {row['id']}: MISSED by {row['check']} ({where})"
    else:
        verdict = "caught"
        message = (f"mutant {row['id']}: caught by {row['check']} ({where}, "
                   f"{time.monotonic() - start:.0f} s)")
    return message, (row["id"], row["file"], str(index + 1), row["operator"], row["check"],
                     verdict, f"{time.monotonic() - start:.0f}"), verdict != "caught"


def run(arguments):
    table = Path(arguments.table).resolve()
    rows = read_table(table)
    if not rows:
        sys.exit("mutants: the table is empty")
    selected = [row for row in rows
                if (not arguments.ids or row["id"] in arguments.ids)
                and (not arguments.checks or row["check"] in arguments.checks)]
    if not selected:
        sys.exit("mutants: no row of the table is selected")
    if arguments.jobs < 1:
        sys.exit("mutants: --jobs must be at least 1")
    tracked = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                             capture_output=True).stdout.decode().split("\0")
    build = Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "mutants"
    results = []
    failures = 0

    # Rows run side by side, each in its own copy of the tree, and their
    # lines come out in table order, so a run prints the same whatever
    # --jobs is.
    pool = ThreadPoolExecutor(max_workers=arguments.jobs)

    def report(outcomes):
        nonlocal failures
        for message, result, failed in outcomes:
            if message:
                print(message, flush=True)
            if result:
                results.append(result)
            failures += failed

    # Baseline: each check must pass on the unchanged tree, or a caught
    # mutant would prove nothing.
    checks = sorted({row["check"] for row in selected if row["status"] != "equivalent"})
    report(pool.map(lambda check: run_baseline(check, tracked, build, arguments.timeout), checks))

    # The lint that tells a mutant that does not build from a caught one
    # must itself pass on every unchanged HDL file.
    report(pool.map(run_lint, sorted({row["file"] for row in selected
                                      if Path(row["file"]).suffix in HDL})))
    if failures:
        pool.shutdown()
        print(f"0 passed, {len(selected)} failed")
        return 1

    report(pool.map(lambda row: run_row(row, tracked, build, arguments.timeout), selected))
    pool.shutdown()

    build.mkdir(parents=True, exist_ok=True)
    with open(build / "results.tsv", "w") as stream:
        stream.write("# id\tfile\tline\toperator\tcheck\tverdict\tseconds\n")
        stream.writelines("\t".join(result) + "\n" for result in results)
    print(f"{len(selected) - failures} passed, {failures} failed")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Memories are mapped to flip-flops and a register that can never leave its
# reset value is folded away first, so only small units can be proven.
EQUIVALENCE_FRONT = """read_slang --top {top} {files}
hierarchy -top {top}
setattr -mod -unset keep_hierarchy
proc; flatten; tribuf -formal; opt_clean; memory; opt_clean; opt_dff -sat; opt_clean
rename {top} {name}
design -stash {name}
"""
EQUIVALENCE_PROOF = """design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
"""


def prove(arguments):
    rows = {row["id"]: row for row in read_table(Path(arguments.table).resolve())}
    row = rows.get(arguments.id) or sys.exit(f"mutants: no row {arguments.id}")
    if row["file"] not in arguments.files:
        sys.exit(f"mutants: {row['file']} is not among the proof files")
    lines = (ROOT / row["file"]).read_text().splitlines()
    index = locate(lines, row)
    if index is None:
        sys.exit(f"mutants: line of row {row['id']} gone from {row['file']}")
    code = code_part(lines[index], row["file"])
    lines[index] = apply(row["operator"], code, row["file"]) + lines[index][len(code):]
    with tempfile.TemporaryDirectory() as folder:
        mutant = Path(folder) / Path(row["file"]).name
        mutant.write_text("\n".join(lines) + "\n")
        gold = [str(ROOT / name) for name in arguments.files]
        gate = [str(mutant) if name == row["file"] else str(ROOT / name) for name in arguments.files]
        script = Path(folder) / "equivalence.ys"
        script.write_text(EQUIVALENCE_FRONT.format(top=arguments.top, files=" ".join(gold), name="gold")
                          + EQUIVALENCE_FRONT.format(top=arguments.top, files=" ".join(gate),
                                                     name="gate")
                          + EQUIVALENCE_PROOF)
        result = subprocess.run(["yosys", "-q", "-l", str(Path(folder) / "yosys.log"), str(script)],
                                capture_output=True, text=True)
        log = (Path(folder) / "yosys.log").read_text()
    summary = re.findall(r"Of those cells \d+ are proven and \d+ are unproven\.", log)
    if result.returncode == 0 and "Equivalence successfully proven" in log:
        print(f"mutant {row['id']}: equivalent, {summary[-1] if summary else ''}")
        return 0
    print(f"mutant {row['id']}: not proven equivalent, {summary[-1] if summary else 'no summary'}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=str(TABLE))
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--file", required=True)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--operators", nargs="*", choices=sorted(OPERATORS))
    running = commands.add_parser("run")
    running.add_argument("ids", nargs="*")
    running.add_argument("--checks", nargs="*")
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--jobs", type=int, default=1)
    proving = commands.add_parser("prove")
    proving.add_argument("id")
    proving.add_argument("--top", required=True)
    proving.add_argument("--files", nargs="+", required=True)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        return draw(arguments)
    if arguments.command == "prove":
        return prove(arguments)
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
