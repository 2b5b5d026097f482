#!/usr/bin/env python3
# =============================================================================
# pinplan.py : pin and bank plan, LPF writer and pin check
# =============================================================================

import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# -----------------------------------------------------------------------------
# Bank plan
# -----------------------------------------------------------------------------
BANK_VCCIO = {0: 3.3, 1: 3.3, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom",
             6: "left", 7: "left", 8: "bottom"}
TRUE_LVDS_BANKS = (2, 3, 6, 7)
IO_VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}

# The configuration flash boots in quad SPI, so its select and four data pins
# stay with the flash even though the architecture counted only three.
RESERVED_FUNCTIONS = ("D0/", "D1/", "D2/", "D3/")

# Interfaces in allocation order. Each port: name, width, direction, bank or
# banks, I/O type, pin function required (or None), extra IOBUF attributes.
LVDS_IN = "DIFFRESISTOR=100"
SE33_OUT = "SLEWRATE=FAST DRIVE=8"
PLAN = [
    ("Board clock, reset and status", [
        ("CLK25",        1,  "input",  7, "LVCMOS25", "ULC_GPLL0T_IN", ""),
        ("RESET_N",      1,  "input",  7, "LVCMOS25", None, "PULLMODE=UP"),
        ("STATUS",       1,  "output", 7, "LVCMOS25", None, ""),
    ]),
    ("Ingress link", [
        ("RX_CLK",       1,  "input",  3, "LVDS",     "PCLKT3_1", LVDS_IN),
        ("RX_D",         10, "input",  3, "LVDS",     None, LVDS_IN),
        ("RX_CRD",       1,  "output", 3, "LVDS",     None, ""),
    ]),
    ("Egress link", [
        ("TX_CLK",       1,  "output", 6, "LVDS",     None, ""),
        ("TX_D",         11, "output", 6, "LVDS",     None, ""),
        ("TX_CRD",       1,  "input",  7, "LVDS",     None, LVDS_IN),
    ]),
    ("USB FIFO bridge", [
        ("USB_PCLK",     1,  "output", 1, "LVCMOS33", None, SE33_OUT),
        ("USB_SLWR_N",   1,  "output", 1, "LVCMOS33", None, SE33_OUT),
        ("USB_SLRD_N",   1,  "output", 1, "LVCMOS33", None, SE33_OUT),
        ("USB_SLOE_N",   1,  "output", 1, "LVCMOS33", None, SE33_OUT),
        ("USB_PKTEND_N", 1,  "output", 1, "LVCMOS33", None, SE33_OUT),
        ("USB_A0",       1,  "output", 1, "LVCMOS33", None, SE33_OUT),
        ("USB_FLAGA",    1,  "input",  1, "LVCMOS33", None, ""),
        ("USB_FLAGB",    1,  "input",  1, "LVCMOS33", None, ""),
        ("USB_DQ",       32, "inout",  1, "LVCMOS33", None, SE33_OUT),
    ]),
    ("SDRAM data", [
        ("SDRAM_DQ",     32, "inout",  0, "LVCMOS33", None, SE33_OUT),
    ]),
    ("SDRAM clock, command and address", [
        ("SDRAM_CLK",    1,  "output", 4, "LVCMOS33", None, SE33_OUT),
        ("SDRAM_CKE",    1,  "output", 4, "LVCMOS33", None, SE33_OUT),
        ("SDRAM_CS_N",   1,  "output", 4, "LVCMOS33", None, SE33_OUT),
        ("SDRAM_RAS_N",  1,  "output", 4, "LVCMOS33", None, SE33_OUT),
        ("SDRAM_CAS_N",  1,  "output", 4, "LVCMOS33", None, SE33_OUT),
        ("SDRAM_WE_N",   1,  "output", 4, "LVCMOS33", None, SE33_OUT),
        ("SDRAM_BA",     2,  "output", 4, "LVCMOS33", None, SE33_OUT),
        ("SDRAM_A",      13, "output", (4, 8), "LVCMOS33", None, SE33_OUT),
    ]),
]


