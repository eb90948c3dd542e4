#!/usr/bin/env python3
"""Final netlist and its SDF, cut into placement tiles for Icarus."""

# Icarus takes time for each SDF entry in proportion to the number of cells
# in its scope, so the flat netlist of 137,000 cells would take hours to
# annotate, and it splits escaped names at their dots. The cells are
# therefore renamed and put into modules of a few hundred by location. An
# interconnect delay is only annotated between two cells of one scope, so a
# net that enters a tile passes a kit buffer there, which has no SDF entry
# and so no delay, and the wire delays of the net's loads in that tile are
# annotated from that buffer's output.

import argparse
import math
import re
import sys
from collections import defaultdict

TOP_SCOPE = -1


def fail(text):
    print(f"SDF_NETLIST FAIL ({text})")
    sys.exit(1)


def cell_directions(files):
    directions = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);",
                                           match.group(2)):
                for name in declaration.group(3).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = declaration.group(1)
    return directions


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|[.(){},])")


def tokens(text, where):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            fail(f"cannot read '{text[position:position + 40]}' in {where}")
        found.append(match.group(1))
        position = match.end()
    return found


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    header = re.match(r"\s*module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module header in {path}")
    design = header.group(1)
    body = text[header.end():]
    end = body.rfind("endmodule")
    if end < 0:
        fail(f"no endmodule in {path}")

    ports = []
    port_direction = {}
    instances = []
    for statement in body[:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output"):
            declaration = re.fullmatch(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", statement)
            if not declaration:
                fail(f"cannot read the port declaration '{statement}'")
            direction, high, low, name = declaration.groups()
            if high is None:
                bits = [name]
            else:
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            ports.append((direction, high, low, name))
            for bit in bits:
                port_direction[bit] = direction
            continue
        if word == "wire":
            continue
        if word == "assign":
            fail(f"assign statements are not handled: '{statement[:60]}'")
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance:
            fail(f"cannot read the statement '{statement[:60]}'")
        master, name, pin_text = instance.groups()
        if master not in directions:
            fail(f"no cell model for {master} ({name})")
        items = tokens(pin_text, name)
        pins = []
        index = 0
        while index < len(items):
            if items[index] != "." or index + 2 >= len(items) or items[index + 2] != "(":
                fail(f"cannot read the pins of {name}")
            pin = items[index + 1]
            index += 3
            nets = []
            bus = False
            while items[index] != ")":
                if items[index] == "{":
                    bus = True
                elif items[index] not in ("}", ","):
                    nets.append(items[index])
                index += 1
            index += 1
            if index < len(items) and items[index] == ",":
                index += 1
            if pin not in directions[master]:
                fail(f"{master} has no pin {pin} ({name})")
            if bus:
                width = len(nets)
                for position, net in enumerate(nets):
                    pins.append((f"{pin}[{width - 1 - position}]", pin, net))
            elif nets:
                pins.append((pin, pin, nets[0]))
        instances.append((master, name, pins))
    return design, ports, port_direction, instances


def tiles_by_location(cells, locations, per_tile):
    count = max(1, round(len(cells) / per_tile))
    columns = max(1, round(math.sqrt(count * 2)))
    rows = max(1, math.ceil(count / columns))
    by_x = sorted(cells, key=lambda cell: (locations[cell][0], locations[cell][1], cell))
    tile_of = {}
    slice_size = math.ceil(len(by_x) / columns)
    tile = 0
    for start in range(0, len(by_x), slice_size):
        column = sorted(by_x[start:start + slice_size], key=lambda cell: (locations[cell][1], cell))
        chunk = math.ceil(len(column) / rows)
        for row_start in range(0, len(column), chunk):
            for cell in column[row_start:row_start + chunk]:
                tile_of[cell] = tile
            tile += 1
    return tile_of, tile


def split_pin(reference):
    # inst.pin with the last unescaped dot, or a top port
    for position in range(len(reference) - 1, -1, -1):
        if reference[position] == "." and (position == 0 or reference[position - 1] != "\\"):
            return reference[:position], reference[position + 1:]
    return None, reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--locations", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--tile-cells", type=int, default=400)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf", required=True)
    parser.add_argument("--edited", action="store_true", help="the netlist was edited by a case")
    args = parser.parse_args()

    directions = cell_directions(args.models)
    design, ports, port_direction, instances = read_netlist(args.netlist, directions)

    locations = {}
    masters = {}
    with open(args.locations) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                fail(f"cannot read the location line '{line.strip()}'")
            locations[plain(fields[0])] = (int(fields[2]), int(fields[3]))
            masters[plain(fields[0])] = fields[1]

    # Drivers and loads of every net
    driver = {}
    loads = defaultdict(list)
    for bit, direction in port_direction.items():
        if direction == "input":
            driver[bit] = ("port", bit)
        else:
            loads[bit].append(("port", bit))
    for number, (master, name, pins) in enumerate(instances):
        for pin, base, net in pins:
            direction = directions[master][base]
            if direction == "output":
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = ("cell", number, pin)
            elif direction == "input":
                loads[net].append(("cell", number, pin))
            else:
                fail(f"{master} pin {base} is {direction}")
    for net in loads:
        if net not in driver:
            fail(f"net {net} has loads but no driver")

    # Scopes: cells that drive an output port stay at the top, the rest go
    # into tiles by location.
    scope = [None] * len(instances)
    for bit, direction in port_direction.items():
        if direction == "output":
            source = driver.get(bit)
            if source is None:
                fail(f"output {bit} has no driver")
            if source[0] == "cell":
                scope[source[1]] = TOP_SCOPE
    # A cell that a case adds has no location and no SDF entry.
    placed = []
    unplaced = 0
    for number, (master, name, pins) in enumerate(instances):
        if scope[number] is None:
            if plain(name) in locations:
                placed.append(number)
            else:
                scope[number] = TOP_SCOPE
                unplaced += 1
    cell_locations = {number: locations[plain(instances[number][1])] for number in placed}
    tile_of, tile_count = tiles_by_location(placed, cell_locations, args.tile_cells)
    for number, tile in tile_of.items():
        scope[number] = tile

    def scope_of(source):
        return TOP_SCOPE if source[0] == "port" else scope[source[1]]

    # Net names: n<id> for every net of the design, port bits keep theirs
    net_ids = {}
    for net in sorted(set(driver) | set(loads), key=lambda net: (net not in port_direction, net)):
        net_ids[net] = len(net_ids)

    def top_name(net):
        return net if net in port_direction else f"n{net_ids[net]}"

    # Nets that leave or enter each scope
    outputs = defaultdict(set)
    entering = defaultdict(set)
    for net, sinks in loads.items():
        home = scope_of(driver[net])
        for sink in sinks:
            here = TOP_SCOPE if sink[0] == "port" else scope[sink[1]]
            if here != home:
                if home != TOP_SCOPE:
                    outputs[home].add(net)
                entering[here].add(net)
    feeds = {}
    for here in sorted(entering):
        for net in sorted(entering[here], key=lambda net: net_ids[net]):
            feeds[(net, here)] = f"sdf_feed_{len(feeds)}"

    def local_name(net, here):
        if (net, here) in feeds:
            return f"f{net_ids[net]}"
        if here == TOP_SCOPE:
            return top_name(net)
        return f"n{net_ids[net]}"

    members = defaultdict(list)
    for number in range(len(instances)):
        members[scope[number]].append(number)
    new_name = {}
    for here, numbers in members.items():
        for position, number in enumerate(numbers):
            cell = f"c{position}"
            new_name[number] = cell if here == TOP_SCOPE else f"t{here}.{cell}"

    def instance_lines(numbers, here):
        lines = []
        for number in numbers:
            master, name, pins = instances[number]
            connections = defaultdict(list)
            widths = {}
            for pin, base, net in pins:
                if pin != base:
                    bit = int(pin[len(base) + 1:-1])
                    connections[base].append((bit, local_name(net, here)))
                    widths[base] = max(widths.get(base, 0), bit + 1)
                else:
                    connections[base].append((0, local_name(net, here)))
            texts = []
            for base, bits in connections.items():
                if base in widths:
                    named = dict(bits)
                    if len(named) != widths[base]:
                        fail(f"{name} pin {base} is not fully connected")
                    texts.append(f".{base}({{{', '.join(named[bit] for bit in range(widths[base] - 1, -1, -1))}}})")
                else:
                    texts.append(f".{base}({bits[0][1]})")
            lines.append(f"  {master} {new_name[number].split('.')[-1]} ({', '.join(texts)});")
        return lines

    def feed_lines(here):
        lines = []
        for net in sorted(entering.get(here, ()), key=lambda net: net_ids[net]):
            source = top_name(net) if here == TOP_SCOPE else f"n{net_ids[net]}"
            lines.append(f"  sg13g2_buf_1 {feeds[(net, here)]} (.A({source}), .X(f{net_ids[net]}));")
        return lines

    # Netlist
    with open(args.out_netlist, "w") as out:
        out.write(f"// Tiled simulation netlist written by scripts/gatesim/sdf_netlist.py from {args.netlist}\n")
        out.write("`timescale 1ns/1ps\n\n")
        port_names = [name for _, _, _, name in ports]
        out.write(f"module {design} ({', '.join(port_names)});\n")
        for direction, high, low, name in ports:
            width = f" [{high}:{low}]" if high is not None else ""
            out.write(f"  {direction}{width} {name};\n")
        top_wires = set()
        for here in range(tile_count):
            top_wires |= outputs[here] | entering[here]
        for number in members[TOP_SCOPE]:
            for pin, base, net in instances[number][2]:
                top_wires.add(net)
        top_wires |= entering[TOP_SCOPE]
        for net in sorted(top_wires, key=lambda net: net_ids[net]):
            if net not in port_direction:
                out.write(f"  wire n{net_ids[net]};\n")
        for net in sorted(entering[TOP_SCOPE], key=lambda net: net_ids[net]):
            out.write(f"  wire f{net_ids[net]};\n")
        for line in feed_lines(TOP_SCOPE):
            out.write(line + "\n")
        for line in instance_lines(members[TOP_SCOPE], TOP_SCOPE):
            out.write(line + "\n")
        for here in range(tile_count):
            crossing = sorted(outputs[here] | entering[here], key=lambda net: net_ids[net])
            out.write(f"  {design}_tile_{here} t{here} ({', '.join(f'.n{net_ids[net]}({top_name(net)})' for net in crossing)});\n")
        out.write("endmodule\n")

        for here in range(tile_count):
            crossing = sorted(outputs[here] | entering[here], key=lambda net: net_ids[net])
            out.write(f"\nmodule {design}_tile_{here} ({', '.join(f'n{net_ids[net]}' for net in crossing)});\n")
            for net in crossing:
                kind = "output" if net in outputs[here] else "input"
                out.write(f"  {kind} n{net_ids[net]};\n")
            inside = set()
            for number in members[here]:
                for pin, base, net in instances[number][2]:
                    if net not in outputs[here] and net not in entering[here]:
                        inside.add(net)
            for net in sorted(inside, key=lambda net: net_ids[net]):
                out.write(f"  wire n{net_ids[net]};\n")
            for net in sorted(entering[here], key=lambda net: net_ids[net]):
                out.write(f"  wire f{net_ids[net]};\n")
            for line in feed_lines(here):
                out.write(line + "\n")
            for line in instance_lines(members[here], here):
                out.write(line + "\n")
            out.write("endmodule\n")

    # SDF: instances renamed, interconnects of nets that change scope taken
    # from the feed buffer, timing checks left out
    number_of = {plain(name): number for number, (_, name, _) in enumerate(instances)}
    pin_net = {}
    for number, (master, name, pins) in enumerate(instances):
        for pin, base, net in pins:
            pin_net[(number, pin)] = net

    def reference(text):
        instance, pin = split_pin(text)
        if instance is None:
            if pin not in port_direction:
                fail(f"SDF names an unknown port {pin}")
            return None, pin
        number = number_of.get(plain(instance))
        if number is None:
            fail(f"SDF names an unknown instance {instance}")
        return number, pin.replace("\\", "")

    counts = defaultdict(int)
    interconnect = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)$")
    instance_line = re.compile(r"^(\s*)\(INSTANCE ([^)]*)\)\s*$")
    iopath = re.compile(r"^(\s*)\(IOPATH (\w+) (\w+)(\[\d+\])? \(([\d.]*)(?:::([\d.]*))?\)"
                        r"(?: \(([\d.]*)(?:::([\d.]*))?\))?\)+\s*$")

    # Paths of one cell as {(start, end): [rise early, rise late, fall early, fall late]}
    paths = {}
    path_indent = ""
    cond = None

    def widen(key, values):
        if key not in paths:
            paths[key] = values
            return
        merged = paths[key]
        for index, value in enumerate(values):
            if value is None:
                continue
            if merged[index] is None:
                merged[index] = value
            elif index % 2 == 0:
                merged[index] = min(merged[index], value)
            else:
                merged[index] = max(merged[index], value)

    def pair(early, late):
        if early is None and late is None:
            return "()"
        return f"({early if early is not None else late:.4f}::{late if late is not None else early:.4f})"

    with open(args.sdf) as source, open(args.out_sdf, "w") as out:
        checks = False
        depth = 0
        for line in source:
            if checks:
                depth += line.count("(") - line.count(")")
                if depth <= 0:
                    checks = False
                continue
            if line.strip() == "(TIMINGCHECK":
                checks = True
                depth = 1
                counts["timing check blocks left out"] += 1
                continue
            match = instance_line.match(line)
            if match:
                if match.group(2).strip():
                    number = number_of.get(plain(match.group(2).strip()))
                    if number is None:
                        fail(f"SDF names an unknown instance {match.group(2)}")
                    out.write(f"{match.group(1)}(INSTANCE {new_name[number]})\n")
                    counts["cells"] += 1
                else:
                    out.write(line)
                continue

            # Icarus applies one delay to each path, annotates no COND entry
            # and cannot parse the & of the Liberty conditions. Each path is
            # therefore written once, with the earliest and the latest of its
            # unconditional and conditional entries, as static timing takes
            # them. Icarus also reads no bus bit in an IOPATH, and the SRAM
            # model has one path for the whole of A_DOUT, which takes the
            # range of its bits.
            if line.lstrip().startswith("(COND"):
                cond = line
                continue
            match = iopath.match(line)
            if match:
                indent, start, end, bit = match.group(1, 2, 3, 4)
                values = [float(value) if value else None for value in match.group(5, 6, 7, 8)]
                if match.group(6) is None:
                    values[1] = values[0]
                if match.group(7) is None:
                    # One value serves both edges.
                    values[2:] = values[:2]
                elif match.group(8) is None:
                    values[3] = values[2]
                closing = line.rstrip().count(")") - line.count("(")
                if closing != (1 if cond is not None else 0):
                    fail(f"cannot read the path '{line.strip()}'")
                if cond is not None:
                    counts["conditional paths merged"] += 1
                if bit:
                    counts["bus bit paths merged"] += 1
                path_indent = indent
                widen((start, end), values)
                cond = None
                continue
            if cond is not None or "COND" in line or "IOPATH" in line:
                fail(f"cannot read the path '{(cond or '').strip()} {line.strip()}'")
            if paths and line.strip() == ")":
                for (start, end), values in paths.items():
                    # The kit's Liberty has no arc from A_BIST_CLK, which
                    # clocks the same array, so a BIST read takes the A_CLK
                    # delays.
                    starts = [start, "A_BIST_CLK"] if start == "A_CLK" and end == "A_DOUT" else [start]
                    for name in starts:
                        out.write(f"{path_indent}(IOPATH {name} {end} {pair(values[0], values[1])} "
                                  f"{pair(values[2], values[3])})\n")
                        counts["paths written"] += 1
                paths.clear()

            match = interconnect.match(line)
            if match:
                indent, start, end, values = match.groups()
                # Antenna diodes are in the database but not in the netlist.
                end_instance = split_pin(end)[0]
                if end_instance is not None and plain(end_instance) not in number_of \
                        and masters.get(plain(end_instance), "").startswith("sg13g2_antenna"):
                    counts["interconnects to antenna diodes left out"] += 1
                    continue
                start_number, start_pin = reference(start)
                end_number, end_pin = reference(end)
                # Icarus places no interconnect delay on a top-level port.
                if end_number is None:
                    counts["interconnects to output ports left out"] += 1
                    continue
                net = pin_net.get((end_number, end_pin))
                source_net = None
                if start_number is not None:
                    source_net = pin_net.get((start_number, start_pin))
                elif start_pin in port_direction:
                    source_net = start_pin
                if net is None or source_net != net:
                    # A netlist case may have moved the pin to another net.
                    if args.edited:
                        counts["interconnects of pins that the case moved, left out"] += 1
                        continue
                    fail(f"SDF interconnect {start} to {end} is not one net of the netlist")
                here = scope[end_number]
                home = scope_of(driver[net])
                target = f"{new_name[end_number]}.{end_pin}"
                if here == home:
                    origin = start_pin if start_number is None else f"{new_name[start_number]}.{start_pin}"
                    counts["interconnects inside a scope"] += 1
                else:
                    feed = feeds[(net, here)]
                    origin = f"{feed}.X" if here == TOP_SCOPE else f"t{here}.{feed}.X"
                    counts["interconnects from a feed buffer"] += 1
                out.write(f"{indent}(INTERCONNECT {origin} {target} {values}\n")
                continue
            out.write(line)

    print(f"SDF_NETLIST {len(instances)} cells, {len(members[TOP_SCOPE])} at the top ({unplaced} without a location), "
          f"{tile_count} tiles, {len(feeds)} feed buffers")
    for key in sorted(counts):
        print(f"SDF_NETLIST {key}: {counts[key]}")


if __name__ == "__main__":
    main()
