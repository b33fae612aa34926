"""Cut the joint loop's sums (next_t, next_f, next_d) out of an equivalence
check of the HOLD ECO.

A gate-level netlist does not name the sums, so the nets that carry them are
found by simulating the netlist from random register values against the
RTL's arithmetic.
"""
import gzip
import os
import random
import re
import shutil
import sys

LOOP = "u_joint_loop."
NEXT = ("next_t", "next_f", "next_d")
PORT = "cut_%s"
PAIR = "cut_pair"
NEXT_STATE = {"next_t": "state_t", "next_f": "state_f", "next_d": "state_d"}
PATTERNS = 256
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")


def fail(message):
    sys.exit("FAIL  loop cut: %s" % message)


# liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"dir": {}, "fn": {}})
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and cell is not None and pin:
                    cell["dir"][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell is not None and pin:
                    cell["fn"][pin] = match.group(1)
    return cells


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


# netlist: a flat module of cell instances, as synthesis and the router write it
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", net)
        name, index = match.group(1), match.group(2) or ""
        return name + index
    return re.sub(r"\s+", "", net)


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [normal(part) for part in split_concat(text[1:-1])]
    return [normal(text)]


def split_concat(text):
    return [part for part in (piece.strip() for piece in text.split(",")) if part]


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)", re.S)


class Netlist:
    def __init__(self, path, liberty, text=None):
        self.text = open(path).read() if text is None else text
        self.liberty = liberty
        start = self.text.index("module ")
        self.head_end = self.text.index(");", start) + 2
        self.instances = []
        self.driver = {}
        self.loads = {}
        self.ports = set(re.findall(r"\b(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", self.text))
        self.outputs = set(re.findall(r"\boutput\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", self.text))
        pattern = re.compile(r"\n\s*(%s)\s+(%s)\s*\((.*?)\)\s*;" % (NAME, NAME), re.S)
        for match in pattern.finditer(self.text, self.head_end):
            cell, name = match.group(1), normal(match.group(2))
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            if cell not in liberty:
                fail("cell %s of %s is in no library" % (cell, name))
            pins = {}
            for pin in PIN.finditer(match.group(3)):
                pins[pin.group(1)] = pin.group(2)
            index = len(self.instances)
            self.instances.append((cell, name, pins, match.span(3)))
            directions = liberty[cell]["dir"]
            for pin, connection in pins.items():
                if pin not in directions:
                    fail("%s has no pin %s" % (cell, pin))
                for position, net in enumerate(bits(connection)):
                    if directions[pin] == "output":
                        self.driver[net] = (index, pin, position)
                    else:
                        self.loads.setdefault(net, []).append((index, pin, position))
        if re.search(r"\n\s*assign\b", self.text):
            fail("%s holds an assign, which is not read" % path)
        self.register = {}
        self.register_d = {}
        for index, (cell, name, pins, span) in enumerate(self.instances):
            if SEQUENTIAL.match(cell) and "QN" in pins:
                self.register[register_name(name)] = normal(pins["QN"])
                self.register_d[register_name(name)] = normal(pins["D"])

    def cone(self, net, stop=()):
        seen, stack, cells = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in stop or current not in self.driver:
                continue
            index = self.driver[current][0]
            cell, name, pins, span = self.instances[index]
            if SEQUENTIAL.match(cell):
                continue
            cells.add(index)
            for pin, connection in pins.items():
                if self.liberty[cell]["dir"][pin] == "input":
                    stack.extend(bits(connection))
        return seen, cells

    def d_net(self, register):
        if register not in self.register_d:
            fail("no register %s" % register)
        return self.register_d[register]


