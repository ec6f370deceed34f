"""Fit the capacitance per micron of each routing layer to extracted wires.

Reads a wire-length table written by scripts/wire_lengths.py from a routed
database (one line per net: name, signal type, non-default rule flag, via
count and routed length on each layer) and the nominal SPEF extracted from
the same database, and fits, by least squares over signal nets of more than
20 um, the capacitance per micron of Metal2 to Metal5 that best gives each
net's extracted total. It prints the fitted figures in pF/um, the figures
that flow/corners.tcl uses for its wire estimates, and how the extracted
totals compare with the estimate made from a given set of layer figures.

usage: python3 scripts/fit_layer_cap.py LENGTHS SPEF
"""
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# The platform's layer capacitances, in pF/um, which flow/corners.tcl used
# before it took the fitted figures.
PLATFORM = {"Metal2": 1.69121e-04, "Metal3": 1.82832e-04,
            "Metal4": 1.66454e-04, "Metal5": 8.57431e-05}


def spef_totals(path):
    names, totals = {}, {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line[:1] == "*" and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit("fit_layer_cap: unparsed line: " + line.strip())
                totals[names.get(fields[1], fields[1])] = float(fields[2])
                section = None
    if not totals:
        sys.exit("fit_layer_cap: no *D_NET in " + path)
    return totals


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    totals = spef_totals(sys.argv[2])
    rows, caps = [], []
    with open(sys.argv[1]) as table:
        for line in table:
            fields = line.split()
            if len(fields) < 4:
                sys.exit("fit_layer_cap: unparsed line: " + line.strip())
            name, sig_type = fields[0].replace("\\", ""), fields[1]
            lengths = dict(item.split("=") for item in fields[4:])
            if sig_type != "SIGNAL" or name not in totals:
                continue
            x = [float(lengths.get(layer, 0.0)) for layer in LAYERS]
            if sum(x) <= 20.0:
                continue
            rows.append(x)
            caps.append(totals[name])
    if len(rows) < 1000:
        sys.exit("fit_layer_cap: only %d nets to fit" % len(rows))
    x, y = np.array(rows), np.array(caps)
    fit, *_ = np.linalg.lstsq(x, y, rcond=None)
    if (fit <= 0).any():
        sys.exit("fit_layer_cap: a fitted capacitance is not positive: %s" % fit)
    residual = np.sqrt(np.mean(((x @ fit - y) / y) ** 2))
    print("fit_layer_cap: %d signal nets over 20 um, residual %.1f%% rms" % (len(y), 100 * residual))
    for layer, value in zip(LAYERS, fit):
        print("fit_layer_cap: %s %.3e pF/um (platform %.3e, x%.2f)" % (
            layer, value, PLATFORM[layer], value / PLATFORM[layer]))
    platform = x @ np.array([PLATFORM[layer] for layer in LAYERS])
    fitted = x @ fit
    for label, estimate in (("platform", platform), ("fitted", fitted)):
        ratio = y / estimate
        big = y > 0.15
        print("fit_layer_cap: extracted / %s estimate: median %.2f, nets over 150 fF median %.2f (%d nets)" % (
            label, np.median(ratio), np.median(ratio[big]), big.sum()))


main()
