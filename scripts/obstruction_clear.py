#!/usr/bin/env python3
"""Checks that no wire of a routed top lies where a block's new abstract grew.

    obstruction_clear.py OLD.lef NEW.lef TOP.gds

Where lef_within.py finds an obstruction of the new abstract outside the
old one, the top may still take the new block unrouted if none of its own
shapes on the routing layers M1 to M5 lies in the added area, grown by the
layers' spacing margin, at any copy of the block. Implant layers carry no
wire and are listed only. Exits 0 with 'obstruction_clear: pass', or 1
with each shape found.
"""
import sys

import klayout.db as db

from lef_within import read_lef

ROUTING_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50}
MARGIN_UM = 0.1


def region(rects, dbu):
    found = db.Region()
    for x0, y0, x1, y1 in rects:
        found.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    return found.merged()


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 1
    name, _, _, old_obs = read_lef(argv[1])
    new_name, _, _, new_obs = read_lef(argv[2])
    if new_name != name:
        print(f"obstruction_clear: FAIL the abstracts are of {name} and {new_name}")
        return 1
    layout = db.Layout()
    try:
        layout.read(argv[3])
    except RuntimeError as error:
        print(f"obstruction_clear: FAIL cannot read {argv[3]}: {error}")
        return 1
    dbu = layout.dbu
    top = layout.top_cell()
    block = layout.cell(name)
    if block is None:
        print(f"obstruction_clear: FAIL {argv[3]} holds no cell {name}")
        return 1
    copies = [inst for inst in top.each_inst() if inst.cell_index == block.cell_index()]
    if not copies:
        print(f"obstruction_clear: FAIL {top.name} places no copy of {name}")
        return 1

    failures = 0
    for layer, rects in sorted(new_obs.items()):
        added = region(rects, dbu) - region(old_obs.get(layer, []), dbu)
        if added.is_empty():
            continue
        if layer not in ROUTING_LAYERS:
            print(f"note  {layer}: the new abstract adds {added.area() * dbu * dbu:.3f} um2, no routing layer")
            continue
        index = layout.find_layer(ROUTING_LAYERS[layer], 0)
        if index is None:
            print(f"obstruction_clear: FAIL {argv[3]} has no layer {ROUTING_LAYERS[layer]}/0 for {layer}")
            return 1
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells([block.cell_index()])
        own = db.Region(shapes)
        for inst in copies:
            area = added.transformed(inst.cplx_trans).sized(round(MARGIN_UM / dbu))
            hits = own & area
            for box in hits.each():
                failures += 1
                print(f"FAIL {layer} shape of {top.name} at {box.bbox().to_dtype(dbu)} lies where "
                      f"{name} at {inst.trans} adds an obstruction")
        print(f"checked {layer}: {len(copies)} copies, added area {added.area() * dbu * dbu:.3f} um2 each")
    if failures:
        print(f"obstruction_clear: FAIL, {failures} shapes")
        return 1
    print("obstruction_clear: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
