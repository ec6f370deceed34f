"""Write each routed net's wire length per layer, for scripts/fit_layer_cap.py.

Run inside OpenROAD's Python: openroad -python -no_init -exit
scripts/wire_lengths.py DATABASE OUTPUT. One line per signal or clock net
with a routed wire: name, signal type, 1 if it has a non-default rule, the
via count, and layer=length in um for each layer that it uses.
"""
import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if db is None or db.getChip() is None:
    sys.exit("wire_lengths: cannot read " + sys.argv[1])
block = db.getChip().getBlock()
written = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        lengths, vias = {}, 0
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    vias += 1
                    continue
                layer = shape.layer.getName()
                box = shape.shape
                lengths[layer] = lengths.get(layer, 0.0) + max(box.getDX(), box.getDY()) / 1000.0
        rule = 1 if net.getNonDefaultRule() is not None else 0
        out.write("%s %s %d %d %s\n" % (net.getName(), net.getSigType(), rule, vias,
                                         " ".join("%s=%.2f" % item for item in sorted(lengths.items()))))
        written += 1
if written == 0:
    sys.exit("wire_lengths: no routed net in " + sys.argv[1])
