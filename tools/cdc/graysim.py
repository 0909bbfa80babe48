"""Gray-code test of a crossing register by random simulation"""

import random
import re

from netlist import CheckError, auto_name, is_const, lut_bits

RESET_NAME = re.compile(r"(^|_)rst(_|$)")


class Value:
    """A lane word in the generated code: a constant 0 or 1, or an expression."""

    def __init__(self, const=None, text=None):
        self.const = const
        self.text = text

    def __eq__(self, other):
        return self.const == other.const and self.text == other.text


ZERO = Value(const=0)
ONE = Value(const=1)


def inverted(value):
    if value.const is not None:
        return ONE if value.const == 0 else ZERO
    return Value(text="(%s^M)" % value.text)


def mux(select, high, low):
    if high == low:
        return high
    if select.const is not None:
        return high if select.const else low
    s = select.text
    if high.const == 1 and low.const == 0:
        return select
    if high.const == 0 and low.const == 1:
        return inverted(select)
    if high.const == 1:
        return Value(text="(%s|%s)" % (s, low.text))
    if high.const == 0:
        return Value(text="((%s^M)&%s)" % (s, low.text))
    if low.const == 0:
        return Value(text="(%s&%s)" % (s, high.text))
    if low.const == 1:
        return Value(text="((%s^M)|%s)" % (s, high.text))
    return Value(text="((%s&%s)|((%s^M)&%s))" % (s, high.text, s, low.text))


def lut(init_bits, inputs):
    """Mux tree of a LUT with constant folding, inputs in A, B, C, D order."""
    level = [ONE if bit else ZERO for bit in init_bits]
    for select in inputs:
        level = [mux(select, level[index + 1], level[index]) for index in range(0, len(level), 2)]
    return level[0]


def xor(a, b):
    if a.const is not None and b.const is not None:
        return ONE if a.const != b.const else ZERO
    if a.const == 0:
        return b
    if b.const == 0:
        return a
    if a.const == 1:
        return inverted(b)
    if b.const == 1:
        return inverted(a)
    return Value(text="(%s^%s)" % (a.text, b.text))


def forced_value(netlist, bit):
    """Value held on a reset net during the test, or None for other nets."""
    for name, _, _, hidden, _ in netlist.names.get(bit, []):

        # Skip the names that yosys makes up from a cell's inputs, such as cmd_rst_LUT4_B_Z for
        # a request gated by a reset, because they do not carry the reset itself
        if hidden or auto_name(name):
            continue
        last = name.split(".")[-1]
        if RESET_NAME.search(last):
            return 1 if last.endswith("_n") else 0
    return None


