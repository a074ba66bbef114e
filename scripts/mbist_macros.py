#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mbist_macros.py
# MBIST fail flag to macro instance, traced from RTL
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
MACRO_MODELS = ROOT / "tb" / "macros"
FLAGS = 48

TABLE_START = ".. mbist-macro-table start"
TABLE_END = ".. mbist-macro-table end"


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------
# Source reading
# ----------------------------------------------------------------------

def read_source(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def package_constants():
    text = read_source(RTL / "dcs_pkg.sv")
    return {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def evaluate(expression, params):
    names = package_constants()
    names.update(params)
    expanded = re.sub(r"[A-Za-z_]\w*", lambda m: str(names[m[0]]) if m[0] in names else m[0], expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expanded):
        raise TraceError(f"cannot evaluate '{expression}'")
    return int(eval(expanded))


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def closing(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "(":
            depth += 1
        elif text[at] == ")":
            depth -= 1
            if depth == 0:
                return at
    raise TraceError("unbalanced parentheses")


class Module:
    def __init__(self, name):
        path = RTL / f"{name}.sv"
        self.leaf = not path.exists()
        if self.leaf:
            path = MACRO_MODELS / f"{name}.sv"
        if not path.exists():
            raise TraceError(f"no source for module {name}")
        self.name = name
        self.text = read_source(path)
        self.params = {m[1]: int(m[2]) for m in re.finditer(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", self.text)}
        self.directions = {}
        self.dims = {}
        for match in re.finditer(r"\b(input|output|logic)\b((?:\s+logic)?)\s*((?:\[[^\]]+\])*)\s*(\w+)\s*[,;)]",
                                 self.text):
            kind, _, dims, signal = match.groups()
            if kind != "logic":
                self.directions[signal] = kind
            self.dims.setdefault(signal, re.findall(r"\[([^:\]]+):([^\]]+)\]", dims))
        self.instances = self.find_instances() if not self.leaf else []

    def find_instances(self):
        loops = []
        for match in re.finditer(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*(\d+)\s*;\s*\1\s*<\s*(\d+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)",
                                 self.text):
            depth, end = 0, None
            for token in re.finditer(r"\b(begin|end)\b", self.text[match.start():]):
                depth += 1 if token[1] == "begin" else -1
                if depth == 0:
                    end = match.start() + token.end()
                    break
            loops.append((match.start(), end, match[1], int(match[2]), int(match[3]), match[4]))

        found = []
        pattern = re.compile(r"^\s*([a-z]\w*)\s*(#\s*\()?", re.M)
        for match in pattern.finditer(self.text):
            kind = match[1]
            at = match.end()
            overrides = {}
            if match[2]:
                end = closing(self.text, match.end() - 1)
                for name, value in re.findall(r"\.(\w+)\s*\(\s*(\d+)\s*\)", self.text[match.end():end]):
                    overrides[name] = int(value)
                at = end + 1
            named = re.match(r"\s*(u_\w+)\s*\(", self.text[at:])
            if not named:
                continue
            start = at + named.end() - 1
            end = closing(self.text, start)
            connections = {}
            for item in split_top(self.text[start + 1:end]):
                port = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item, re.S)
                if not port:
                    raise TraceError(f"{self.name}: unread connection '{item}' of {named[1]}")
                connections[port[1]] = " ".join(port[2].split())
            loop = next((l for l in loops if l[0] < match.start() < l[1]), None)
            found.append({"module": kind, "name": named[1], "params": overrides,
                          "connections": connections, "loop": loop})
        return found

    def shape(self, signal, params):
        """Outer element count, element width and lowest index of a signal."""
        dims = self.dims.get(signal)
        if dims is None:
            raise TraceError(f"{self.name}: no declaration of {signal}")
        bounds = [(evaluate(high, params), evaluate(low, params)) for high, low in dims] or [(0, 0)]
        inner = 1
        for high, low in bounds[1:]:
            inner *= abs(high - low) + 1
        high, low = bounds[0]
        return abs(high - low) + 1, inner, min(high, low)


MODULES = {}


def module(name):
    if name not in MODULES:
        MODULES[name] = Module(name)
    return MODULES[name]


# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

def segments(owner, expression, params):
    """(signal, first bit, width) of each part of an expression, least significant first."""
    parts = split_top(expression[1:-1]) if expression.startswith("{") else [expression]
    result = []
    for part in reversed(parts):
        match = re.fullmatch(r"(\w+)(?:\s*\[\s*(\w+)\s*\])?", part)
        if not match:
            result.append((None, 0, 0))
            continue
        count, inner, low = owner.shape(match[1], params)
        if match[2] is None:
            result.append((match[1], 0, count * inner))
        elif count > 1 or inner > 1 and len(owner.dims[match[1]]) > 1:
            result.append((match[1], (evaluate(match[2], params) - low) * inner, inner))
        else:
            result.append((match[1], evaluate(match[2], params) - low, 1))
    return result


def locate(parts, signal, bit):
    offset = 0
    for name, first, width in parts:
        if name == signal and first <= bit < first + width:
            return offset + bit - first
        offset += width
    return None


def trace(frames, signal, bit):
    """Follow one bit back to the macro that drives it; frames hold (module, instance, params, scope)."""
    for _ in range(200):
        owner, instance, params, _ = frames[-1]

        # an input port: go up to the parent's connection
        if owner.directions.get(signal) == "input":
            if len(frames) == 1:
                raise TraceError(f"{owner.name}.{signal} is a port of the top")
            parent, parent_params = frames[-2][0], frames[-2][2]
            parts = segments(parent, instance["connections"][signal], parent_params)
            offset = 0
            for name, first, width in parts:
                if offset <= bit < offset + width:
                    if name is None:
                        raise TraceError(f"{parent.name}: unread connection of {instance['name']}.{signal}")
                    signal, bit = name, first + bit - offset
                    break
                offset += width
            else:
                raise TraceError(f"{parent.name}: bit {bit} of {instance['name']}.{signal} is unconnected")
            frames = frames[:-1]
            continue

        # an output of an instance inside this module
        driven = None
        for child in owner.instances:
            inner = module(child["module"])
            indices = range(child["loop"][3], child["loop"][4]) if child["loop"] else [None]
            for index in indices:
                child_params = dict(inner.params)
                child_params.update(child["params"])
                local = dict(params)
                scope = child["name"]
                if index is not None:
                    local[child["loop"][2]] = index
                    scope = f"{child['loop'][5]}[{index}].{child['name']}"
                for port, expression in child["connections"].items():
                    if inner.directions.get(port) != "output":
                        continue
                    port_bit = locate(segments(owner, expression, local), signal, bit)
                    if port_bit is not None:
                        if driven:
                            raise TraceError(f"{owner.name}: {signal} bit {bit} has two drivers")
                        driven = (inner, child, child_params, scope, port, port_bit)
        if driven:
            inner, child, child_params, scope, port, port_bit = driven
            frames = frames + [(inner, child, child_params, scope)]
            if inner.leaf:
                return frames, port
            signal, bit = port, port_bit
            continue

        # a plain copy, registered or not
        copy = re.search(rf"(?:assign\s+)?\b{signal}\s*<?=\s*(\w+)\s*;", owner.text)
        if copy:
            signal = copy[1]
            continue

        # a sticky flag that collects a compare per bit
        sticky = re.search(rf"\b{signal}\s*<=\s*{signal}\s*\|\s*\(\s*\w+\s*&\s*(\w+)\s*\)\s*;", owner.text)
        if sticky:
            signal = sticky[1]
            continue

        # a per-bit compare of one word
        compare = compare_source(owner, signal, bit)
        if compare:
            signal, bit = compare
            continue

        raise TraceError(f"{owner.name}: no source found for {signal} bit {bit}")
    raise TraceError("trace does not end")


def compare_source(owner, signal, bit):
    for match in re.finditer(rf"for\s*\(\s*int\s+(\w+)\s*=\s*(\d+)\s*;\s*\1\s*<\s*(\d+)\s*;[^)]*\)\s*begin\s*"
                             rf"{signal}\s*\[\s*\1\s*\]\s*=\s*\(\s*(\w+)\s*\[\s*\1\s*\]\s*!=", owner.text):
        if int(match[2]) <= bit < int(match[3]):
            count, inner, low = owner.shape(match[4], {})
            return match[4], (bit - low) * inner
    for match in re.finditer(rf"\b{signal}\s*\[\s*(\d+)\s*\]\s*=\s*\(\s*(\w+)\s*!=", owner.text):
        if int(match[1]) == bit:
            return match[2], 0
    return None


def macro_table():
    top = module("dcs")
    tap = next((i for i in top.instances if i["module"] == "dcs_tap"), None)
    if tap is None or "mbist_fail" not in tap["connections"]:
        raise TraceError("dcs: no TAP with an mbist_fail connection")
    frames = [(top, None, {}, None), (module("dcs_tap"), tap, {}, "u_tap")]
    rows = []
    for flag in range(FLAGS):
        found, port = trace(frames, "mbist_fail", flag)
        scopes = [frame[3] for frame in found[1:]]
        rows.append((flag, found[-1][0].name, scopes))
    paths = [".".join(scopes) for _, _, scopes in rows]
    if len(set(paths)) != FLAGS:
        raise TraceError("two fail flags trace to the same macro")
    return rows


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def flat_name(scopes):
    """Instance name in the flat slice netlist, below u_slice_S."""
    slice_scope, inner = scopes[0], scopes[1:]
    return slice_scope + "." + "/".join(inner)


def rst_table(rows):
    path_width = max(len(".".join(scopes)) for _, _, scopes in rows) + 4
    rule = f"{'=' * 10}  {'=' * 17}  {'=' * path_width}"
    lines = [rule, f"{'Flag':<10}  {'Macro':<17}  Instance", rule]
    for flag, macro, scopes in rows:
        lines.append(f"{flag:<10}  {macro:<17}  ``{'.'.join(scopes)}``".rstrip())
    lines.append(rule)
    return lines


def check_document(path, rows):
    text = Path(path).read_text().splitlines()
    try:
        start = text.index(TABLE_START)
        end = text.index(TABLE_END)
    except ValueError:
        print(f"ERROR {path} has no table between '{TABLE_START}' and '{TABLE_END}'")
        return 1
    written = [line for line in text[start + 1:end] if line.strip()]
    expected = rst_table(rows)
    if written == expected:
        print(f"MBIST-TABLE PASS {path} matches the RTL, {len(rows)} flags")
        return 0
    for line_number, (have, want) in enumerate(zip(written, expected)):
        if have != want:
            print(f"ERROR table row {line_number + 1}: '{have}', RTL gives '{want}'")
    if len(written) != len(expected):
        print(f"ERROR table has {len(written)} lines, RTL gives {len(expected)}")
    print(f"MBIST-TABLE FAIL {path} differs from the RTL")
    return 1


def main():
    parser = argparse.ArgumentParser(description="MBIST fail flags and their macros, traced from the RTL")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--table", action="store_true", help="print the table for the interface document")
    group.add_argument("--check", metavar="DOCUMENT", help="compare the document's table with the RTL")
    group.add_argument("--faults", action="store_true", help="print flag, RTL path and flat netlist path")
    parser.add_argument("--rtl", metavar="FOLDER", help="RTL folder (default: the checkout's)")
    arguments = parser.parse_args()

    global RTL
    if arguments.rtl:
        RTL = Path(arguments.rtl)

    try:
        rows = macro_table()
    except TraceError as error:
        print(f"ERROR {error}")
        print("MBIST-TABLE FAIL cannot trace the fail flags")
        return 1

    if arguments.table:
        print("\n".join(rst_table(rows)))
    elif arguments.faults:
        for flag, _, scopes in rows:
            print(f"{flag} {'.'.join(scopes[:-1])} {flat_name(scopes[:-1])}")
    else:
        return check_document(arguments.check, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
