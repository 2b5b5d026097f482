# ============================================================================
# ebr_outreg.py : block RAM output registers from fabric flops
# ============================================================================
#
# Load with `yosys -y flow/ebr_outreg.py`, then run `ebr_outreg` on the
# mapped netlist after synth_ecp5.

from collections import Counter, defaultdict

from pyosys import libyosys as ys

FLOP_DEFAULTS = {
    "\\CLKMUX": "CLK",
    "\\CEMUX":  "1",
    "\\LSRMUX": "LSR",
    "\\REGSET": "RESET",
    "\\SRMODE": "LSR_OVER_CE",
}

RAM_DEFAULTS = {
    "\\REGMODE_A":    "NOREG",
    "\\REGMODE_B":    "NOREG",
    "\\CLKAMUX":      "CLKA",
    "\\CLKBMUX":      "CLKB",
    "\\RSTAMUX":      "RSTA",
    "\\RSTBMUX":      "RSTB",
    "\\DATA_WIDTH_A": "18",
    "\\DATA_WIDTH_B": "18",
}

LEGAL_WIDTHS = {"1", "2", "4", "9", "18", "36"}
WRITE_ONLY   = "write only"


def ident(name):
    return ys.IdString(name)


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def constant_of(key):
    """0 or 1 for a constant net, else None."""
    if key[0] != "const":
        return None
    if key[1].endswith("S0"):
        return 0
    if key[1].endswith("S1"):
        return 1
    return None


def param_text(cell, name, defaults):
    if not cell.hasParam(ident(name)):
        return defaults[name]
    value = cell.getParam(ident(name))
    if value.flags & 1:
        return value.decode_string()
    return str(value.as_int())


class ClassifyError(Exception):
    pass