class Model:
    def __init__(self, netlist, register_cells, domain, depth):
        self.netlist = netlist
        self.domain = domain
        self.flops = []
        self.flop_index = {}
        self.inputs = []
        self.input_index = {}
        self.comb = []
        self.comb_seen = set()
        self.forced = {}

        frontier = list(register_cells)
        for cell in frontier:
            self.add_flop(cell)
        for level in range(depth + 1):
            following = []
            for cell in frontier:
                for bit in self.flop_input_bits(cell):
                    self.collect(bit, following, level < depth)
            frontier = following

    def flop_input_bits(self, cell):
        connections = self.netlist.cells[cell]["connections"]
        bits = []
        for port in ("DI", "CE", "LSR", "M"):
            bits.extend(bit for bit in connections.get(port, []) if not is_const(bit))
        return bits

    def add_flop(self, cell):
        if cell not in self.flop_index:
            self.flop_index[cell] = len(self.flops)
            self.flops.append(cell)

    def add_input(self, bit):
        if bit not in self.input_index:
            self.input_index[bit] = len(self.inputs)
            self.inputs.append(bit)

    def collect(self, bit, following, grow):
        """Walk back from a net to flops of the domain, free inputs and constants."""
        stack = [bit]
        while stack:
            bit = stack.pop()
            if is_const(bit) or bit in self.comb_seen or bit in self.input_index:
                continue
            forced = forced_value(self.netlist, bit)
            if forced is not None:
                self.forced[bit] = forced
                self.comb_seen.add(bit)
                continue
            driver = self.netlist.driver.get(bit)
            if driver is None or driver[0] == "port":
                self.add_input(bit)
                continue
            _, name, port, _ = driver
            cell = self.netlist.cells[name]
            elements = self.netlist.cell_elements.get(name)
            if cell["type"] == "TRELLIS_FF":
                element = elements[0]
                if element.domain == self.domain and (name in self.flop_index or grow):
                    if name not in self.flop_index:
                        self.add_flop(name)
                        following.append(name)
                    self.comb_seen.add(bit)
                    continue
                self.add_input(bit)
                continue
            if cell["type"] in ("LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "INV"):
                self.comb_seen.add(bit)
                self.comb.append((name, port, bit))
                for input_port in self.netlist.comb_inputs(name, port):
                    stack.extend(b for b in cell["connections"][input_port] if not is_const(b))
                continue
            if cell["type"] in ("VHI", "VLO"):
                self.comb_seen.add(bit)
                self.comb.append((name, port, bit))
                continue
            self.add_input(bit)

    def ordered_comb(self):
        """Combinational outputs in evaluation order."""
        wanted = {bit: (name, port) for name, port, bit in self.comb}
        order = []
        state = {}
        for start in wanted:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                bit, done = stack.pop()
                if done:
                    state[bit] = 2
                    order.append(bit)
                    continue
                if state.get(bit) == 2:
                    continue
                if state.get(bit) == 1:
                    raise CheckError("combinational loop through %s" % self.netlist.bit_name(bit))
                state[bit] = 1
                stack.append((bit, True))
                name, port = wanted[bit]
                cell = self.netlist.cells[name]
                for input_port in self.netlist.comb_inputs(name, port) or []:
                    for b in cell["connections"][input_port]:
                        if not is_const(b) and b in wanted and state.get(b) != 2:
                            stack.append((b, False))
        return order, wanted

    def value(self, bit):
        if is_const(bit):
            return ONE if bit == "1" else ZERO
        if bit in self.forced:
            return ONE if self.forced[bit] else ZERO
        return Value(text="n%d" % bit)

    def pins(self, cell, ports):
        connections = self.netlist.cells[cell]["connections"]
        return [self.value(connections[port][0]) if connections.get(port) else ZERO for port in ports]

    def source(self):
        """Python source of one clock cycle over all lanes."""
        lines = ["def step(state, inputs, M):"]
        for index, cell in enumerate(self.flops):
            q = self.netlist.cells[cell]["connections"]["Q"][0]
            if q not in self.forced:
                lines.append("    n%d = state[%d]" % (q, index))
        for index, bit in enumerate(self.inputs):
            lines.append("    n%d = inputs[%d]" % (bit, index))
        order, wanted = self.ordered_comb()
        carries = {}
        for bit in order:
            name, port = wanted[bit]
            cell = self.netlist.cells[name]
            kind = cell["type"]
            params = cell.get("parameters", {})
            if kind in ("LUT4", "LUT2"):
                width = 4 if kind == "LUT4" else 2
                inputs = self.pins(name, "ABCD"[:width])
                result = lut(lut_bits(params["INIT"], width), inputs)
            elif kind == "CCU2C":
                result = self.carry(name, port, carries)
            elif kind == "PFUMX":
                alut, blut, select = self.pins(name, ["ALUT", "BLUT", "C0"])
                result = mux(select, alut, blut)
            elif kind == "L6MUX21":
                d0, d1, select = self.pins(name, ["D0", "D1", "SD"])
                result = mux(select, d1, d0)
            elif kind == "INV":
                result = inverted(self.pins(name, ["A"])[0])
            else:
                result = ONE if kind == "VHI" else ZERO
            if result.const is not None:
                lines.append("    n%d = %s" % (bit, "M" if result.const else "0"))
            else:
                lines.append("    n%d = %s" % (bit, result.text))
        outputs = []
        for cell in self.flops:
            params = self.netlist.cells[cell].get("parameters", {})
            q = self.netlist.cells[cell]["connections"]["Q"][0]
            di, ce, lsr = self.pins(cell, ["DI", "CE", "LSR"])
            hold = self.value(q) if q not in self.forced else ZERO
            cemux = params.get("CEMUX", "1").strip()
            if cemux == "1":
                enable = ONE
            elif cemux == "0":
                enable = ZERO
            elif cemux == "INV":
                enable = inverted(ce)
            else:
                enable = ce
            if params.get("LSRMUX", "LSR").strip() == "INV":
                lsr = inverted(lsr)
            setting = ONE if params.get("REGSET", "RESET").strip() == "SET" else ZERO
            following = mux(lsr, setting, mux(enable, di, hold))
            outputs.append("M" if following.const == 1 else "0" if following.const == 0
                           else following.text)
        lines.append("    return [%s]" % ", ".join(outputs))
        return "\n".join(lines) + "\n"

    def carry(self, name, port, carries):
        """Both sums and the carry out of a CCU2C, from the yosys simulation model."""
        if name not in carries:
            cell = self.netlist.cells[name]
            params = cell["parameters"]
            cin = self.pins(name, ["CIN"])[0]
            results = {}
            for half, carry_in in ((0, cin), (1, None)):
                if carry_in is None:
                    carry_in = results["c0"]
                init = lut_bits(params["INIT%d" % half], 4)
                inputs = self.pins(name, ["A%d" % half, "B%d" % half, "C%d" % half, "D%d" % half])
                lut4 = lut(init, inputs)
                lut2 = lut(init[:4], inputs[:2])
                inject = params.get("INJECT1_%d" % half, "YES").strip() == "YES"
                results["s%d" % half] = xor(lut4, ZERO if inject else carry_in)
                generate = ZERO if inject else lut2
                results["c%d" % half] = mux(lut4, carry_in, generate)
            carries[name] = results
        results = carries[name]
        return {"S0": results["s0"], "S1": results["s1"], "COUT": results["c1"]}[port]


def gray_test(netlist, register_cells, domain, depth=1, lanes=256, seed=1):
    """Run random cycles and report whether the register moves like a Gray code.

    Returns (is_gray, text). The register passes when, in every lane and cycle, at most one
    of its bits changes, and every bit changes at least once."""
    model = Model(netlist, register_cells, domain, depth)
    source = model.source()
    namespace = {}
    exec(compile(source, "<gray test>", "exec"), namespace)
    step = namespace["step"]

    mask = (1 << lanes) - 1
    generator = random.Random(seed)
    profiles = []
    for _ in model.inputs:
        choice = [generator.randrange(3) for _ in range(lanes)]
        profiles.append(tuple(sum(1 << lane for lane in range(lanes) if choice[lane] == level)
                              for level in range(3)))

    width = len(register_cells)
    positions = [model.flop_index[cell] for cell in register_cells]
    state = [0] * len(model.flops)
    for index, cell in enumerate(model.flops):
        if model.netlist.cells[cell].get("parameters", {}).get("REGSET", "").strip() == "SET":
            state[index] = mask
    toggled = [0] * width
    limit = min(65536, max(4096, 16 << width))
    cycle = 0
    while cycle < limit:
        inputs = []
        for low, middle, high in profiles:
            a = generator.getrandbits(lanes)
            b = generator.getrandbits(lanes)
            c = generator.getrandbits(lanes)
            inputs.append((low & a & b & c) | (middle & a) | (high & (a | b | c)))
        following = step(state, inputs, mask)
        once = 0
        twice = 0
        for index, position in enumerate(positions):
            change = state[position] ^ following[position]
            toggled[index] |= change
            twice |= once & change
            once |= change
        state = following
        cycle += 1
        if twice:
            return False, "two or more bits changed in one cycle (cycle %d)" % cycle
        if cycle >= 256 and all(toggled):
            return True, "%d cycles x %d lanes, one bit a cycle, every bit toggled" % (cycle, lanes)
    quiet = [index for index, value in enumerate(toggled) if not value]
    return False, "bits %s never changed in %d cycles x %d lanes" % (quiet, cycle, lanes)