# bit-parallel simulation of the combinational cells over PATTERNS patterns
class Simulator:
    def __init__(self, netlist, values):
        self.netlist = netlist
        self.values = dict(values)
        self.mask = (1 << PATTERNS) - 1
        self.functions = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                if re.match(r"\d+'b0$", current):
                    self.values[current] = 0
                    continue
                if re.match(r"\d+'b1$", current):
                    self.values[current] = self.mask
                    continue
                fail("net %s has no driver and no value" % current)
            index, out_pin, position = self.netlist.driver[current]
            cell, name, pins, span = self.netlist.instances[index]
            if SEQUENTIAL.match(cell):
                fail("register %s reached without a value" % name)
            inputs = {pin: bits(pins[pin])[0] for pin in pins
                      if self.netlist.liberty[cell]["dir"][pin] == "input"}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, out_pin)
            if key not in self.functions:
                self.functions[key] = python_function(self.netlist.liberty[cell]["fn"][out_pin])
            names, code = self.functions[key]
            scope = {pin: self.values[inputs[pin]] for pin in names}
            self.values[current] = eval(code, {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def loop_sums(registers):
    """The RTL's next_t, next_f and next_d from one set of register values."""
    state_t, state_f, state_d = registers["state_t"], registers["state_f"], registers["state_d"]
    step_f = signed(registers["error_f"], 16) * registers["gain_f_q"]
    next_f = (state_f + step_f) & 0xFFFFFFFF
    step_tf = signed(next_f, 32) * registers["gain_tf_q"]
    step_t = signed(registers["error_t"], 21) * registers["gain_t_q"]
    next_t = (state_t + step_t + (step_tf >> 16)) & 0xFFFFFFFF
    step_d = signed(registers["error_d"], 32) * registers["gain_d_q"]
    next_d = (state_d + (step_d >> 8)) & 0xFFFFFFFF
    return {"next_t": next_t, "next_f": next_f, "next_d": next_d}


WIDTHS = {"state_t": 32, "state_f": 32, "state_d": 32, "error_f": 16, "error_t": 21, "error_d": 32,
          "gain_f_q": 16, "gain_t_q": 16, "gain_d_q": 16, "gain_tf_q": 16}


def find_sums(netlist):
    generator = random.Random(1)
    samples = []
    for pattern in range(PATTERNS):
        registers = {}
        for name, width in WIDTHS.items():
            # a quarter of the patterns hold small words and a quarter nearly
            # all ones, for the carries
            kind = pattern % 4
            if kind == 1:
                registers[name] = generator.getrandbits(4)
            elif kind == 2:
                registers[name] = ((1 << width) - 1) ^ generator.getrandbits(4)
            else:
                registers[name] = generator.getrandbits(width)
        samples.append((registers, loop_sums(registers)))
    values = {}
    for name, width in WIDTHS.items():
        for bit in range(width):
            register = "%s%s[%d]" % (LOOP, name, bit)
            if register not in netlist.register:
                fail("no register %s in the netlist" % register)
            word = 0
            for pattern, (registers, sums) in enumerate(samples):
                if not (registers[name] >> bit) & 1:
                    word |= 1 << pattern
            values[netlist.register[register]] = word
    simulator = Simulator(netlist, values)
    leaves = set(values)
    wanted = {}
    target = {}
    for name in NEXT:
        for bit in range(32):
            word = 0
            for pattern, (registers, sums) in enumerate(samples):
                if (sums[name] >> bit) & 1:
                    word |= 1 << pattern
            target[(name, bit)] = word
            wanted[word] = (name, bit, False)
            wanted[word ^ simulator.mask] = (name, bit, True)

    # every net in the next-state cones of the loop's state that takes the
    # value of one next-state bit, or its inverse
    ends = ["%s%s[%d]" % (LOOP, name, bit) for name in ("state_t", "state_f", "state_d") for bit in range(32)]
    found = {}
    for end in ends:
        nets, cells = netlist.cone(netlist.d_net(end), leaves)
        for net in nets:
            if net in netlist.driver and net not in leaves:
                try:
                    value = simulator.value(net)
                except SystemExit:
                    continue
                if value in wanted:
                    found.setdefault(wanted[value][:2], {})[net] = wanted[value][2]
    cuts = []
    pairs = 0
    for name in NEXT:
        for bit in range(32):
            matches = found.get((name, bit))
            if matches:
                # keep the matches that no other match of the bit feeds
                for net, inverted in sorted(matches.items()):
                    upstream, cells = netlist.cone(net, leaves)
                    if not any(other in upstream for other in matches if other != net):
                        cuts.append((name, bit, [(net, inverted, "%s[%d]" % (PORT % name, bit))]))
                continue
            # Synthesis may fold a sum bit's last XOR into the register's
            # multiplexer, so no net carries the bit. Two nets whose XOR
            # gives it are cut instead, the second to a port of its own.
            pair = xor_pair(netlist, simulator, leaves, "%s%s[%d]" % (LOOP, NEXT_STATE[name], bit),
                            target[(name, bit)])
            if not pair:
                fail("no net and no pair of nets of the netlist carries %s[%d]" % (name, bit))
            first, second, inverted = pair
            cuts.append((name, bit, [(first, inverted, "%s[%d]" % (PORT % name, bit)),
                                     (second, False, "%s[%d]" % (PAIR, pairs))]))
            pairs += 1
    return cuts


def xor_pair(netlist, simulator, leaves, register, wanted):
    depth = {netlist.d_net(register): 0}
    frontier = list(depth)
    for level in range(1, 5):
        following = []
        for net in frontier:
            if net not in netlist.driver or net in leaves:
                continue
            cell, name, pins, span = netlist.instances[netlist.driver[net][0]]
            if SEQUENTIAL.match(cell):
                continue
            for pin, connection in pins.items():
                if netlist.liberty[cell]["dir"][pin] == "input":
                    for source in bits(connection):
                        if source not in depth:
                            depth[source] = level
                            following.append(source)
        frontier = following
    values = {}
    for net in sorted(depth, key=lambda net: (depth[net], net)):
        if net in leaves or net not in netlist.driver:
            continue
        try:
            values.setdefault(simulator.value(net), net)
        except SystemExit:
            continue
    # the two nets must take all four pairs of values, since each becomes a
    # free input of its own
    mask = simulator.mask
    for value, first in values.items():
        for inverted in (False, True):
            other = value ^ wanted ^ (mask if inverted else 0)
            if other not in values or values[other] == first:
                continue
            if all(((value ^ x) & (other ^ y)) & mask for x in (0, mask) for y in (0, mask)):
                return first, values[other], inverted
    return None


def replace_pin(block, pin, position, new_net):
    for match in PIN.finditer(block):
        if match.group(1) != pin:
            continue
        connection = match.group(2).strip()
        if connection.startswith("{"):
            parts = split_concat(connection[1:-1])
            parts[position] = new_net
            connection = "{ %s }" % ", ".join(parts)
        else:
            connection = new_net
        return block[:match.start(2)] + connection + block[match.end(2):]
    fail("no pin %s to move" % pin)


def add_ports(text, head_end, names, declarations):
    head = text[:head_end]
    head = head[:head.rindex(")")] + ", " + ", ".join(names) + ");"
    return head + "\n" + "".join(declarations) + text[head_end:]


def pair_count(cuts):
    return sum(1 for name, bit, nets in cuts if len(nets) == 2)


def cut_netlist(netlist, cuts):
    edits = {}
    inverters = []
    wires = []
    for name, bit, nets in cuts:
        for net, inverted, source in nets:
            if net in netlist.ports:
                fail("%s[%d] is the port %s" % (name, bit, net))
            if inverted:
                wire = "loop_cut_%s_%d_%s" % (name, bit, re.sub(r"\W", "", net))
                inverters.append("  INVx1_ASAP7_75t_R %s_inv (\n    .A(%s),\n    .Y(%s)\n  );\n"
                                 % (wire, source, wire))
                wires.append("  wire %s;\n" % wire)
                source = wire
            for index, pin, position in netlist.loads.get(net, []):
                edits.setdefault(index, []).append((pin, position, source))
    text = netlist.text
    pieces, last = [], 0
    for index in sorted(edits, key=lambda index: netlist.instances[index][3][0]):
        start, end = netlist.instances[index][3]
        block = text[start:end]
        for pin, position, source in edits[index]:
            block = replace_pin(block, pin, position, source)
        pieces.append(text[last:start])
        pieces.append(block)
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    tail = text.rindex("endmodule")
    text = text[:tail] + "".join(inverters) + text[tail:]
    names = [PORT % name for name in NEXT]
    declarations = ["  input [31:0] %s;\n" % (PORT % name) for name in NEXT]
    if pair_count(cuts):
        names.append(PAIR)
        declarations.append("  input [%d:0] %s;\n" % (pair_count(cuts) - 1, PAIR))
    return add_ports(text, netlist.head_end, names, declarations + wires)


def live_instances(netlist):
    """Cells that reach an output port or a macro's input, not counting scan
    inputs, which the check holds idle."""
    roots = []
    for port in netlist.outputs:
        roots.extend(net for net in netlist.driver if net == port or net.startswith(port + "["))
    for index, (cell, name, pins, span) in enumerate(netlist.instances):
        if cell.startswith("fakeram"):
            roots.append(index)
    live = set()
    stack = list(roots)
    while stack:
        item = stack.pop()
        if isinstance(item, str):
            if item not in netlist.driver:
                continue
            item = netlist.driver[item][0]
        if item in live:
            continue
        live.add(item)
        cell, name, pins, span = netlist.instances[item]
        for pin, connection in pins.items():
            if netlist.liberty[cell]["dir"][pin] == "input" and pin != "SI":
                stack.extend(bits(connection))
    return live


def drop_dead(text, netlist):
    """Removes the cells that the cut leaves without a load, and joins the
    scan chain around the flops among them."""
    live = live_instances(netlist)
    dead = [index for index in range(len(netlist.instances)) if index not in live]

    # a scan input whose driver goes takes the chain from the first live net
    # behind it, through removed flops and hold buffers
    def chain_source(net):
        while net in netlist.driver and netlist.driver[net][0] not in live:
            cell, name, pins, span = netlist.instances[netlist.driver[net][0]]
            if "SI" in pins:
                net = normal(pins["SI"])
            elif "A" in pins and len([pin for pin in pins if netlist.liberty[cell]["dir"][pin] == "input"]) == 1:
                net = normal(pins["A"])
            else:
                fail("the scan chain runs through %s %s" % (cell, name))
        return net

    edits = {}
    for index in live:
        cell, name, pins, span = netlist.instances[index]
        for pin, connection in pins.items():
            if netlist.liberty[cell]["dir"][pin] != "input":
                continue
            for net in bits(connection):
                if net in netlist.driver and netlist.driver[net][0] not in live:
                    if pin != "SI":
                        fail("%s reads a removed cell on %s" % (name, pin))
                    edits[index] = chain_source(net)
    pieces, last = [], 0
    spans = []
    for index in dead:
        cell, name, pins, span = netlist.instances[index]
        start = text.rindex("\n", 0, span[0])
        end = text.index(";", span[1]) + 1
        spans.append((start, end, None))
    for index, source in edits.items():
        spans.append(netlist.instances[index][3] + (source,))
    for start, end, source in sorted(spans):
        pieces.append(text[last:start])
        if source is not None:
            pieces.append(replace_pin(text[start:end], "SI", 0, source))
        last = end
    pieces.append(text[last:])
    registers = sorted(netlist.instances[index][1] for index in dead
                       if SEQUENTIAL.match(netlist.instances[index][0]))
    return "".join(pieces), len(dead), registers


def read_cuts(path):
    cuts = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "cut":
            name, bit = re.match(r"(\w+)\[(\d+)\]$", words[1]).groups()
            nets = [tuple(part.split("=")) for part in words[2:]]
            cuts.append((name, int(bit), [(source, net) for net, source in nets]))
    if len(cuts) < 96:
        fail("%s lists %d cuts, not one for each of the 96 sum bits" % (path, len(cuts)))
    return cuts


def cone_listing(netlist, cuts, registers):
    """The cuts, the cells in the fan-in of the cut nets back to the
    registers, and the removed registers with the fan-in of their D pins."""
    def cone_lines(net):
        upstream, cells = netlist.cone(net)
        for index in sorted(cells, key=lambda index: netlist.instances[index][1]):
            yield instance_line(index)

    def instance_line(index):
        cell, instance, pins, span = netlist.instances[index]
        connections = " ".join("%s=%s" % (pin, ",".join(bits(pins[pin]))) for pin in sorted(pins))
        return "  %s %s %s" % (instance, cell, connections)

    lines = []
    for name, bit, nets in cuts:
        lines.append("cut %s[%d] %s" % (name, bit, " ".join(
            "%s=%s%s" % (net, "~" if inverted else "", source) for net, inverted, source in nets)))
    for name, bit, nets in cuts:
        for net, inverted, source in nets:
            lines.append("cone %s" % net)
            lines.extend(cone_lines(net))
    index_of = {netlist.instances[index][1]: index for index in range(len(netlist.instances))}
    for register in registers:
        lines.append("register %s" % instance_line(index_of[register]).strip())
        lines.extend(cone_lines(netlist.d_net(register_name(register))))
    return lines


SUMS = {
    "next_t": "assign next_t = state_t + step_t[31:0] + step_tf[47:16];",
    "next_f": "assign next_f = state_f + step_f[31:0];",
    "next_d": "assign next_d = state_d + step_d[39:8];",
}


def cut_rtl(source, target, cuts):
    """A copy of the RTL whose loop takes its sums from ports of nls_top."""
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    pairs = pair_count(cuts)
    ports = "".join("  input  logic [31:0] %s,\n" % (PORT % name) for name in NEXT)
    if pairs:
        ports += "  input  logic [%d:0] %s,\n" % (pairs - 1, PAIR)
    loop_path = os.path.join(target, "nls_joint_loop.sv")
    loop = open(loop_path).read()
    loop, count = re.subn(r"(module nls_joint_loop\b[^(]*\(\n)", lambda match: match.group(1) + ports, loop, count=1)
    if not count:
        fail("no port list of nls_joint_loop in %s" % loop_path)
    for name, line in SUMS.items():
        if loop.count(line) != 1:
            fail("%s is not written once in %s" % (line, loop_path))
        terms = [PORT % name]
        for cut_name, bit, nets in cuts:
            if cut_name == name and len(nets) == 2:
                terms.append("(32'(%s) << %d)" % (nets[1][0], bit))
        loop = loop.replace(line, "assign %s = %s;" % (name, " ^ ".join(terms)))
    open(loop_path, "w").write(loop)
    top_path = os.path.join(target, "nls_top.sv")
    top = open(top_path).read()
    top, count = re.subn(r"(module nls_top\b[^(]*\(\n)", lambda match: match.group(1) + ports, top, count=1)
    connections = "".join("    .%s (%s),\n" % (PORT % name, PORT % name) for name in NEXT)
    if pairs:
        connections += "    .%s (%s),\n" % (PAIR, PAIR)
    top, found = re.subn(r"(nls_joint_loop u_joint_loop \(\n)", lambda match: match.group(1) + connections, top, count=1)
    if not count or not found:
        fail("no port list or no u_joint_loop in %s" % top_path)
    open(top_path, "w").write(top)


# The patch may read the loop's sums, but may neither multiply nor assign or
# declare a product, a sum or a register that feeds them, in any file.
ARITHMETIC = r"(step_\w+|stamp_product|stamp_term|stamp[02]_q|next_[tfd]|error_[tfd]\w*|gain_\w+_q|cfg_gain_\w+|" \
    r"measured_d|obs[04]|obs_offset\w*|freq_err|stream_stamp)"
ASSIGNED = re.compile(r"^\s*(assign\s+)?%s\b\s*(\[[^]]*\])*\s*(=|<=)" % ARITHMETIC)
DECLARED = re.compile(r"^\s*(input|output)?\s*logic\b.*\b%s\s*[,;]" % ARITHMETIC)
CONNECTED = re.compile(r"^\s*\.%s\s*\(" % ARITHMETIC)


def check_patch(path):
    target = None
    changed = 0
    problems = []
    for line in open(path):
        if line.startswith("+++ "):
            target = line.split()[1]
            continue
        if line.startswith("--- ") or not line.startswith(("+", "-")) or not target:
            continue
        changed += 1
        code = line[1:].split("//")[0]
        if ASSIGNED.match(code) or DECLARED.match(code) or CONNECTED.match(code) or "*" in code:
            problems.append("%s: %s" % (target, line.rstrip()))
    for problem in problems:
        print("patch line on the loop's arithmetic: %s" % problem)
    if problems:
        fail("%s changes %d lines of the joint loop's products, sums or their registers" % (path, len(problems)))
    if not changed:
        fail("%s changes no line" % path)
    print("%s: %d changed lines, none on the loop's products, sums or their registers" % (path, changed))


USAGE = """usage:
  loop_cut.py netlist NET.v OUT.v LIBERTY... [--cones CONES.txt] [--same-cones RELEASE.txt] [--removed LIST]
  loop_cut.py cones NET.v LIBERTY... [--cones CONES.txt] [--same-cones RELEASE.txt]
  loop_cut.py rtl SOURCE_DIR OUT_DIR CONES.txt
  loop_cut.py patch RTL.patch"""


def main(argv):
    if len(argv) < 2:
        fail(USAGE)
    mode = argv[1]
    if mode == "patch":
        check_patch(argv[2])
        return
    if mode == "rtl":
        cuts = read_cuts(argv[4])
        cut_rtl(argv[2], argv[3], cuts)
        print("loop cut: %s takes the sums from ports, %d bits as pairs" % (argv[3], pair_count(cuts)))
        return
    if mode not in ("netlist", "cones"):
        fail(USAGE)
    options = {}
    rest = []
    words = iter(argv[3:] if mode == "cones" else argv[4:])
    for word in words:
        if word in ("--cones", "--same-cones", "--removed"):
            options[word] = next(words)
        else:
            rest.append(word)
    netlist = Netlist(argv[2], read_liberty(rest))
    cuts = find_sums(netlist)
    nets = [net for name, bit, pair in cuts for net in pair]
    print("loop cut: %d nets carry the 96 sum bits in %s (%d inverted, %d bits as pairs)"
          % (len(nets), argv[2], sum(1 for net in nets if net[1]), pair_count(cuts)))
    text = cut_netlist(netlist, cuts)

    # no path may lead from the multipliers' registers to the loop's state
    # or the words once the sums are cut
    check = Netlist(argv[2], netlist.liberty, text)
    sources = set()
    for name in ("error_f", "error_t", "error_d", "gain_f_q", "gain_t_q", "gain_d_q", "gain_tf_q"):
        sources.update(net for register, net in check.register.items() if register.startswith(LOOP + name + "["))
    ends = ["%sstate_%s[%d]" % (LOOP, kind, bit) for kind in "tfd" for bit in range(32)]
    ends += ["%scorr_word[%d]" % (LOOP, bit) for bit in range(56)]
    for end in ends:
        nets, cells = check.cone(check.d_net(end))
        if nets & sources:
            fail("%s still reads a multiplier's register after the cut" % end)
    print("loop cut: no multiplier register reaches the loop's state or the words")

    # synthesis of the cut RTL drops what the cut leaves unread, so the
    # netlist must lose it as well for the hints to pair the registers
    text, count, registers = drop_dead(text, check)
    print("loop cut: %d cells left without a load are removed, %d of them registers" % (count, len(registers)))

    listing = cone_listing(netlist, cuts, registers)
    if "--cones" in options:
        open(options["--cones"], "w").write("\n".join(listing) + "\n")
    if "--removed" in options:
        open(options["--removed"], "w").write("".join(name + "\n" for name in registers))
    if "--same-cones" in options:
        release = open(options["--same-cones"]).read().splitlines()
        if release != listing:
            differ = sorted(set(release) ^ set(listing))
            for line in differ[:10]:
                print("cone differs: %s" % line.strip())
            fail("the cut cones differ from %s in %d lines" % (options["--same-cones"], len(differ)))
        print("loop cut: the cones of the sums and of the removed registers equal those of %s (%d lines)"
              % (options["--same-cones"], len(listing)))
    if mode == "netlist":
        open(argv[3], "w").write(text)


if __name__ == "__main__":
    main(sys.argv)
