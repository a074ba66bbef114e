#!/usr/bin/env python3
# ----------------------------------------------------------------------
# timing_reports.py
# Per-mode timing reports of each level for hand-off
# ----------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys

SLICE_VIEWS = {"SS": "dcs_slice_slow.lib", "TT": "dcs_slice_typ.lib", "FF": "dcs_slice_fast.lib"}
PORT_COLUMNS = ["direction", "ports", "bits", "setup_ps", "setup_port", "setup_far_end",
                "hold_ps", "hold_port", "hold_far_end"]
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
TOOL_WARNING = re.compile(r"^(\[WARNING [A-Z]+-\d+\] |Warning \d+: )")


class CannotRun(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is no number")
    if math.isnan(value):
        raise CannotRun(f"{where}: '{text}' is no number")
    return value


def run_inputs(run, root):
    """Files that a sign-off run read, as paths from the project root."""
    path = os.path.join(run, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    except ValueError as error:
        raise CannotRun(f"{path}: not JSON ({error})")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise CannotRun(f"{path} names no input files")
    return {os.path.normpath(os.path.join(root, name)) for name in inputs}


# ----------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------

def signoff_summary(path):
    """Setup and hold rows and clock sink latencies of a sign-off sta.tsv, in ps."""
    slacks = {"max": [], "min": []}
    sinks = {}
    for number_line, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        where = f"{path}:{number_line}"
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks:
                raise CannotRun(f"{where}: unparsed slack row")
            slacks[fields[1]].append(number(fields[4], where) * 1000.0)
        elif fields[0] == "sink":
            if len(fields) != 4:
                raise CannotRun(f"{where}: unparsed sink row")
            sinks.setdefault(fields[1], []).append(number(fields[3], where) * 1000.0)
    for side, check in (("max", "setup"), ("min", "hold")):
        if not slacks[side]:
            raise CannotRun(f"{path}: no {check} slack rows")
    if not sinks:
        raise CannotRun(f"{path}: no clock sink rows")
    summary = {}
    for side, check in (("max", "setup"), ("min", "hold")):
        values = slacks[side]
        summary[check] = (min(values), sum(value for value in values if value < 0),
                          sum(1 for value in values if value < 0))
    summary["skew"] = {clock: max(times) - min(times) for clock, times in sinks.items()}
    return summary


def worst_by_group(path):
    """Worst path of each path group of a report_checks listing, and the timer's warnings."""
    lines = read_lines(path)
    warnings = sorted({line for line in lines if TOOL_WARNING.match(line)})
    lines = ["" if TOOL_WARNING.match(line) else line for line in lines]
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise CannotRun(f"{path}: no path")
    if any(line.strip() for line in lines[:starts[0]]):
        raise CannotRun(f"{path}:1: unparsed lines ahead of the first path")
    worst = {}
    for count, start in enumerate(starts):
        end = starts[count + 1] if count + 1 < len(starts) else len(lines)
        block = lines[start:end]
        groups = [line.split(":", 1)[1].strip() for line in block if line.startswith("Path Group:")]
        slacks = [SLACK_LINE.match(line) for line in block if "slack (" in line]
        if len(groups) != 1 or len(slacks) != 1 or slacks[0] is None:
            raise CannotRun(f"{path}:{start + 1}: path without one group and one slack line ({block[0]})")
        while block and not block[-1].strip():
            block.pop()
        if not SLACK_LINE.match(block[-1]):
            raise CannotRun(f"{path}:{start + 1}: path does not end in its slack line ({block[0]})")
        slack = float(slacks[0].group(1))
        if groups[0] not in worst or slack < worst[groups[0]][0]:
            worst[groups[0]] = (slack, "\n".join(block))
    return [(group, slack, text) for group, (slack, text) in worst.items()], warnings


# ----------------------------------------------------------------------
# Project reports
# ----------------------------------------------------------------------

def port_table(path):
    """Rows of a port path table written by scripts/port_paths.tcl, and its title."""
    lines = read_lines(path)
    if len(lines) < 3 or not lines[0].startswith("# ") or lines[1].split("\t") != PORT_COLUMNS:
        raise CannotRun(f"{path}:1: no title and column line")
    rows = []
    for number_line, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        where = f"{path}:{number_line}"
        if fields[0] == "end":
            if number_line != len(lines) or len(fields) != 2 or fields[1] != str(len(rows)):
                raise CannotRun(f"{where}: end row does not close {len(rows)} rows")
            return lines[0][2:], rows
        if len(fields) != len(PORT_COLUMNS) or fields[0] not in ("in", "out"):
            raise CannotRun(f"{where}: unparsed port row")
        for column in (3, 6):
            if fields[column] != "-":
                number(fields[column], where)
        rows.append(fields)
    raise CannotRun(f"{path}: no end row, the table is cut short")


def flat_summary(path):
    lines = read_lines(path)
    summary = {"skew": {}}
    for number_line, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{number_line}"
        if line.startswith("#"):
            continue
        if fields[0] in ("setup", "hold") and len(fields) == 4:
            summary[fields[0]] = (number(fields[1], where), number(fields[2], where),
                                  int(number(fields[3], where)))
        elif fields[0] == "skew" and len(fields) == 5:
            summary["skew"][fields[1]] = number(fields[2], where)
        elif fields[0] == "end" and len(fields) == 2:
            if number_line != len(lines) or fields[1] != str(len(summary) - 1 + len(summary["skew"])):
                raise CannotRun(f"{where}: end row does not close the rows above")
            for check in ("setup", "hold"):
                if check not in summary:
                    raise CannotRun(f"{path}: no {check} row")
            return summary
        else:
            raise CannotRun(f"{where}: unparsed row")
    raise CannotRun(f"{path}: no end row, the summary is cut short")


# ----------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------

def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def write_level(out, level, sources, entries, clocks):
    """One summary a level and one report a mode and corner."""
    folder = os.path.join(out, level)
    os.makedirs(folder)
    header = ["mode", "corner", "setup_wns_ps", "setup_tns_ps", "setup_violators",
              "hold_wns_ps", "hold_tns_ps", "hold_violators"] + [f"skew_{clock}_ps" for clock in clocks]
    rows = [header]
    for (mode, corner), entry in entries.items():
        summary = entry["summary"]
        row = [mode, corner]
        for check in ("setup", "hold"):
            wns, tns, violators = summary[check]
            row += [figure(wns), figure(tns), str(violators)]
        row += [figure(summary["skew"].get(clock)) for clock in clocks]
        rows.append(row)
        entry["row"] = row

    with open(os.path.join(folder, f"{level}_timing.txt"), "w") as stream:
        stream.write(f"# timing summary of {level}, generated by scripts/timing_reports.py\n")
        for line in sources:
            stream.write(f"# {line}\n")
        stream.write("# skew: latest less earliest register clock arrival of each clock\n#\n")
        stream.write("\n".join(table(rows)) + "\n")

    for (mode, corner), entry in entries.items():
        lines = [f"# {level}, mode {mode}, corner {corner}, generated by scripts/timing_reports.py"]
        lines += [f"# {line}" for line in sources]
        lines += ["", "Summary", ""] + table([header, entry["row"]])
        for check in ("setup", "hold"):
            lines += ["", f"Worst {check} path of each path group ({entry['units']})",
                      f"from {entry[check + '_source']}", ""]
            paths, warnings = entry[check]
            lines += [f"warned: {warning}" for warning in warnings] + ([""] if warnings else [])
            for group, slack, text in paths:
                lines += [f"---- path group {group}", text, ""]
        title, ports = entry["ports"]
        lines += ["", "Port paths, worst of each port bus (ps)", f"from {title}", ""]
        lines += table([PORT_COLUMNS] + ports)
        with open(os.path.join(folder, f"{level}_{mode}_{corner}.rpt"), "w") as stream:
            stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Collection
# ----------------------------------------------------------------------

def collect_signoff(level, run, ports, modes, corners, errors):
    entries = {}
    for mode in modes:
        for corner in corners:
            folder = os.path.join(run, "timing", mode, corner)
            entry = {"units": "ns, as sign-off reports them"}
            try:
                entry["summary"] = signoff_summary(os.path.join(folder, "sta.tsv"))
                for check in ("setup", "hold"):
                    source = os.path.join(folder, f"{check}.rpt")
                    entry[check] = worst_by_group(source)
                    entry[check + "_source"] = source
                entry["ports"] = port_table(os.path.join(ports, f"{mode}_{corner}.tsv"))
            except CannotRun as error:
                errors.append(f"{level} {mode} {corner}: {error}")
                continue
            entries[(mode, corner)] = entry
    return entries


def collect_flat(folder, modes, corners, errors):
    entries = {}
    for mode in modes:
        for corner in corners:
            stem = os.path.join(folder, f"{mode}_{corner}")
            entry = {"units": "ps"}
            try:
                entry["summary"] = flat_summary(f"{stem}_summary.tsv")
                for check in ("setup", "hold"):
                    entry[check] = worst_by_group(f"{stem}_{check}.rpt")
                    entry[check + "_source"] = f"{stem}_{check}.rpt"
                entry["ports"] = port_table(f"{stem}_ports.tsv")
            except CannotRun as error:
                errors.append(f"flat {mode} {corner}: {error}")
                continue
            entries[(mode, corner)] = entry
    return entries


def head_commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"],
                              check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise CannotRun(f"git describe: {error}")


def collect(options):
    modes = options.modes.split()
    corners = options.corners.split()
    errors = []
    levels = []
    databases = dict(entry.split(":", 1) for entry in options.database)

    for entry in options.level:
        level, run, ports = entry.split(":", 2)
        try:
            inputs = run_inputs(run, options.root)
            if level in databases:
                wanted = os.path.normpath(os.path.relpath(os.path.abspath(databases[level]),
                                                          os.path.abspath(options.root)))
                if os.path.normpath(os.path.join(options.root, wanted)) not in inputs:
                    raise CannotRun(f"{run} did not read {databases[level]}, the database handed off")
        except CannotRun as error:
            errors.append(f"{level}: {error}")
            continue
        entries = collect_signoff(level, run, ports, modes, corners, errors)
        sources = [f"sign-off run folder {run} (sta.tsv, setup.rpt, hold.rpt)",
                   f"port paths from scripts/level_ports.tcl in {ports}"]
        levels.append((level, sources, entries))

    if options.flat:
        entries = collect_flat(options.flat, modes, corners, errors)
        sources = [f"flat sessions of scripts/flat_timing.tcl in {options.flat}"]
        levels.append(("flat", sources, entries))

    if errors:
        for error in errors:
            print(f"ERROR {error}")
        print(f"TIMING-REPORTS FAIL {len(errors)} items missing or unparsed")
        return 1

    if os.path.exists(options.out):
        shutil.rmtree(options.out)
    commit = head_commit()
    for level, sources, entries in levels:
        clocks = sorted({clock for entry in entries.values() for clock in entry["summary"]["skew"]})
        write_level(options.out, level, sources + [f"at commit {commit}"], entries, clocks)
        for (mode, corner), entry in entries.items():
            setup, hold = entry["summary"]["setup"], entry["summary"]["hold"]
            print(f"TIMING {level:9} {mode:7} {corner}  setup {setup[0]:9.1f} ps {setup[2]:6} violators"
                  f"  hold {hold[0]:9.1f} ps {hold[2]:6} violators")
    files = sum(len(names) for _, _, names in os.walk(options.out))
    print(f"TIMING-REPORTS PASS {files} files in {options.out}")
    return 0


def views(options):
    """The slice's Liberty view that a top sign-off run read at one corner."""
    try:
        found = [name for name in run_inputs(options.run, options.root)
                 if os.path.basename(name) == SLICE_VIEWS[options.corner]]
        if len(found) != 1:
            raise CannotRun(f"{options.run} read {len(found)} files named {SLICE_VIEWS[options.corner]}")
    except CannotRun as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    print(found[0])
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    gather = commands.add_parser("collect")
    gather.add_argument("--out", required=True)
    gather.add_argument("--modes", required=True)
    gather.add_argument("--corners", required=True)
    gather.add_argument("--root", default=".", help="folder from which sign-off ran")
    gather.add_argument("--level", action="append", default=[],
                        help="LEVEL:RUN:PORTS, a sign-off run folder and its port path tables")
    gather.add_argument("--database", action="append", default=[],
                        help="LEVEL:ODB, the database that the level's run must have read")
    gather.add_argument("--flat")

    view = commands.add_parser("views")
    view.add_argument("run")
    view.add_argument("corner", choices=sorted(SLICE_VIEWS))
    view.add_argument("--root", default=".")

    options = parser.parse_args()
    return collect(options) if options.command == "collect" else views(options)


if __name__ == "__main__":
    sys.exit(main())
