#!/usr/bin/env python3
# ============================================================================
# timing_summary.py : per-clock routed timing from nextpnr logs
# ============================================================================

import argparse
import re
import sys

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
ROUTED = re.compile(r"Info: (Routing|Router2|Running router|Checksum)")
HOLD = re.compile(r"Hold/min time violation")


def final_block(lines):
    """The clock lines printed after routing, which are the last set in the log."""
    routed = max((index for index, line in enumerate(lines) if ROUTED.search(line)), default=None)
    if routed is None:
        return None, []
    found = {}
    for line in lines[routed:]:
        match = FREQUENCY.search(line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    hold_lines = [line.strip() for line in lines[routed:] if HOLD.search(line)]
    return found, hold_lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--release", action="store_true",
                        help="pass when the first log and at least one other pass")
    arguments = parser.parse_args()
    failed = 0
    verdicts = []
    for path in arguments.logs:
        bad = False
        lines = open(path, errors="replace").read().splitlines()
        clocks, hold_lines = final_block(lines)
        if not clocks:
            print(f"{path}: no routed clock report")
            failed += 1
            verdicts.append(False)
            continue
        print(f"{path}:")
        print(f"  {'clock':<28} {'Fmax MHz':>9} {'target':>9}  result")
        for clock, (achieved, target, verdict) in sorted(clocks.items()):
            print(f"  {clock:<28} {achieved:9.2f} {target:9.2f}  {verdict}")
            bad = bad or verdict != "PASS"
        # nextpnr prints hold results only as violations, and models no skew on
        # the ECP5 global clock nets, so a clean log is a weak hold check.
        if hold_lines:
            for line in hold_lines:
                print(f"  hold: {line}")
            bad = True
        else:
            print("  hold: no hold violation reported")
        failed += bad
        verdicts.append(not bad)
    print(f"{len(arguments.logs) - failed} passed, {failed} failed")
    if arguments.release:
        met = verdicts[0] and any(verdicts[1:])
        print(f"release timing: {'met' if met else 'not met'} (committed seed and one other)")
        return 0 if met else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
