#!/usr/bin/env python3
# ============================================================================
# io_cells.py : check the SDRAM pin registers sit in I/O logic
# ============================================================================

import collections
import json
import sys

EXPECTED = {
    "data": 32,     # input, output and tristate registers
    "output": 20,   # address, bank, command and CKE registers
    "clock": 1,     # ODDRX1F of the clock pin
}

netlist = json.load(open(sys.argv[1]))
cells = [cell for module in netlist["modules"].values() for cell in module["cells"].values()]

found = collections.Counter()
for cell in cells:
    if cell["type"] not in ("SIOLOGIC", "IOLOGIC"):
        continue
    parameters = cell["parameters"]
    mode = parameters.get("MODE", "")
    if mode == "IDDRX1_ODDRX1":
        found["clock"] += 1
    elif mode == "IREG_OREG" and "TSREG.OUTREGMODE" in parameters and "FF.INREGMODE" in parameters:
        found["data"] += 1
    elif mode == "IREG_OREG" and "OUTREG.OUTREGMODE" in parameters:
        found["output"] += 1
    else:
        found["other"] += 1

status = 0
for kind, count in EXPECTED.items():
    print(f"{kind:7s} {found[kind]:3d} of {count}")
    if found[kind] != count:
        status = 1
if found["other"]:
    print(f"other   {found['other']:3d} I/O logic cells of an unexpected mode")
    status = 1
if not cells:
    print("no cells in the netlist")
    status = 1
sys.exit(status)
