#!/usr/bin/env python3
"""XOR of every GDS layer below M1 between two layouts, flattened.

usage: xor_base_layers.py BASE.gds STEPPING.gds [THREADS]

Exits with 1 unless every XOR is empty.
"""
import sys

import klayout.db as db

# ASAP7 stream layers of M1 to M9 and V1 to V9, with their pin and label
# datatypes; every other layer is a base layer
ROUTING_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
SHOWN = 5


def base_layers(layout):
    layers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in ROUTING_LAYERS:
            layers.add((info.layer, info.datatype))
    return layers


def region(layout, layer, store):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip())
        return 2
    layouts = []
    for path in sys.argv[1:3]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, stepping = layouts
    if base.top_cell().name != stepping.top_cell().name:
        print("xor: top cells differ: %s and %s" % (base.top_cell().name, stepping.top_cell().name))
        return 1

    # Both layouts go into one deep store, so that the XOR keeps the cell
    # hierarchy and takes seconds a layer rather than minutes.
    store = db.DeepShapeStore()
    store.threads = int(sys.argv[3]) if len(sys.argv) == 4 else 1
    layers = sorted(base_layers(base) | base_layers(stepping))
    compared = 0
    failed = 0
    for layer in layers:
        first = region(base, layer, store)
        second = region(stepping, layer, store)
        compared += first.count()
        difference = first ^ second
        count = difference.count()
        print("%3d/%-3d  %9d shapes  %6d differ" % (layer[0], layer[1], first.count(), count))
        if count:
            failed += 1
            for polygon in list(difference.each())[:SHOWN]:
                box = polygon.bbox().to_dtype(base.dbu)
                print("         at %.3f %.3f to %.3f %.3f um" % (box.left, box.bottom, box.right, box.top))

    if compared == 0:
        print("xor: FAIL, the base has no shapes below M1")
        return 1
    if failed:
        print("xor: FAIL, %d of %d base layers differ" % (failed, len(layers)))
        return 1
    print("xor: PASS, %d base layers and %d shapes equal" % (len(layers), compared))
    return 0


if __name__ == "__main__":
    sys.exit(main())
