#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 4
SCAN_IN = "smp_data"
SCAN_OUT = "sb_data"
CLOCK = "clk_core"
TEST_MODE = "test_mode"

# Times are in half periods of the shift clock. Scan inputs change 10 ns after the rising
# edge, outputs are sampled 25 ns after it, and a flop's output settles just after its edge.
INPUT_TIME = 0.5
SAMPLE_TIME = 1.25
SETTLE = 0.01


class CheckError(Exception):
    pass


class ChainError(CheckError):
    def __init__(self, message, flops):
        super().__init__(message)
        self.flops = flops


def fail(message):
    print(f"scan-shift: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# NETLIST READER

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)

CONSTANT = "<constant>"
# The bond pads are metal only, and the kit has no model for them.
BONDPAD = "bondpad_70x70"
KEYWORDS = {"reg", "logic", "always", "always_ff", "always_comb", "initial", "parameter", "localparam",
            "function", "task", "generate", "begin", "end", "specify", "primitive", "defparam"}


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot parse '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        if kind != "space":
            value = match.group()
            if kind == "escaped":
                value = value[1:] if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", value[1:]) else value
                kind = "name"
            tokens.append((kind, value, line, match.start(), match.end()))
        line += match.group().count("\n")
        position = match.end()
    tokens.append(("end", "", line, len(text), len(text)))
    return tokens


def constant_bits(text):
    if "'" not in text:
        return [(CONSTANT, bit) for bit in format(int(text), "032b")]
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if base == 0:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * base if digit in "xz?" else format(int(digit, 16), f"0{base}b") for digit in digits)
    width = int(width) if width else max(len(bits), 32)
    bits = bits.rjust(width, "0")[-width:]
    return [(CONSTANT, "x" if bit in "z?" else bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> direction
        self.ranges = {}         # name -> (msb, lsb) or None
        self.instances = []      # (cell, name, {pin: (bits, start, end)}, line)
        self.assigns = []        # (lhs bits, rhs bits)


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def error(self, message):
        raise CheckError(f"{self.path}:{self.peek()[2]}: {message}")

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.error(f"cannot parse '{self.peek()[1]}' outside a module")
            module = self.module()
            result[module.name] = module
        return result

    def number(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            raise CheckError(f"{self.path}:{token[2]}: expected a number, found '{token[1]}'")
        return int(token[1])

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] in ("input", "output", "inout"):
                self.declaration(module, ("," , ")"))
            else:
                self.take()
                if self.peek()[1] == ",":
                    self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                return module
            if token[1] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, (";",))
                self.take(";")
            elif token[1] == "assign":
                self.take()
                while True:
                    lhs = self.expression(module)
                    self.take("=")
                    rhs = self.expression(module)
                    if len(lhs) != len(rhs):
                        rhs = ([(CONSTANT, "0")] * len(lhs) + rhs)[-len(lhs):]
                    module.assigns.append((lhs, rhs))
                    if self.take()[1] == ";":
                        break
            elif token[0] == "name" and token[1] not in KEYWORDS and self.peek(1)[0] in ("name", "symbol"):
                self.instance(module)
            else:
                self.error(f"cannot parse '{token[1]}'")

    def declaration(self, module, stops):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        width = self.range()
        while True:
            name = self.take()[1]
            module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek()[1] == "," and self.peek(1)[1] not in ("input", "output", "inout"):
                self.take(",")
                continue
            if self.peek()[1] == "," and ")" in stops:
                self.take(",")
            if self.peek()[1] in stops or self.peek()[1] in ("input", "output", "inout"):
                return
            self.error(f"cannot parse the declaration of '{name}'")

    def expression(self, module):
        token = self.take()
        if token[1] == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                bits = self.expression(module)
                self.take("}")
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if token[0] == "number":
            return constant_bits(token[1])
        if token[0] != "name":
            raise CheckError(f"{self.path}:{token[2]}: cannot parse '{token[1]}' in a connection")
        name = token[1]
        width = module.ranges.get(name)
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
        elif width is not None:
            msb, lsb = width
        else:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, bit) for bit in range(msb, lsb + step, step)]

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name_token = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"instance {name_token[1]} connects pins by position")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.peek()[3]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            end = self.peek()[3]
            self.take(")")
            pins[pin] = (bits, start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name_token[1], pins, name_token[2]))


