#!/usr/bin/env python3
# ----------------------------------------------------------------------
# saif_activity.py
# RTL switching activity onto netlist flip-flops
# ----------------------------------------------------------------------

import argparse
import re
import sys

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class SaifError(Exception):
    pass


# ----------------------------------------------------------------------
# SAIF reading
# ----------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)


def parse(stream):
    """Nested lists from the parenthesised text."""
    stack = [[]]
    for token in stream:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SaifError("unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise SaifError("unbalanced parentheses")
    return stack[0]


def clean(name):
    return name.replace("\\", "")


def walk(node, path, nets):
    """Toggle count and time at 1 of every net, keyed by its path."""
    for item in node:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == "INSTANCE":
            walk(item[2:], path + [clean(item[1])], nets)
        elif item[0] == "NET":
            for net in item[1:]:
                figures = {entry[0]: int(entry[1]) for entry in net[1:] if isinstance(entry, list)}
                nets["/".join(path + [clean(net[0])])] = (figures.get("TC", 0), figures.get("T1", 0))


def read_saif(path):
    with open(path) as stream:
        tree = parse(tokens(stream.read()))
    if len(tree) != 1 or not isinstance(tree[0], list) or tree[0][0] != "SAIFILE":
        raise SaifError(f"{path} is not a SAIF file")
    header = {item[0]: item[1:] for item in tree[0] if isinstance(item, list) and item[0] != "INSTANCE"}
    if "DURATION" not in header or "TIMESCALE" not in header:
        raise SaifError(f"{path} has no duration or time scale")
    scale = "".join(header["TIMESCALE"])
    match = re.fullmatch(r"(\d+)(\w+)", scale)
    if not match or match[2] not in TIME_UNITS:
        raise SaifError(f"{path}: unread time scale {scale}")
    duration = int(header["DURATION"][0])
    seconds = duration * int(match[1]) * TIME_UNITS[match[2]]
    nets = {}
    walk([item for item in tree[0] if isinstance(item, list) and item[0] == "INSTANCE"], [], nets)
    return seconds, duration, nets


# ----------------------------------------------------------------------
# Netlist flip-flops and ports
# ----------------------------------------------------------------------

def netlist_targets(path):
    """Flip-flop output pins and input ports of the netlist's top module."""
    flops = {}
    inputs = []
    module_text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+?\$_\w+?_)\s*\((.*?)\);", module_text, re.M | re.S):
        cell, name, connections = match.groups()
        output = "QN" if ".QN(" in connections else "Q" if ".Q(" in connections else None
        if output is None:
            continue
        key = re.sub(r"\$_\w+_$", "", name).replace(".", "/")
        flops[key] = (name, output)
    top = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", module_text, re.M | re.S)
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", top[2], re.M):
        high, low, name = match.groups()
        if high is None:
            inputs.append(name)
        else:
            inputs.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    return flops, inputs


def escape(name):
    """Brackets in an instance name are literal in a pattern only behind a backslash."""
    return name.replace("[", "\\[").replace("]", "\\]")


def window(before, after):
    """Activity between the ends of two runs of the same bench, the earlier first."""
    seconds_before, duration_before, nets_before = before
    seconds_after, duration_after, nets_after = after
    if duration_after <= duration_before:
        raise SaifError("the second SAIF does not end after the first")
    nets = {}
    for path, (toggles, high) in nets_after.items():
        earlier = nets_before.get(path, (0, 0))
        nets[path] = (toggles - earlier[0], high - earlier[1])
    return seconds_after - seconds_before, duration_after - duration_before, nets


def pick_scope(pattern, nets, flops, cycles):
    """The scope itself, or of those that match a * the one whose flip-flops toggle most."""
    if "*" not in pattern:
        return pattern
    expression = re.compile(re.escape(pattern).replace(r"\*", r"[^/]+"))
    candidates = {}
    for path in nets:
        match = expression.match(path)
        if match and path[match.end():match.end() + 1] == "/":
            candidates.setdefault(match[0], 0)
    if not candidates:
        raise SaifError(f"no instance matches {pattern}")
    for scope in candidates:
        prefix = scope + "/"
        candidates[scope] = sum(nets.get(prefix + key, (0, 0))[0] for key in flops)
    busiest = max(sorted(candidates), key=lambda scope: candidates[scope])
    for scope in sorted(candidates):
        print(f"NOTE {scope}: {candidates[scope] / cycles:.0f} flip-flop toggles a cycle", file=sys.stderr)
    return busiest


def main():
    parser = argparse.ArgumentParser(description="Tcl activity settings for a netlist from an RTL SAIF")
    parser.add_argument("saif", help="SAIF of the run up to the end of the window")
    parser.add_argument("netlist")
    parser.add_argument("scope", help="SAIF path of the netlist's top; a * picks the busiest instance")
    parser.add_argument("--start", metavar="SAIF", help="SAIF of the same run up to the start of the window")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--minimum-match", type=float, default=0.9,
                        help="share of flip-flops that must find their register")
    arguments = parser.parse_args()

    try:
        record = read_saif(arguments.saif)
        if arguments.start:
            record = window(read_saif(arguments.start), record)
        seconds, duration, nets = record
        flops, inputs = netlist_targets(arguments.netlist)
        cycles = seconds / (arguments.period_ns * 1e-9)
        scope = pick_scope(arguments.scope.rstrip("/"), nets, flops, cycles)
    except (OSError, SaifError) as error:
        sys.exit(f"ERROR {error}")
    if cycles < 100:
        sys.exit(f"ERROR the SAIF covers {cycles:.0f} cycles")

    prefix = scope + "/"
    local = {}
    for path, figures in nets.items():
        if path.startswith(prefix):
            local[path[len(prefix):].replace(".", "/")] = figures
    if not local:
        sys.exit(f"ERROR no net below {scope}")

    matched = 0
    total_toggles = 0
    lines = []
    for key, (name, output) in sorted(flops.items()):
        if key not in local:
            continue
        toggles, high = local[key]
        matched += 1
        total_toggles += toggles
        share_high = high / duration
        if output == "QN":
            share_high = 1.0 - share_high
        lines.append(f"set_power_activity -pins [get_pins {{{escape(name)}/{output}}}] "
                     f"-activity {toggles / cycles:.5f} -duty {share_high:.4f}")
    ports = 0
    for port in inputs:
        if port in local:
            toggles, high = local[port]
            ports += 1
            lines.append(f"set_power_activity -input_ports [get_ports {{{port}}}] "
                         f"-activity {toggles / cycles:.5f} -duty {high / duration:.4f}")

    share = matched / len(flops) if flops else 0.0
    summary = (f"{cycles:.0f} cycles from {scope}, {matched} of {len(flops)} flip-flops matched "
               f"({100 * share:.1f}%), mean flip-flop activity {total_toggles / cycles / max(matched, 1):.4f}, "
               f"{ports} of {len(inputs)} input bits")
    print(f"# Generated by scripts/saif_activity.py from {arguments.saif}")
    print(f"# {summary}")
    print("\n".join(lines))
    print(f"NOTE {summary}", file=sys.stderr)
    if share < arguments.minimum_match:
        sys.exit(f"ERROR only {100 * share:.1f}% of the flip-flops found their register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
