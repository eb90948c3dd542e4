"""Draws the floorplan figures from the tables of floorplan_figures.tcl.

Usage: $PYTHON_EXE scripts/floorplan_figures.py RUN_NAME TABLES [FIGURES]
Needs the klayout Python module, which renders without a display.
"""

import csv
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LANE_LIMIT = 0.60
GAP_LIMIT = 0.70


class Figure:
    """A page of boxes, lines and text, in micrometres, saved as a PNG."""

    def __init__(self):
        self.view = lay.LayoutView()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        index = self.view.create_layout(True)
        self.layout = self.view.cellview(index).layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("figure")
        self.view.select_cell(self.top.cell_index(), index)
        self.layers = {}
        self.texts = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, colour, frame=None):
        key = (colour, frame)
        if key not in self.layers:
            number = len(self.layers) + 1
            self.layers[key] = self.layout.layer(number, 0)
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = colour
            node.frame_color = colour if frame in (None, "text") else frame
            node.dither_pattern = 0
            node.width = 1
            self.view.insert_layer(self.view.end_layers(), node)
        return self.layers[key]

    def box(self, x0, y0, x1, y1, colour, frame=None):
        self.top.shapes(self.layer(colour, frame)).insert(db.DBox(x0, y0, x1, y1))

    def line(self, points, colour, width):
        path = db.DPath([db.DPoint(x, y) for x, y in points], width)
        self.top.shapes(self.layer(colour)).insert(path)

    def text(self, string, x, y, size, colour=0x000000):
        self.texts.append((string, x, y, size, colour))

    def save(self, path, width):
        # Text goes on layers made last, which are drawn on top.
        for string, x, y, size, colour in self.texts:
            region = self.font.text(string, self.layout.dbu, size)
            shift = db.Vector(int(round(x / self.layout.dbu)), int(round(y / self.layout.dbu)))
            self.top.shapes(self.layer(colour, "text")).insert(region.moved(shift))
        self.view.max_hier()
        self.view.zoom_fit()
        box = self.top.dbbox()
        height = int(width * box.height() / box.width())
        self.view.save_image(str(path), width, height)


def heat(value):
    """Colour from white (0) through yellow to red (1 and above)."""
    value = max(0.0, min(1.0, value))
    if value < 0.5:
        return (255 << 16) | (255 << 8) | int(255 * (1 - 2 * value))
    return (255 << 16) | (int(255 * (2 - 2 * value)) << 8)


def read(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def region_figure(folder, out, run):
    rows = read(folder / "region_density.csv")
    figure = Figure()
    x0 = min(float(row["x0"]) for row in rows)
    x1 = max(float(row["x1"]) for row in rows)
    y1 = max(float(row["y1"]) for row in rows)
    for row in rows:
        density = float(row["density"])
        box = [float(row[key]) for key in ("x0", "y0", "x1", "y1")]
        limit = LANE_LIMIT if row["region"].startswith("lane") else 1.0
        frame = 0xd00000 if density > limit else 0x404040
        figure.box(*box, heat(density / 0.8), frame)
        size = min(24.0, (box[2] - box[0]) / 9, (box[3] - box[1]) / 2.5)
        figure.text(row["region"].replace("_", " "), box[0] + size / 2, (box[1] + box[3]) / 2, size)
        figure.text(f"{100 * density:.0f}%", box[0] + size / 2, (box[1] + box[3]) / 2 - 1.2 * size, size)
    figure.text(f"cell density by region, lane channels at most {100 * LANE_LIMIT:.0f}%", x0, y1 + 70, 40)
    figure.text(f"run {run}", x0, y1 + 20, 30)
    figure.box(x0, y1 + 5, x1, y1 + 6, 0xffffff)
    figure.save(out / "region_density.png", 1400)


def map_figure(folder, out, run):
    rows = read(folder / "density_map.csv")
    figure = Figure()
    for row in rows:
        x, y, size = float(row["x0"]), float(row["y0"]), float(row["bin_um"])
        cells, room = float(row["cell_area_um2"]), float(row["row_area_um2"])
        colour = 0xb0b0c0 if room <= 0 else heat(cells / room)
        figure.box(x, y, x + size, y + size, colour)
    x0 = min(float(row["x0"]) for row in rows)
    y1 = max(float(row["y0"]) + float(row["bin_um"]) for row in rows)
    figure.text("placement density, 25 um bins: white 0%, yellow 50%, red 100%, grey no rows", x0, y1 + 70, 40)
    figure.text(f"run {run}", x0, y1 + 20, 30)
    figure.save(out / "density_map.png", 1400)


def gap_figure(folder, out, run):
    rows = read(folder / "gap_demand.csv")
    figure = Figure()
    width, scale = 600.0, 500.0
    for column, gap in enumerate(("west", "east")):
        left = column * (width + 200)
        points = sorted((float(row["y"]), float(row["ratio"]), row["bounded"] == "1")
                        for row in rows if row["gap"] == gap)
        if not points:
            continue
        bottom, top = points[0][0], points[-1][0]
        figure.box(left, bottom, left + width, top, 0xf4f4f4, 0x808080)
        limit_x = left + GAP_LIMIT * scale
        figure.line([(limit_x, bottom), (limit_x, top)], 0xd00000, 3)
        figure.line([(left + scale, bottom), (left + scale, top)], 0x808080, 2)
        for y, ratio, bounded in points:
            colour = 0x3070c0 if bounded else 0xa0c0e8
            figure.box(left, y - 4, left + min(ratio, 1.2) * scale, y + 4,
                       0xd00000 if ratio > GAP_LIMIT else colour)
        worst = max(ratio for _, ratio, _ in points)
        figure.text(f"{gap} gap, worst {100 * worst:.0f}%", left, top + 30, 30)
        figure.text("0", left - 10, bottom - 40, 24)
        figure.text("70%", limit_x - 30, bottom - 40, 24, 0xd00000)
        figure.text("100%", left + scale - 40, bottom - 40, 24)
        figure.text(f"y {bottom:.0f} um", left - 190, bottom, 24)
        figure.text(f"y {top:.0f} um", left - 190, top - 24, 24)
    figure.text("vertical demand across each gap against derated Metal2 and Metal4 tracks", -190, top + 180, 34)
    figure.text("dark: gap between SRAMs; light: gap joined by an open column at that height", -190, top + 130, 26)
    figure.text(f"run {run}", -190, top + 80, 28)
    figure.save(out / "gap_demand.png", 1200)


def main():
    run = sys.argv[1]
    tables = Path(sys.argv[2])
    out = Path(sys.argv[3] if len(sys.argv) > 3 else "runs/floorplan")
    out.mkdir(parents=True, exist_ok=True)
    region_figure(tables, out, run)
    map_figure(tables, out, run)
    gap_figure(tables, out, run)


if __name__ == "__main__":
    main()
