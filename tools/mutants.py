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


def apply(operator, text, path):
    """Return the mutated line, or None when the operator does not apply."""
    if operator == "line-drop":
        prefix = comment_prefix(path)
        if not text.strip() or text.strip().startswith(prefix):
            return None
        return ""
    for pattern, replacement in OPERATORS[operator]:
        match = re.search(pattern, text)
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
def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for number, line in enumerate(TABLE.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"mutants: {TABLE}:{number}: expected {len(COLUMNS)} columns")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    lines = ["# Planted-bug table, drawn by tools/mutants.py draw. Rows are only added.",
             "# " + "\t".join(COLUMNS)]
    lines += ["\t".join(row[column] for column in COLUMNS) for row in rows]
    TABLE.write_text("\n".join(lines) + "\n")


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    path = ROOT / arguments.file
    lines = path.read_text().splitlines()
    operators = arguments.operators or [name for name in OPERATORS if name != "line-drop"]
    candidates = []
    for index, text in enumerate(lines):
        code = code_part(text, arguments.file)
        if not code.strip():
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
        rows.append({"id": str(next_id), "file": arguments.file, "line": str(index + 1),
                     "operator": operator, "check": arguments.check, "status": "drawn",
                     "original": lines[index]})
        taken.add((arguments.file, index + 1))
        next_id += 1
        drawn += 1
    write_table(rows)
    print(f"mutants: drew {drawn} rows from {arguments.file}")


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
    environment = dict(os.environ, BUILD=str(work / "build"))
    with open(work / "mutant.log", "w") as stream:
        try:
            result = subprocess.run(["make", "-C", str(work), check], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            stream.write(f"mutants: {check} timed out after {timeout} s\n")
            return 124
    return result.returncode


def run(arguments):
    rows = read_table()
    if not rows:
        sys.exit("mutants: the table is empty")
    selected = [row for row in rows if not arguments.ids or row["id"] in arguments.ids]
    tracked = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                             capture_output=True).stdout.decode().split("\0")
    build = Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "mutants"
    failures = 0

    # Baseline: each check must pass on the unchanged tree, or a caught
    # mutant would prove nothing.
    for check in sorted({row["check"] for row in selected if row["status"] != "equivalent"}):
        work = build / f"baseline-{check}"
        copy_tree(tracked, work)
        if make(work, check, arguments.timeout) != 0:
            print(f"baseline {check}: FAIL on the unchanged tree, see {work / 'mutant.log'}")
            failures += 1
        else:
            print(f"baseline {check}: passes on the unchanged tree")
    if failures:
        print(f"0 passed, {len(selected)} failed")
        return 1

    for row in selected:
        if row["status"] == "equivalent":
            print(f"mutant {row['id']}: listed as equivalent, not run")
            continue
        work = build / row["id"]
        copy_tree(tracked, work)
        target = work / row["file"]
        lines = target.read_text().splitlines()
        index = locate(lines, row)
        if index is None:
            print(f"mutant {row['id']}: FAIL, line gone from {row['file']}")
            failures += 1
            continue
        code = code_part(lines[index], row["file"])
        mutated = apply(row["operator"], code, row["file"])
        if mutated is None:
            print(f"mutant {row['id']}: FAIL, operator {row['operator']} no longer applies")
            failures += 1
            continue
        lines[index] = mutated + lines[index][len(code):]
        target.write_text("\n".join(lines) + "\n")
        if make(work, row["check"], arguments.timeout) == 0:
            print(f"mutant {row['id']}: MISSED by {row['check']} "
                  f"({row['file']}:{index + 1} {row['operator']})")
            failures += 1
        else:
            print(f"mutant {row['id']}: caught by {row['check']} "
                  f"({row['file']}:{index + 1} {row['operator']})")
    print(f"{len(selected) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--file", required=True)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--operators", nargs="*", choices=sorted(OPERATORS))
    running = commands.add_parser("run")
    running.add_argument("ids", nargs="*")
    running.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