def read_cell_pins():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
             os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")]
    files += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_*_bm_bist.v")))
    cells = {}
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"kit model {path} is missing")
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\b(?:\s*\[[^\]]*\])?([^;]*);", match.group(2), re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            cells[match.group(1)] = pins
    cells[BONDPAD] = {"pad": "inout"}
    return cells


# CONNECTIVITY

class Netlist:
    def __init__(self, path, top):
        self.path = path
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} is missing")
        self.text = open(path).read()
        self.modules = Parser(self.text, path).modules()
        if top not in self.modules:
            raise CheckError(f"{path} has no module {top}")
        self.top = self.modules[top]
        self.cells = read_cell_pins()
        self.parent = {}
        self.instances = {}
        self.elaborate(self.top, "", {}, [top])
        self.inputs = {}
        for name, direction in self.top.ports.items():
            if direction == "input":
                for bit in self.bits(self.top, name):
                    self.inputs[self.find(bit)] = name if bit[1] is None else f"{name}[{bit[1]}]"
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, (bits, _, _) in pins.items():
                direction = self.cells[cell][pin]
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if direction in ("output", "inout"):
                    self.drivers.setdefault(net, []).append((name, pin))
                if direction in ("input", "inout"):
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def bits(module, name):
        width = module.ranges.get(name)
        if width is None:
            return [(name, None)]
        step = -1 if width[0] >= width[1] else 1
        return [(name, bit) for bit in range(width[0], width[1] + step, step)]

    def elaborate(self, module, prefix, ports, stack):
        """Flattens a module into the netlist, with its port bits bound to the parent's nets."""
        def place(bit):
            if bit[0] == CONSTANT:
                return bit
            return ports.get(bit, (prefix + bit[0], bit[1]))

        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(place(left), place(right))
        for cell, name, pins, line in module.instances:
            if cell in self.modules:
                if cell in stack:
                    raise CheckError(f"{self.path}:{line}: module {cell} instantiates itself")
                child = self.modules[cell]
                binding = {}
                for pin, (bits, _, _) in pins.items():
                    if pin not in child.ports:
                        raise CheckError(f"{self.path}:{line}: module {cell} has no port {pin}")
                    inner = self.bits(child, pin)
                    outer = ([(CONSTANT, "x")] * len(inner) + [place(bit) for bit in bits])[-len(inner):]
                    binding.update(zip(inner, outer))
                self.elaborate(child, f"{prefix}{name}/", binding, stack + [cell])
                continue
            if cell not in self.cells:
                raise CheckError(f"{self.path}:{line}: cell {cell} of {name} has no model in the kit")
            for pin in pins:
                if pin not in self.cells[cell]:
                    raise CheckError(f"{self.path}:{line}: {cell} has no pin {pin}")
            placed = {pin: ([place(bit) for bit in bits], start, end) for pin, (bits, start, end) in pins.items()}
            self.instances[prefix + name] = (cell, placed)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # A constant stays the root, so a tied net is recognised by its root.
            if second[0] == CONSTANT:
                first, second = second, first
            self.parent[second] = first

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, ([], 0, 0))[0]
        return self.find(bits[0]) if len(bits) == 1 else None

    def port(self, name, bit=None):
        return self.find((name, bit))


# Single-input cells that a scan or clock path passes: (input, output, inverts).
def passage(cell):
    if re.fullmatch(r"sg13g2_(buf_\d+|dlygate4sd\d_1)", cell):
        return [("A", "X", False)]
    if re.fullmatch(r"sg13g2_inv_\d+", cell):
        return [("A", "Y", True)]
    if cell == "sg13g2_IOPadIn":
        return [("pad", "p2c", False)]
    if cell.startswith("sg13g2_IOPadOut"):
        return [("c2p", "pad", False)]
    if is_latch(cell):
        return [("D", "Q", False), ("D", "Q_N", True)]
    return []