def plan_ports():
    for group, ports in PLAN:
        for name, width, direction, banks, io_type, function, extra in ports:
            banks = banks if isinstance(banks, tuple) else (banks,)
            yield group, name, width, direction, banks, io_type, function, extra


# Clocks: kind, name, MHz. Nets are the names in canoas_top.
CLOCKS = [
    ("PORT", "CLK25",         25.0),
    ("PORT", "RX_CLK",        300.0),
    ("NET",  "clk_core",      50.0),
    ("NET",  "clk_sdram",     125.0),
    ("NET",  "clk_sdram_ext", 125.0),
    ("NET",  "clk_bridge",    100.0),
    ("NET",  "tx_eclk",       300.0),
    ("NET",  "tx_eclk90",     300.0),
    ("NET",  "tx_sclk",       150.0),
    ("NET",  "rx_eclk",       300.0),
    ("NET",  "rx_sclk",       150.0),
]


def fail(message):
    print("pinplan: " + message, file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Device database
# -----------------------------------------------------------------------------
def load_pins(db_root):
    path = os.path.join(db_root, "ECP5", DEVICE, "iodb.json")
    if not os.path.isfile(path):
        fail("Trellis database not found: " + path)
    with open(path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for ball, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            fail("ball %s has no PIO metadata" % ball)
        pins[ball] = {
            "ball": ball,
            "row": loc["row"],
            "col": loc["col"],
            "pio": loc["pio"],
            "bank": meta[key]["bank"],
            "function": meta[key].get("function", ""),
        }
    return pins


def partner(pins, ball):
    """The other pin of an A/B or C/D pair, or None if not bonded out."""
    pin = pins[ball]
    other = {"A": "B", "B": "A", "C": "D", "D": "C"}[pin["pio"]]
    for candidate in pins.values():
        if (candidate["row"], candidate["col"], candidate["pio"]) == \
                (pin["row"], pin["col"], other):
            return candidate["ball"]
    return None


def reserved(pin):
    function = pin["function"]
    return pin["bank"] == 8 and (function.startswith(RESERVED_FUNCTIONS) or "CSSPIN" in function)


def bits(name, width):
    if width == 1:
        return [name]
    return ["%s[%d]" % (name, i) for i in range(width)]


# -----------------------------------------------------------------------------
# Allocation
# -----------------------------------------------------------------------------
def allocate(pins):
    """Give every port bit a ball, in plan order, lowest row and column first."""
    used = set()
    order = sorted(pins.values(), key=lambda p: (p["row"], p["col"], p["pio"]))
    assignment = []
    for group, name, width, direction, banks, io_type, function, extra in plan_ports():
        for port in bits(name, width):
            candidates = []
            for pin in order:
                if pin["bank"] not in banks or pin["ball"] in used or reserved(pin):
                    continue
                if function and pin["function"] != function:
                    continue
                if io_type == "LVDS":
                    mate = partner(pins, pin["ball"])
                    if pin["pio"] != "A" or mate is None or mate in used:
                        continue
                candidates.append(pin)
            # plain pins first, so PLL inputs and clock pins stay free
            if not function:
                candidates.sort(key=lambda p: p["function"] != "")
            if not candidates:
                fail("bank %s has no free pin for %s" % ("/".join(map(str, banks)), port))
            chosen = candidates[0]
            used.add(chosen["ball"])
            if io_type == "LVDS":
                used.add(partner(pins, chosen["ball"]))
            assignment.append((group, port, direction, chosen, io_type, extra))
    return assignment


# -----------------------------------------------------------------------------
# LPF writer
# -----------------------------------------------------------------------------
def write_lpf(pins, out):
    rule = "# " + "-" * 77 + "\n"
    out.write("# " + "=" * 77 + "\n")
    out.write("# canoas_top.lpf : pins, I/O standards and clocks of the image\n")
    out.write("# " + "=" * 77 + "\n")
    out.write("# Generated by tools/pinplan.py from the Trellis I/O database of %s %s.\n"
              % (DEVICE, PACKAGE))
    out.write("\n")

    out.write(rule + "# Clocks\n" + rule)
    for kind, name, mhz in CLOCKS:
        out.write('FREQUENCY %-4s %-17s %7.3f MHz;\n' % (kind, '"%s"' % name, mhz))

    assignment = allocate(pins)
    for group, ports in PLAN:
        rows = [a for a in assignment if a[0] == group]
        banks = sorted({a[3]["bank"] for a in rows})
        voltage = BANK_VCCIO[banks[0]]
        out.write("\n" + rule)
        out.write("# %s, bank%s %s (%.1f V)\n" % (group, "s" if len(banks) > 1 else "",
                                                 " and ".join(map(str, banks)), voltage))
        out.write(rule)
        for _, port, direction, pin, io_type, extra in rows:
            quoted = '"%s"' % port
            out.write('LOCATE COMP %-16s SITE "%s";\n' % (quoted, pin["ball"]))
        for _, port, direction, pin, io_type, extra in rows:
            quoted = '"%s"' % port
            attributes = ("IO_TYPE=%s %s" % (io_type, extra)).strip()
            out.write('IOBUF  PORT %-16s %s;\n' % (quoted, attributes))
    return assignment


# -----------------------------------------------------------------------------
# Datasheet tables
# -----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def doc_tables(pins):
    assignment = allocate(pins)
    bank_rows = []
    for bank in sorted(BANK_SIDE):
        total = sum(1 for p in pins.values() if p["bank"] == bank)
        if total == 0:
            continue
        flash = sum(1 for p in pins.values() if p["bank"] == bank and reserved(p))
        used = sum(2 if a[4] == "LVDS" else 1 for a in assignment if a[3]["bank"] == bank)
        vccio = "%.1f V" % BANK_VCCIO[bank] if bank in BANK_VCCIO else "unused"
        bank_rows.append((bank, BANK_SIDE[bank], vccio, total, flash, used))
    port_rows = []
    for group, port, direction, pin, io_type, extra in assignment:
        complement = partner(pins, pin["ball"]) if io_type == "LVDS" else ""
        port_rows.append((port, direction, pin["ball"], complement or "", pin["bank"],
                          io_type, pin["function"] or ""))
    out = []
    out.append(".. Tables generated by tools/pinplan.py.")
    out.append("")
    out.append("The banks of the package and their use are listed in the following table.")
    out.append("Flash counts the pins kept for the configuration flash, and an LVDS port")
    out.append("counts both pins of its pair.")
    out.append("")
    out.append(rst_table(("Bank", "Side", "VCCIO", "Pins", "Flash", "Used"), bank_rows))
    out.append("")
    out.append("Every port and its pin are listed in the following table.")
    out.append("")
    out.append(rst_table(("Port", "Dir", "Pin", "Complement", "Bank", "I/O type",
                          "Pin function"), port_rows))
    return "\n".join(out) + "\n"


BEGIN_MARK = ".. begin pinplan tables"
END_MARK = ".. end pinplan tables"


def update_doc(pins, path, write):
    with open(path) as handle:
        text = handle.read()
    start = text.find(BEGIN_MARK)
    end = text.find(END_MARK)
    if start < 0 or end < start:
        fail("%s has no pinplan table markers" % path)
    start = text.index("\n", start) + 1
    new_text = text[:start] + "\n" + doc_tables(pins) + "\n" + text[end:]
    if write:
        with open(path, "w") as handle:
            handle.write(new_text)
        return True
    return new_text == text


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
LPF_PATTERNS = [
    ("locate", re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')),
    ("iobuf", re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\S+)*)\s*;$')),
    ("freq", re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;$', re.I)),
    ("block", re.compile(r'^BLOCK\s+\w+\s*;$')),
    ("sysconfig", re.compile(r'^SYSCONFIG(\s+\w+=\S+)+\s*;$')),
]


def parse_lpf(path, text):
    locate, iobuf, freq = {}, {}, {}
    errors = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        for kind, pattern in LPF_PATTERNS:
            match = pattern.match(line)
            if match:
                break
        else:
            errors.append("%s:%d: line not understood: %s" % (path, number, line))
            continue
        if kind == "locate":
            if match.group(1) in locate:
                errors.append("%s:%d: second LOCATE for %s" % (path, number, match.group(1)))
            locate[match.group(1)] = match.group(2)
        elif kind == "iobuf":
            pairs = dict(item.split("=", 1) for item in match.group(2).split())
            if match.group(1) in iobuf:
                errors.append("%s:%d: second IOBUF for %s" % (path, number, match.group(1)))
            iobuf[match.group(1)] = pairs
        elif kind == "freq":
            freq[match.group(2)] = (match.group(1).upper(), float(match.group(3)))
    return locate, iobuf, freq, errors


def top_ports(path, top):
    """Port bits of the top module from a yosys JSON netlist."""
    if not os.path.isfile(path):
        fail("port list not found: " + path)
    with open(path) as handle:
        netlist = json.load(handle)
    if top not in netlist["modules"]:
        fail("%s does not hold module %s" % (path, top))
    ports = {}
    for name, port in netlist["modules"][top]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        names = [name] if width == 1 else ["%s[%d]" % (name, offset + i) for i in range(width)]
        for bit in names:
            ports[bit] = port["direction"]
    return ports


def planned_ports():
    plan = {}
    for group, name, width, direction, banks, io_type, function, extra in plan_ports():
        for port in bits(name, width):
            plan[port] = (direction, banks, io_type, function)
    return plan


def check_errors(pins, lpf_path, lpf_text, ports):
    locate, iobuf, freq, errors = parse_lpf(lpf_path, lpf_text)
    plan = planned_ports()

    # every top-level port placed and typed
    for port, direction in sorted(ports.items()):
        if port not in plan:
            errors.append("%s: port is not in the pin plan" % port)
            continue
        if plan[port][0] != direction:
            errors.append("%s: direction %s, plan says %s" % (port, direction, plan[port][0]))
        if port not in locate:
            errors.append("%s: no LOCATE" % port)
        if port not in iobuf or "IO_TYPE" not in iobuf[port]:
            errors.append("%s: no IOBUF with IO_TYPE" % port)
    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            errors.append("%s: constrained but not a port of the top level" % port)
    for port in sorted(plan):
        if port not in ports:
            errors.append("%s: planned but not a port of the top level" % port)

    # sites, banks and I/O standards
    sites = {}
    bank_vccio = {}
    for port, ball in sorted(locate.items()):
        if ball not in pins:
            errors.append("%s: site %s is not a user pin of %s %s" % (port, ball, DEVICE, PACKAGE))
            continue
        pin = pins[ball]
        if ball in sites:
            errors.append("%s: site %s already taken by %s" % (port, ball, sites[ball]))
        sites[ball] = port
        if reserved(pin):
            errors.append("%s: site %s (%s) belongs to the configuration flash"
                          % (port, ball, pin["function"]))
        if port not in plan:
            continue
        direction, banks, io_type, function = plan[port]
        if pin["bank"] not in banks:
            errors.append("%s: site %s is in bank %d, plan says bank %s"
                          % (port, ball, pin["bank"], "/".join(map(str, banks))))
        if function and pin["function"] != function:
            errors.append("%s: site %s is %s, plan needs %s"
                          % (port, ball, pin["function"] or "a plain pin", function))
        actual = iobuf.get(port, {}).get("IO_TYPE")
        if actual is None:
            continue
        if actual != io_type:
            errors.append("%s: IO_TYPE %s, plan says %s" % (port, actual, io_type))
        if actual not in IO_VCCIO:
            errors.append("%s: IO_TYPE %s is not used in this design" % (port, actual))
            continue
        bank_vccio.setdefault(pin["bank"], set()).add((IO_VCCIO[actual], port))
        if pin["bank"] in BANK_VCCIO and BANK_VCCIO[pin["bank"]] != IO_VCCIO[actual]:
            errors.append("%s: IO_TYPE %s needs %.1f V, bank %d is %.1f V"
                          % (port, actual, IO_VCCIO[actual], pin["bank"], BANK_VCCIO[pin["bank"]]))
        if actual == "LVDS":
            mate = partner(pins, ball)
            if pin["pio"] != "A" or mate is None:
                errors.append("%s: LVDS on %s, which is not the A (true) pin of a pair"
                              % (port, ball))
            if pin["bank"] not in TRUE_LVDS_BANKS:
                errors.append("%s: LVDS on bank %d, which is not on the left or right side"
                              % (port, pin["bank"]))
    for port, ball in locate.items():
        if iobuf.get(port, {}).get("IO_TYPE") == "LVDS" and ball in pins:
            mate = partner(pins, ball)
            if mate in sites:
                errors.append("%s: complement pin %s is taken by %s" % (port, mate, sites[mate]))
    for bank, uses in sorted(bank_vccio.items()):
        if len({v for v, _ in uses}) > 1:
            errors.append("bank %d mixes VCCIO levels: %s"
                          % (bank, ", ".join("%s %.1f V" % (p, v) for v, p in sorted(uses))))

    # clocks
    for kind, name, mhz in CLOCKS:
        if name not in freq:
            errors.append("clock %s has no FREQUENCY constraint" % name)
        elif freq[name] != (kind, mhz):
            errors.append("clock %s is constrained as %s %.3f MHz, plan says %s %.3f MHz"
                          % (name, freq[name][0], freq[name][1], kind, mhz))

    return errors


def read_text(path):
    if not os.path.isfile(path):
        fail("file not found: " + path)
    with open(path) as handle:
        return handle.read()


def check(pins, lpf_path, ports_path, top):
    ports = top_ports(ports_path, top)
    errors = check_errors(pins, lpf_path, read_text(lpf_path), ports)
    for message in errors:
        print("pinplan: " + message, file=sys.stderr)
    if errors:
        print("pinplan: FAIL, %d errors in %s" % (len(errors), lpf_path), file=sys.stderr)
        return 1
    print("pinplan: PASS, %d port bits placed and typed, %d clocks constrained in %s"
          % (len(ports), len(CLOCKS), lpf_path))
    return 0


# -----------------------------------------------------------------------------
# Self-test on broken copies
# -----------------------------------------------------------------------------
# Each case edits the good LPF and names a message that the check must give.
def replace_site(port, ball):
    pattern = re.compile(r'(LOCATE COMP "%s"\s+SITE )"[^"]+"' % re.escape(port))
    return lambda text: pattern.sub(r'\1"%s"' % ball, text)


def drop_line(fragment):
    return lambda text: "\n".join(l for l in text.splitlines() if fragment not in l)


def replace_text(old, new):
    return lambda text: text.replace(old, new)


def selftest_cases(pins, good):
    ball_of = {p["function"]: p["ball"] for p in pins.values() if p["function"]}
    bank2_a = next(p["ball"] for p in sorted(pins.values(), key=lambda p: p["ball"])
                   if p["bank"] == 2 and p["pio"] == "A" and not p["function"])
    lane_ball = re.search(r'LOCATE COMP "TX_D\[0\]"\s+SITE "([^"]+)"', good).group(1)
    bank8_plain = next(p["ball"] for p in sorted(pins.values(), key=lambda p: p["ball"])
                       if p["bank"] == 8 and not reserved(p))
    return [
        ("data lane moved to bank 2", replace_site("RX_D[3]", bank2_a), "plan says bank 3"),
        ("LVDS port on the complement pin", replace_site("TX_D[0]", partner(pins, lane_ball)),
         "not the A (true) pin"),
        ("SDRAM chip select moved to bank 8", replace_site("SDRAM_CS_N", bank8_plain),
         "plan says bank 4"),
        ("address on a flash pin", replace_site("SDRAM_A[6]", ball_of["D0/MOSI/IO0"]),
         "configuration flash"),
        ("oscillator off the PLL input", replace_site("CLK25", "D3"), "plan needs ULC_GPLL0T_IN"),
        ("two ports on one pin", replace_site("USB_A0", "B13"), "already taken"),
        ("IOBUF missing", drop_line('IOBUF  PORT "USB_FLAGA"'), "no IOBUF with IO_TYPE"),
        ("LOCATE missing", drop_line('LOCATE COMP "TX_D[10]"'), "no LOCATE"),
        ("3.3 V standard on a 2.5 V bank",
         replace_text('PORT "STATUS"         IO_TYPE=LVCMOS25', 'PORT "STATUS"         IO_TYPE=LVCMOS33'),
         "needs 3.3 V"),
        ("clock constraint missing", drop_line('"tx_sclk"'), "tx_sclk has no FREQUENCY"),
        ("clock constraint changed", replace_text('"rx_sclk"         150.000', '"rx_sclk"         100.000'),
         "plan says NET 150.000"),
        ("unknown statement", lambda t: t + "LOCATE PORT \"X\" SITE \"A2\";\n",
         "line not understood"),
        ("port not in the top level",
         lambda t: t + 'LOCATE COMP "SPARE" SITE "F26";\n', "not a port of the top level"),
    ]


def selftest(pins, lpf_path, ports_path, top):
    ports = top_ports(ports_path, top)
    good = read_text(lpf_path)
    if check_errors(pins, lpf_path, good, ports):
        fail("self-test needs a passing LPF to start from")

    cases = selftest_cases(pins, good)
    missed = 0
    for name, edit, expected in cases:
        bad = edit(good)
        if bad == good:
            print("pinplan: self-test case '%s' did not change the LPF" % name, file=sys.stderr)
            missed += 1
            continue
        errors = check_errors(pins, lpf_path, bad, ports)
        hit = [e for e in errors if expected in e]
        if hit:
            print("pinplan: self-test '%s' caught: %s" % (name, hit[0]))
        else:
            print("pinplan: self-test '%s' NOT caught, errors were %s" % (name, errors),
                  file=sys.stderr)
            missed += 1
    if missed:
        print("pinplan: FAIL, %d of %d broken copies passed the check" % (missed, len(cases)),
              file=sys.stderr)
        return 1
    print("pinplan: PASS, all %d broken copies failed the check" % len(cases))
    return 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Pin plan of canoas_top")
    parser.add_argument("--db", default=os.environ.get(
        "TRELLIS_DB", "/usr/local/share/trellis/database"))
    commands = parser.add_subparsers(dest="command", required=True)
    lpf = commands.add_parser("lpf", help="write the LPF")
    lpf.add_argument("output")
    doc = commands.add_parser("doc", help="write or compare the datasheet tables")
    doc.add_argument("rst")
    doc.add_argument("--check", action="store_true")
    chk = commands.add_parser("check", help="check an LPF against the plan and the top level")
    chk.add_argument("--lpf", required=True)
    chk.add_argument("--ports", required=True, help="yosys JSON of the top level")
    chk.add_argument("--top", default="canoas_top")
    bad = commands.add_parser("selftest", help="check broken copies of an LPF")
    bad.add_argument("--lpf", required=True)
    bad.add_argument("--ports", required=True, help="yosys JSON of the top level")
    bad.add_argument("--top", default="canoas_top")
    args = parser.parse_args()

    pins = load_pins(args.db)
    if args.command == "lpf":
        with open(args.output, "w") as handle:
            write_lpf(pins, handle)
        return 0
    if args.command == "doc":
        if args.check:
            if not update_doc(pins, args.rst, write=False):
                fail("%s tables differ from the pin plan" % args.rst)
            return 0
        update_doc(pins, args.rst, write=True)
        return 0
    if args.command == "selftest":
        return selftest(pins, args.lpf, args.ports, args.top)
    return check(pins, args.lpf, args.ports, args.top)


if __name__ == "__main__":
    sys.exit(main())
