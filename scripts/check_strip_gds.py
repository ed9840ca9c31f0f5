"""Empty strip in a revision B GDS: check_strip_gds.py GDS CORE_WIDTH"""

import os
import re
import subprocess
import sys

import klayout.db as db

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
failures = []


def check(name, ok, message):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {message}")
    if not ok:
        failures.append(name)


def finish():
    if failures:
        print(f"STRIP GDS CHECK FAIL: {' '.join(sorted(set(failures)))}")
        sys.exit(1)
    print("STRIP GDS CHECK PASS")
    sys.exit(0)


def outline(core_width):
    with open(os.path.join(ROOT, "flow", "config.mk")) as config:
        area = re.search(r"^export CELL_AREA_UM2\s*\??=\s*(\S+)", config.read(), re.M).group(1)
    environment = dict(os.environ, CELL_AREA_UM2=area, CORE_WIDTH=core_width)
    lef_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    words = subprocess.run(["tclsh", os.path.join(ROOT, "flow", "outline.tcl"), lef_dir],
                           env=environment, capture_output=True, text=True, check=True).stdout.split()
    return [float(value) for value in words[1:5]]


def main():
    if len(sys.argv) != 3 or not sys.argv[2]:
        check("gds", False, "usage: check_strip_gds.py GDS CORE_WIDTH")
        finish()
    path, core_width = sys.argv[1:3]
    try:
        die_a = outline("")
        die_b = outline(core_width)
    except (subprocess.CalledProcessError, AttributeError, KeyError, ValueError) as error:
        check("outline", False, f"outline script failed: {error}")
        finish()
    edge = die_b[2]
    print(f"strip from x = {edge:.2f} to {die_a[2]:.2f} um, over the full height of {die_a[3]:.2f} um")

    if not os.path.isfile(path):
        check("gds", False, f"no GDS at {path}")
        finish()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        check("gds", False, f"{path} not read: {error}")
        finish()
    tops = [cell.name for cell in layout.top_cells()]
    check("gds", tops == ["lsu"], f"top cells {tops}")
    if tops != ["lsu"]:
        finish()
    top = layout.top_cell()

    # extent of everything drawn, against revision B's die
    extent = top.dbbox()
    check("extent", extent.right <= edge + 1e-6,
          f"layout from x = {extent.left:.3f} to {extent.right:.3f} um, revision B's edge at {edge:.2f} um")

    # Every layer, through the whole hierarchy: a shape counts when its area
    # reaches past the edge, a label when its origin does
    edge_dbu = round(edge / layout.dbu)
    east = db.Box(edge_dbu, -10**9, 10**9, 10**9)
    layers = {}
    labels = {}
    drawn = 0
    for index in layout.layer_indexes():
        name = str(layout.get_info(index))
        iterator = top.begin_shapes_rec_touching(index, east)
        while not iterator.at_end():
            shape = iterator.shape()
            box = shape.bbox().transformed(iterator.trans())
            if shape.is_text():
                if box.left > edge_dbu:
                    labels[name] = labels.get(name, 0) + 1
            elif box.right > edge_dbu:
                layers[name] = layers.get(name, 0) + 1
            iterator.next()
        if not top.begin_shapes_rec(index).at_end():
            drawn += 1
    check("layers", drawn > 0 and not layers,
          f"{sum(layers.values())} shapes on {len(layers)} of {drawn} drawn layers in the strip "
          + " ".join(f"{name}:{count}" for name, count in sorted(layers.items())[:8]))
    check("labels", not labels,
          f"{sum(labels.values())} labels in the strip "
          + " ".join(f"{name}:{count}" for name, count in sorted(labels.items())[:8]))

    finish()


if __name__ == "__main__":
    main()
