# ============================================================================
# gated_clock_to_enable.py : move gated-clock loads onto enables
# ============================================================================
#
# Load with `yosys -y flow/gated_clock_to_enable.py -p "script <file>.ys"`.
# The pass then exists as the yosys command `gated_clock_to_enable`.

from collections import defaultdict

from pyosys import libyosys as ys

GATE_ATTRIBUTE = "\\uci_clock_gate"
GATE_PORTS     = ("\\clk_in", "\\enable", "\\scan_enable", "\\clk_out")
NEW_PREFIX     = "$gated_clock_to_enable$"

# Flop types and the type each becomes once it has an enable
FLOP_WITH_ENABLE = {
    "$dff":    "$dffe",
    "$adff":   "$adffe",
    "$aldff":  "$aldffe",
    "$dffsr":  "$dffsre",
    "$sdff":   "$sdffce",
    "$dffe":   "$dffe",
    "$adffe":  "$adffe",
    "$aldffe": "$aldffe",
    "$dffsre": "$dffsre",
    "$sdffce": "$sdffce",
    "$sdffe":  "$sdffce",
}

LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
MEMORY_PORT_TYPES = {"$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}
TRANSPARENT_TYPES = {"$buf", "$pos"}


def ident(name):
    return ys.IdString(name)


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def param_int(cell, name):
    return cell.getParam(ident(name)).as_int()


class ConversionError(Exception):
    pass


# ============================================================================
# Net classes
# ============================================================================
class NetClasses:
    """Union of the bits joined by plain connections and buffer cells."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.join(bit_key(a), bit_key(b))
        for cell in module.cells_.values():
            if cell.type.str() in TRANSPARENT_TYPES:
                a = cell.getPort(ident("\\A")).bits()
                y = cell.getPort(ident("\\Y")).bits()
                for x, z in zip(a, y):
                    self.join(bit_key(x), bit_key(z))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


# ============================================================================
# Pass
# ============================================================================
class GatedClockToEnable(ys.Pass):

    def __init__(self):
        super().__init__("gated_clock_to_enable",
                         "move loads of marked clock gates onto their source clock")

    def help(self):
        ys.log("\n")
        ys.log("    gated_clock_to_enable\n")
        ys.log("\n")
        ys.log("Finds every cell whose module carries the uci_clock_gate attribute.\n")
        ys.log("Each flop and memory port clocked by its clk_out is moved to the\n")
        ys.log("gate's clk_in, and (enable | scan_enable) is ANDed into its enable.\n")
        ys.log("Gates behind gates are followed to the first ungated clock. The gate\n")
        ys.log("cells are then removed. Any other load of a gated clock (logic, a\n")
        ys.log("port, a latch, a gate enable, a flop data pin or a falling-edge\n")
        ys.log("flop) stops the pass with an error before the design is changed.\n")
        ys.log("Run it after proc and flatten, before synth_ecp5.\n")
        ys.log("\n")

    def execute(self, args, design):
        ys.log_header(design, "Executing GATED_CLOCK_TO_ENABLE pass.\n")
        if len(args) > 1:
            ys.log_error("gated_clock_to_enable takes no options.\n")

        gate_types = {m.name.str() for m in design.modules_.values()
                      if m.has_attribute(ident(GATE_ATTRIBUTE))}
        if not gate_types:
            ys.log_error("no module carries the uci_clock_gate attribute; "
                         "read the FPGA view of uci_clock_gate first.\n")

        plans = []
        errors = []
        for module in design.modules_.values():
            if module.name.str() in gate_types or module.get_blackbox_attribute():
                continue
            try:
                plans.append(self.plan_module(module, gate_types))
            except ConversionError as error:
                errors.extend(error.args[0])

        # Report every fault before touching the design
        if errors:
            for message in errors:
                ys.log_warning("gated_clock_to_enable: %s\n" % message)
            ys.log_error("gated_clock_to_enable: %d load(s) cannot be mapped, first: %s\n"
                         % (len(errors), errors[0]))

        total = 0
        for plan in plans:
            total += self.apply(plan)
        ys.log("Moved %d clock loads onto their source clocks.\n" % total)

    # ------------------------------------------------------------------------
    # Analysis
    # ------------------------------------------------------------------------
    def plan_module(self, module, gate_types):
        nets = NetClasses(module)
        gates = [c for c in module.cells_.values() if c.type.str() in gate_types]
        if not gates:
            return (module, [], [], [])

        # Loads of every net class
        loads = defaultdict(list)
        for cell in module.cells_.values():
            if cell.type.str() in TRANSPARENT_TYPES:
                continue
            for port, signal in cell.connections_.items():
                if cell.output(port) and not cell.input(port):
                    continue
                for index, bit in enumerate(signal.bits()):
                    loads[nets.find(bit_key(bit))].append((cell, port.str(), index))
        for wire in module.wires_.values():
            if wire.port_output:
                for offset in range(wire.width):
                    loads[nets.find((wire.name.str(), offset))].append((None, wire.name.str(), offset))

        gate_by_output = {}
        for gate in gates:
            for port in GATE_PORTS:
                if not gate.hasPort(ident(port)) or gate.getPort(ident(port)).size() != 1:
                    raise ConversionError(["clock gate %s has no one-bit port %s"
                                           % (gate.name.str(), port)])
            clock = gate.getPort(ident("\\clk_out")).bits()[0]
            gate_by_output[nets.find(bit_key(clock))] = gate

        errors = []
        moves = []
        for gate in gates:
            clock_class = nets.find(bit_key(gate.getPort(ident("\\clk_out")).bits()[0]))
            for cell, port, index in loads[clock_class]:
                problem = self.classify(gate, cell, port, index, gate_types, moves)
                if problem:
                    errors.append(problem)

        # Chains of gates are followed down to the first ungated clock
        roots = {}
        for gate in gates:
            chain = []
            current = gate
            while True:
                if current.name.str() in [c.name.str() for c in chain]:
                    errors.append("clock gates form a loop through %s" % gate.name.str())
                    break
                chain.append(current)
                source = gate_by_output.get(nets.find(bit_key(current.getPort(ident("\\clk_in")).bits()[0])))
                if source is None:
                    break
                current = source
            roots[gate.name.str()] = chain

        if errors:
            raise ConversionError(errors)
        return (module, gates, moves, roots)

    def classify(self, gate, cell, port, index, gate_types, moves):
        where = "gated clock of %s" % gate.name.str()
        if cell is None:
            return "%s reaches module port %s" % (where, port)

        kind = cell.type.str()
        name = cell.name.str()

        if kind in gate_types:
            if port == "\\clk_in":
                return None
            return "%s drives the %s input of clock gate %s" % (where, port[1:], name)

        if kind in LATCH_TYPES or kind.startswith("$_DLATCH") or kind.startswith("$_SR"):
            return "%s reaches latch %s (%s)" % (where, name, kind)

        if kind in FLOP_WITH_ENABLE:
            if port != "\\CLK":
                return "%s reaches the %s pin of flop %s, not its clock" % (where, port[1:], name)
            if param_int(cell, "\\CLK_POLARITY") != 1:
                return "%s clocks the falling-edge flop %s" % (where, name)
            moves.append((gate, cell, None))
            return None

        if kind in MEMORY_PORT_TYPES:
            if port != "\\CLK":
                return "%s reaches the %s pin of memory port %s" % (where, port[1:], name)
            if param_int(cell, "\\CLK_ENABLE") != 1:
                return "%s reaches the unused clock of asynchronous memory port %s" % (where, name)
            if param_int(cell, "\\CLK_POLARITY") != 1:
                return "%s clocks the falling-edge memory port %s" % (where, name)
            moves.append((gate, cell, None))
            return None

        if kind == "$mem_v2" and port in ("\\WR_CLK", "\\RD_CLK"):
            side = "WR" if port == "\\WR_CLK" else "RD"
            enabled = cell.getParam(ident("\\%s_CLK_ENABLE" % side)).bits()
            polarity = cell.getParam(ident("\\%s_CLK_POLARITY" % side)).bits()
            if enabled[index] != ys.State.S1:
                return "%s reaches the unused clock of asynchronous port %d of memory %s" % (where, index, name)
            if polarity[index] != ys.State.S1:
                return "%s clocks falling-edge port %d of memory %s" % (where, index, name)
            moves.append((gate, cell, (side, index)))
            return None

        if kind.startswith("$_") and ("DFF" in kind or "SDFF" in kind):
            return "%s reaches fine-grained flop %s (%s); run the pass before techmap" % (where, name, kind)

        latch = self.latch_behind(cell)
        if latch is not None:
            return "%s reaches latch %s through %s (%s)" % (where, latch, name, kind)
        return "%s reaches the %s pin of non-flop cell %s (%s)" % (where, port[1:], name, kind)

    def latch_behind(self, cell, depth=4):
        """Name of a latch fed by cell through a few logic levels, else None."""
        module = cell.module
        frontier = [cell]
        seen = set()
        for _ in range(depth):
            driven = set()
            for current in frontier:
                for port, signal in current.connections_.items():
                    if current.output(port):
                        driven.update(bit_key(bit) for bit in signal.bits())
            frontier = []
            for other in module.cells_.values():
                if other.name.str() in seen:
                    continue
                for port, signal in other.connections_.items():
                    if other.input(port) and any(bit_key(b) in driven for b in signal.bits()):
                        kind = other.type.str()
                        if kind in LATCH_TYPES or kind.startswith("$_DLATCH"):
                            return other.name.str()
                        seen.add(other.name.str())
                        frontier.append(other)
                        break
        return None

    # ------------------------------------------------------------------------
    # Rewrite
    # ------------------------------------------------------------------------
    def apply(self, plan):
        module, gates, moves, roots = plan
        if not gates:
            return 0
        self.serial = 0
        self.drivers = None

        # Effective enable and source clock of each gate
        enables = {}
        sources = {}
        for gate in gates:
            chain = roots[gate.name.str()]
            enable = None
            for member in chain:
                own = self.gate_enable(module, member)
                enable = own if enable is None else self.logic_and(module, enable, own)
            enables[gate.name.str()] = enable
            sources[gate.name.str()] = chain[-1].getPort(ident("\\clk_in"))

        for gate, cell, memory_port in moves:
            enable = enables[gate.name.str()]
            source = sources[gate.name.str()]
            if memory_port is not None:
                self.move_memory(module, cell, memory_port, source, enable)
            elif cell.type.str() in MEMORY_PORT_TYPES:
                self.move_memory_port(module, cell, source, enable)
            else:
                self.move_flop(module, cell, source, enable)

        for gate in gates:
            module.remove(gate)
        return len(moves)

    def new_name(self, module):
        self.serial += 1
        return ident("%s%s$%d" % (NEW_PREFIX, module.name.str().lstrip("\\"), self.serial))

    def logic_and(self, module, a, b):
        return module.And(self.new_name(module), a, b)

    def logic_or(self, module, a, b):
        return module.Or(self.new_name(module), a, b)

    def logic_not(self, module, a):
        return module.Not(self.new_name(module), a)

    def gate_enable(self, module, gate):
        enable = gate.getPort(ident("\\enable"))
        scan = gate.getPort(ident("\\scan_enable"))
        if scan.is_fully_zero():
            return enable
        return self.logic_or(module, enable, scan)

    def active_high(self, module, cell, port, polarity):
        signal = cell.getPort(ident(port))
        if param_int(cell, polarity) == 1:
            return signal
        return self.logic_not(module, signal)

    def move_flop(self, module, cell, source, enable):
        kind = cell.type.str()
        target = FLOP_WITH_ENABLE[kind]

        if kind == "$sdffe":
            # Reset wins over enable here, so the gated edge must admit either.
            own = self.active_high(module, cell, "\\EN", "\\EN_POLARITY")
            reset = self.active_high(module, cell, "\\SRST", "\\SRST_POLARITY")
            enable = self.logic_and(module, enable, self.logic_or(module, own, reset))
        elif cell.hasPort(ident("\\EN")):
            own = self.active_high(module, cell, "\\EN", "\\EN_POLARITY")
            enable = self.logic_and(module, enable, own)

        cell.type = ident(target)
        cell.setPort(ident("\\EN"), enable)
        cell.setParam(ident("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(ident("\\CLK"), source)

    def enable_source(self, module, bits, index):
        """The select of a constant 0/1 mux that drives this enable bit, else
        the bit itself. proc writes a one-bit enable as such a mux."""
        if self.drivers is None:
            self.drivers = {}
            for cell in module.cells_.values():
                if cell.type.str() != "$mux":
                    continue
                low = cell.getPort(ident("\\A"))
                high = cell.getPort(ident("\\B"))
                if low.is_fully_zero() and high.is_fully_ones() and cell.getPort(ident("\\S")).size() == 1:
                    for bit in cell.getPort(ident("\\Y")).bits():
                        self.drivers[bit_key(bit)] = cell.getPort(ident("\\S"))
        bit = bits.bits()[index]
        select = self.drivers.get(bit_key(bit))
        return select if select is not None else bits.extract(index, 1)

    def gate_bits(self, module, bits, enable):
        """AND enable into every bit with one gate per distinct source, so
        that memory mapping still sees a shared write enable."""
        gated = {}
        result = ys.SigSpec()
        for index in range(bits.size()):
            source = self.enable_source(module, bits, index)
            key = bit_key(source.bits()[0])
            if key not in gated:
                gated[key] = self.logic_and(module, source, enable)
            result.append(gated[key])
        return result

    def move_memory_port(self, module, cell, source, enable):
        cell.setPort(ident("\\EN"), self.gate_bits(module, cell.getPort(ident("\\EN")), enable))
        if cell.type.str() == "$memrd_v2" and param_int(cell, "\\CE_OVER_SRST") == 0:
            reset = cell.getPort(ident("\\SRST"))
            if not reset.is_fully_zero():
                cell.setPort(ident("\\SRST"), self.logic_and(module, reset, enable))
        cell.setPort(ident("\\CLK"), source)

    def move_memory(self, module, cell, memory_port, source, enable):
        side, index = memory_port
        clocks = cell.getPort(ident("\\%s_CLK" % side))
        enables = cell.getPort(ident("\\%s_EN" % side))
        width = enables.size() // clocks.size()

        slice_enable = enables.extract(index * width, width)
        gated = self.gate_bits(module, slice_enable, enable)
        enables.replace(index * width, gated)
        clocks.replace(index, source)
        cell.setPort(ident("\\%s_EN" % side), enables)
        cell.setPort(ident("\\%s_CLK" % side), clocks)

        if side == "RD":
            over = cell.getParam(ident("\\RD_CE_OVER_SRST")).bits()
            resets = cell.getPort(ident("\\RD_SRST"))
            reset = resets.extract(index, 1)
            if over[index] != ys.State.S1 and not reset.is_fully_zero():
                resets.replace(index, self.logic_and(module, reset, enable))
                cell.setPort(ident("\\RD_SRST"), resets)


# The instance must stay referenced, or yosys calls a deleted pass.
PASS = GatedClockToEnable()
