#!/usr/bin/env python3
# ============================================================================
# io_registers.py : I/O-cell registers of every pin in a packed netlist
# ============================================================================

import argparse
import collections
import json
import re
import sys

# Pins whose input path may end in fabric, with the reason
FABRIC_INPUTS = {
    "CLK25":   "PLL reference",
    "RX_CLK":  "forwarded clock to the edge clock",
    "RESET_N": "asynchronous reset into the reset synchronizers",
    "RX_CRD":  "credit line, sampled eight times a bit in fabric",
    "TX_CRD":  "credit line, sampled eight times a bit in fabric",
}
IOLOGIC = ("IOLOGIC", "SIOLOGIC")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="packed or routed netlist written by nextpnr --write")
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.netlist))
        top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    except (OSError, ValueError, StopIteration) as error:
        print(f"io_registers: FAIL: cannot read a top module from {arguments.netlist}: {error}")
        return 1

    cells = top["cells"]
    drivers, sinks = {}, collections.defaultdict(list)
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            for bit in cell["connections"].get(port, []):
                if direction == "output":
                    drivers[bit] = cell["type"]
                else:
                    sinks[bit].append(cell["type"])

    pad_of = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B"):
            pad_of[cell["connections"]["B"][0]] = cell

    rows = []
    failures = 0
    for port, info in sorted(top["ports"].items()):
        for index, bit in enumerate(info["bits"]):
            name = f"{port}[{index}]" if len(info["bits"]) > 1 else port
            cell = pad_of.get(bit)
            if cell is None:
                print(f"io_registers: FAIL: {name} has no I/O cell")
                failures += 1
                continue
            connections = cell["connections"]
            out_net = connections.get("IOLDO") or connections.get("I")
            tri_net = connections.get("IOLTO") or connections.get("T")
            in_net = connections.get("O")
            output = drivers.get(out_net[0]) if out_net else None
            tristate = drivers.get(tri_net[0]) if tri_net else None
            loads = sinks.get(in_net[0], []) if in_net else []
            verdict = "pass"
            if info["direction"] in ("output", "inout") and output not in IOLOGIC:
                verdict = "FAIL: output not from an I/O-cell register"
            if info["direction"] == "inout" and tristate not in IOLOGIC:
                verdict = "FAIL: output enable not from an I/O-cell register"
            if info["direction"] in ("input", "inout"):
                if loads and all(load in IOLOGIC for load in loads):
                    pass
                elif re.sub(r"\[\d+\]$", "", name) in FABRIC_INPUTS:
                    verdict = "pass, input in fabric: " + FABRIC_INPUTS[re.sub(r"\[\d+\]$", "", name)]
                else:
                    verdict = "FAIL: input not taken by an I/O-cell register"
            failures += verdict.startswith("FAIL")
            rows.append((name, info["direction"], output or "-", tristate or "-",
                         ",".join(sorted(set(loads))) or "-", verdict))

    print(f"{'Pin':<16} {'Dir':<7} {'Output':<9} {'Enable':<9} {'Input loads':<18} Result")
    for row in rows:
        print(f"{row[0]:<16} {row[1]:<7} {row[2]:<9} {row[3]:<9} {row[4]:<18} {row[5]}")
    if not rows:
        print("io_registers: FAIL: no port found")
        return 1
    print(f"io_registers: {len(rows)} pins, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
