#!/usr/bin/env python3
# ============================================================================
# crossings.py : routed clock-crossing delays against their bounds
# ============================================================================
"""Check every clock crossing of the specification against a nextpnr log.

The crossing tables of the specification give each crossing's clocks and its
bound in destination cycles. nextpnr reports one worst routed delay per pair
of clocks ("Max delay posedge A -> posedge B : d ns"), so each crossing is
listed with the worst delay of its clock pair, which bounds its own delay
from above. The check fails on a crossing whose pair is missing from the
log, on a delay above the bound, and on any line of the delay block or of a
crossing table that it cannot parse.
"""

import argparse
import re
import sys

# Specification clock names and the nets that nextpnr reports for them
CLOCK_NETS = {
    "core":     "clk_core",
    "divided":  "clk_core",
    "rx_sclk":  "rx_sclk",
    "tx_sclk":  "tx_sclk",
    "bridge":   "clk_bridge",
    "sdram":    "clk_sdram",
    "board":    "<async>",
    "far board": "<async>",
    "tx":       "tx_sclk",
    "osc":      "CLK25",
}

DELAY_LINE = re.compile(
    r"^Info: Max delay (<async>|posedge \S+|negedge \S+)\s+->\s+(<async>|posedge \S+|negedge \S+)\s*:\s*([0-9.]+) ns$")
FREQ_LINE = re.compile(
    r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")


class CheckError(Exception):
    pass


def net_name(endpoint):
    """Clock net of a log endpoint, without edge and global-net decoration."""
    if endpoint == "<async>":
        return endpoint
    name = endpoint.split(" ", 1)[1]
    name = name.replace("$glbnet$", "")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return name


# ----------------------------------------------------------------------------
# Specification tables
# ----------------------------------------------------------------------------
def simple_tables(lines):
    """Yield (first line number, rows) of every RST simple table."""
    index = 0
    while index < len(lines):
        if re.match(r"^=+( +=+)+\s*$", lines[index]):
            border = lines[index]
            spans = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]
            rows = []
            start = index
            index += 1
            borders_seen = 1
            while index < len(lines) and borders_seen < 3:
                line = lines[index]
                if line.rstrip() == border.rstrip():
                    borders_seen += 1
                elif line.strip():
                    cells = []
                    for number, (left, right) in enumerate(spans):
                        end = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                        cells.append(line[left:end].strip())
                    if cells[0] == "" and rows:
                        rows[-1] = [(a + " " + b).strip() for a, b in zip(rows[-1], cells)]
                    else:
                        rows.append(cells)
                index += 1
            yield start + 1, rows
        else:
            index += 1


def clock_list(text, line_number):
    names = []
    for part in re.split(r",\s*", text.strip()):
        if part in CLOCK_NETS or part == "each":
            names.append(part)
        else:
            raise CheckError(f"specification line {line_number}: unknown clock '{part}'")
    return names


def parse_bound(text, line_number):
    match = re.match(r"^(\d+)(?: cycles?)?$", text.strip())
    if not match:
        raise CheckError(f"specification line {line_number}: bound '{text}' is not a cycle count")
    return int(match.group(1))


def crossing_rows(spec_path):
    lines = open(spec_path, encoding="utf-8").read().splitlines()
    crossings = []
    for line_number, rows in simple_tables(lines):
        header = [cell.lower() for cell in rows[0]] if rows else []
        if "method" not in header or "bound" not in header:
            continue
        for row in rows[1:]:
            record = dict(zip(header, row))
            signal = record.get("signal", "")
            if "from, to" in record:
                parts = [p.strip() for p in record["from, to"].split(",")]
                if len(parts) != 2:
                    raise CheckError(f"specification line {line_number}: cannot read '{record['from, to']}'")
                sources, destinations = [parts[0]], [parts[1]]
            elif "source" in record and "destination" in record:
                sources = clock_list(record["source"], line_number)
                destinations = clock_list(record["destination"], line_number)
            else:
                raise CheckError(f"specification line {line_number}: crossing table without clock columns")
            crossings.append({
                "signal": signal,
                "sources": sources,
                "destinations": destinations,
                "method": record["method"],
                "bound": parse_bound(record["bound"], line_number),
            })
    if not crossings:
        raise CheckError("no crossing table found in the specification")
    return crossings


# ----------------------------------------------------------------------------
# nextpnr log
# ----------------------------------------------------------------------------
def routed_delays(log_path):
    """Clock constraints and the last (routed) block of Max delay lines."""
    periods = {}
    blocks = []
    current = None
    for number, line in enumerate(open(log_path, encoding="utf-8", errors="replace"), 1):
        line = line.rstrip("\n")
        frequency = FREQ_LINE.match(line)
        if frequency:
            periods[net_name("posedge " + frequency.group(1))] = 1000.0 / float(frequency.group(4))
        if line.startswith("Info: Max delay"):
            match = DELAY_LINE.match(line)
            if not match:
                raise CheckError(f"log line {number}: cannot parse '{line}'")
            if current is None:
                current = {}
                blocks.append(current)
            current[(net_name(match.group(1)), net_name(match.group(2)))] = float(match.group(3))
        else:
            current = None
    if not blocks:
        raise CheckError("the log has no Max delay lines (no routed timing report)")
    if not periods:
        raise CheckError("the log has no Max frequency lines")
    return periods, blocks[-1]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def pairs_of(crossing, all_clocks):
    sources, destinations = crossing["sources"], crossing["destinations"]
    if len(sources) == len(destinations) and len(sources) > 1:
        pairs = list(zip(sources, destinations))
    else:
        pairs = [(s, d) for s in sources for d in destinations]
    expanded = []
    for source, destination in pairs:
        if destination == "each":
            for clock in sorted(all_clocks):
                expanded.append((CLOCK_NETS[source], clock))
        else:
            expanded.append((CLOCK_NETS[source], CLOCK_NETS[destination]))
    return expanded


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spec", help="specification with the crossing tables")
    parser.add_argument("log", help="nextpnr log of a routed run")
    args = parser.parse_args()

    try:
        crossings = crossing_rows(args.spec)
        periods, delays = routed_delays(args.log)
    except (OSError, CheckError) as error:
        print(f"crossings: FAIL: {error}")
        return 1

    failures = 0
    print(f"{'Signal':<32} {'From':<10} {'To':<10} {'Delay ns':>9} {'Bound ns':>9}  Result")
    for crossing in crossings:
        if "same clock" in crossing["method"]:
            print(f"{crossing['signal']:<32} {'':<10} {'':<10} {'':>9} {'':>9}  "
                  "not a crossing in the image (same clock with enable)")
            continue
        pairs = pairs_of(crossing, [c for c in periods if c != "<async>"])
        for source, destination in pairs:
            if destination not in periods:
                print(f"{crossing['signal']:<32} {source:<10} {destination:<10} {'':>9} {'':>9}  "
                      "FAIL: destination clock not in the log")
                failures += 1
                continue
            bound = crossing["bound"] * periods[destination]
            delay = delays.get((source, destination))
            if delay is None:
                print(f"{crossing['signal']:<32} {source:<10} {destination:<10} {'missing':>9} "
                      f"{bound:9.2f}  FAIL: no routed path between these clocks in the log")
                failures += 1
                continue
            result = "pass" if delay <= bound else "FAIL"
            failures += result == "FAIL"
            print(f"{crossing['signal']:<32} {source:<10} {destination:<10} {delay:9.2f} {bound:9.2f}  {result}")

    print(f"crossings: {'PASS' if failures == 0 else 'FAIL'} ({failures} failing)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
