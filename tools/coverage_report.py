#!/usr/bin/env python3
# ============================================================================
# coverage_report.py : per-file line coverage of rtl/ from lcov data
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

RECORD_LINE = re.compile(r"(TN|SF|DA|LF|LH|FN|FNDA|FNF|FNH|BRDA|BRF|BRH):(.*)|end_of_record")
DA_LINE = re.compile(r"(\d+),(\d+)(,\S+)?")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# lcov data
# ----------------------------------------------------------------------------
def relative(path):
    full = os.path.normpath(os.path.join(ROOT, path))
    return os.path.relpath(full, ROOT)


def read_info(path):
    """Hit count of every line of every source, the highest count where a
    line is listed more than once."""
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    files = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            match = RECORD_LINE.fullmatch(text)
            if not match:
                raise ReportError(f"{path}:{number}: cannot parse '{text}'")
            key, value = match.group(1), match.group(2)
            if key == "SF":
                current = files.setdefault(relative(value), {})
            elif key == "DA":
                counts = DA_LINE.fullmatch(value)
                if current is None or not counts:
                    raise ReportError(f"{path}:{number}: cannot parse '{text}'")
                line, hits = int(counts.group(1)), int(counts.group(2))
                current[line] = max(current.get(line, 0), hits)
            elif key is None:
                current = None
    if not files:
        raise ReportError(f"{path}: no source file in the data")
    return files


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(rows, title):
    print(f"Line coverage of rtl/, {title}")
    print(f"  {'File':44s} {'Lines':>7s} {'Hit':>7s} {'Missed':>7s} {'Covered':>8s}")
    for name, lines, hit in rows:
        print(f"  {name:44s} {lines:7d} {hit:7d} {lines - hit:7d} {100.0 * hit / lines:7.1f}%")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Line coverage of rtl/ per file from an "
                                                 "lcov file of verilator_coverage.")
    parser.add_argument("info", help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("--title", default="merged runs")
    parser.add_argument("--source", action="append", default=[], metavar="FILE",
                        help="RTL source that must be in the data, repeated per file")
    parser.add_argument("--no-lines", action="append", default=[], metavar="FILE",
                        help="RTL source that has no line coverage point, repeated per file")
    parser.add_argument("--bar", type=float, default=None, metavar="PERCENT",
                        help="fail when the total is below this figure")
    parser.add_argument("--least", type=int, default=10, metavar="N")
    arguments = parser.parse_args(argv)

    try:
        files = read_info(arguments.info)
        rtl = {name: lines for name, lines in files.items() if name.startswith("rtl" + os.sep)}
        if not rtl:
            raise ReportError(f"{arguments.info}: no file under rtl/ in the data")
        empty = [name for name, lines in rtl.items() if not lines]
        if empty:
            raise ReportError(f"{arguments.info}: no line data for {', '.join(sorted(empty))}")
        bare = {relative(name) for name in arguments.no_lines}
        listed = [name for name in sorted(bare) if name in rtl]
        if listed:
            raise ReportError(f"{arguments.info}: {', '.join(listed)} given as without lines "
                              f"but has data")
        missing = [relative(name) for name in arguments.source
                   if relative(name) not in rtl and relative(name) not in bare]
        if missing:
            raise ReportError(f"{arguments.info}: no data for {', '.join(missing)}")
    except ReportError as error:
        print(f"coverage_report: {error}")
        print("FAIL coverage_report: cannot report")
        return 1

    rows = sorted((name, len(lines), sum(1 for hits in lines.values() if hits))
                  for name, lines in rtl.items())
    table(rows, arguments.title)
    total = sum(row[1] for row in rows)
    hit = sum(row[2] for row in rows)
    figure = 100.0 * hit / total
    print(f"  {'Total, ' + str(len(rows)) + ' files':44s} {total:7d} {hit:7d} {total - hit:7d} "
          f"{figure:7.1f}%")

    for name in sorted(bare):
        print(f"  {name:44s} {'no line coverage point':>38s}")

    print("")
    print("Least covered files")
    for name, lines, covered in sorted(rows, key=lambda row: (row[2] / row[1], row[0]))[
            :arguments.least]:
        missed = lines - covered
        print(f"  {name:44s} {100.0 * covered / lines:7.1f}%  {missed} "
              f"line{'' if missed == 1 else 's'} missed")

    print("")
    if arguments.bar is not None and figure < arguments.bar:
        print(f"FAIL coverage_report: {figure:.1f}% of lines, below the release bar of "
              f"{arguments.bar:g}%")
        return 1
    print(f"PASS coverage_report: {figure:.1f}% of {total} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