# ============================================================================
# Net classes
# ============================================================================
class NetClasses:
    """Union of the bits joined by plain connections."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.join(bit_key(a), bit_key(b))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra == rb:
            return
        # Constants stay the root, so a tied net reads as a constant
        if rb[0] != "const" and ra[0] == "const":
            ra, rb = rb, ra
        self.parent[ra] = rb

    def of(self, bit):
        return self.find(bit_key(bit))


# ============================================================================
# Pass
# ============================================================================
class EbrOutreg(ys.Pass):

    def __init__(self):
        super().__init__("ebr_outreg", "move flops behind DP16KD reads into the output register")

    def help(self):
        ys.log("\n")
        ys.log("    ebr_outreg\n")
        ys.log("\n")
        ys.log("Runs on the netlist mapped by synth_ecp5. A DP16KD read port in\n")
        ys.log("REGMODE NOREG is switched to OUTREG when every used DO bit drives\n")
        ys.log("exactly one load, the DI pin of a TRELLIS_FF, and those flops share\n")
        ys.log("the port clock and edge, one clock enable (or none), an unused LSR,\n")
        ys.log("REGSET RESET and no keep attribute. The port reset must be tied\n")
        ys.log("inactive. OCE is driven from the flop enable, each DO bit takes over\n")
        ys.log("the Q net of its flop, and the flops are removed. An enable that\n")
        ys.log("CEMUX inverts goes to OCE through a LUT4 inverter. In the 36-bit mode\n")
        ys.log("DOA and DOB form one read port on CLKB, and both REGMODE and both OCE\n")
        ys.log("are set. Other ports are left alone and counted by reason. A cell or\n")
        ys.log("parameter value the pass does not know stops it with an error before\n")
        ys.log("the design is changed.\n")
        ys.log("\n")

    def execute(self, args, design):
        ys.log_header(design, "Executing EBR_OUTREG pass.\n")
        if len(args) > 1:
            ys.log_error("ebr_outreg takes no options.\n")

        plans = []
        skipped = Counter()
        errors = []
        for module in design.modules_.values():
            if module.get_blackbox_attribute():
                continue
            try:
                found, reasons = self.plan_module(module)
            except ClassifyError as error:
                errors.extend(error.args[0])
                continue
            plans.extend(found)
            skipped.update(reasons)

        # Report every fault before touching the design
        if errors:
            for message in errors:
                ys.log_warning("ebr_outreg: %s\n" % message)
            ys.log_error("ebr_outreg: %d cell(s) cannot be classified, first: %s\n"
                         % (len(errors), errors[0]))

        flops = 0
        for plan in plans:
            flops += self.apply(plan)

        write_only = skipped.pop(WRITE_ONLY, 0)
        ys.log("Absorbed %d DP16KD read port(s), %d flop(s) removed.\n" % (len(plans), flops))
        ys.log("Skipped %d read port(s), %d write-only port(s) not counted.\n"
               % (sum(skipped.values()), write_only))
        for reason, count in sorted(skipped.items()):
            ys.log("  %4d  %s\n" % (count, reason))

    # ------------------------------------------------------------------------
    # Analysis
    # ------------------------------------------------------------------------
    def plan_module(self, module):
        nets = NetClasses(module)
        rams = [c for c in module.cells_.values() if c.type.str() == "\\DP16KD"]
        if not rams:
            return [], Counter()

        loads = defaultdict(list)
        for cell in module.cells_.values():
            for port, signal in cell.connections_.items():
                if cell.output(port) and not cell.input(port):
                    continue
                for index, bit in enumerate(signal.bits()):
                    loads[nets.of(bit)].append((cell, port.str(), index))
        for wire in module.wires_.values():
            if wire.port_output:
                for offset in range(wire.width):
                    loads[nets.find((wire.name.str(), offset))].append((None, wire.name.str(), offset))

        plans = []
        reasons = Counter()
        errors = []
        for ram in rams:
            try:
                ports = self.read_ports(ram)
            except ClassifyError as error:
                errors.extend(error.args[0])
                continue
            for port in ports:
                try:
                    outcome = self.classify(module, nets, loads, ram, port)
                except ClassifyError as error:
                    errors.extend(error.args[0])
                    continue
                if outcome == WRITE_ONLY:
                    reasons[WRITE_ONLY] += 1
                elif isinstance(outcome, str):
                    reasons[outcome] += 1
                    ys.log("%s port %s skipped: %s\n" % (ram.name.str(), port["name"], outcome))
                else:
                    plans.append(outcome)

        if errors:
            raise ClassifyError(errors)
        return plans, reasons

    def read_ports(self, ram):
        name = ram.name.str()
        for parameter in ("\\REGMODE_A", "\\REGMODE_B"):
            if param_text(ram, parameter, RAM_DEFAULTS) not in ("NOREG", "OUTREG"):
                raise ClassifyError(["%s has %s %s" % (name, parameter[1:],
                                                       param_text(ram, parameter, RAM_DEFAULTS))])
        widths = [param_text(ram, p, RAM_DEFAULTS) for p in ("\\DATA_WIDTH_A", "\\DATA_WIDTH_B")]
        if any(width not in LEGAL_WIDTHS for width in widths):
            raise ClassifyError(["%s has data widths %s" % (name, "/".join(widths))])

        def bus(side):
            return ["\\DO%s%d" % (side, i) for i in range(18)]

        # The 36-bit mode reads DOB:DOA on port B. The PDPW16KD lowering of
        # nextpnr sets REGMODE_A and REGMODE_B alike from its one REGMODE and
        # routes OCER to OCEB. Both OCE pins are driven here, because the
        # half of the word that OCEA gates in this mode is not documented.
        if widths[1] == "36":
            if widths[0] != "36":
                raise ClassifyError(["%s reads 36 bits on port B but writes %s bits on port A"
                                     % (name, widths[0])])
            return [{"name": "A+B (36-bit)", "outputs": bus("A") + bus("B"), "clock": "\\CLKB",
                     "clock_mux": "\\CLKBMUX", "clock_plain": "CLKB", "resets": ["A", "B"],
                     "modes": ["\\REGMODE_A", "\\REGMODE_B"], "enables": ["\\OCEA", "\\OCEB"]}]
        return [{"name": side, "outputs": bus(side), "clock": "\\CLK%s" % side,
                 "clock_mux": "\\CLK%sMUX" % side, "clock_plain": "CLK%s" % side, "resets": [side],
                 "modes": ["\\REGMODE_%s" % side], "enables": ["\\OCE%s" % side]}
                for side in ("A", "B")]

    def pin(self, cell, port):
        if not cell.hasPort(ident(port)):
            return None
        signal = cell.getPort(ident(port))
        if signal.size() == 0:
            return None
        if signal.size() != 1:
            raise ClassifyError(["%s pin %s is %d bits wide" % (cell.name.str(), port[1:], signal.size())])
        return signal.bits()[0]

    def edge(self, cell, parameter, plain, defaults):
        value = param_text(cell, parameter, defaults)
        if value == plain:
            return "posedge"
        if value == "INV":
            return "negedge"
        raise ClassifyError(["%s has %s %s" % (cell.name.str(), parameter[1:], value)])

    def classify(self, module, nets, loads, ram, port):
        name = ram.name.str()
        if any(param_text(ram, mode, RAM_DEFAULTS) == "OUTREG" for mode in port["modes"]):
            return "REGMODE already OUTREG"

        used = []
        for output in port["outputs"]:
            bit = self.pin(ram, output)
            if bit is None or bit.wire is None:
                continue
            sinks = loads[nets.of(bit)]
            if sinks:
                used.append((output, bit, sinks))
        if not used:
            return WRITE_ONLY

        clock = self.pin(ram, port["clock"])
        if clock is None:
            raise ClassifyError(["%s has used outputs on port %s but no clock" % (name, port["name"])])
        ram_edge = self.edge(ram, port["clock_mux"], port["clock_plain"], RAM_DEFAULTS)

        # Port reset tied inactive
        for side in port["resets"]:
            reset = self.pin(ram, "\\RST%s" % side)
            if reset is None:
                continue
            level = constant_of(nets.of(reset))
            mux = param_text(ram, "\\RST%sMUX" % side, RAM_DEFAULTS)
            if mux not in ("RST%s" % side, "INV"):
                raise ClassifyError(["%s has RST%sMUX %s" % (name, side, mux)])
            if level is None or level != (1 if mux == "INV" else 0):
                return "port reset in use"

        flops = []
        enable = None
        for output, bit, sinks in used:
            if len(sinks) != 1:
                return "DO bit with %d loads" % len(sinks)
            flop, pin, _ = sinks[0]
            if flop is None:
                return "DO bit drives a module port"
            if flop.type.str() != "\\TRELLIS_FF":
                return "DO bit drives a %s" % flop.type.str().lstrip("\\")
            if pin != "\\DI":
                return "DO bit drives the %s pin of a flop" % pin[1:]
            if flop.get_bool_attribute(ident("\\keep")):
                return "flop with keep attribute"

            for parameter, values in (("\\CEMUX", ("1", "CE", "INV", "0")),
                                      ("\\LSRMUX", ("LSR", "INV")),
                                      ("\\REGSET", ("RESET", "SET"))):
                if param_text(flop, parameter, FLOP_DEFAULTS) not in values:
                    raise ClassifyError(["flop %s has %s %s" % (flop.name.str(), parameter[1:],
                                                               param_text(flop, parameter, FLOP_DEFAULTS))])

            flop_clock = self.pin(flop, "\\CLK")
            if flop_clock is None or nets.of(flop_clock) != nets.of(clock):
                return "flop on another clock"
            if self.edge(flop, "\\CLKMUX", "CLK", FLOP_DEFAULTS) != ram_edge:
                return "flop on the other clock edge"

            reset = self.pin(flop, "\\LSR")
            if reset is not None:
                level = constant_of(nets.of(reset))
                active = 0 if param_text(flop, "\\LSRMUX", FLOP_DEFAULTS) == "INV" else 1
                if level is None or level == active:
                    if param_text(flop, "\\SRMODE", FLOP_DEFAULTS) == "ASYNC":
                        return "flop asynchronous reset in use"
                    return "flop synchronous reset in use"
            if param_text(flop, "\\REGSET", FLOP_DEFAULTS) != "RESET":
                return "flop initial value 1"

            own = self.flop_enable(flop, nets)
            if own == "never":
                return "flop never enabled"
            if enable is None:
                enable = own
            elif own[0] != enable[0]:
                return "flops on different enables"
            flops.append((output, flop))

        return {"module": module, "ram": ram, "port": port, "flops": flops,
                "enable": enable[1], "inverted": enable[2]}

    def flop_enable(self, flop, nets):
        """(key, signal, inverted) of the enable, with signal None for
        always enabled, or "never"."""
        mux = param_text(flop, "\\CEMUX", FLOP_DEFAULTS)
        signal = self.pin(flop, "\\CE")
        always = (("const", "1"), None, False)
        if mux == "1" or signal is None:
            return always
        if mux == "0":
            return "never"
        inverted = mux == "INV"
        level = constant_of(nets.of(signal))
        if level is not None:
            return always if level != inverted else "never"
        return ((nets.of(signal), inverted), signal, inverted)

    # ------------------------------------------------------------------------
    # Rewrite
    # ------------------------------------------------------------------------
    def apply(self, plan):
        module, ram, port, flops = plan["module"], plan["ram"], plan["port"], plan["flops"]
        if plan["enable"] is None:
            enable = ys.SigSpec(ys.Const(1, 1))
            label = "1"
        elif plan["inverted"]:
            enable = self.inverter(module, ram, port["enables"][-1], ys.SigSpec(plan["enable"], 1))
            label = "not %s" % plan["enable"].wire.name.str()
        else:
            enable = ys.SigSpec(plan["enable"], 1)
            label = plan["enable"].wire.name.str()

        for mode in port["modes"]:
            ram.setParam(ident(mode), ys.Const("OUTREG"))
        for pin in port["enables"]:
            ram.setPort(ident(pin), enable)

        for output, flop in flops:
            ram.setPort(ident(output), flop.getPort(ident("\\Q")))
            module.remove(flop)

        ys.log("%s port %s: OUTREG, %d flop(s), OCE %s\n"
               % (ram.name.str(), port["name"], len(flops), label))
        return len(flops)

    def inverter(self, module, ram, pin, signal):
        """A LUT4 for a flop enable that CEMUX inverted."""
        base = "%s$ebr_outreg_%s" % (ram.name.str(), pin[1:])
        output = module.addWire(ident(base), 1)
        lut = module.addCell(ident(base + "_lut"), ident("\\LUT4"))
        lut.setParam(ident("\\INIT"), ys.Const(0x5555, 16))
        lut.setPort(ident("\\A"), signal)
        for pin in ("\\B", "\\C", "\\D"):
            lut.setPort(ident(pin), ys.SigSpec(ys.Const(0, 1)))
        lut.setPort(ident("\\Z"), ys.SigSpec(output))
        return ys.SigSpec(output)


# The instance must stay referenced, or yosys calls a deleted pass.
PASS = EbrOutreg()