def is_latch(cell):
    return re.fullmatch(r"sg13g2_dl[hl]\w*_1", cell) is not None


def is_scan_flop(cell, cells):
    return "SCD" in cells.get(cell, {}) and "SCE" in cells[cell]


def is_flop(cell):
    return re.fullmatch(r"sg13g2_s?df\w+", cell) is not None


# SCAN CHAINS

class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cache = {}

    def scan_loads(self, net, inverted=False, latches=()):
        """Scan pins reached from a net through buffers, inverters and lockup latches."""
        found = []
        for instance, pin in self.netlist.loads.get(net, []):
            cell = self.netlist.instances[instance][0]
            if pin == "SCD" and is_scan_flop(cell, self.netlist.cells):
                found.append((instance, inverted, latches))
                continue
            for source, target, inverts in passage(cell):
                if source == pin:
                    output = self.netlist.net(instance, target)
                    if output is not None and output != net:
                        extra = latches + ((instance,) if is_latch(cell) else ())
                        found += self.scan_loads(output, inverted ^ inverts, extra)
        return found

    def clock(self, instance, pin):
        """Root port and inversion of a clock pin in shift mode."""
        net = self.netlist.net(instance, pin)
        inverted = False
        path = []
        while True:
            if net in self.clock_cache:
                root, more = self.clock_cache[net]
                inverted ^= more
                break
            if net is None or net in dict(path):
                raise CheckError(f"the clock of {instance}/{pin} cannot be traced")
            path.append((net, inverted))
            if net in self.netlist.inputs:
                root = self.netlist.inputs[net]
                break
            drivers = [(name, output) for name, output in self.netlist.drivers.get(net, [])
                       if self.netlist.cells[self.netlist.instances[name][0]][output] == "output"]
            if len(drivers) != 1:
                raise CheckError(f"the clock of {instance}/{pin} has {len(drivers)} drivers on its path")
            driver, output = drivers[0]
            cell = self.netlist.instances[driver][0]
            step = [(source, inverts) for source, target, inverts in passage(cell) if target == output]
            if step:
                net = self.netlist.net(driver, step[0][0])
                inverted ^= step[0][1]
            elif re.fullmatch(r"sg13g2_s?lgcp_1", cell):
                net = self.netlist.net(driver, "CLK")
            elif re.fullmatch(r"sg13g2_mux2_\d", cell):
                select = self.netlist.net(driver, "S")
                if select is not None and select[0] == CONSTANT:
                    net = self.netlist.net(driver, "A1" if select[1] == "1" else "A0")
                else:
                    root, flipped = self.clock(driver, "S")
                    if root != TEST_MODE:
                        raise CheckError(f"the clock of {instance}/{pin} passes {driver}, selected by {root}")
                    net = self.netlist.net(driver, "A0" if flipped else "A1")
            else:
                raise CheckError(f"the clock of {instance}/{pin} passes {cell} {driver}")
        for step_net, step_inverted in path:
            self.clock_cache[step_net] = (root, inverted ^ step_inverted)
        return root, inverted

    def chain(self, index):
        start = self.netlist.port(SCAN_IN, index)
        loads = self.scan_loads(start)
        if len(loads) != 1:
            raise CheckError(f"scan input {SCAN_IN}[{index}] reaches {len(loads)} scan flops")
        flops = []
        elements = []
        inverted = False
        while loads:
            if len(loads) > 1:
                names = ", ".join(load[0] for load in loads[:4])
                raise ChainError(f"chain {index} branches after {flops[-1]} to {names}", flops)
            flop, flipped, latches = loads[0]
            if flop in flops:
                raise ChainError(f"chain {index} loops back to {flop}", flops)
            flops.append(flop)
            elements += list(latches) + [flop]
            inverted ^= flipped
            loads = []
            for pin, inverts in (("Q", False), ("Q_N", True)):
                net = self.netlist.net(flop, pin)
                if net is not None:
                    loads += [(name, flip ^ inverts, more) for name, flip, more in self.scan_loads(net)]
        last = self.netlist.net(flops[-1], "Q") or self.netlist.net(flops[-1], "Q_N")
        if not self.reaches(last, self.netlist.port(SCAN_OUT, index)):
            raise ChainError(f"chain {index} ends on {flops[-1]} after {len(flops)} flops, "
                             f"which does not reach {SCAN_OUT}[{index}]", flops)
        return flops, elements, inverted

    def reaches(self, net, target, depth=8):
        frontier = {net}
        for _ in range(depth):
            if target in frontier:
                return True
            following = set()
            for current in frontier:
                for instance, _ in self.netlist.loads.get(current, []):
                    cell = self.netlist.instances[instance][0]
                    if is_flop(cell):
                        continue
                    for pin, direction in self.netlist.cells[cell].items():
                        output = self.netlist.net(instance, pin) if direction != "input" else None
                        if output is not None:
                            following.add(output)
            frontier = following
        return target in frontier

    def shift_length(self, elements):
        """Cycles from a scan input to the output, from the clock edge of every flop and latch."""
        time = INPUT_TIME
        for element in elements:
            cell = self.netlist.instances[element][0]
            if is_latch(cell):
                gate = "GATE_N" if "GATE_N" in self.netlist.cells[cell] else "GATE"
                root, inverted = self.clock(element, gate)
                open_phase = 1 if (gate == "GATE_N") ^ inverted else 0
                if int(time) % 2 == open_phase:
                    continue
            else:
                root, inverted = self.clock(element, "CLK")
                open_phase = 1 if inverted else 0
            if root != CLOCK:
                raise CheckError(f"{element} is clocked from {root} in shift mode, not from {CLOCK}")
            edge = int(time) + 1
            if edge % 2 != open_phase:
                edge += 1
            time = edge + SETTLE
        cycles = 0
        while 2 * cycles + SAMPLE_TIME <= time:
            cycles += 1
        return cycles


