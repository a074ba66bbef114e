#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_manifest.py
# Manifest of the hand-off folder, file by file
# ----------------------------------------------------------------------

import argparse
import csv
import os
import re
import subprocess
import sys

MODES = ("func", "mbist", "shift", "capture")

# ASAP7 has a single extraction rule set, so sign-off's three files hold
# the same parasitics.
VIEWS = [
    (r"\.gds$",            "GDS",                           "",                          "final-{short}"),
    (r"\.v$",              "netlist, scan and MBIST inserted", "",                       "final-{short}"),
    (r"_SS\.spef$",        "parasitics, sign-off extraction", "SS",                     "signoff run"),
    (r"_TT\.spef$",        "parasitics, sign-off extraction", "TT",                     "signoff run"),
    (r"_FF\.spef$",        "parasitics, sign-off extraction", "FF",                     "signoff run"),
    (r"^{level}\.sdc$",    "constraints of the flow",       "",                          "final-{short}"),
    (r"\.lef$",            "abstract",                      "",                          "views-slice"),
    (r"_slow\.lib$",       "Liberty",                       "SS",                        "views-slice"),
    (r"_fast\.lib$",       "Liberty",                       "FF",                        "views-slice"),
    (r"_typ\.lib$",        "Liberty",                       "TT",                        "views-slice"),
]
GENERATED = [
    (r"_pins\.txt$",        "pin order",          "flow/common/pin_order.tcl", "pin-orders"),
    (r"_scan_chains\.txt$", "chain description",  "scripts/scan_chains.py",    "scan-chains"),
    (r"_(%s)\.sdc$" % "|".join(MODES), "constraints of the mode", "flow/common/mode_sdc.tcl", "mode-sdc"),
]
TIMING_LEVELS = ("dcs_slice", "dcs", "flat")
TIMING = [
    (r"^{level}_timing\.txt$",                                 "timing summary"),
    (r"^{level}_((?:%s)_(?:SS|TT|FF))\.rpt$" % "|".join(MODES), "timing report"),
]


class CannotRun(Exception):
    pass


def database_run(runs, level, variant):
    """Last run of the table that built this level's variant: (run, commit)."""
    found = None
    try:
        with open(runs) as stream:
            for row in csv.DictReader(stream):
                # An ECO run names its variant at the end of its note.
                named = row["run"].endswith("-" + variant) or row["note"].endswith("variant " + variant)
                if row["level"] == level and named:
                    found = (row["run"], row["commit"])
    except (OSError, KeyError) as error:
        raise CannotRun(f"{runs}: {error}")
    if found is None:
        raise CannotRun(f"{runs} has no run of {level} variant {variant}")
    return found


def head_commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"],
                              check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise CannotRun(f"git describe: {error}")


def timing_rows(folder, timing, sources, generator_commit):
    """Rows of the timing reports. The flat block's rest on both levels' runs."""
    if set(sources) != {"dcs_slice", "dcs"}:
        raise CannotRun("timing reports need both levels named")
    top = os.path.join(folder, timing)
    if not os.path.isdir(top) or sorted(os.listdir(top)) != sorted(TIMING_LEVELS):
        raise CannotRun(f"{top} does not hold exactly the folders {', '.join(TIMING_LEVELS)}")
    rows = []
    for level in TIMING_LEVELS:
        if level == "flat":
            variant, run, commit = ("+".join(sources[name][index] for name in ("dcs_slice", "dcs"))
                                    for index in range(3))
        else:
            variant, run, commit = sources[level]
        names = sorted(os.listdir(os.path.join(top, level)))
        if not names:
            raise CannotRun(f"{timing}/{level} is empty")
        for name in names:
            row = None
            for pattern, content in TIMING:
                found = re.search(pattern.format(level=level), name)
                if found:
                    note = found.group(1).replace("_", " ") if found.groups() else "every mode and corner"
                    row = [f"{timing}/{level}/{name}", content, variant, run, commit,
                           f"scripts/timing_reports.py at {generator_commit}", "timing-reports", note]
            if row is None:
                raise CannotRun(f"{timing}/{level}/{name} is no known timing report")
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--runs", default="runs/runs.csv")
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL:VARIANT:RESULTS[:SIGNOFF], the results folder of the variant handed off "
                             "and the sign-off run folder that its SPEF come from")
    parser.add_argument("--timing", help="subfolder with a folder of timing reports for each level and the flat block")
    options = parser.parse_args()

    rows = []
    sources = {}
    try:
        generator_commit = head_commit()
        for entry in options.level:
            level, variant, results, *signoff = entry.split(":", 3)
            short = "slice" if level == "dcs_slice" else "top"
            run, commit = database_run(options.runs, level, variant)
            sources[level] = (variant, run, commit)
            folder = os.path.join(options.folder, level)
            if not os.path.isdir(folder):
                raise CannotRun(f"no folder {folder}")
            for name in sorted(os.listdir(folder)):
                row = None
                for pattern, content, note, target in VIEWS:
                    if re.search(pattern.format(level=level), name) and not re.search(GENERATED[2][0], name):
                        origin = results
                        if name.endswith(".spef") and signoff:
                            origin = os.path.join(signoff[0], "parasitics")
                        row = [f"{level}/{name}", content, variant, run, commit,
                               f"copied from {origin}", target.format(short=short), note]
                        break
                for pattern, content, script, target in GENERATED:
                    if re.search(pattern, name):
                        note = re.search(pattern, name).group(1) if "(" in pattern else ""
                        row = [f"{level}/{name}", content, variant, run, commit,
                               f"{script} at {generator_commit}", target, note]
                if row is None:
                    raise CannotRun(f"{level}/{name} is no known hand-off view")
                rows.append(row)
        if options.timing:
            rows += timing_rows(options.folder, options.timing, sources, generator_commit)
    except CannotRun as error:
        print(f"ERROR {error}")
        print("MANIFEST FAIL")
        return 1

    header = ["file", "content", "variant", "run", "run commit", "made by", "make target", "corner or mode"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    with open(os.path.join(options.folder, "MANIFEST"), "w") as stream:
        stream.write("# hand-off of dcs and dcs_slice\n")
        stream.write(f"# generated by scripts/handoff_manifest.py at {generator_commit}\n")
        stream.write("# run commit: the commit of the run that built the level's database\n")
        stream.write("#\n")
        for row in [header] + rows:
            stream.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    print(f"MANIFEST {len(rows)} files in {options.folder}")
    print("MANIFEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
