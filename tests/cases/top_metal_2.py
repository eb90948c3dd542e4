#!/usr/bin/env python3
"""Small GDS cases for scripts/checks/top_metal_2.py, written into a build folder."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "checks" / "top_metal_2.py"

TOP_METAL_1 = (126, 0)
TOP_METAL_2 = (134, 0)
TOP_METAL_2_FILL = (134, 22)

# Case name, TopMetal2 lines as (x, y, width, length) in um running north,
# and the TM2.bR violations that the check must count. Every case but the
# first has TopMetal2 and must fail.
CASES = [
    ("clean", [], None),
    ("fill_only", [], 0),
    ("spaced_5um", [(0.0, 0.0, 6.0, 200.0), (11.0, 0.0, 6.0, 200.0)], 0),
    ("close_4um", [(0.0, 0.0, 6.0, 200.0), (10.0, 0.0, 6.0, 200.0)], 1),
    ("close_short_run", [(0.0, 0.0, 6.0, 200.0), (10.0, 160.0, 6.0, 200.0)], 0),
    ("close_long_run", [(0.0, 0.0, 6.0, 200.0), (10.0, 140.0, 6.0, 200.0)], 1),
    ("close_narrow", [(0.0, 0.0, 5.0, 200.0), (9.0, 0.0, 5.0, 200.0)], 0),
    ("close_one_wide", [(0.0, 0.0, 2.0, 200.0), (6.0, 0.0, 8.0, 200.0)], 1),
]


def draw(name, lines, folder):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("zeballos_cwe")

    # TopMetal1 straps as in the block's grid, which never count
    metal_1 = layout.layer(*TOP_METAL_1)
    for x in (-40.0, -20.0):
        cell.shapes(metal_1).insert(db.DBox(x, -10.0, x + 6.0, 400.0))

    metal_2 = layout.layer(*TOP_METAL_2)
    for x, y, width, length in lines:
        cell.shapes(metal_2).insert(db.DBox(x, y, x + width, y + length))
    if name == "fill_only":
        fill = layout.layer(*TOP_METAL_2_FILL)
        cell.shapes(fill).insert(db.DBox(50.0, 50.0, 60.0, 60.0))

    path = folder / f"top_metal_2_{name}.gds"
    layout.write(str(path))
    return path


# Each case through the check, which must give the expected verdict and count
def run_check(path, violations):
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    verdict = lines[-1] if lines else "no output"
    counted = re.search(r"^TM2\.bR\s+(\d+) violations", result.stdout, re.M)
    if violations is None:
        right = result.returncode == 0 and verdict.endswith(" PASS")
    else:
        right = (result.returncode != 0 and " FAIL (" in verdict
                 and counted is not None and int(counted.group(1)) == violations)
    outcome = "as it must" if right else f"WRONG, expected {'PASS' if violations is None else f'FAIL with {violations} TM2.bR'}"
    print(f"{path.name}: {verdict} {outcome}")
    return right


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--check", action="store_true", help="run the check on every case")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    wrong = 0
    for name, lines, violations in CASES:
        path = draw(name, lines, args.folder)
        if args.check:
            wrong += not run_check(path, violations)
        else:
            print(path)
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
