#!/usr/bin/env python3
# Timing views without a port driver

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk", "ring_clk", "tck")
INSERTION = ("min_clock_tree_path", "max_clock_tree_path")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class ViewError(Exception):
    pass


def say(message):
    print(f"views: {message}", flush=True)


def read_view(path):
    """Return the numbers of every table in a Liberty view, keyed by pin, arc and table, in file order."""
    if not path.is_file():
        raise ViewError(f"cannot read {path}")
    tables = {}
    pin = None
    related = ""
    timing_type = ""
    table = None
    count = 0
    for line in path.read_text().splitlines():
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"(\w+)\s*\(", text)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                        "rise_constraint", "fall_constraint"):
            table = match.group(1)
            continue
        if text.startswith("timing ()") or text.startswith("timing()"):
            related = ""
            timing_type = ""
            continue
        if text.startswith("values"):
            if pin is None or table is None:
                raise ViewError(f"{path}: values outside a pin's table: {text}")
            key = (pin, related, timing_type, table, count)
            tables[key] = [float(value) for value in NUMBER.findall(text.split("(", 1)[1])]
            count += 1
    if not tables:
        raise ViewError(f"{path} holds no timing table")
    return tables


def insertion(tables, clock):
    """Return the clock insertion tables of one clock pin."""
    return {key: values for key, values in tables.items() if key[0] == clock and key[2] in INSERTION}


def compare(level, corner, handoff, plain, driven, tolerance, least_driver):
    """Return the failures of one view."""
    failures = []
    views = {name: read_view(path) for name, path in (("handoff", handoff), ("plain", plain), ("driven", driven))}
    if set(views["handoff"]) != set(views["plain"]):
        failures.append(f"{level} {corner}: the hand-off view and the view without a driver hold other tables")
        return failures
    worst = 0.0
    worst_key = None
    for key, values in views["handoff"].items():
        other = views["plain"][key]
        if len(values) != len(other):
            failures.append(f"{level} {corner}: {key} has {len(values)} values against {len(other)}")
            continue
        for value, reference in zip(values, other):
            if abs(value - reference) > worst:
                worst = abs(value - reference)
                worst_key = key
    say(f"{level} {corner}: {len(views['handoff'])} tables, hand-off view within {worst:.3f} ps of the view "
        f"written without a driver" + (f" (worst {worst_key[0]} {worst_key[2]} {worst_key[3]})" if worst_key else ""))
    if worst > tolerance:
        failures.append(f"{level} {corner}: the hand-off view differs from the view without a driver by {worst:.3f} ps "
                        f"at {worst_key}")

    # Show that a driver would show in every clock insertion attribute, so that the comparison can see one
    for clock in CLOCKS:
        found = insertion(views["handoff"], clock)
        if not found:
            failures.append(f"{level} {corner}: no clock insertion attribute on {clock}")
            continue
        for key, handoff_values in sorted(found.items()):
            values = views["plain"][key]
            driven_values = views["driven"].get(key)
            if driven_values is None:
                failures.append(f"{level} {corner}: {clock} {key[2]} missing in the view written with a driver")
                continue
            gap = min(driven - value for value, driven in zip(values, driven_values))
            say(f"{level} {corner}: {clock} {key[2]} {' '.join(f'{value:.2f}' for value in handoff_values)} ps, "
                f"written without a driver {' '.join(f'{value:.2f}' for value in values)} ps, with one "
                f"{' '.join(f'{value:.2f}' for value in driven_values)} ps")
            if gap < least_driver:
                failures.append(f"{level} {corner}: {clock} {key[2]} written with a driver is within {gap:.2f} ps of "
                                f"the view without one, so this comparison cannot tell a driver apart")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corners", default="ss ff tt")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views LEVEL_CORNER.lib")
    parser.add_argument("--written", required=True, help="folder of plain_CORNER.lib and driven_CORNER.lib")
    parser.add_argument("--tolerance-ps", type=float, default=0.01)
    parser.add_argument("--least-driver-ps", type=float, default=1.0)
    arguments = parser.parse_args()
    failures = []
    try:
        for corner in arguments.corners.split():
            failures += compare(arguments.level, corner,
                                Path(arguments.handoff) / f"{arguments.level}_{corner}.lib",
                                Path(arguments.written) / f"plain_{corner}.lib",
                                Path(arguments.written) / f"driven_{corner}.lib",
                                arguments.tolerance_ps, arguments.least_driver_ps)
    except ViewError as error:
        failures.append(str(error))
    for failure in failures:
        say(failure)
    print(f"VIEWS {'FAIL' if failures else 'PASS'} {arguments.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
