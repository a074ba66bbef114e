#!/usr/bin/env python3
"""Plan of the top's ECO at the slices' input pins.

Reads the tables of flow/dcs/window.tcl: setup slack at SS and hold
slack at FF of every slice input pin, each from a session with that
corner alone, with the top cells on each path and their stage delays.

  port_window.py pins BASE_SS BASE_FF OUT [--flat FLAT_SS FLAT_FF]
      the pins that no hold buffer removal serves and that miss the
      margins: the candidate sessions try their edits on these
  port_window.py plan BASE_SS BASE_FF OUT [--flat FLAT_SS FLAT_FF] CANDIDATE_TABLE...
      the plan that flow/common/eco.tcl applies (ECO_PLAN)

The slice views carry each output's latest arc and each input's hold
arc from its longest path, and the top reads its ports against its own
registers, not the block's. With --flat, the tables of flat timing
(scripts/flat_timing.tcl, FLAT_PIN_TABLE) of the same databases set
each pin's slack to the flat figure: a slice input pin takes that of
the port that starts its worst path here, a link stage register's D pin
its own. An edit changes both figures by the same delays, so the
candidates' slacks move by the same difference. An edit is then taken
only where it keeps every passing figure, the top's own and the flat
one, passing (TOP_PS).

Rules, with the margins below:
- A pin that misses SETUP_PS and whose path holds flow hold buffers
  (instances named hold*), or cells that an earlier plan added ahead of
  it (eco_window*), loses them, the slowest at SS first, until its setup
  meets SETUP_PS, and each only while its hold slack at FF, less the
  removed buffers' FF stage delays, stays at REMOVE_HOLD_PS or more.
  Setup at SS gains their SS stage delays. A pin that meets SETUP_PS
  keeps its buffers: the views carry each pin's longest path alone, so
  the hold that a removal leaves is an estimate, and on the r3 top a
  rule that removed every buffer that hold could spare took out 7,730.
- A pin that misses SETUP_PS or HOLD_PS and loses no such buffer gets the
  candidate whose measured setup and hold slack have the largest
  minimum (the unchanged pin is one candidate). A best minimum below
  zero is listed as a miss in the plan. A candidate's 'cut' step takes
  out the pin's driver, a hold buffer or an earlier plan's cell that
  the first rule kept for hold, and its later steps act on the cell
  ahead of it.
Each line of the plan is 'remove INST', 'swap INST MASTER' or
'add PIN MASTER'; '#' lines say where the plan comes from.
"""

import collections
import sys

SETUP_PS = 10.0
HOLD_PS = 6.0
REMOVE_HOLD_PS = 10.0
TOP_PS = 3.0


def fail(message):
    sys.stderr.write("port_window: %s\n" % message)
    sys.exit(1)


def read_base(path):
    """{pin: (slack, startpoint, [(inst, master, delay)])}"""
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail("%s:%d: %d fields, 4 expected" % (path, number, len(fields)))
            pin, slack, start, cells = fields
            steps = []
            for cell in filter(None, cells.split(",")):
                parts = cell.rsplit(":", 2)
                if len(parts) != 3:
                    fail("%s:%d: cell '%s' is not inst:master:delay" % (path, number, cell))
                steps.append((parts[0], parts[1], float(parts[2])))
            table[pin] = (float(slack), start, steps)
    if len(table) < 1000:
        fail("%s: %d pins, a whole top has over 7,000" % (path, len(table)))
    return table


def session_ended(log, corner):
    """True where a candidate session's log holds its closing 'WINDOW' line"""
    try:
        with open(log) as handle:
            text = handle.read().splitlines()
    except OSError:
        return False
    return any(line.startswith("WINDOW %s " % corner) and line.endswith(" pins") for line in text)


def read_candidates(paths):
    """{pin: {candidate: {corner: (setup, hold)}}}, the corner from the file name"""
    found = collections.defaultdict(lambda: collections.defaultdict(dict))
    for path in paths:
        corner = "SS" if path.endswith("_SS.tsv") else "FF" if path.endswith("_FF.tsv") else None
        if corner is None:
            fail("%s: a candidate table ends in _SS.tsv or _FF.tsv" % path)
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines:
            # A candidate whose steps apply to none of the pins (a cut
            # where no pin's driver is a hold buffer) writes no line.
            # Its session's log must then show that it ran to its end.
            if not session_ended(path[:-len(".tsv")] + ".log", corner):
                fail("%s: empty, and its log does not show the session's end" % path)
            continue
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if len(fields) != 4:
                fail("%s:%d: %d fields, 4 expected" % (path, number, len(fields)))
            pin, candidate, setup, hold = fields
            found[pin][candidate][corner] = (float(setup), float(hold))
    return found


