#!/usr/bin/env python3
import json
import re
import sys

# MARGINS
# Each entry gives the check, a pattern over its item names, and whether a
# larger reading is the better one.
MARGIN_ITEMS = [
    ("slack", r"^(setup|hold|recovery|removal|output_setup|output_hold|pulse_width)/", True),
    ("clocks", r"^(port_skew|slew)/", False),
    ("electrical", r"^(slew|capacitance|fanout)/", False),
    ("ir", r"^drop/", False),
]
FIGURES = ["clock_latency_ns", "clock_skew_ns", "power_mw", "wire_length_um", "vias",
           "router_violations", "drc_violations"]
FROZEN = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]
NUMBER = re.compile(r"(-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?)\s*(ns|ps|fF|%)?")


def fail(text):
    print(f"FAIL compare_signoff - {text}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def reading(check, item):
    text = item["text"]
    if check == "electrical":
        pairs = re.findall(r"\S+ (-?[0-9.]+)\s*(ns|fF)? \(at most", text)
    else:
        found = NUMBER.match(text)
        pairs = [found.groups()] if found else []
    if not pairs:
        fail(f"no reading in {check} {item['name']}: {text}")
    value, unit = max(pairs, key=lambda pair: float(pair[0]))
    return float(value), unit or ""


def margins(report):
    table = {}
    for check, pattern, _ in MARGIN_ITEMS:
        if check not in report["checks"]:
            fail(f"check {check} is missing")
        for item in report["checks"][check]["items"]:
            if re.match(pattern, item["name"]):
                table[(check, item["name"])] = reading(check, item)
    return table


def frozen(report):
    figures = report["checks"].get("frozen", {}).get("figures", {})
    return {name: figures[name]["value"] for name in FROZEN if name in figures}


# COMPARISON
before_path, after_path = sys.argv[1], sys.argv[2]
before, after = load(before_path), load(after_path)
before_margins, after_margins = margins(before), margins(after)
if set(before_margins) != set(after_margins):
    fail("the reports list different items: "
         + ", ".join(sorted(f"{c} {n}" for c, n in set(before_margins) ^ set(after_margins))))

larger_better = {check: better for check, _, better in MARGIN_ITEMS}
worse = []
print(f"verdicts: {before['verdict']} and {after['verdict']}")
print(f"{'check':<11} {'item':<40} {'before':>11} {'after':>11} {'change':>10} unit")
for check, name in sorted(before_margins):
    (old, unit), (new, _) = before_margins[(check, name)], after_margins[(check, name)]
    change = new - old
    loss = -change if larger_better[check] else change
    mark = " worse" if loss > 1e-9 else ""
    if mark:
        worse.append((check, name, loss, unit))
    print(f"{check:<11} {name:<40} {old:>11.5g} {new:>11.5g} {change:>+10.4g} {unit}{mark}")

for name in FIGURES:
    old, new = before["figures"].get(name), after["figures"].get(name)
    if old is None or new is None:
        fail(f"figure {name} is missing")
    print(f"{'figure':<11} {name:<40} {old:>11.5g} {new:>11.5g} {new - old:>+10.4g}")

for name, value in frozen(after).items():
    print(f"{'frozen':<11} {name:<40} {'':>11} {value:>11}")

print(f"compare_signoff: {len(before_margins)} margins, {len(worse)} worse")
for check, name, loss, unit in worse:
    print(f"  worse {check} {name} by {loss:.4g} {unit}")
