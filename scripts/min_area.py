"""Merged area of the polygons of one layer that touch a marker box, against a minimum.

Run with KLayout's Python: $PYTHON_EXE scripts/min_area.py GDS LAYER/DATATYPE X1 Y1 X2 Y2 MIN_UM2
"""
import sys

import klayout.db as db


def main(arguments):
    if len(arguments) != 7:
        print(__doc__.strip())
        return 2
    path, layer, *numbers = arguments
    x1, y1, x2, y2, minimum = (float(number) for number in numbers)
    number, datatype = (int(part) for part in layer.split("/"))

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"FAIL: {path} has no layer {layer}")
        return 1

    # FLAT MERGE
    # Shapes of every cell below the top, vias included, merge into the
    # polygons that the rule judges.
    box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
    window = box.enlarged(db.Vector(int(5 / layout.dbu), int(5 / layout.dbu)))
    region = db.Region(top.begin_shapes_rec_touching(index, window)).merged()
    touching = [polygon for polygon in region.each() if polygon.bbox().overlaps(box) or polygon.bbox().contains(box.center())]
    if not touching:
        print(f"FAIL: no {layer} shape touches ({x1}, {y1}; {x2}, {y2}) in {path}")
        return 1

    failed = 0
    for polygon in touching:
        area = polygon.area() * layout.dbu * layout.dbu
        verdict = "PASS" if area >= minimum else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}: {layer} polygon {polygon.to_dtype(layout.dbu)} has {area:.4f} um2 (at least {minimum})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
