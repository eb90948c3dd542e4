#!/usr/bin/env python3
"""GDS read back in KLayout against the fixed outline, the TopMetal2 rule and the LEF abstract."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from top_metal_2 import top_metal_2_shapes  # noqa: E402

NAME = "GDS READBACK"
TOP = "zeballos_cwe"
SRAMS = {"RM_IHPSG13_1P_64x64_c2_bm_bist": 8, "RM_IHPSG13_1P_256x64_c2_bm_bist": 8}

# Routing layers in the kit's stream layer table: drawing, pin and fill
# datatypes, the shapes that reach the masks.
ROUTING = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
MASK_DATATYPES = (0, 2, 22)


class CheckError(Exception):
    pass


def die_area(settings):
    match = re.search(r"^\s*export\s+CWE_DIE_AREA\s*[:?]?=\s*(.+?)\s*$", settings.read_text(), re.M)
    if not match or len(match.group(1).split()) != 4:
        raise CheckError(f"no CWE_DIE_AREA in {settings}")
    return db.DBox(*(float(value) for value in match.group(1).split()))


# Obstruction and pin rectangles of each layer in the LEF abstract
def lef_rectangles(path):
    rectangles = {}
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            rectangles.setdefault(layer, []).append(db.DBox(*(float(value) for value in words[1:5])))
        elif words[0] in ("END", "PIN", "OBS", "MACRO"):
            layer = None
    return rectangles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--lef", type=Path, required=True, help="LEF abstract whose obstructions must hold the layout")
    parser.add_argument("--settings", type=Path, default=Path("flow/config.mk"))
    args = parser.parse_args()

    misses = []

    def judge(condition, message):
        print(f"{'ok  ' if condition else 'MISS'} {message}")
        if not condition:
            misses.append(message)

    try:
        for path in (args.gds, args.lef, args.settings):
            if not path.is_file():
                raise CheckError(f"no file {path}")
        die = die_area(args.settings)
        layout = db.Layout()
        layout.read(str(args.gds))

        # Top cell and outline
        tops = [cell.name for cell in layout.top_cells()]
        judge(tops == [TOP], f"top cells {tops}, expected [{TOP!r}]")
        top = layout.cell(TOP)
        if top is None:
            raise CheckError(f"no cell {TOP}")
        box = top.dbbox()
        same = all(abs(a - b) < layout.dbu for a, b in
                   zip((box.left, box.bottom, box.right, box.top), (die.left, die.bottom, die.right, die.top)))
        judge(same, f"bounding box {box}, die {die}")

        # TopMetal2 belongs to the chip
        counts = top_metal_2_shapes(layout, top)
        judge(not counts, f"{sum(counts.values())} shapes on TopMetal2, the TopMetal2 check allows none")

        # SRAM instances, each with its layout
        placed = {name: 0 for name in SRAMS}
        instances = top.begin_instances_rec()
        while not instances.at_end():
            name = layout.cell(instances.inst_cell().cell_index()).name
            if name in placed:
                placed[name] += 1
            instances.next()
        for name, expected in SRAMS.items():
            cell = layout.cell(name)
            empty = cell is None or cell.dbbox().empty()
            judge(placed[name] == expected and not empty,
                  f"{placed[name]} instances of {name}, expected {expected}, {'no layout' if empty else 'with layout'}")

        # Routing layers inside the abstract's obstructions and pins
        rectangles = lef_rectangles(args.lef)
        scale = 1 / layout.dbu
        for name, number in ROUTING.items():
            allowed = db.Region([rectangle.to_itype(layout.dbu) for rectangle in rectangles.get(name, [])])
            allowed.merge()
            outside_area = 0.0
            extent = db.DBox()
            for datatype in MASK_DATATYPES:
                index = layout.find_layer(number, datatype)
                if index is None:
                    continue
                layer_box = top.bbox_per_layer(index)
                if layer_box.empty():
                    continue
                extent += layer_box.to_dtype(layout.dbu)
                # Only shapes that the bounding box leaves outside are looked at.
                for part in (db.Region(layer_box) - allowed).each():
                    shapes = db.Region(top.begin_shapes_rec_touching(index, part.bbox())) & db.Region(part)
                    outside_area += shapes.area() / scale / scale
            judge(outside_area == 0.0,
                  f"{name} shapes within {extent} lie in the LEF's obstructions and pins, "
                  f"{outside_area:.3f} um2 outside")
    except Exception as error:
        print(f"{NAME} FAIL ({error})")
        return 1

    if misses:
        print(f"{NAME} FAIL ({len(misses)} misses, first: {misses[0]})")
        return 1
    print(f"{NAME} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
