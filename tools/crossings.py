#!/usr/bin/env python3
# ============================================================================
# crossings.py : routed delays of every clock crossing
# ============================================================================
"""Check the clock crossings of the specification on a routed design."""

import argparse
import json
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Clock nets of the image and their names in the specification
CLOCK_NETS = {
    "clk_core":   "core",
    "rx_sclk":    "rx_sclk",
    "tx_sclk":    "tx_sclk",
    "clk_bridge": "bridge",
    "clk_sdram":  "sdram",
    "CLK25":      "osc",
}

# Frequencies in MHz
FREQUENCY = {
    "core":    50.0,
    "rx_sclk": 150.0,
    "tx_sclk": 150.0,
    "bridge":  100.0,
    "sdram":   125.0,
    "osc":     25.0,
}

# Table spellings of the same clocks
ALIASES = {
    "divided":   "core",
    "tx":        "tx_sclk",
    "board":     "pin",
    "far board": "pin",
}

# ----------------------------------------------------------------------------
# Registers of every crossing in the image
# ----------------------------------------------------------------------------
# Roles: "gray", "request", "ack" and "bit" name the first synchronizer stage,
# "reset" the flops of a reset synchronizer, and "data" the source registers,
# LUT RAM or destination flops of bundled data.
# A pattern matches a register name from its start.
SB = "u_link_rx.u_bridge"
TX = "u_link_tx"
RX = "u_link_rx"
HB = "u_usb_bridge"
TW = "u_trace_writer"
TC = "u_trace_capture"
CR = "u_clock_reset"