def read_flat(path):
    """{name: (hold, setup)} of ports and link stage pins, '-' for none"""
    table = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[-1].startswith("end\t"):
        fail("%s: no end line, the session stopped early" % path)
    for number, line in enumerate(lines[:-1], 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("port", "pin"):
            fail("%s:%d: not 'port|pin NAME HOLD SETUP'" % (path, number))
        table[fields[1]] = tuple(None if value == "-" else float(value) for value in fields[2:])
    if int(lines[-1].split("\t")[1]) != len(table):
        fail("%s: %d rows, the end line says %s" % (path, len(table), lines[-1].split("\t")[1]))
    return table


def correct(base_ss, base_ff, flat_ss_path, flat_ff_path):
    """Moves the base slacks to the flat figures; returns {pin: (setup, hold) shift}"""
    flat_ss = read_flat(flat_ss_path)
    flat_ff = read_flat(flat_ff_path)
    shifts = {}
    for pin in base_ss:
        if pin not in base_ff:
            continue
        setup, start_ss, steps_ss = base_ss[pin]
        hold, start_ff, steps_ff = base_ff[pin]
        key_ss = pin if pin in flat_ss else start_ss
        key_ff = pin if pin in flat_ff else start_ff
        flat_setup = flat_ss.get(key_ss, (None, None))[1]
        flat_hold = flat_ff.get(key_ff, (None, None))[0]
        shift = (0.0 if flat_setup is None else flat_setup - setup,
                 0.0 if flat_hold is None else flat_hold - hold)
        if shift != (0.0, 0.0):
            shifts[pin] = shift
            base_ss[pin] = (setup + shift[0], start_ss, steps_ss)
            base_ff[pin] = (hold + shift[1], start_ff, steps_ff)
    print("port_window: %d pins moved to the flat figures" % len(shifts))
    return shifts


def keeps(option, base, shift):
    """With flat figures, an edit may not break a figure that passes:
    the top's own slack (sign-off's) and the flat one stay at TOP_PS or
    above, each unless it was below already."""
    for index in (1, 2):
        own, own_before = option[index] - shift[index - 1], base[index] - shift[index - 1]
        if own < min(TOP_PS, own_before) or option[index] < min(TOP_PS, base[index]):
            return False
    return True


def removal(pin, base_ss, base_ff):
    """The hold buffers to remove from the pin's path, and the slacks after"""
    setup, _, steps_ss = base_ss[pin]
    hold, _, steps_ff = base_ff[pin]
    ff_delay = {inst: delay for inst, _, delay in steps_ff}
    buffers = [(delay, inst) for inst, _, delay in steps_ss if inst.startswith(("hold", "eco_window"))]
    removed = []
    for delay, inst in sorted(buffers, reverse=True):
        if setup >= SETUP_PS:
            break
        cost = ff_delay.get(inst, delay / 2)
        if hold - cost < REMOVE_HOLD_PS:
            continue
        hold -= cost
        setup += delay
        removed.append(inst)
    return removed, setup, hold, len(buffers)


def pins_command(base_ss_path, base_ff_path, out_path, flat=None):
    base_ss = read_base(base_ss_path)
    base_ff = read_base(base_ff_path)
    if flat:
        correct(base_ss, base_ff, *flat)
    chosen = []
    for pin in sorted(base_ss):
        if pin not in base_ff:
            continue
        removed, setup, hold, _ = removal(pin, base_ss, base_ff)
        if not removed and (setup < SETUP_PS or hold < HOLD_PS):
            chosen.append(pin)
    with open(out_path, "w") as handle:
        handle.write(" ".join(chosen) + "\n")
    print("port_window: %d pins for the candidates" % len(chosen))


def plan_command(base_ss_path, base_ff_path, out_path, candidate_paths, flat=None):
    base_ss = read_base(base_ss_path)
    base_ff = read_base(base_ff_path)
    shifts = correct(base_ss, base_ff, *flat) if flat else {}
    candidates = read_candidates(candidate_paths)
    for pin, shift in shifts.items():
        for corners in candidates.get(pin, {}).values():
            if "SS" in corners:
                corners["SS"] = (corners["SS"][0] + shift[0], corners["SS"][1])
            if "FF" in corners:
                corners["FF"] = (corners["FF"][0], corners["FF"][1] + shift[1])
    lines = ["# generated by scripts/port_window.py from %s, %s and %d candidate tables"
             % (base_ss_path, base_ff_path, len(candidate_paths))]
    if flat:
        lines.append("# slacks moved to flat timing's figures of %s and %s on %d pins" % (flat[0], flat[1], len(shifts)))
    removed_count = 0
    pins_removed = 0
    misses = []
    chosen = collections.Counter()
    for pin in sorted(base_ss):
        if pin not in base_ff:
            continue
        removed, setup, hold, buffers = removal(pin, base_ss, base_ff)
        if removed:
            pins_removed += 1
            removed_count += len(removed)
            lines.extend("remove\t%s" % inst for inst in removed)
            lines.append("# %s: %d of %d hold buffers removed, estimated setup %.1f ps at SS, hold %.1f ps at FF"
                         % (pin, len(removed), buffers, setup, hold))
            if min(setup, hold) < 0:
                misses.append(pin)
                lines.append("# miss: %s keeps %.1f ps" % (pin, min(setup, hold)))
            continue
        if setup >= SETUP_PS and hold >= HOLD_PS:
            continue
        if pin not in candidates:
            fail("%s misses its margins and no candidate table holds it" % pin)
        options = [("base", setup, hold)]
        for candidate, corners in candidates[pin].items():
            if set(corners) != {"SS", "FF"}:
                fail("%s: candidate %s lacks a corner" % (pin, candidate))
            options.append((candidate, corners["SS"][0], corners["FF"][1]))
        if pin in shifts:
            options = [option for option in options if keeps(option, options[0], shifts[pin])]
        best = max(options, key=lambda option: (min(option[1], option[2]), option[1]))
        candidate, best_setup, best_hold = best
        chosen[candidate] += 1
        path = [inst for inst, _, _ in base_ss[pin][2]]
        driver = path[-1] if path else None
        for step in candidate.split("+"):
            if step == "base":
                continue
            if step == "cut":
                # window.tcl cuts only these, so the cell ahead drives next
                if driver is None or not driver.startswith(("hold", "eco_window")) or len(path) < 2:
                    fail("%s: candidate %s cuts %s, which the plan may not remove" % (pin, candidate, driver))
                lines.append("remove\t%s" % driver)
                path.pop()
                driver = path[-1]
            elif step.startswith("swap:"):
                if driver is None:
                    fail("%s: no top cell drives the pin, so nothing to swap" % pin)
                lines.append("swap\t%s\t%s" % (driver, step[5:]))
            else:
                lines.append("add\t%s\t%s" % (pin, step))
        lines.append("# %s: %s, setup %.1f ps at SS, hold %.1f ps at FF (was %.1f and %.1f)"
                     % (pin, candidate, best_setup, best_hold, setup, hold))
        if min(best_setup, best_hold) < 0:
            misses.append(pin)
            lines.append("# miss: %s keeps %.1f ps" % (pin, min(best_setup, best_hold)))
    lines.append("# %d hold buffers removed on %d pins; candidates %s; %d misses"
                 % (removed_count, pins_removed, dict(sorted(chosen.items())), len(misses)))
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1][2:])


def main(argv):
    flat = None
    if "--flat" in argv:
        index = argv.index("--flat")
        flat = argv[index + 1:index + 3]
        if len(flat) != 2:
            fail("--flat takes the SS and FF tables")
        argv = argv[:index] + argv[index + 3:]
    if len(argv) == 4 and argv[0] == "pins":
        pins_command(*argv[1:], flat=flat)
    elif len(argv) >= 4 and argv[0] == "plan":
        plan_command(argv[1], argv[2], argv[3], argv[4:], flat=flat)
    else:
        fail("usage: port_window.py pins BASE_SS BASE_FF OUT [--flat FLAT_SS FLAT_FF]"
             " | plan BASE_SS BASE_FF OUT [--flat FLAT_SS FLAT_FF] CANDIDATE...")


if __name__ == "__main__":
    main(sys.argv[1:])
