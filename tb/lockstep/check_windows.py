#!/usr/bin/env python3
"""Region gate time in the windows of a lockstep run, from its log.

The log holds the FIGURE lines of the windows and a REGION line for every
change of a region gate's enable pin. Every gate must be closed for the whole
idle window, the IMAGING wait and the register window, and the tile and pixel
gates for the whole prescan window. The windows to check are named on the
command line, and a missing figure or an unread line fails the check.

    check_windows.py LOG WINDOW...
"""

import re
import sys

GATES = ["lane_0", "lane_1", "lane_2", "lane_3", "tile_0", "tile_1", "tile_2", "tile_3", "pixel", "staging"]
CLOSED = {
    "idle": GATES,
    "prescan": [gate for gate in GATES if not gate.startswith("lane")],
    "full_load": [],
    "imaging_wait": GATES,
    "register_window": GATES,
}


def main(path, names):
    figures = {}
    changes = {gate: [] for gate in GATES}
    for line in open(path, errors="replace"):
        if line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) != 3:
                raise SystemExit(f"unread line: {line.rstrip()}")
            figures[parts[1]] = float(parts[2])
        elif line.startswith("REGION "):
            match = re.fullmatch(r"REGION (\w+) ([01]) ([0-9.]+)", line.strip())
            if not match or match.group(1) not in changes:
                raise SystemExit(f"unread line: {line.rstrip()}")
            changes[match.group(1)].append((float(match.group(3)), match.group(2) == "1"))
    windows = {}
    for window in names:
        if window not in CLOSED:
            raise SystemExit(f"WINDOW CHECK FAIL (unknown window {window})")
        try:
            windows[window] = (figures[f"{window}_start_ns"], figures[f"{window}_end_ns"])
        except KeyError as missing:
            raise SystemExit(f"WINDOW CHECK FAIL (no figure {missing})")
    for gate in GATES:
        if not changes[gate]:
            raise SystemExit(f"WINDOW CHECK FAIL (no REGION line for {gate})")

    failures = 0
    for window, (start, end) in windows.items():
        shares = []
        for gate in GATES:
            open_ns = 0.0
            points = changes[gate] + [(float("inf"), False)]
            for (time, state), (next_time, _) in zip(points, points[1:]):
                low = max(time, start)
                high = min(next_time, end)
                if state and high > low:
                    open_ns += high - low
            share = open_ns / (end - start)
            shares.append(f"{gate} {100 * share:.1f}%")
            if gate in CLOSED.get(window, []) and open_ns > 0:
                print(f"fail  {gate} open for {open_ns:.1f} ns of the {window} window")
                failures += 1
        print(f"window {window} {start:.0f} to {end:.0f} ns, gates open: " + ", ".join(shares))
    if failures:
        print(f"WINDOW CHECK FAIL ({failures} gates open where they must be closed)")
        return 1
    print("WINDOW CHECK PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        raise SystemExit("usage: check_windows.py LOG WINDOW...")
    sys.exit(main(sys.argv[1], sys.argv[2:]))
