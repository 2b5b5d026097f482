#!/usr/bin/env python3
# ============================================================================
# reset_domains.py : reset assertion paths between domains in a netlist
# ============================================================================
"""Find logic of one reset domain that another domain's reset reaches.

The netlist is the yosys JSON of a flattened design after proc, with
memories collected. A flop with an asynchronous reset, set or load changes
at any time while its reset asserts. Its reset domain is the set of reset
ports that its asynchronous pin reaches, through reset synchronizers and
gates. Every other sequential element (a flop without an asynchronous pin,
a memory write port or a clocked read port) belongs to the domain that
--clock gives its clock.

A path is a violation when the combinational cone of a sequential element's
data, enable or synchronous reset pins holds an asynchronously reset flop,
or a reset port, whose domain is not part of the element's own domain. The
one exception is the first stage of a synchronizer: a flop whose data pin
is driven straight from the other domain's net and whose output drives
exactly one flop of the same clock, straight into its data pin.
"""

import argparse
import json
import sys
from collections import defaultdict

FLOPS = {
    "$dff":    ([], ["D"]),
    "$dffe":   ([], ["D", "EN"]),
    "$sdff":   ([], ["D", "SRST"]),
    "$sdffe":  ([], ["D", "EN", "SRST"]),
    "$sdffce": ([], ["D", "EN", "SRST"]),
    "$adff":   (["ARST"], ["D"]),
    "$adffe":  (["ARST"], ["D", "EN"]),
    "$aldff":  (["ALOAD"], ["D", "AD"]),
    "$aldffe": (["ALOAD"], ["D", "AD", "EN"]),
    "$dffsr":  (["SET", "CLR"], ["D"]),
    "$dffsre": (["SET", "CLR"], ["D", "EN"]),
}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}


class CheckError(Exception):
    pass


def param_int(value):
    if isinstance(value, int):
        return value
    if any(ch not in "01" for ch in value):
        raise CheckError(f"parameter value {value!r} is not a binary number")
    return int(value, 2)


def param_bits(value, count):
    """Per-port flags of a memory parameter, port 0 first."""
    if isinstance(value, int):
        value = format(value, f"0{count}b")
    return [value[len(value) - 1 - index] == "1" for index in range(count)]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        self.driver = {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} has no port directions")
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers[bit].append((name, port, index))

    def name(self, bit):
        return self.names.get(bit, f"bit {bit}")

    def pin(self, cell, port):
        return self.cells[cell]["connections"].get(port, [])


# ----------------------------------------------------------------------------
# Combinational fan-in
# ----------------------------------------------------------------------------
def comb_inputs(netlist, cell_name, port, index):
    """Input bits of a combinational cell that drive one of its output bits."""
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    if kind == "$mem_v2":
        params = cell["parameters"]
        ports = param_int(params["RD_PORTS"])
        width = param_int(params["WIDTH"])
        abits = param_int(params["ABITS"])
        clocked = param_bits(params["RD_CLK_ENABLE"], ports)
        read_port = index // width
        if clocked[read_port]:
            return None
        return netlist.pin(cell_name, "RD_ADDR")[read_port * abits:(read_port + 1) * abits]
    if kind in LATCHES:
        return netlist.pin(cell_name, "D")
    bits = []
    for other, other_bits in cell["connections"].items():
        if cell["port_directions"][other] == "input":
            bits.extend(other_bits)
    return bits


class Cones:
    """Asynchronous sources of every bit, as {domain: example source}."""

    def __init__(self, netlist, flop_domains, reset_ports):
        self.netlist = netlist
        self.flop_domains = flop_domains
        self.reset_ports = reset_ports
        self.memo = {}

    def sources(self, start):
        if not isinstance(start, int):
            return {}
        if start in self.memo:
            return self.memo[start]
        # Iterative depth-first walk, because cones run thousands of cells deep
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            inputs = self.inputs_of(bit)
            if not expanded and inputs:
                stack.append((bit, True))
                stack.extend((other, False) for other in inputs if other not in self.memo)
                continue
            result = dict(self.own_source(bit))
            for other in inputs:
                for domain, example in self.memo.get(other, {}).items():
                    result.setdefault(domain, example)
            self.memo[bit] = result
        return self.memo[start]

    def inputs_of(self, bit):
        if bit in self.netlist.ports or bit not in self.netlist.driver:
            return []
        cell, port, index = self.netlist.driver[bit]
        kind = self.netlist.cells[cell]["type"]
        if kind in FLOPS:
            return []
        inputs = comb_inputs(self.netlist, cell, port, index)
        return [other for other in (inputs or []) if isinstance(other, int)]

    def own_source(self, bit):
        if bit in self.netlist.ports:
            name = self.netlist.ports[bit]
            base = name.split("[")[0]
            if base in self.reset_ports:
                return {frozenset([base]): name}
            return {}
        if bit not in self.netlist.driver:
            return {}
        cell, _, _ = self.netlist.driver[bit]
        domain = self.flop_domains.get(cell)
        if domain:
            return {domain: self.netlist.name(bit)}
        return {}