def trace(netlist):
    tracer = Tracer(netlist)
    chains = []
    errors = []
    stitched = set()
    for index in range(CHAINS):
        try:
            flops, elements, inverted = tracer.chain(index)
            length = tracer.shift_length(elements)
            chains.append((flops, elements, inverted, length))
            stitched.update(flops)
        except CheckError as error:
            errors.append(str(error))
            chains.append(None)
            stitched.update(getattr(error, "flops", []))
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell, netlist.cells)]
    orphans = [name for name in scan_flops if name not in stitched]
    if orphans:
        errors.append(f"{len(orphans)} scan flops are on no chain, for example {', '.join(orphans[:3])}")
    plain = [name for name, (cell, _) in netlist.instances.items() if is_flop(cell) and not is_scan_flop(cell, netlist.cells)]
    return chains, errors, len(scan_flops), plain


# NEGATIVE TESTS

def cut(netlist, chains, index, pin, path):
    """Writes a copy of the netlist with one pin of the middle flop of a chain tied to 0."""
    flops = chains[index][0]
    flop = flops[len(flops) // 2]
    _, start, end = netlist.instances[flop][1][pin]
    with open(path, "w") as output:
        output.write(netlist.text[:start] + "1'b0" + netlist.text[end:])
    return flop


# SIMULATION

def simulate(netlist_path, chains, work, seed):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    stdcell = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    # Zero-delay flops behind clock buffers of different depth pass a bit through two stages
    # in one edge, so the run takes a copy of the cell models in which Q and Q_N have 0.1 ns.
    patched = os.path.join(work, "sg13g2_stdcell_qdelay.v")
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);", r"\1buf #(0.1) (\2, int_fwire_\3);",
                          open(stdcell).read(), flags=re.M)
    if count == 0:
        raise CheckError(f"the Q delay could not be added to {stdcell}")
    open(patched, "w").write(text)
    sources = [os.path.join(ROOT, "tb", "scan_shift_tb.sv"), netlist_path,
               os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"), patched,
               os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")]
    sources += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "verilog", "*.v")))
    if BONDPAD in open(netlist_path).read():
        stub = os.path.join(work, f"{BONDPAD}.v")
        open(stub, "w").write(f"module {BONDPAD} (pad);\n  inout pad;\nendmodule\n")
        sources.append(stub)
    binary = os.path.join(work, "scan_shift.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary] + sources,
                           capture_output=True, text=True)
    open(os.path.join(work, "build.log"), "w").write(build.stdout + build.stderr)
    if build.returncode != 0:
        lines = [line for line in (build.stdout + build.stderr).splitlines() if "ifnone" not in line]
        print("\n".join(lines[:20]), file=sys.stderr)
        raise CheckError(f"the netlist did not compile (log in {work}/build.log)")
    arguments = [f"+seed={seed}"]
    for index, (_, _, inverted, length) in enumerate(chains):
        arguments += [f"+length{index}={length}", f"+invert{index}={int(inverted)}"]
    run = subprocess.run(["vvp", "-n", binary] + arguments, capture_output=True, text=True, timeout=3600)
    open(os.path.join(work, "sim.log"), "w").write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("chain") or line.startswith("mismatch"):
            print(line)
    verdicts = [line for line in run.stdout.splitlines() if line in ("SCAN-SHIFT PASS", "SCAN-SHIFT FAIL")]
    if run.returncode != 0 or not verdicts or verdicts[-1] != "SCAN-SHIFT PASS":
        raise CheckError(f"the shift simulation failed (log in {work}/sim.log)")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="brx_chip")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-chain", type=int, help="tie the scan input of the middle flop of this chain to 0 first")
    parser.add_argument("--cut-enable", type=int, help="tie the scan enable of the middle flop of this chain to 0 first")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")

    try:
        netlist = Netlist(options.netlist, options.top)
        chains, errors, scan_count, plain = trace(netlist)
        path = options.netlist
        for index, pin in ((options.cut_chain, "SCD"), (options.cut_enable, "SCE")):
            if index is None:
                continue
            if errors or not 0 <= index < CHAINS:
                raise CheckError("the netlist must trace cleanly before a chain is cut")
            path = os.path.join(options.work, f"cut_{pin.lower()}_{index}.v")
            flop = cut(netlist, chains, index, pin, path)
            print(f"{pin} of {flop} in chain {index} tied to 0 in {path}")
            netlist = Netlist(path, options.top)
            chains, errors, scan_count, plain = trace(netlist)

        with open(os.path.join(options.work, "chains.txt"), "w") as report:
            for index, chain in enumerate(chains):
                if chain:
                    flops, elements, inverted, length = chain
                    print(f"chain {index}: {len(flops)} flops, {len(elements) - len(flops)} lockup latches, "
                          f"shift length {length} cycles{', inverting' if inverted else ''}")
                    report.write(f"chain {index} {SCAN_IN}[{index}] -> {SCAN_OUT}[{index}] length {length}\n")
                    report.write("".join(f"  {flop}\n" for flop in flops))
        print(f"{scan_count} scan flops, {len(plain)} flops without scan")
        if errors:
            for error in errors:
                print(f"scan-shift: {error}", file=sys.stderr)
            raise CheckError("the chains do not trace")
        if scan_count == 0:
            raise CheckError(f"{path} has no scan flops")
        simulate(path, chains, options.work, options.seed)
    except CheckError as error:
        fail(str(error))
    except subprocess.TimeoutExpired:
        fail("the shift simulation timed out")
    except FileNotFoundError as error:
        fail(f"{error.filename} is missing")
    print(f"scan-shift: PASS on {path}")


if __name__ == "__main__":
    main()