REGISTERS = {
    # Links
    "ingress write pointer":      [("gray", rf"{SB}\.u_write_gray\.meta\b")],
    "ingress read pointer":       [("gray", rf"{SB}\.u_read_gray\.meta\b")],
    "flush request, cut pointer": [("request", rf"{SB}\.u_flush_rx\.meta\b"),
                                   ("data", rf"{SB}\.(cut_ptr|write_ptr|write_gray|write_address)\b")],
    "reset flush mark":           [("bit", rf"{SB}\.u_reset_flush_rx\.meta\b")],
    "flush acknowledge":          [("bit", rf"{SB}\.u_flush_ack\.meta\b")],
    "first opened slot":          [("request", rf"{SB}\.u_first_open\.meta\b"),
                                   ("data", rf"{SB}\.first_open_slot\b")],
    "rx alive, rx up":            [("bit", rf"{RX}\.u_rx_alive\.meta\b"),
                                   ("bit", rf"{RX}\.u_rx_up\.meta\b")],
    "aligning (rx enable)":       [("bit", rf"{RX}\.u_enable\.meta\b")],
    "rx error, framing error":    [("bit", rf"{RX}\.u_rx_error\.u_sync\.meta\b"),
                                   ("bit", rf"{RX}\.u_frame_error\.u_sync\.meta\b")],
    "forwarded clock heartbeat":  [("bit", rf"{RX}\.u_beat\.meta\b")],
    "egress write pointer":       [("gray", rf"{TX}\.u_write_gray\.meta\b")],
    "egress read pointer":        [("gray", rf"{TX}\.u_read_gray\.meta\b")],
    "length queue":               [("gray", rf"{TX}\.u_length_write\.meta\b"),
                                   ("gray", rf"{TX}\.u_length_read\.meta\b"),
                                   ("data", rf"{TX}\.length_memory\b")],
    "credit message (26 bits)":   [("request", rf"{TX}\.u_message\.u_request\.meta\b"),
                                   ("ack", rf"{TX}\.u_message\.u_ack\.meta\b"),
                                   ("data", rf"{TX}\.u_message\.held_data\b")],
    "TX_RETRAIN, retrain count":  [("bit", rf"{TX}\.u_retrain\.u_sync\.meta\b"),
                                   ("bit", rf"{TX}\.u_retrain_count\.u_sync\.meta\b")],
    "tx alive, tx state":         [("bit", rf"{TX}\.u_tx_alive\.meta\b"),
                                   ("bit", rf"{TX}\.u_state\.meta\b")],
    "core reset into tx_sclk":    [("reset", rf"{TX}\.u_fifo_reset\.meta\b")],
    "credit lines":               [("bit", rf"{TX}\.u_credit\.u_line\.meta\b")],

    # Host bridge, resets and trace
    "Host words and stimulus":    [("gray", rf"{HB}\.host_words\.wr_gray_meta\b"),
                                   ("data", rf"{HB}\.host_words\.storage\b")],
    "Host words read pointer":    [("gray", rf"{HB}\.host_words\.rd_gray_meta\b")],
    "Replies and read data":      [("gray", rf"{HB}\.reply_words\.wr_gray_meta\b"),
                                   ("data", rf"{HB}\.reply_words\.storage\b")],
    "Replies read pointer":       [("gray", rf"{HB}\.reply_words\.rd_gray_meta\b")],
    "Core reset into the host FIFOs":   [("reset", rf"{HB}\.bridge_reset_sync\[0\]")],
    "Bridge reset into the host FIFOs": [("reset", rf"{HB}\.core_reset_sync\[0\]")],
    "Ingress clock activity":       [("bit", rf"{CR}\.rx_tick_sync\[0\]")],
    "Reset release, core domain":   [("reset", rf"{CR}\.u_sync_(core|div)\.stages\[0\]")],
    "Reset release, bridge domain": [("reset", rf"{CR}\.u_sync_bridge\.stages\[0\]")],
    "Reset release, sdram domain":  [("reset", rf"{CR}\.u_sync_sdram\.stages\[0\]")],
    "Reset release, oscillator":    [("reset", rf"{CR}\.u_sync_(osc|tx_osc)\.stages\[0\]")],
    "rx ready into the rx reset":   [("reset", rf"{CR}\.u_sync_rx\.stages\[0\]")],
    "tx ready into the tx reset":   [("reset", rf"{CR}\.u_sync_tx\.stages\[0\]")],
    "Trace entries, two FIFOs":     [("gray", rf"{TC}\.(g_input_bank\[[0-2]\]\.input|output)_fifo\.wr_gray_meta\b")],
    "Trace FIFO read pointers":     [("gray", rf"{TC}\.(g_input_bank\[[0-2]\]\.input|output)_fifo\.rd_gray_meta\b")],
    "Core reset into the trace FIFOs": [("reset", rf"{TC}\.fifo_reset_sync\[0\]")],
    "Tags of dropped entries":      [("gray", rf"{TC}\.return_fifo\.wr_gray_meta\b"),
                                     ("data", rf"{TC}\.return_fifo\.g_lut\.storage\b")],
    "Tag FIFO read pointer":        [("gray", rf"{TC}\.return_fifo\.rd_gray_meta\b")],
    "SDRAM ready to the trace capture": [("bit", rf"{TC}\.ready_sync\[0\]")],
    "TRACE_CTRL.RESTART":           [("bit", rf"{TW}\.u_restart\.u_sync\.meta\b")],
    "Memory read request":          [("request", rf"{TW}\.u_read_request\.u_request\.meta\b"),
                                     ("ack", rf"{TW}\.u_read_request\.u_ack\.meta\b"),
                                     ("data", rf"{TW}\.u_read_request\.held_data\b")],
    "Memory read data":             [("gray", rf"{TW}\.u_read_fifo\.u_wr_gray\.meta\b"),
                                     ("data", rf"{TW}\.u_read_fifo\.storage\b")],
    "Memory read FIFO read pointer": [("gray", rf"{TW}\.u_read_fifo\.u_rd_gray\.meta\b")],
    "Core or bridge reset, read path": [("reset", rf"{TW}\.u_(link_reset_sdram|core_up_async)\.meta\b")],
    "SDRAM or bridge reset, read path": [("reset", rf"{TW}\.u_link_reset_core\.meta\b")],
    "Trace status and write pointer": [("request", rf"{TW}\.u_status\.u_request\.meta\b"),
                                       ("ack", rf"{TW}\.u_status\.u_ack\.meta\b"),
                                       ("data", rf"{TW}\.u_status\.held_data\b")],
}

SYNCHRONIZER_ROLES = ("gray", "request", "ack", "bit")


class CheckError(Exception):
    pass


def clock_of_net(name):
    """Specification clock of a clock net, without global-net decoration."""
    name = name.replace("$glbnet$", "")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return CLOCK_NETS.get(name, "net " + name)


def period(clock):
    if clock not in FREQUENCY:
        raise CheckError(f"no frequency for clock '{clock}'")
    return 1000.0 / FREQUENCY[clock]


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
                    for number, (left, _) in enumerate(spans):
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


