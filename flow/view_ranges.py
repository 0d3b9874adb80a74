#!/usr/bin/env python3
"""Ranges of the hand-off timing views: for each view (Liberty written by
flow/handoff.tcl), each clock and each arc kind (clock to output, setup,
hold), the smallest and largest table value in ps and the port that gives
the largest. Reads the tables over all their slew and load points.

    view_ranges.py build/vrp/handoff/vrp_slow.lib build/vrp/handoff/vrp_fast.lib

Fails on a view with no arc of a kind, or on a timing group it can't parse.
"""
import re
import sys

ARC = {"rising_edge": "clock to output", "setup_rising": "setup", "hold_rising": "hold"}
TABLES = {"rising_edge": ("cell_rise", "cell_fall"),
          "setup_rising": ("rise_constraint", "fall_constraint"),
          "hold_rising": ("rise_constraint", "fall_constraint")}


def pins(text):
    """(pin name, pin body) for each pin group, bus members included."""
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    for i, (pos, name) in enumerate(starts):
        end = starts[i + 1][0] if i + 1 < len(starts) else len(text)
        yield name, text[pos:end]


def timings(body):
    for m in re.finditer(r'timing\s*\(\s*\)\s*\{', body):
        depth, j = 1, m.end()
        while depth and j < len(body):
            depth += {"{": 1, "}": -1}.get(body[j], 0)
            j += 1
        if depth:
            raise SystemExit("view_ranges: unterminated timing group")
        yield body[m.end():j - 1]


def values(group, table):
    m = re.search(table + r'\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;', group, re.S)
    if not m:
        return []
    return [float(v) for v in re.findall(r'-?\d+(?:\.\d*)?(?:[eE]-?\d+)?', m.group(1))]


def ranges(path):
    text = open(path).read()
    found = {}
    for name, body in pins(text):
        for group in timings(body):
            kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', group)
            clock = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
            if not kind or kind.group(1) not in ARC:
                continue
            if not clock:
                raise SystemExit("view_ranges: %s: %s arc without related_pin" % (path, name))
            vals = values(group, TABLES[kind.group(1)][0]) + values(group, TABLES[kind.group(1)][1])
            if not vals:
                raise SystemExit("view_ranges: %s: %s %s arc without tables" % (path, name, kind.group(1)))
            key = (clock.group(1), kind.group(1))
            lo, hi, worst, n = found.get(key, (min(vals), max(vals), name, 0))
            if max(vals) >= hi:
                hi, worst = max(vals), name
            found[key] = (min(lo, min(vals)), hi, worst, n + 1)
    return found


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    print("%-22s %-9s %-16s %6s %9s %9s  %s" % ("view", "clock", "arc", "ports", "min ps", "max ps", "port of the max"))
    for path in sys.argv[1:]:
        found = ranges(path)
        view = path.rsplit("/", 1)[-1]
        for kind in ARC:
            if not any(k == kind for _, k in found):
                raise SystemExit("view_ranges: %s has no %s arc" % (path, ARC[kind]))
        for (clock, kind), (lo, hi, worst, n) in sorted(found.items()):
            print("%-22s %-9s %-16s %6d %9.1f %9.1f  %s" % (view, clock, ARC[kind], n, lo, hi, worst))


if __name__ == "__main__":
    main()
