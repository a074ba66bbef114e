#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_sum.py
# Static IR drop of slice and top, summed per rail
# ----------------------------------------------------------------------

import json
import re
import sys

# The specification allows 3% at 1.25 times the peak workload's power.
# Static drop is proportional to the current drawn, so at the workload's
# own power, which sign-off analyses, the limit is 3 / 1.25 = 2.4%. A
# slice's rails hang from the top's grid, so the two levels' drops add.
LIMIT_PCT = 3.0 / 1.25

RAILS = ("VDD", "VSS")

# Item text of sign-off's ir check, for example
# "0.31 % (at most 0.4), 2.17 mV at u_decode/x (10.2, 33.1)"
ITEM_TEXT = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at ")


class CannotRun(Exception):
    pass


def rail_drops(path, level):
    """Worst drop of each rail in one level's report: {rail: (percent, mV)}."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    except ValueError as error:
        raise CannotRun(f"{path}: not JSON ({error})")
    if report.get("name") != level:
        raise CannotRun(f"{path} is the report of {report.get('name')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise CannotRun(f"{path} has no judged ir check")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: unread item {item['name']}: {item.get('text')}")
        try:
            drops[rail] = (float(match[1]), float(match[2]))
        except ValueError:
            raise CannotRun(f"{path}: unread item {item['name']}: {item.get('text')}")
    return drops


def result(figure, value, ok, note):
    line = f"{'ir-sum':<20} {figure:<34} {value:>10} {'<=' + format(LIMIT_PCT, '.1f'):>8}  {'pass' if ok else 'fail':<4}  {note}"
    print(line.rstrip())
    return ok


def main(slice_report, top_report):
    levels = {}
    reasons = {}
    for level, path in (("dcs_slice", slice_report), ("dcs", top_report)):
        try:
            levels[level] = rail_drops(path, level)
        except CannotRun as error:
            reasons[level] = str(error)

    passed = True
    for rail in RAILS:
        missing = [reasons.get(level, f"{level} reports no drop/{rail}")
                   for level in ("dcs_slice", "dcs") if rail not in levels.get(level, {})]
        if missing:
            passed = result(f"drop_{rail}_pct", "-", False, "; ".join(missing)) and passed
            continue
        slice_pct, slice_mv = levels["dcs_slice"][rail]
        top_pct, top_mv = levels["dcs"][rail]
        total = slice_pct + top_pct
        note = f"slice {slice_pct:.3g} + top {top_pct:.3g} ({slice_mv + top_mv:.3g} mV)"
        passed = result(f"drop_{rail}_pct", f"{total:.2f}", total <= LIMIT_PCT, note) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: ir_sum.py SLICE_REPORT TOP_REPORT")
    sys.exit(main(sys.argv[1], sys.argv[2]))