def clock_names(text, line_number):
    """Clocks of one table cell, where "core or bridge" names either."""
    names = []
    for part in text.split(" or "):
        name = ALIASES.get(part.strip(), part.strip())
        if name != "pin" and name not in FREQUENCY:
            raise CheckError(f"specification line {line_number}: unknown clock '{part.strip()}'")
        names.append(name)
    return names


def parse_bound(text, line_number):
    """Bound cell as a dictionary of its parts."""
    text = text.strip()
    patterns = (
        (r"^(\d+) cycles?$",                         ("cycles",)),
        (r"^skew ([0-9.]+) ns$",                     ("skew",)),
        (r"^skew ([0-9.]+) ns, data (\d+) cycles?$", ("skew", "data")),
        (r"^data (\d+) cycles?$",                    ("data",)),
    )
    for pattern, names in patterns:
        match = re.match(pattern, text)
        if match:
            return {name: float(value) for name, value in zip(names, match.groups())}
    raise CheckError(f"specification line {line_number}: cannot read the bound '{text}'")


def crossing_rows(spec_path):
    lines = open(spec_path, encoding="utf-8").read().splitlines()
    crossings = []
    for line_number, rows in simple_tables(lines):
        header = [cell.lower() for cell in rows[0]] if rows else []
        if "method" not in header or "bound" not in header:
            continue
        for row in rows[1:]:
            record = dict(zip(header, row))
            if "from, to" in record:
                parts = record["from, to"].split(",")
                if len(parts) != 2:
                    raise CheckError(f"specification line {line_number}: cannot read '{record['from, to']}'")
                pairs = [(source, destination) for source in clock_names(parts[0], line_number)
                         for destination in clock_names(parts[1], line_number)]
            elif "source" in record and "destination" in record:
                sources = [clock_names(p, line_number) for p in record["source"].split(",")]
                destinations = [clock_names(p, line_number) for p in record["destination"].split(",")]
                if len(sources) != len(destinations):
                    raise CheckError(f"specification line {line_number}: clock columns differ in length")
                pairs = [(source, destination) for column_sources, column_destinations in zip(sources, destinations)
                         for source in column_sources for destination in column_destinations]
            else:
                raise CheckError(f"specification line {line_number}: crossing table without clock columns")
            same_clock = "same clock" in record["method"]
            crossings.append({
                "signal": record.get("signal", ""),
                "line": line_number,
                "pairs": pairs,
                "method": record["method"],
                "same clock": same_clock,
                "bound": None if same_clock else parse_bound(record["bound"], line_number),
            })
    if not crossings:
        raise CheckError("no crossing table found in the specification")
    return crossings


# ----------------------------------------------------------------------------
# Routed netlist and SDF
# ----------------------------------------------------------------------------
def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """Instance and pin of an SDF pin path, split at the last unescaped slash."""
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    if not match:
        raise CheckError(f"SDF: cannot read the pin '{text}'")
    return unescape(match.group(1)), match.group(2)


def delay_pair(texts):
    """(min, max) in ns over the rise and fall triples of an SDF delay."""
    values = []
    for text in texts:
        for number in text.split(":"):
            if number:
                values.append(float(number) / 1000.0)
    if not values:
        raise CheckError(f"SDF: empty delay {texts}")
    return min(values), max(values)


