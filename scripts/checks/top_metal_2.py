#!/usr/bin/env python3
"""Nothing drawn on TopMetal2 in a GDS, and the kit's TM2.bR spacing wherever something is."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# GDS layer 134 is TopMetal2 in the kit's "EDI Stream layer mapping table for
# SG13" (datatype 0 drawing, 2 pin, 4 LEF obstruction, 22 fill, 25 pin text).
# Every datatype counts, because a fill or pin shape is on the mask as well.
TOP_METAL_2 = 134
DRAWING = 0
INDUCTOR = (27, 0)

# TM2.bR of the kit's rule deck (TopMetal2 table, recommended rules): 5 um
# between TopMetal2 lines where one of them is wider than 5 um and they run
# side by side for more than 50 um.
SPACING_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0

NAME = "TOPMETAL2"


class CheckError(Exception):
    pass


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{len(tops)} top cells, name one with --top")
    return tops[0]


def top_metal_2_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOP_METAL_2:
            continue
        count = 0
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[info.datatype] = count
    return counts


# The rule is measured on the drawing datatype less inductors, as in the
# kit's deck. The parts wider than 5 um are found as the deck finds them, by
# sizing down and up by half that width. Every spacing under 5 um with a run
# of more than 50 um is then kept where one of its two edges borders such a
# part. The deck itself measures TopMetal2 against the wide parts in one
# two-layer check, which finds nothing between two lines that are both wide.
def spacing_violations(layout, cell):
    drawing = layout.find_layer(TOP_METAL_2, DRAWING)
    if drawing is None:
        return []
    metal = db.Region(cell.begin_shapes_rec(drawing))
    inductor = layout.find_layer(*INDUCTOR)
    if inductor is not None:
        metal -= db.Region(cell.begin_shapes_rec(inductor))
    metal.merge()

    half_width = round(WIDTH_UM / 2 / layout.dbu)
    wide = metal.sized(-half_width).sized(half_width)
    close = metal.space_check(round(SPACING_UM / layout.dbu), min_projection=round(RUN_UM / layout.dbu) + 1)
    return [pair for pair in close.each()
            if any(not (db.Edges([edge]) & wide).is_empty() for edge in (pair.first, pair.second))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", help="top cell, when the GDS has several")
    parser.add_argument("--markers", type=Path, help="write each TM2.bR violation to this text file")
    args = parser.parse_args()

    try:
        if not args.gds.is_file():
            raise CheckError(f"no GDS at {args.gds}")
        layout = db.Layout()
        layout.read(str(args.gds))
        cell = top_cell(layout, args.top)
        print(f"gds      {args.gds}, top cell {cell.name}, {layout.dbu} um per unit")

        counts = top_metal_2_shapes(layout, cell)
        total = sum(counts.values())
        found = ", ".join(f"{count} on {TOP_METAL_2}/{datatype}" for datatype, count in sorted(counts.items()))
        print(f"shapes   {total} on TopMetal2{' (' + found + ')' if found else ''}")
        if not total:
            print(f"{NAME} PASS")
            return 0

        violations = spacing_violations(layout, cell)
        print(f"TM2.bR   {len(violations)} violations of {SPACING_UM} um "
              f"(width over {WIDTH_UM} um, run over {RUN_UM} um)")
        lines = []
        for pair in violations:
            box = pair.bbox()
            lines.append(f"{box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                         f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f} "
                         f"space {pair.distance() * layout.dbu:.3f}")
        for line in lines[:5]:
            print(f"         {line}")
        if args.markers:
            args.markers.write_text("".join(line + "\n" for line in lines))

        reason = f"{total} shapes on TopMetal2"
        if violations:
            reason += f", {len(violations)} TM2.bR violations"
        print(f"{NAME} FAIL ({reason})")
        return 1
    except Exception as error:
        print(f"{NAME} FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