# ----------------------------------------------------------------------------
# Domains of the asynchronous pins and of the clocks
# ----------------------------------------------------------------------------
def async_roots(netlist, bits, reset_ports, seen=None):
    """Reset ports behind an asynchronous pin, through synchronizers."""
    seen = set() if seen is None else seen
    roots = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.ports:
            base = netlist.ports[bit].split("[")[0]
            if base not in reset_ports:
                raise CheckError(f"asynchronous pin reached from input {netlist.ports[bit]}, "
                                 "which is not a reset port")
            roots.add(base)
            continue
        if bit not in netlist.driver:
            raise CheckError(f"asynchronous pin reaches undriven net {netlist.name(bit)}")
        cell, port, index = netlist.driver[bit]
        kind = netlist.cells[cell]["type"]
        if kind in FLOPS:
            pins, _ = FLOPS[kind]
            for pin in pins:
                stack.extend(bit for bit in netlist.pin(cell, pin) if isinstance(bit, int))
            continue
        stack.extend(other for other in comb_inputs(netlist, cell, port, index) or []
                     if isinstance(other, int))
    return roots


def async_pin_bits(netlist, cell):
    kind = netlist.cells[cell]["type"]
    pins, _ = FLOPS[kind]
    bits = []
    for pin in pins:
        bits.extend(bit for bit in netlist.pin(cell, pin) if isinstance(bit, int))
    return bits


def clock_root(netlist, bits):
    """Name of the port or flop output that a clock pin is derived from."""
    roots = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.ports:
            roots.add(netlist.ports[bit])
            continue
        if bit not in netlist.driver:
            raise CheckError(f"clock pin reaches undriven net {netlist.name(bit)}")
        cell, port, index = netlist.driver[bit]
        kind = netlist.cells[cell]["type"]
        if kind in FLOPS:
            roots.add(netlist.name(bit))
            continue
        if kind in LATCHES:
            continue
        stack.extend(other for other in comb_inputs(netlist, cell, port, index) or []
                     if isinstance(other, int))
    return roots


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def sequential_sinks(netlist):
    """(element, clock bits, domain pins, sink bits) of every sequential sink."""
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in FLOPS:
            pins, data = FLOPS[kind]
            width = param_int(cell["parameters"]["WIDTH"])
            shared = []
            for pin in data:
                if pin in ("EN", "SRST"):
                    shared.extend(netlist.pin(name, pin))
            for index in range(width):
                bits = list(shared)
                for pin in data:
                    if pin in ("D", "AD"):
                        bits.append(netlist.pin(name, pin)[index])
                yield (name, index), netlist.pin(name, "CLK"), bool(pins), bits
        elif kind == "$mem_v2":
            params = cell["parameters"]
            rd_ports = param_int(params["RD_PORTS"])
            wr_ports = param_int(params["WR_PORTS"])
            width = param_int(params["WIDTH"])
            abits = param_int(params["ABITS"])
            rd_clocked = param_bits(params["RD_CLK_ENABLE"], rd_ports)
            wr_clocked = param_bits(params["WR_CLK_ENABLE"], wr_ports)
            for port in range(wr_ports):
                if not wr_clocked[port]:
                    raise CheckError(f"memory {name} has an unclocked write port")
                bits = (netlist.pin(name, "WR_EN")[port * width:(port + 1) * width]
                        + netlist.pin(name, "WR_ADDR")[port * abits:(port + 1) * abits]
                        + netlist.pin(name, "WR_DATA")[port * width:(port + 1) * width])
                yield f"{name} write port {port}", netlist.pin(name, "WR_CLK")[port:port + 1], False, bits
            for port in range(rd_ports):
                if not rd_clocked[port]:
                    continue
                arst = netlist.pin(name, "RD_ARST")[port:port + 1]
                if any(isinstance(bit, int) for bit in arst):
                    raise CheckError(f"memory {name} read port {port} has an asynchronous reset")
                bits = (netlist.pin(name, "RD_ADDR")[port * abits:(port + 1) * abits]
                        + netlist.pin(name, "RD_EN")[port:port + 1]
                        + netlist.pin(name, "RD_SRST")[port:port + 1])
                yield f"{name} read port {port}", netlist.pin(name, "RD_CLK")[port:port + 1], False, bits
        elif kind in LATCHES or kind.startswith("$_"):
            if kind.startswith("$_"):
                raise CheckError(f"cell {name} of type {kind} is a gate-level cell; run the check before techmap")
        elif kind.startswith("$") is False:
            raise CheckError(f"cell {name} is an instance of {kind}; the netlist must be flattened")