def read_sdf(path):
    text = open(path, encoding="utf-8").read()
    if "(DELAYFILE" not in text:
        raise CheckError(f"{path} is not an SDF file")
    timescale = re.search(r"\(TIMESCALE\s+(\S+)\)", text)
    if not timescale or timescale.group(1) != "1ps":
        raise CheckError(f"{path}: expected TIMESCALE 1ps")

    interconnect = {}
    for match in re.finditer(r"\(INTERCONNECT\s+(\S+)\s+(\S+)((?:\s+\([0-9.:]*\))+)\)", text):
        driver = split_pin(match.group(1))
        sink = split_pin(match.group(2))
        interconnect[(driver, sink)] = delay_pair(re.findall(r"\(([0-9.:]*)\)", match.group(3)))
    if len(interconnect) != text.count("(INTERCONNECT "):
        raise CheckError(f"{path}: {text.count('(INTERCONNECT ') - len(interconnect)} INTERCONNECT entries not read")

    arcs = defaultdict(list)
    setup = {}
    read_entries = 0
    for block in re.split(r"\n\s*\(CELL\b", text)[1:]:
        match = re.match(r"\s*\(CELLTYPE\s+\"[^\"]+\"\)\s+\(INSTANCE\s*((?:\\.|[^)\\])*)\)", block)
        if not match:
            raise CheckError(f"SDF: cannot read the cell header '{block[:80].strip()}'")
        instance = unescape(match.group(1).strip())
        body = block[match.end():]
        for arc in re.finditer(r"\(IOPATH\s+(\S+)\s+(\S+)((?:\s+\([0-9.:]*\))+)\)", body):
            delays = delay_pair(re.findall(r"\(([0-9.:]*)\)", arc.group(3)))
            arcs[instance].append((arc.group(1), arc.group(2), delays))
            read_entries += 1
        # nextpnr 0.11 writes the flop's data check in the hold field, so the
        # larger of the two is taken as the setup time
        for check in re.finditer(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+([^)\s]+)\)\s+"
                                 r"\((?:posedge|negedge)\s+([^)\s]+)\)\s+\(([0-9.:]*)\)\s+\(([0-9.:]*)\)", body):
            key = (instance, check.group(1))
            value = delay_pair([check.group(3), check.group(4)])[1]
            setup[key] = (max(setup.get(key, (0.0,))[0], value), check.group(2))
            read_entries += 1
    unread = text.count("(IOPATH ") + text.count("(SETUPHOLD ") - read_entries
    if unread:
        raise CheckError(f"{path}: {unread} IOPATH or SETUPHOLD entries not read")
    if not interconnect or not arcs:
        raise CheckError(f"{path}: no INTERCONNECT or IOPATH entries")
    return interconnect, arcs, setup


