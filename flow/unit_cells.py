# ============================================================================
# unit_cells.py : packed cell counts of each unit (nextpnr pre-place)
# ============================================================================
#
# Run by nextpnr-ecp5 with --pre-place. It writes the counts and stops
# nextpnr, because only the packed netlist is needed. Cells are counted by
# the hierarchical prefix of their names, which the packer takes from their
# output nets.

import collections
import os
import re

# Units, matched in order against the cell names
UNITS = [
    ("position engine",      r"u_subsystem\.position_engine\."),
    ("crossbar",             r"u_subsystem\.crossbar\."),
    ("data ring",            r"u_subsystem\.data_ring\."),
    ("field buffer 0",       r"u_subsystem\.g_field\[0\]\.field_unit\.buffer\."),
    ("field buffer 1",       r"u_subsystem\.g_field\[1\]\.field_unit\.buffer\."),
    ("field buffer 2",       r"u_subsystem\.g_field\[2\]\.field_unit\.buffer\."),
    ("field unit core 0",    r"u_subsystem\.g_field\[0\]\.field_unit\."),
    ("field unit core 1",    r"u_subsystem\.g_field\[1\]\.field_unit\."),
    ("field unit core 2",    r"u_subsystem\.g_field\[2\]\.field_unit\."),
    ("small fold 0",         r"u_subsystem\.g_field\[0\]\.small_fold\."),
    ("small fold 1",         r"u_subsystem\.g_field\[1\]\.small_fold\."),
    ("small fold 2",         r"u_subsystem\.g_field\[2\]\.small_fold\."),
    ("record multiplexer",   r"u_subsystem\.record_mux\."),
    ("trace tap",            r"u_subsystem\.trace_tap\."),
    ("registers",            r"u_subsystem\.registers\."),
    ("subsystem, other",     r"u_subsystem\."),
    ("speed bridge",         r"u_link_rx\.(u_)?speed_bridge\."),
    ("ingress link",         r"u_link_rx\."),
    ("egress link",          r"u_link_tx\."),
    ("host bridge",          r"u_usb_bridge\."),
    ("trace capture",        r"u_trace_capture\."),
    ("trace writer",         r"u_trace_writer\."),
    ("SDRAM controller",     r"u_sdram_ctrl\."),
    ("trigger buffer",       r"u_trigger_buffer\."),
    ("clocks and resets",    r"u_clock_reset\."),
]
TYPES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"]

counts = collections.defaultdict(collections.Counter)
for name, cell in ctx.cells:
    kind = str(cell.type)
    unit = next((label for label, pattern in UNITS if re.match(pattern, name)), "unattributed")
    counts[unit][kind] += 1

report = os.environ.get("UNIT_CELLS", "unit_cells.txt")
with open(report, "w") as stream:
    stream.write(f"{'Unit':<22}" + "".join(f"{kind:>14}" for kind in TYPES) + "\n")
    for unit in [label for label, _ in UNITS] + ["unattributed"]:
        if unit in counts:
            stream.write(f"{unit:<22}" + "".join(f"{counts[unit][kind]:>14,}" for kind in TYPES) + "\n")
    total = collections.Counter()
    for counter in counts.values():
        total.update(counter)
    stream.write(f"{'Total':<22}" + "".join(f"{total[kind]:>14,}" for kind in TYPES) + "\n")
print(f"unit_cells: report written to {report}")
os._exit(0)