def first_stage(netlist, cell, index, clock):
    """True for a synchronizer's first flop: straight in, one flop out."""
    kind = netlist.cells[cell]["type"]
    _, data = FLOPS[kind]
    if "EN" in data or "SRST" in data:
        return False
    source = netlist.pin(cell, "D")[index]
    if not isinstance(source, int):
        return False
    if source not in netlist.ports and netlist.cells[netlist.driver[source][0]]["type"] not in FLOPS:
        return False
    output = netlist.pin(cell, "Q")[index]
    readers = netlist.readers.get(output, [])
    if len(readers) != 1:
        return False
    reader, port, _ = readers[0]
    if netlist.cells[reader]["type"] not in FLOPS or port != "D":
        return False
    return clock_root(netlist, netlist.pin(reader, "CLK")) == clock


def check(netlist, reset_ports, clock_domains):
    flop_domains = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOPS and FLOPS[cell["type"]][0]:
            roots = async_roots(netlist, async_pin_bits(netlist, name), reset_ports)
            if not roots:
                raise CheckError(f"flop {name} has an asynchronous pin that reaches no reset port")
            flop_domains[name] = frozenset(roots)

    cones = Cones(netlist, flop_domains, reset_ports)
    violations = []
    synchronizers = 0
    for element, clock_bits, has_async, bits in sequential_sinks(netlist):
        clock = clock_root(netlist, clock_bits)
        if has_async:
            own = flop_domains[element[0]]
        else:
            if len(clock) != 1 or next(iter(clock)) not in clock_domains:
                raise CheckError(f"{element}: clock root {sorted(clock)} has no --clock domain")
            own = frozenset([clock_domains[next(iter(clock))]])
        foreign = {}
        for bit in bits:
            for domain, example in cones.sources(bit).items():
                if not domain <= own:
                    foreign.setdefault(domain, example)
        if not foreign:
            continue
        if isinstance(element, tuple):
            cell, index = element
            if first_stage(netlist, cell, index, clock):
                synchronizers += 1
                continue
            target = netlist.name(netlist.pin(cell, "Q")[index])
        else:
            target = element
        for domain, example in sorted(foreign.items(), key=lambda item: sorted(item[0])):
            violations.append((sorted(domain), example, sorted(own), target))
    return flop_domains, synchronizers, violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="yosys JSON, flattened, after proc and memory_collect")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True,
                        help="asynchronous reset port (repeat)")
    parser.add_argument("--clock", action="append", required=True,
                        help="CLOCK_ROOT=RESET_PORT: domain of unreset elements on a clock (repeat)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        if args.top not in design.get("modules", {}):
            raise CheckError(f"module {args.top} not in {args.netlist}")
        clock_domains = {}
        for item in args.clock:
            root, _, reset = item.partition("=")
            if reset not in args.reset:
                raise CheckError(f"--clock {item}: {reset} is not a --reset port")
            clock_domains[root] = reset
        netlist = Netlist(design["modules"][args.top])
        for reset in args.reset:
            if reset not in netlist.module["ports"]:
                raise CheckError(f"reset port {reset} not in {args.top}")
        flop_domains, synchronizers, violations = check(netlist, set(args.reset), clock_domains)
    except (CheckError, KeyError, ValueError, OSError) as error:
        print(f"reset_domains: ERROR {error}")
        return 2

    counts = defaultdict(int)
    for domain in flop_domains.values():
        counts[" + ".join(sorted(domain))] += 1
    for domain, count in sorted(counts.items()):
        print(f"reset_domains: {count:6d} flops asynchronously reset by {domain}")
    print(f"reset_domains: {synchronizers} synchronizer first stages")
    # One line per register, with the bit count and one source
    pairs = defaultdict(dict)
    for source, example, own, target in violations:
        register = target.split("[")[0]
        entry = pairs[(" + ".join(source), " + ".join(own))].setdefault(register, [0, example])
        entry[0] += 1
    for (source, own), registers in sorted(pairs.items()):
        bits = sum(count for count, _ in registers.values())
        print(f"reset_domains: FAIL {bits} bits in {len(registers)} elements of the {own} domain "
              f"reached by the {source} reset")
        for register, (count, example) in sorted(registers.items()):
            print(f"    {register:<56} {count:5d} bits  from {example}")
    if violations:
        print(f"reset_domains: FAIL {len(violations)} unsynchronized reset paths")
        return 1
    print("reset_domains: pass, no unsynchronized reset path")
    return 0


if __name__ == "__main__":
    sys.exit(main())