class Design:
    """Routed netlist with SDF delays, timed from each crossing's source flops."""

    LAUNCH_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK"}
    CAPTURE_TYPES = {"TRELLIS_FF", "TRELLIS_COMB", "DP16KD"}
    ASYNC_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF", "DELAYG", "EHXPLLL"}

    def __init__(self, netlist_path, sdf_path):
        data = json.load(open(netlist_path, encoding="utf-8"))
        modules = data.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"{netlist_path}: expected one flattened module, found {len(modules)}")
        top = next(iter(modules.values()))
        self.cells = top["cells"]
        self.interconnect, self.arcs, self.setup = read_sdf(sdf_path)

        self.net_name = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or net.get("hide_name", 0) == 0
                                             and len(name) < len(self.net_name[bit])):
                    self.net_name[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)

        self.arcs_into = defaultdict(list)
        self.launch = {}
        for instance, arcs in self.arcs.items():
            for source_pin, output, delays in arcs:
                if source_pin in self.LAUNCH_PINS:
                    self.launch[(instance, output)] = (source_pin, delays)
                else:
                    self.arcs_into[(instance, output)].append((source_pin, delays))

        self.checked = defaultdict(list)
        for instance, pin in self.setup:
            self.checked[instance].append(pin)

        self.flops = {name: cell for name, cell in self.cells.items() if cell["type"] == "TRELLIS_FF"}
        if not self.flops:
            raise CheckError(f"{netlist_path}: no TRELLIS_FF cells (not a packed ECP5 netlist)")
        missing = [name for name in self.flops if (name, "Q") not in self.launch]
        if missing:
            raise CheckError(f"SDF has no clock-to-out for {len(missing)} flops, first {missing[0]}")
        self.untimed = set()
        self.domain_memo = {}
        self.arrival_memo = {}

    # Names
    def bit_of(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock(self, cell, port=None):
        """Clock of a flop or LUT RAM, or the clock that checks one input."""
        pin = "WCK" if "WCK" in self.cells[cell]["connections"] else "CLK"
        if port is not None and (cell, port) in self.setup:
            pin = self.setup[(cell, port)][1]
        bit = self.bit_of(cell, pin)
        if bit is None:
            return None
        return clock_of_net(self.net_name.get(bit, f"${bit}"))

    def capture_pins(self, cell):
        """Inputs of a flop, LUT RAM or block RAM that a clock checks."""
        if self.cells[cell]["type"] not in self.CAPTURE_TYPES:
            return []
        return [pin for pin in self.checked.get(cell, []) if self.bit_of(cell, pin) is not None]

    def register_names(self, cell):
        """Names of a register: its output net, and its cell name when that
        was taken from the register itself. Synthesis names other cells
        after any net nearby, so those names are not used."""
        if self.cells[cell]["type"] != "TRELLIS_FF":
            return [cell]
        names = []
        bit = self.bit_of(cell, "Q")
        if bit is not None and bit in self.net_name:
            names.append(self.net_name[bit])
        own = re.match(r"^(.*)_TRELLIS_FF_Q(_\d+)?$", cell)
        if own:
            names.append(own.group(1))
        return names or [cell]

    # Sources
    def source_of(self, cell, port):
        """(source id, domain, launch delay) when an output pin starts a path."""
        kind = self.cells[cell]["type"]
        if (cell, port) in self.launch:
            clock_pin, delays = self.launch[(cell, port)]
            bit = self.bit_of(cell, clock_pin)
            clock = clock_of_net(self.net_name.get(bit, f"${bit}")) if bit is not None else None
            return cell, clock, delays
        if kind in self.ASYNC_TYPES:
            return cell, "pin", (0.0, 0.0)
        return None

    def data_port(self, flop):
        """A flop takes its data on DI from its own slice's LUT, or on M."""
        return "M" if self.bit_of(flop, "M") is not None else "DI"

    def sink_delay(self, driver, sink):
        key = (driver, sink)
        if key in self.interconnect:
            return self.interconnect[key]
        raise CheckError(f"SDF has no interconnect delay {driver[0]}/{driver[1]} -> {sink[0]}/{sink[1]}")

    def fanin(self, cell, port):
        """Driver pin and wire delay of an input pin, None for a constant."""
        bit = self.bit_of(cell, port)
        if bit is None or bit not in self.driver:
            return None
        driver = self.driver[bit]
        return driver, self.sink_delay(driver, (cell, port))

    def output_sources(self, cell, port):
        """Launches and combinational inputs behind one output pin."""
        launches = []
        source = self.source_of(cell, port)
        if source:
            launches.append(source)
        inputs = self.arcs_into.get((cell, port), [])
        # LUT RAM is written on WCK and read through its address inputs, and
        # the SDF gives no write-to-read arc, so its word launches with zero
        # delay at the write clock edge
        if self.cells[cell]["parameters"].get("MODE") == "DPRAM" and port == "F":
            launches.append((cell, self.clock(cell), (0.0, 0.0)))
        connected = any(self.bit_of(cell, name) is not None
                        for name, direction in self.cells[cell]["port_directions"].items()
                        if direction == "input")
        # An output with no arc on a cell that has arcs is driven by a
        # constant input, as the unused write data of LUT RAM is
        if not launches and not inputs and connected and cell not in self.arcs:
            self.untimed.add(self.cells[cell]["type"])
        return launches, inputs

    # Domains reaching a pin
    def domains(self, cell, port):
        key = (cell, port)
        if key in self.domain_memo:
            return self.domain_memo[key]
        self.domain_memo[key] = frozenset()
        found = set()
        entry = self.fanin(cell, port)
        if entry:
            (driver_cell, driver_port), _ = entry
            launches, inputs = self.output_sources(driver_cell, driver_port)
            for _, domain, _ in launches:
                found.add(domain)
            for input_port, _ in inputs:
                found |= self.domains(driver_cell, input_port)
        result = frozenset(found)
        self.domain_memo[key] = result
        return result

    # Arrival at a pin from each foreign source: (max, min, cells on the path)
    def arrivals(self, cell, port, own):
        key = (cell, port, own)
        if key in self.arrival_memo:
            return self.arrival_memo[key]
        self.arrival_memo[key] = {}
        result = {}
        entry = self.fanin(cell, port)
        if entry:
            (driver_cell, driver_port), (wire_min, wire_max) = entry
            launches, inputs = self.output_sources(driver_cell, driver_port)
            for source, domain, (launch_min, launch_max) in launches:
                if domain != own:
                    merge(result, source, domain, launch_max + wire_max, launch_min + wire_min, 0)
            for input_port, (arc_min, arc_max) in inputs:
                if not self.domains(driver_cell, input_port) - {own}:
                    continue
                for source, (domain, late, early, depth) in self.arrivals(driver_cell, input_port, own).items():
                    merge(result, source, domain, late + arc_max + wire_max, early + arc_min + wire_min, depth + 1)
        self.arrival_memo[key] = result
        return result


def merge(table, source, domain, late, early, depth):
    if source in table:
        old = table[source]
        table[source] = (domain, max(old[1], late), min(old[2], early), max(old[3], depth))
    else:
        table[source] = (domain, late, early, depth)


# ----------------------------------------------------------------------------
# Crossing endpoints
# ----------------------------------------------------------------------------
class Endpoint:
    def __init__(self, design, flop, port):
        self.flop = flop
        self.port = port
        self.names = design.register_names(flop)
        self.clock = design.clock(flop, port)
        self.sources = design.arrivals(flop, port, self.clock)
        self.setup = design.setup.get((flop, port), (0.0, None))[0]

    @property
    def name(self):
        return self.names[0]


def crossing_endpoints(design):
    """Every captured input reached from a flop or RAM of another clock."""
    endpoints = []
    for cell in design.cells:
        for port in design.capture_pins(cell):
            own = design.clock(cell, port)
            if design.domains(cell, port) - {own, "pin", None}:
                endpoints.append(Endpoint(design, cell, port))
    return endpoints


def matches(pattern, names):
    return any(re.match(pattern, name) for name in names)


# ----------------------------------------------------------------------------
# Checks of one row
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def add(self, signal, part, source, destination, figure, bound, result):
        self.failures += result.startswith("FAIL")
        self.lines.append(f"{signal[:34]:<34} {part:<10} {source:<8} {destination:<8} "
                          f"{figure:>9} {bound:>9}  {result}")


def endpoints_for(design, endpoints, role, pattern):
    """(endpoint, sources) of one role, with the flops that match but cross
    nothing. Bundled data takes the sources that match, or every source of a
    destination that matches, on the row's own clock pairs."""
    if role == "data":
        found = []
        for endpoint in endpoints:
            if endpoint.port == "LSR":
                continue
            if matches(pattern, endpoint.names):
                found.append((endpoint, list(endpoint.sources)))
            else:
                taken = [source for source in endpoint.sources
                         if matches(pattern, design.register_names(source))]
                if taken:
                    found.append((endpoint, taken))
        return found, []

    data = role != "reset"
    found = [e for e in endpoints if (e.port != "LSR") == data and matches(pattern, e.names)]
    seen = {e.flop for e in found}
    idle = []
    for flop in design.flops:
        if flop not in seen and matches(pattern, design.register_names(flop)):
            endpoint = Endpoint(design, flop, design.data_port(flop) if data else "LSR")
            if endpoint.sources:
                found.append(endpoint)
            else:
                idle.append(flop)

    # Later stages of a reset synchronizer, which synthesis may rename
    if role == "reset":
        stages = {design.bit_of(e.flop, "Q"): design.bit_of(e.flop, "LSR") for e in found}
        taken = {e.flop for e in found}
        for flop in design.flops:
            data_bit = design.bit_of(flop, design.data_port(flop))
            if flop not in taken and data_bit in stages and design.bit_of(flop, "LSR") == stages[data_bit]:
                found.append(Endpoint(design, flop, "LSR"))
    return [(e, list(e.sources)) for e in found], idle


def check_row(design, endpoints, crossing, report, claimed):
    signal = crossing["signal"]
    pairs = crossing["pairs"]
    if crossing["same clock"]:
        report.add(signal, "", "", "", "", "", "not a crossing in the image (same clock with enable)")
        return
    roles = REGISTERS.get(signal)
    if not roles:
        report.add(signal, "", "", "", "", "", "FAIL: no registers known for this row")
        return
    bound = crossing["bound"]
    kinds = {role for role, _ in roles}
    if "skew" in bound and "gray" not in kinds or "data" in bound and "data" not in kinds \
            or "cycles" in bound and kinds & {"gray", "data"}:
        report.add(signal, "", "", "", "", "", f"FAIL: bound does not suit its registers ({', '.join(sorted(kinds))})")
        return

    for role, pattern in roles:
        found, idle = endpoints_for(design, endpoints, role, pattern)
        for flop in idle:
            report.add(signal, role, "", "", "", "", f"FAIL: {flop} is fed by no flop of another clock")
        if not found:
            report.add(signal, role, "", "", "missing", "", f"FAIL: no crossing register matches {pattern}")
            continue

        # Clock pairs and first stages
        groups = defaultdict(list)
        wrong = defaultdict(list)
        for endpoint, sources in found:
            for source in sources:
                domain = endpoint.sources[source][0]
                pair = (endpoint.clock, domain) if role == "ack" else (domain, endpoint.clock)
                if role == "data" and pair not in pairs:
                    continue
                claimed.add((endpoint.flop, endpoint.port, source))
                if pair in pairs:
                    groups[(domain, endpoint.clock)].append((endpoint, source))
                else:
                    wrong[(domain, endpoint.clock)].append(endpoint.name)
        for (source, destination), names in sorted(wrong.items(), key=str):
            report.add(signal, f"{role}/{len(names)}", str(source), str(destination), "", "",
                       f"FAIL: clocks not listed for this row, first {names[0]}")
        if role in SYNCHRONIZER_ROLES:
            logic = [endpoint.name for endpoint, _ in found if len(endpoint.sources) != 1
                     or max(value[3] for value in endpoint.sources.values()) > 1]
            if logic:
                report.add(signal, f"{role}/{len(logic)}", "", "", "", "",
                           f"FAIL: first stage behind logic, first {logic[0]}")

        for (source, destination), members in sorted(groups.items(), key=str):
            late = max(endpoint.sources[name][1] for endpoint, name in members)
            count = len({endpoint.flop + endpoint.port for endpoint, _ in members})
            part = f"{role}/{count}"
            if role == "gray":
                early = min(endpoint.sources[name][2] for endpoint, name in members)
                limit = min(period(c) for c in (source, destination) if c != "pin")
                skew = late - early
                if bound["skew"] > limit + 0.005:
                    report.add(signal, part, source, destination, f"{skew:.2f}", f"{bound['skew']:.2f}",
                               f"FAIL: bound above the shorter period {limit:.2f} ns")
                    continue
                result = "pass" if skew <= bound["skew"] else "FAIL"
                report.add(signal, part, source, destination, f"{skew:.2f}", f"{bound['skew']:.2f}", result)
            elif role == "data":
                setup = max(endpoint.setup for endpoint, _ in members)
                limit = bound["data"] * period(destination) - setup
                result = "pass" if late <= limit else "FAIL"
                report.add(signal, part, source, destination, f"{late:.2f}", f"{limit:.2f}", result)
            elif role in ("request", "ack"):
                report.add(signal, part, source, destination, f"{late:.2f}", "", "found, delay not credited")
            else:
                limit = bound["cycles"] * period(destination)
                result = "pass" if late <= limit else "FAIL"
                report.add(signal, part, source, destination, f"{late:.2f}", f"{limit:.2f}", result)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spec", help="specification with the crossing tables")
    parser.add_argument("netlist", help="routed netlist written by nextpnr --write")
    parser.add_argument("sdf", help="routed delays written by nextpnr --sdf")
    args = parser.parse_args()

    sys.setrecursionlimit(200000)
    report = Report()
    try:
        crossings = crossing_rows(args.spec)
        design = Design(args.netlist, args.sdf)
        endpoints = crossing_endpoints(design)
        claimed = set()
        for crossing in crossings:
            check_row(design, endpoints, crossing, report, claimed)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"crossings: FAIL: {error}")
        return 1

    # Crossings that no row lists, one line per register and clock pair
    unlisted = defaultdict(int)
    for endpoint in endpoints:
        for source, (domain, *_) in endpoint.sources.items():
            if domain != "pin" and (endpoint.flop, endpoint.port, source) not in claimed:
                register = re.sub(r"\[\d+\]$", "", endpoint.name)
                unlisted[(register, str(domain), str(endpoint.clock))] += 1
    for (register, source, destination), count in sorted(unlisted.items()):
        report.add("not in the tables", f"paths/{count}", source, destination, "", "",
                   f"FAIL: {register} crosses clocks")

    print(f"{'Signal':<34} {'Part':<10} {'From':<8} {'To':<8} {'Figure ns':>9} {'Bound ns':>9}  Result")
    print("\n".join(report.lines))
    if design.untimed:
        print(f"cells without timing arcs, not followed: {', '.join(sorted(design.untimed))}")
    print(f"crossings: {'PASS' if report.failures == 0 else 'FAIL'} ({report.failures} failing)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
