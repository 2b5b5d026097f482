# ============================================================================
# floorplan.py : placement regions of the whole image (nextpnr pre-place)
# ============================================================================
#
# Run by nextpnr-ecp5 with --pre-place. Each region is a rectangle of tiles,
# X from the left edge (0) to the right (126) and Y from the top (0) to the
# bottom (95) of the LFE5U-85F. The reasons are given in the Specification,
# section 6.8.

import os
import re

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# name            x0   y0   x1   y1   cell name prefixes
REGIONS = [
    ("ingress",     98,  30, 126,  95, ["u_link_rx."]),
    ("egress",       0,  36,  26,  95, ["u_link_tx."]),
    ("host_bridge", 64,   0, 126,  16, ["u_usb_bridge."]),
    ("trace",        0,   0,  64,  50, ["u_trace_capture.", "u_trace_writer.", "u_sdram_ctrl."]),
    ("trigger",      0,   0,  70,  50, ["u_trigger_buffer."]),
    ("engine",      66,   4, 120,  92, ["u_subsystem.position_engine."]),
    ("crossbar",    24,   4, 100,  92, ["u_subsystem.crossbar."]),
    ("record_path",  0,   0,  90,  95, ["u_subsystem.record_mux.", "u_subsystem.data_ring."]),
]

# The fields keep the whole width left of the engine, because their 48 EBRs
# need most of the EBR rows.
FIELD_REGION = ("fields", 0, 0, 104, 95, [r"u_subsystem\.g_field\[\d\]\."])

# Cells placed by the I/O cells or by BEL in the constraints keep their site.
# Block RAMs stay free, because the four EBR rows cross every region and a
# region short of EBR sites stalls the legaliser.
FIXED = re.compile(r"\$(tr_io|iologic)|EHXPLLL|ECLKSYNCB|CLKDIVF|DCCA|DELAYF|IDDRX|ODDRX|DP16KD")


def region_of(name):
    for region, _x0, _y0, _x1, _y1, prefixes in REGIONS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return region
    if re.match(FIELD_REGION[5][0], name):
        return FIELD_REGION[0]
    return None


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
for region, x0, y0, x1, y1, _prefixes in REGIONS + [FIELD_REGION]:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {}
for name, cell in ctx.cells:
    if cell.bel is not None or FIXED.search(name) or FIXED.search(str(cell.type)):
        continue
    # Carry chains are placed as one cluster with the feed cells that the
    # packer adds, so a region on part of a chain leaves the rest unplaceable
    chained = False
    if str(cell.type) == "TRELLIS_COMB":
        for key, value in cell.params:
            chained = chained or (str(key) == "MODE" and str(value) == "CCU2")
    if chained:
        continue
    region = region_of(name)
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

summary = ", ".join(f"{region} {count}" for region, count in sorted(counts.items()))
print(f"floorplan: cells constrained: {summary}")
if not counts:
    raise SystemExit("floorplan: no cell matched a region")

with open(os.environ.get("FLOORPLAN_REPORT", "floorplan.txt"), "w") as stream:
    for region, count in sorted(counts.items()):
        stream.write(f"{region} {count}\n")
