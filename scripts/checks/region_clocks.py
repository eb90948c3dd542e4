#!/usr/bin/env python3
"""Clock structure of the region gates in a flat netlist.

Every flip-flop is traced from its clock pin back through the clock gates to
a port. The script counts the flip-flops and gates by region and checks that
each flip-flop sits behind the region gate that its instance name asks for,
or behind none; that every gate's test pin is on test_mode; and that each
region gate's enable pin is driven by its own enable flip-flop, with at most
one wake register ORed in and no port in its cone. A flip-flop that has
neither a name nor a source attribute is counted but not placed. Any miss,
or a line of the netlist that cannot be read, fails the check.

    region_clocks.py NETLIST
"""

import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "A_BIST_DOUT"}

# region gate instance prefix, and the instance names it must serve
REGIONS = [(f"lane_region[{k}]", re.compile(rf"^lane_{k}\.")) for k in range(4)]
REGIONS += [(f"tile_region[{p}]", re.compile(rf"^tile_store\.(channel|pair_bist)\[{p}\]\.")) for p in range(4)]
REGIONS += [
    ("pixel_gate", re.compile(r"^(pixel_norm\.|operands\.pixel)")),
    ("staging_gate", re.compile(r"^weight_port\.staging")),
]
WAKES = {"lane_region": "sequencer.walk_start", "tile_region": "stream_port.write_enable"}

# A flip-flop that synthesis made without a name (state machine and memory
# passes) is placed by the RTL file in its src attribute, to the region family
SOURCES = {"cwe_lane.sv": "lane_region", "cwe_tile_store.sv": "tile_region", "cwe_pixel_norm.sv": "pixel_gate"}

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\($")
SOURCE = re.compile(r'src = "[^"]*/(\w+\.sv):')
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    sources = {}
    current = None
    source = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = CELL.match(line)
                if match:
                    current = (match.group(1), unescape(match.group(2)), {})
                    if source:
                        sources[current[1]] = source
                    continue
                found = SOURCE.search(line)
                source = found.group(1) if found else (source if line.lstrip().startswith("(*") else None)
                continue
            if line.strip() == ");":
                cells[current[1]] = (current[0], current[2])
                current = None
                source = None
                continue
            match = PIN.match(line)
            if not match:
                raise SystemExit(f"REGION CLOCKS FAIL (unread line in {current[1]}: {line.strip()})")
            current[2][match.group(1)] = unescape(match.group(2).strip())
    if not cells:
        raise SystemExit("REGION CLOCKS FAIL (no cell read)")
    return cells, sources


def main(path):
    cells, sources = read_netlist(path)
    drivers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    gates = {name: pins for name, (kind, pins) in cells.items() if kind == "sg13g2_slgcp_1"}
    gate_by_output = {pins["GCLK"]: name for name, pins in gates.items()}
    region_gates = {}
    for name in gates:
        for region, _ in REGIONS:
            if name.startswith(region + "."):
                region_gates[name] = region

    def clock_path(net):
        path = []
        while net in gate_by_output:
            path.append(gate_by_output[net])
            net = gates[gate_by_output[net]]["CLK"]
        return net, path

    failures = []
    flops = Counter()
    unit_gates = Counter()
    unchecked = Counter()
    for name, (kind, pins) in cells.items():
        if "df" not in kind:
            continue
        clock = pins.get("CLK")
        if clock is None:
            failures.append(f"{name}: no clock pin")
            continue
        root, path = clock_path(clock)
        regions = [region_gates[gate] for gate in path if gate in region_gates]
        region = regions[0] if regions else None
        free = not path
        flops[(root, region or "none", "free-running" if free or path[0] in region_gates else "unit gate")] += 1
        wanted = next((region for region, pattern in REGIONS if pattern.search(name)), None)
        family = SOURCES.get(sources.get(name, "")) if name.startswith("_") else None
        if family and region and region.startswith(family):
            wanted = region
        if name.startswith("_") and name not in sources:
            unchecked[region or "none"] += 1
            continue
        if len(regions) > 1 or region != wanted:
            failures.append(f"{name}: behind {region or 'no region gate'}, expected {wanted or 'none'}")
    for name, pins in gates.items():
        if pins.get("SCE") != "test_mode":
            failures.append(f"{name}: test pin on {pins.get('SCE')}")
        root, path = clock_path(pins["CLK"])
        regions = [region_gates[gate] for gate in path if gate in region_gates]
        if name in region_gates:
            if path:
                failures.append(f"{name}: region gate behind {path[0]}")
        else:
            unit_gates[regions[0] if regions else "none"] += 1
            if len(regions) > 1:
                failures.append(f"{name}: behind more than one region gate")

    # enable cones of the region gates
    enable_flops = set()
    for name, region in sorted(region_gates.items()):
        prefix = region
        starts = set()
        ports = set()
        seen = set()
        stack = [gates[name]["GATE"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                ports.add(net)
                continue
            kind, pins = cells[driver]
            if "df" in kind:
                starts.add(driver)
                continue
            stack.extend(value for pin, value in pins.items() if pin not in OUTPUT_PINS)
        own = [start for start in starts if start.startswith(prefix + ".region_gate.open_now")
               or start.startswith(prefix + ".open_now")]
        wake = WAKES.get(region.split("[")[0])
        others = [start for start in starts if start not in own and not (wake and start.startswith(wake))]
        if len(own) != 1:
            failures.append(f"{name}: {len(own)} enable flip-flops of its own in the enable cone")
        else:
            if own[0] in enable_flops:
                failures.append(f"{name}: enable flip-flop {own[0]} shared")
            enable_flops.add(own[0])
        if others or ports - {"1'h0", "1'h1"}:
            failures.append(f"{name}: enable cone also reaches {sorted(others) + sorted(ports)}")

    expected = len(REGIONS)
    print(f"region gates {len(region_gates)} of {expected}, enable flip-flops {len(enable_flops)}")
    print(f"unit gates: " + ", ".join(f"{region} {count}" for region, count in sorted(unit_gates.items())))
    for (root, region, kind), count in sorted(flops.items()):
        print(f"flip-flops on {root}, {region}, {kind}: {count}")
    if unchecked:
        print("not checked, no name and no source: " + ", ".join(f"{region} {count}" for region, count in sorted(unchecked.items())))
    if len(region_gates) != expected:
        failures.append(f"{len(region_gates)} region gates, expected {expected}")
    for failure in failures[:40]:
        print(f"miss  {failure}")
    if failures:
        print(f"REGION CLOCKS FAIL ({len(failures)} misses)")
        return 1
    print("REGION CLOCKS PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: region_clocks.py NETLIST")
    sys.exit(main(sys.argv[1]))
