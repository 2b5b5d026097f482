# ============================================================================
# pin_stages.py : SDRAM pin stages placed along their route (pre-place)
# ============================================================================
#
# Run by nextpnr-ecp5 with --pre-place. Tiles count X from the left edge (0)
# to the right (126) and Y from the top (0) to the bottom (95).

import os
import re

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
PIN_REACH    = 8     # tiles from the pin for the last stage
RELAY_REACH  = 10    # tiles from the midpoint for the relay
FABRIC_X     = (2, 124)
FABRIC_Y     = (2, 93)
STAGE        = re.compile(r"^u_sdram_ctrl\.stage_")
RELAY        = re.compile(r"^u_sdram_ctrl\.relay_")


def tile(text):
    match = re.match(r"X(\d+)/Y(\d+)/", text)
    return int(match.group(1)), int(match.group(2))


def users(cell):
    """Cells on the flop's output net. The port maps of the Python API index
    but do not iterate."""
    try:
        net = cell.ports["Q"].net
    except (KeyError, IndexError):
        return []
    if net is None:
        return []
    return [net.users[index].cell for index in range(len(net.users))]


def clamp(value, limits):
    return max(limits[0], min(limits[1], value))


def box(x, y, reach):
    return (clamp(x - reach, FABRIC_X), clamp(y - reach, FABRIC_Y),
            clamp(x + reach, FABRIC_X), clamp(y + reach, FABRIC_Y))


def driven_pin(cell):
    """Tile of the pad that the flop drives through its I/O logic. The pads
    are not placed yet, so their site comes from the BEL attribute that the
    constraints gave them."""
    for user in users(cell):
        base = str(user.name).split("$")[0]
        for suffix in ("$tr_io", "$tr_bb"):
            try:
                return tile(str(ctx.cells[base + suffix].attrs["BEL"]))
            except (KeyError, IndexError):
                continue
    return None


def driven_stage(cell):
    for user in users(cell):
        if STAGE.match(str(user.name)):
            return user
    return None


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The data pins are on the top edge, where the placer puts the controller,
# and the command and address pins are on the bottom edge. The last stage
# of a far pin goes next to it and its relay halfway up.
CONTROLLER_Y = 8

stage_pins = {}
for name, cell in ctx.cells:
    if str(cell.type) == "TRELLIS_FF" and STAGE.match(str(name)):
        pin = driven_pin(cell)
        if pin is not None:
            stage_pins[str(name)] = pin

regions = {}


def constrain(name, area):
    if area not in regions:
        region = f"pin_stage_{len(regions)}"
        ctx.createRectangularRegion(region, *area)
        regions[area] = region
    ctx.constrainCellToRegion(name, regions[area])


relays = 0
for name, cell in ctx.cells:
    name = str(name)
    if name in stage_pins:
        pin_x, pin_y = stage_pins[name]
        if abs(pin_y - CONTROLLER_Y) > 40:
            constrain(name, box(pin_x, pin_y, PIN_REACH))
    elif str(cell.type) == "TRELLIS_FF" and RELAY.match(name):
        stage = driven_stage(cell)
        if stage is None or str(stage.name) not in stage_pins:
            continue
        pin_x, pin_y = stage_pins[str(stage.name)]
        if abs(pin_y - CONTROLLER_Y) > 40:
            constrain(name, box(pin_x, (pin_y + CONTROLLER_Y) // 2, RELAY_REACH))
            relays += 1

far = sum(1 for x, y in stage_pins.values() if abs(y - CONTROLLER_Y) > 40)
print(f"pin_stages: {len(stage_pins)} pin stages found, {far} far from the controller, "
      f"{relays} relays, {len(regions)} regions")
if far == 0 or relays == 0:
    raise SystemExit("pin_stages: no SDRAM pin stage or relay matched")

with open(os.environ.get("FLOORPLAN_REPORT", "pin_stages.txt"), "w") as stream:
    stream.write(f"stages {len(stage_pins)} far {far} relays {relays} regions {len(regions)}\n")
