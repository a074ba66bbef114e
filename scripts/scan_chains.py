#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py
# Chain descriptions traced through the final netlists
# ----------------------------------------------------------------------

import argparse
import re
import sys

SLICE_CHAINS = 8
TOP_CHAINS = 64

# Cell output pins of the ASAP7 library; every other pin of a library
# cell is an input.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

CELL = re.compile(r"^([A-Z][A-Za-z0-9]*)_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
LOCKUP = re.compile(r"^DLL")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port name: (direction, msb, lsb)
        self.widths = {}      # bus name: (msb, lsb)
        self.instances = {}   # instance: (master, {pin: [bit nets, msb first]})
        self.aliases = {}     # net driven through an assign: the port bit it drives


def read_netlist(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")

    modules = {}
    module = None
    statement = []
    for word in tokens(text):
        statement.append(word)
        if word == "endmodule":
            if module is not None:
                join_aliases(module)
            module = None
            statement = []
        elif word == ";":
            if statement[0] == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif module is not None:
                read_statement(module, statement[:-1], path)
            statement = []
    return modules


def read_statement(module, words, path):
    head = words[0]
    if head in ("input", "output", "inout", "wire"):
        msb = lsb = None
        names = words[1:]
        if names and names[0] == "[":
            msb, lsb = int(names[1]), int(names[3])
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if head != "wire":
                module.ports[name] = (head, msb, lsb)
        return
    if head == "assign":
        # The flow writes a port that its buffer's net drives as an
        # assign (f7: scan_out[0] = net), which joins the two nets.
        if "=" not in words:
            raise CannotRun(f"{path}: unread assign {' '.join(words)}")
        equals = words.index("=")
        target = expression_bits(module, words[1:equals])
        source = expression_bits(module, words[equals + 1:])
        if len(target) != 1 or len(source) != 1 or "'" in source[0]:
            raise CannotRun(f"{path}: assign of more than one bit or of a constant ({' '.join(words)})")
        if source[0] in module.aliases:
            raise CannotRun(f"{path}: {source[0]} is assigned to two ports")
        module.aliases[source[0]] = target[0]
        return
    if len(words) < 3 or words[2] != "(":
        raise CannotRun(f"{path}: unread statement {' '.join(words[:6])}")

    pins = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ",":
            position += 1
            continue
        if words[position] != ".":
            raise CannotRun(f"{path}: positional connection in {words[1]}")
        pin = words[position + 1]
        depth = 0
        end = position + 2
        while True:
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expression_bits(module, words[position + 3:end])
        position = end + 1
    module.instances[words[1]] = (head, pins)


def join_aliases(module):
    for master, pins in module.instances.values():
        for pin, bits in pins.items():
            pins[pin] = [module.aliases.get(bit, bit) for bit in bits]


def expression_bits(module, words):
    """Single-bit net names of a connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        words = words[1:-1]
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word == ",":
            position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == "[":
            bits.append(f"{word}[{words[position + 2]}]")
            position += 4
        elif "'" in word:
            bits.append(word)
            position += 1
        elif word in module.widths:
            msb, lsb = module.widths[word]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{word}[{index}]" for index in range(msb, lsb + step, step))
            position += 1
        else:
            bits.append(word)
            position += 1
    return bits


def pin_bits(bits, port):
    """{pin bit name: net} of one connection; port is (direction, msb, lsb)."""
    direction, msb, lsb = port
    if msb is None:
        return {None: bits[0]} if bits else {}
    step = -1 if msb >= lsb else 1
    indices = list(range(msb, lsb + step, step))
    if len(bits) != len(indices):
        raise CannotRun(f"connection of {len(bits)} bits to a port of {len(indices)}")
    return dict(zip(indices, bits))


# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------

class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks          # hard block master: (Module, chains by scan_out bit)
        self.driver = {}              # net: (instance, pin, bit)
        self.inputs = {}              # instance: {(pin, bit): net}
        for instance, (master, pins) in module.instances.items():
            connections = {}
            for pin, bits in pins.items():
                if master in blocks:
                    port = blocks[master][0].ports.get(pin)
                    if port is None:
                        raise CannotRun(f"{instance}: {master} has no port {pin}")
                    for bit, net in pin_bits(bits, port).items():
                        connections[(pin, bit)] = net
                        if port[0] == "output":
                            self.add_driver(net, instance, pin, bit)
                elif CELL.match(master):
                    if len(bits) != 1:
                        continue
                    connections[(pin, None)] = bits[0]
                    if pin in OUTPUT_PINS:
                        self.add_driver(bits[0], instance, pin, None)
            self.inputs[instance] = connections

    def add_driver(self, net, instance, pin, bit):
        if net in self.driver:
            raise CannotRun(f"net {net} driven by {self.driver[net][0]} and {instance}")
        self.driver[net] = (instance, pin, bit)

    def trace(self, out_bit):
        """Elements from scan_in to scan_out[out_bit], and the scan_in bit."""
        elements = []
        net = f"scan_out[{out_bit}]"
        seen = set()
        while True:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                break
            if net in seen:
                raise CannotRun(f"chain at scan_out[{out_bit}] loops at {net}")
            seen.add(net)
            if net not in self.driver:
                raise CannotRun(f"chain at scan_out[{out_bit}]: net {net} has no driver")
            instance, pin, bit = self.driver[net]
            master = self.module.instances[instance][0]
            connections = self.inputs[instance]
            cell = CELL.match(master)
            if master in self.blocks:
                if pin != "scan_out":
                    raise CannotRun(f"chain at scan_out[{out_bit}] enters {instance} at {pin}[{bit}]")
                length, inversion = self.blocks[master][1][bit]
                elements.append(("slice", instance, bit, length, inversion))
                net = connections[("scan_in", bit)]
            elif cell and BUFFER.match(cell.group(1)):
                net = connections[("A", None)]
            elif cell and INVERTER.match(cell.group(1)):
                elements.append(("invert", instance))
                net = connections[("A", None)]
            elif cell and SCAN_FLOP.match(cell.group(1)):
                elements.append(("flop", instance, pin == "QN"))
                net = connections[("SI", None)]
            elif cell and LOCKUP.match(cell.group(1)):
                elements.append(("lockup", instance))
                net = connections[("D", None)]
            else:
                raise CannotRun(f"chain at scan_out[{out_bit}] passes {master} {instance} at {pin}")
        elements.reverse()
        return elements, int(match.group(1))


def describe(level, chains):
    """Per chain: scan_in bit, length, inversion and elements."""
    described = []
    for chain in range(chains):
        elements, in_bit = level.trace(chain)
        length = 0
        inversion = 0
        for element in elements:
            if element[0] == "flop":
                length += 1
                inversion ^= int(element[2])
            elif element[0] == "invert":
                inversion ^= 1
            elif element[0] == "slice":
                length += element[3]
                inversion ^= element[4]
        described.append((chain, in_bit, length, inversion, elements))
    return described


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def write(path, design, netlist, source, described):
    lines = [
        f"# scan chains of {design}",
        f"# generated by scripts/scan_chains.py from {netlist}",
        f"# run {source}",
        "# inversion 1: a bit reaches scan_out complemented",
        "# slice: instance, slice chain, its length and inversion",
        "",
    ]
    for chain, in_bit, length, inversion, elements in described:
        lines += [f"chain      {chain}",
                  f"scan_in    scan_in[{in_bit}]",
                  f"scan_out   scan_out[{chain}]",
                  f"length     {length}",
                  f"inversion  {inversion}"]
        for element in elements:
            if element[0] == "flop":
                lines.append(f"flop       {element[1]}")
            elif element[0] == "lockup":
                lines.append(f"lockup     {element[1]}")
            elif element[0] == "slice":
                lines.append(f"slice      {element[1]} {element[2]} {element[3]} {element[4]}")
        lines += ["end", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def summary(design, described):
    lengths = [entry[2] for entry in described]
    lockups = sum(1 for entry in described for element in entry[4] if element[0] == "lockup")
    print(f"CHAINS {design}: {len(described)} chains of {min(lengths)} to {max(lengths)}, "
          f"{lockups} lockup latches")
    for chain, in_bit, length, inversion, elements in described:
        parts = []
        count = 0
        for element in elements:
            if element[0] == "flop":
                count += 1
                continue
            if count:
                parts.append(f"top {count}")
                count = 0
            if element[0] == "lockup":
                parts.append("lockup")
            elif element[0] == "slice":
                parts.append(f"{element[1]} chain {element[2]} {element[3]}")
        if count:
            parts.append(f"{'top' if design == 'dcs' else 'flops'} {count}")
        print(f"CHAIN {chain:2d} scan_in[{in_bit}] to scan_out[{chain}] length {length} "
              f"inversion {inversion}: {', '.join(parts)}")


# The flow's own descriptions, written at stitching, are compared line
# by line after the leading comments.
def compare(path, generated):
    try:
        with open(path) as stream:
            flow = [line.rstrip() for line in stream if not line.startswith("#")]
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    with open(generated) as stream:
        ours = [line.rstrip() for line in stream if not line.startswith("#")]
    flow = [re.sub(r"\\(.)", r"\1", line) for line in flow]
    for number, (left, right) in enumerate(zip(flow, ours)):
        if left != right:
            return f"differs from {path} at description line {number + 1}: '{left}' against '{right}'"
    if len(flow) != len(ours):
        return f"differs from {path} in length ({len(flow)} against {len(ours)} lines)"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-out", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--slice-run", default="")
    parser.add_argument("--top-run", default="")
    parser.add_argument("--slice-flow", help="the flow's description of the slice, for comparison")
    parser.add_argument("--top-flow", help="the flow's description of the top, for comparison")
    options = parser.parse_args()

    try:
        slice_modules = read_netlist(options.slice_netlist)
        if "dcs_slice" not in slice_modules:
            raise CannotRun(f"{options.slice_netlist} has no module dcs_slice")
        slice_level = Level(slice_modules["dcs_slice"], {})
        slice_described = describe(slice_level, SLICE_CHAINS)
        write(options.slice_out, "dcs_slice", options.slice_netlist, options.slice_run, slice_described)
        summary("dcs_slice", slice_described)

        slice_chains = {entry[0]: (entry[2], entry[3]) for entry in slice_described}
        top_modules = read_netlist(options.top_netlist)
        if "dcs" not in top_modules:
            raise CannotRun(f"{options.top_netlist} has no module dcs")
        top_level = Level(top_modules["dcs"], {"dcs_slice": (slice_modules["dcs_slice"], slice_chains)})
        top_described = describe(top_level, TOP_CHAINS)
        write(options.top_out, "dcs", options.top_netlist, options.top_run, top_described)
        summary("dcs", top_described)

        in_bits = sorted(entry[1] for entry in top_described)
        if in_bits != list(range(TOP_CHAINS)):
            raise CannotRun("the chains do not start at 64 different scan inputs")
        slices = sorted((element[1], element[2]) for entry in top_described
                        for element in entry[4] if element[0] == "slice")
        if len(slices) != TOP_CHAINS or len(set(slices)) != TOP_CHAINS:
            raise CannotRun(f"{len(set(slices))} different slice chains on the top's chains, not {TOP_CHAINS}")

        for flow, generated in ((options.slice_flow, options.slice_out), (options.top_flow, options.top_out)):
            if flow:
                difference = compare(flow, generated)
                print(f"NOTE {generated} {difference}" if difference else
                      f"NOTE {generated} matches {flow} line for line")
    except CannotRun as error:
        print(f"ERROR {error}")
        print("SCAN-CHAINS FAIL")
        return 1
    print("SCAN-CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
