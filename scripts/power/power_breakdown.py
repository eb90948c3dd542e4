#!/usr/bin/env python3
"""Idle, prescan and full-load standard-cell power of zeballos_cwe by kind of cell and by unit."""

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_windows
from power_windows import PLATFORM_DIR, ROOT, SCOPE, STDCELL_TYPICAL, WINDOWS, PowerError

HERE = Path(__file__).resolve().parent

# A prescan vector takes 512 real products in 72 cycles and an imaging pixel
# about 576 in 48, so prescan does 0.59 of imaging's multiplier work a cycle.
# With idle at i, prescan is then about i + 0.59 k (1 - i) of full load, where
# k is the cost of a prescan product against an imaging one.
PRESCAN_WORK = 0.59

KINDS = (
    ("clock_above", "clock tree above the gates"),
    ("clock_below", "clock tree below the gates"),
    ("registers_free", "registers on the free-running clock"),
    ("registers_gated", "gated registers"),
    ("hold_buffers", "hold buffers"),
    ("other_buffers", "other buffers"),
    ("logic", "logic"),
    ("physical", "fill, decap and antenna cells"),
)

# Parts of three kinds, shown under them
PARTS = (
    ("clock_above", "macros", "buffers with an SRAM among their sinks"),
    ("clock_above", "trunk", "other buffers with a gate among their sinks"),
    ("clock_above", "leaves", "buffers with registers only"),
    ("clock_above", "gates", "clock gates on the free-running clock"),
    ("registers_free", "enable", "with an enable in the RTL"),
    ("registers_free", "plain", "without an enable"),
)

PART_HEADINGS = {"macros": "SRAM buffers", "trunk": "gate buffers", "leaves": "reg buffers",
                 "gates": "gates", "enable": "regs enable", "plain": "regs plain"}

UNITS = ("lane_0", "lane_1", "lane_2", "lane_3", "tile_store", "sequencer", "pixel_norm", "row_buffer",
         "rsqrt", "weight_port", "sample_port", "stream_port", "operands", "regs", "mbist", "crossings",
         "shared clock", "shared logic", "rest")
CROSSINGS = ("command_crossing", "zero_norm_sync", "flag_sync", "bist_result_sync", "phase_sync",
             "reset_sync", "host_reset_flag", "engine_reset_flag")

HOLD_NAME = re.compile(r"hold\d+$")
# Yosys names each flip-flop after its register bit and its cell type, and
# these types had an enable.
ENABLE_TYPE = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")

# Largest difference allowed against the window script's figure
TOTAL_TOLERANCE = 1e-4


# Liberty
# Every cell of the kit gets a class from its own Liberty group: flip-flop,
# latch, clock gate, buffer, inverter, tie, physical (no output) or logic.
def liberty_classes(paths):
    classes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
        if not starts:
            raise PowerError(f"no cells in {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            classes[match.group(1)] = cell_class(text[match.end():end])
    return classes


def cell_class(body):
    pins = {}
    marks = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M))
    for index, match in enumerate(marks):
        end = marks[index + 1].start() if index + 1 < len(marks) else len(body)
        text = body[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
        # Flip-flops repeat their pins in a test_cell group, so the first
        # definition of a pin is kept and its clock marks are merged.
        info = pins.setdefault(match.group(1), {
            "direction": direction.group(1) if direction else "",
            "function": re.sub(r"[\s()]", "", function.group(1)) if function else None,
            "clock": False,
            "gated": False,
        })
        info["clock"] |= bool(re.search(r"\bclock\s*:\s*\"?true", text))
        info["gated"] |= bool(re.search(r"\bclock_gate_out_pin\s*:\s*\"?true", text))
    inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    clocks = [pin for pin, info in pins.items() if info["clock"]]

    if "clock_gating_integrated_cell" in body:
        return {"class": "gate", "clocks": clocks, "outputs": [pin for pin in outputs if pins[pin]["gated"]]}
    if re.search(r"^\s*ff\s*\(", body, re.M):
        return {"class": "flop", "clocks": clocks, "outputs": outputs}
    if re.search(r"^\s*latch\s*\(", body, re.M):
        return {"class": "latch", "clocks": clocks, "outputs": outputs}
    if not outputs:
        return {"class": "physical", "clocks": clocks, "outputs": []}
    if len(outputs) == 1 and len(inputs) == 1:
        function = pins[outputs[0]]["function"]
        if function == inputs[0]:
            return {"class": "buffer", "clocks": [], "outputs": outputs}
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return {"class": "inverter", "clocks": [], "outputs": outputs}
    if not inputs and all(pins[pin]["function"] in ("0", "1") for pin in outputs):
        return {"class": "tie", "clocks": [], "outputs": outputs}
    return {"class": "logic", "clocks": clocks, "outputs": outputs}


# Netlist
class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = defaultdict(list)
        net = None
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.master[fields[1]] = fields[2]
                elif fields[0] == "N":
                    net = fields[1]
                elif fields[0] == "T":
                    inst, pin, direction = fields[1:4]
                    self.pins[inst][pin] = (net, direction == "OUTPUT")
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "P":
                    self.ports[net].append((fields[1], fields[2]))
                else:
                    raise PowerError(f"unreadable netlist line: {line.strip()}")
        if not self.master:
            raise PowerError(f"no instances in {path}")

    def inputs(self, inst):
        return [net for net, output in self.pins[inst].values() if not output]

    def outputs(self, inst):
        return [net for net, output in self.pins[inst].values() if output]

    def port_net(self, port):
        for net, ports in self.ports.items():
            if any(name == port for name, _ in ports):
                return net
        raise PowerError(f"no net on port {port}")


# Clock tree cells by the name that the tree builder gave them
def name_family(inst, master):
    family = re.sub(r"_\d+_$", "<gated net>", inst) if re.search(r"__\d+_$", inst) else inst
    family = re.sub(r"\d+", "N", family)
    if family == "_N_":
        family = "gate"
    return f"{family} ({master})"


def prefix_unit(name):
    if "." not in name:
        return None
    prefix = name.split(".", 1)[0].lstrip("\\")
    if prefix in UNITS:
        return prefix
    if prefix in CROSSINGS:
        return "crossings"
    return "rest"


# Kinds
def classify(netlist, classes, macros, clock_ports):
    kind = {}
    part = {}
    reasons = []

    for inst, master in netlist.master.items():
        if master in macros:
            kind[inst] = "macro"
        elif master not in classes:
            reasons.append(f"{inst} is a {master}, which no Liberty view holds")

    # Clock tree
    # Each clock is followed from its port through buffers, inverters and
    # gates. A gate's output counts one level down. Anything else that a
    # clock net reaches must be a register's or macro's clock pin.
    depth = {}
    tree_loads = defaultdict(list)
    queue = [(netlist.port_net(port), 0, None) for port in clock_ports]
    while queue:
        net, level, source = queue.pop()
        for port, direction in netlist.ports.get(net, []):
            if direction != "INPUT":
                reasons.append(f"clock net {net} reaches the output {port}")
        for inst, pin in netlist.loads.get(net, []):
            master = netlist.master[inst]
            if source is not None:
                tree_loads[source].append(inst)
            if kind.get(inst) == "macro":
                if pin not in classes.get(master, {}).get("clocks", []):
                    reasons.append(f"clock net {net} reaches pin {pin} of the macro {inst}")
                continue
            info = classes.get(master)
            if info is None:
                continue
            role = info["class"]
            if role == "physical":
                continue
            if role in ("flop", "latch") and pin in info["clocks"]:
                seen = depth.setdefault(inst, level)
                if seen != level:
                    reasons.append(f"{inst} is clocked at gate levels {seen} and {level}")
                continue
            if role in ("buffer", "inverter") or (role == "gate" and pin in info["clocks"]):
                if inst in depth:
                    reasons.append(f"clock tree cell {inst} is reached twice")
                    continue
                depth[inst] = level
                below = level + 1 if role == "gate" else level
                for output in info["outputs"]:
                    if output in netlist.pins[inst]:
                        queue.append((netlist.pins[inst][output][0], below, inst))
                continue
            reasons.append(f"clock net {net} reaches pin {pin} of {inst} ({master}), which no rule covers")

    # Sinks of each tree cell: 1 a gate, 2 a macro, 4 a register
    reached = {}

    def sink_types(inst):
        if inst not in reached:
            reached[inst] = 0
            value = 0
            for load in tree_loads.get(inst, []):
                role = "macro" if kind.get(load) == "macro" else classes.get(netlist.master[load], {}).get("class")
                if role == "gate":
                    value |= 1
                elif role == "macro":
                    value |= 2
                elif role == "flop":
                    value |= 4
                elif load in tree_loads:
                    value |= sink_types(load)
            reached[inst] = value
        return reached[inst]

    for inst, master in netlist.master.items():
        if inst in kind:
            continue
        info = classes.get(master)
        if info is None:
            continue
        role = info["class"]
        if role == "physical":
            kind[inst] = "physical"
        elif role == "gate":
            if inst not in depth:
                reasons.append(f"clock gate {inst} is not on a clock tree")
            elif depth[inst] == 0:
                kind[inst], part[inst] = "clock_above", "gates"
            else:
                kind[inst] = "clock_below"
        elif role == "flop":
            if inst not in depth:
                reasons.append(f"register {inst} has a clock pin off the clock trees")
            elif depth[inst] == 0:
                kind[inst] = "registers_free"
                part[inst] = "enable" if ENABLE_TYPE.search(inst) else "plain"
            else:
                kind[inst] = "registers_gated"
        elif role == "latch":
            reasons.append(f"{inst} is a latch ({master}), which no rule covers")
        elif inst in depth:
            if depth[inst] == 0:
                kind[inst] = "clock_above"
                types = sink_types(inst)
                part[inst] = "macros" if types & 2 else "trunk" if types & 1 else "leaves"
            else:
                kind[inst] = "clock_below"
        elif HOLD_NAME.match(inst):
            if role != "buffer":
                reasons.append(f"{inst} carries a hold buffer's name but is a {master}")
            kind[inst] = "hold_buffers"
        elif role == "buffer":
            kind[inst] = "other_buffers"
        else:
            kind[inst] = "logic"

    if reasons:
        raise PowerError(f"the rules cannot classify {len(reasons)} of the cells, first: {reasons[0]}")
    gates = {inst for inst in depth if classes.get(netlist.master[inst], {}).get("class") == "gate"}
    return kind, part, depth, gates, tree_loads


# Units
# A named cell takes its unit from the first part of its name, and a clock
# gate takes the units of the registers behind it. ABC's cells and the
# flow's buffers are unnamed. Each takes the units of the named cells whose
# input cones hold it, walked backwards through unnamed cells, and a cell in
# no cone takes the units of the named cells that drive it. A clock tree
# cell takes the units of its sinks. More than one unit makes a cell shared.
def assign_units(netlist, kind, gates, tree_loads):
    bit = {unit: 1 << index for index, unit in enumerate(UNITS)}
    clock = {inst for inst, value in kind.items() if value in ("clock_above", "clock_below")}
    mask = {}
    fixed = set()
    for inst in netlist.master:
        unit = prefix_unit(inst)
        if unit is not None and inst not in clock:
            mask[inst] = bit[unit]
            fixed.add(inst)

    def sinks(inst, memo):
        if inst not in memo:
            memo[inst] = 0
            value = 0
            for load in tree_loads.get(inst, []):
                value |= sinks(load, memo) if load in clock else mask.get(load, 0)
            memo[inst] = value
        return memo[inst]

    # A gate's enable logic belongs with the registers behind the gate.
    memo = {}
    for inst in gates:
        if sinks(inst, memo):
            mask[inst] = memo[inst]
            fixed.add(inst)

    def walk(open_cells, forward):
        queue = [inst for inst in netlist.master if mask.get(inst)]
        while queue:
            inst = queue.pop()
            value = mask[inst]
            nets = netlist.outputs(inst) if forward else netlist.inputs(inst)
            for net in nets:
                if forward:
                    neighbours = [load for load, _ in netlist.loads.get(net, [])]
                else:
                    neighbours = [netlist.driver[net][0]] if net in netlist.driver else []
                for other in neighbours:
                    if other in fixed or other not in open_cells:
                        continue
                    if mask.get(other, 0) | value != mask.get(other, 0):
                        mask[other] = mask.get(other, 0) | value
                        queue.append(other)

    # Backwards from the named cells, then forwards for what is left
    data_cells = {inst for inst in netlist.master
                  if inst not in fixed and inst not in clock and kind[inst] not in ("physical", "macro")}
    walk(data_cells, forward=False)
    walk({inst for inst in data_cells if not mask.get(inst)}, forward=True)

    # Clock tree from its sinks, dummy loads from their driver
    memo = {}
    for inst in clock:
        mask[inst] = sinks(inst, memo)
    for inst in clock:
        if mask[inst] == 0:
            drivers = [netlist.driver[net][0] for net in netlist.inputs(inst) if net in netlist.driver]
            mask[inst] = mask.get(drivers[0], 0) if drivers else 0

    unit = {}
    for inst in netlist.master:
        value = mask.get(inst, 0)
        if value and value & (value - 1) == 0:
            unit[inst] = UNITS[value.bit_length() - 1]
        elif value:
            unit[inst] = "shared clock" if inst in clock else "shared logic"
        else:
            unit[inst] = "rest"
    return unit


# Power of one window
def window_rows(design, config, spef, name, vcd, build, reuse):
    rows_path = build / f"{name}_cells.tsv"
    log = build / f"{name}_power.log"
    if not (reuse and rows_path.exists() and log.exists()):
        liberty = [str(STDCELL_TYPICAL)]
        liberty += [str(PLATFORM_DIR / "lib" / f"{macro}_typ_1p20V_25C.lib") for macro in config["macros"]]
        power_windows.openroad(HERE / "breakdown_power.tcl", log, {
            "POWER_LIBERTY": " ".join(liberty),
            "POWER_LEF": "",
            "POWER_DESIGN": str(design),
            "POWER_TOP": config["top"],
            "POWER_SDC": " ".join(str(ROOT / sdc) for sdc in config["flow"]["sdc"]),
            "POWER_SCOPE": SCOPE,
            "POWER_VCD": str(vcd),
            "POWER_UNANNOTATED": str(build / f"{name}_unannotated.txt"),
            "POWER_INSTANCES": str(build / f"{name}_instances.tsv"),
            "POWER_SPEF": str(spef),
            "BREAKDOWN_POWER": str(rows_path),
        })
    text = log.read_text(errors="replace")
    for fatal in re.findall(r"^\[ERROR.*$|^Error:.*$", text, re.M):
        raise PowerError(f"{name}: {fatal}")
    if not re.search(r"^POWER WIRES extracted", text, re.M):
        raise PowerError(f"{name}: the window session read no extracted wires, see {log}")
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not missing or int(annotated.group(1)) == 0:
        raise PowerError(f"{name}: no activity annotation in {log}")
    if int(annotated.group(1)) < 0.99 * (int(annotated.group(1)) + int(missing.group(1))):
        raise PowerError(f"{name}: fewer than 99% of pins have activity, see {log}")
    groups = {}
    for match in re.finditer(r"^POWER GROUP (\w+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
        groups[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
    if set(groups) != {"total", "sequential", "combinational", "clock", "macro", "pad"}:
        raise PowerError(f"{name}: power groups missing in {log}")
    count = re.search(r"^BREAKDOWN POWER (\d+)", text, re.M)
    if not count:
        raise PowerError(f"{name}: the instance power was not written, see {log}")

    rows = {}
    with open(rows_path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise PowerError(f"{name}: unreadable line in {rows_path}: {line.strip()}")
            rows[fields[0]] = [float(value) * 1e3 for value in fields[1:]]
    if len(rows) != int(count.group(1)):
        raise PowerError(f"{name}: {len(rows)} instance rows against {count.group(1)} in the session")
    return rows, groups


# Sums and checks
def summarise(netlist, kind, part, unit, rows, groups, window_cells, name):
    missing = [inst for inst in netlist.master if inst not in rows]
    extra = [inst for inst in rows if inst not in netlist.master]
    if missing or extra:
        raise PowerError(f"{name}: {len(missing)} instances without power and {len(extra)} unknown ones, "
                         f"first {(missing + extra)[0]}")

    by_kind = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_part = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit_kind = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit_part = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_family = defaultdict(lambda: [0.0, 0.0, 0.0])
    family_counts = defaultdict(int)
    macro = [0.0, 0.0, 0.0]
    counts = defaultdict(int)
    for inst, values in rows.items():
        if kind[inst] == "macro":
            macro = [a + b for a, b in zip(macro, values)]
            continue
        counts[kind[inst]] += 1
        for table, key in ((by_kind, kind[inst]), (by_unit, unit[inst]), (by_unit_kind, (unit[inst], kind[inst]))):
            table[key] = [a + b for a, b in zip(table[key], values)]
        if kind[inst] in ("clock_above", "clock_below"):
            key = (kind[inst], name_family(inst, netlist.master[inst]))
            by_family[key] = [a + b for a, b in zip(by_family[key], values)]
            family_counts[key] += 1
        if inst in part:
            key = (kind[inst], part[inst])
            by_part[key] = [a + b for a, b in zip(by_part[key], values)]
            by_unit_part[(unit[inst],) + key] = [a + b for a, b in zip(by_unit_part[(unit[inst],) + key], values)]

    cells = sum(sum(values) for values in by_kind.values())
    session_cells = groups["total"][3] - groups["macro"][3] - groups["pad"][3]
    for label, reference in (("the session's own total", session_cells), ("the window script", window_cells)):
        if abs(cells - reference) > TOTAL_TOLERANCE * reference:
            raise PowerError(f"{name}: the kinds sum to {cells:.4f} mW, which does not match "
                             f"{reference:.4f} mW of {label}")
    return {
        "cells_mw": cells,
        "session_cells_mw": session_cells,
        "window_cells_mw": window_cells,
        "macro_mw": sum(macro),
        "kind": dict(by_kind),
        "part": {f"{key[0]}.{key[1]}": value for key, value in by_part.items()},
        "unit": dict(by_unit),
        "unit_kind": {f"{key[0]}|{key[1]}": value for key, value in by_unit_kind.items()},
        "unit_part": {f"{key[0]}|{key[1]}.{key[2]}": value for key, value in by_unit_part.items()},
        "family": {f"{key[0]}|{key[1]}": value for key, value in by_family.items()},
        "family_counts": {f"{key[0]}|{key[1]}": value for key, value in family_counts.items()},
        "counts": dict(counts),
    }


def report(result, path):
    sums = result["windows"]
    full = sums["full_load"]["cells_mw"]
    lines = [f"design   {result['design']}",
             f"wires    extracted, {result['spef']}",
             f"windows  {result['windows_run']}",
             "corner   typical (1.2 V, 25 C), standard cells only; SRAM power is left out",
             ""]

    def row(label, values, count=None):
        cells = [f"{label:<44}", f"{count:>7}" if count is not None else " " * 7]
        for name in WINDOWS:
            cells.append(f"{values[name]:>9.3f} {100 * values[name] / full:>6.2f}")
        return " ".join(cells)

    heading = f"{'':<44} {'cells':>7} " + " ".join(f"{name + ' mW':>9} {'%':>6}" for name in WINDOWS)
    lines += ["By kind (mW, % of full-load standard-cell power)", heading]
    for key, label in KINDS:
        values = {name: sum(sums[name]["kind"].get(key, [0.0])) for name in WINDOWS}
        lines.append(row(label, values, sums["idle"]["counts"].get(key, 0)))
        for parent, child, text in PARTS:
            if parent == key:
                values = {name: sum(sums[name]["part"].get(f"{parent}.{child}", [0.0])) for name in WINDOWS}
                lines.append(row(f"  {text}", values, result["part_counts"].get(f"{parent}.{child}", 0)))
    lines.append(row("total", {name: sums[name]["cells_mw"] for name in WINDOWS},
                     sum(sums["idle"]["counts"].values())))
    lines.append(row("window script's figure", {name: sums[name]["window_cells_mw"] for name in WINDOWS}))
    lines.append("")

    lines += ["By kind, internal / switching / leakage (mW)",
              f"{'':<44} " + " ".join(f"{name:>26}" for name in WINDOWS)]
    for key, label in KINDS:
        cells = [f"{label:<44}"]
        for name in WINDOWS:
            internal, switching, leakage = sums[name]["kind"].get(key, [0.0, 0.0, 0.0])
            cells.append(f"{internal:>8.3f} {switching:>8.3f} {leakage:>8.3f}")
        lines.append(" ".join(cells))
    lines.append("")

    lines += ["By unit (mW, % of full-load standard-cell power)", heading]
    for unit in UNITS:
        values = {name: sum(sums[name]["unit"].get(unit, [0.0])) for name in WINDOWS}
        lines.append(row(unit, values, result["unit_counts"].get(unit, 0)))
    lines.append("")

    for name in WINDOWS:
        lines += [f"By unit and kind, {name} (mW)",
                  f"{'':<14}" + "".join(f"{key[:14]:>15}" for key, _ in KINDS)]
        for unit in UNITS:
            cells = [f"{unit:<14}"]
            for key, _ in KINDS:
                cells.append(f"{sum(sums[name]['unit_kind'].get(f'{unit}|{key}', [0.0])):>15.3f}")
            lines.append("".join(cells))
        lines.append("")

    for name in ("idle", "prescan"):
        lines += [f"Clock tree above the gates and free-running registers by unit and part, {name} (mW)",
                  f"{'':<14}" + "".join(f"{PART_HEADINGS[child]:>15}" for _, child, _ in PARTS)]
        for unit in UNITS:
            cells = [f"{unit:<14}"]
            for parent, child, _ in PARTS:
                cells.append(f"{sum(sums[name]['unit_part'].get(f'{unit}|{parent}.{child}', [0.0])):>15.3f}")
            lines.append("".join(cells))
        lines.append("")

    lines += ["Clock tree cells by name (mW)", f"{'':<52} {'cells':>7} " + " ".join(f"{name:>9}" for name in WINDOWS)]
    families = sorted(sums["full_load"]["family"], key=lambda key: -sum(sums["full_load"]["family"][key]))
    for key in families:
        kind_key, family = key.split("|")
        label = f"{'above' if kind_key == 'clock_above' else 'below'}  {family}"
        lines.append(f"{label:<52} {sums['idle']['family_counts'][key]:>7} "
                     + " ".join(f"{sum(sums[name]['family'].get(key, [0.0])):>9.3f}" for name in WINDOWS))
    lines.append("")

    idle = sums["idle"]["cells_mw"]
    prescan = sums["prescan"]["cells_mw"]
    ratio = idle / full
    k = (prescan - idle) / (PRESCAN_WORK * (full - idle))
    lines += [f"always-on (idle) power {idle:.3f} mW, {100 * ratio:.1f}% of full load",
              f"prescan {100 * prescan / full:.1f}% of full load",
              f"k = (prescan - idle) / ({PRESCAN_WORK} (full load - idle)) = {k:.3f}",
              f"largest k for 40% at this idle ratio: {(0.40 - ratio) / (PRESCAN_WORK * (1 - ratio)):.3f}",
              ""]
    # k of one kind or unit is left out where it does not run at full load
    lines.append(f"{'kind or unit':<44} {'prescan - idle mW':>18} {'full - idle mW':>15} {'k':>7}")
    groups = [(label, "kind", key) for key, label in KINDS] + [(unit, "unit", unit) for unit in UNITS]
    for label, table, key in groups:
        values = {name: sum(sums[name][table].get(key, [0.0])) for name in WINDOWS}
        rise = values["prescan"] - values["idle"]
        span = values["full_load"] - values["idle"]
        share = f"{rise / (PRESCAN_WORK * span):>7.3f}" if span > 1.0 else f"{'-':>7}"
        lines.append(f"{label:<44} {rise:>18.3f} {span:>15.3f} {share}")
    result["k"] = k
    result["idle_ratio_pct"] = 100 * ratio
    result["prescan_ratio_pct"] = 100 * prescan / full
    path.write_text("\n".join(lines) + "\n")


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="final flow database (.odb) of zeballos_cwe")
    parser.add_argument("--spef", type=Path, required=True,
                        help="extracted parasitics of the database at the typical corner")
    parser.add_argument("--windows", type=Path, default=ROOT / "build" / "power" / "final",
                        help="build folder of the power_windows.py run on the same database")
    parser.add_argument("--windows-json", type=Path,
                        help="window figures to compare against (default windows.json of --windows)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "power" / "breakdown")
    parser.add_argument("--edit", type=Path, help="Tcl file applied to the database before it is read")
    parser.add_argument("--reuse", action="store_true",
                        help="keep the netlist dump and instance power of the last run")
    parser.add_argument("--jobs", type=int, default=2, help="power sessions run side by side")
    args = parser.parse_args()

    config = json.loads((ROOT / "design.json").read_text())
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    design = args.design.resolve()
    spef = args.spef.resolve()
    windows_json = (args.windows_json or args.windows / "windows.json").resolve()
    result = {"design": str(design), "spef": str(spef), "windows_run": str(windows_json), "status": "error"}

    try:
        # Window run of the same database
        if not windows_json.is_file():
            raise PowerError(f"no window figures at {windows_json}; run make power-final first")
        windows = json.loads(windows_json.read_text())
        if windows.get("status") not in ("pass", "fail") or "power" not in windows:
            raise PowerError(f"the window run at {windows_json} did not finish: {windows.get('error')}")
        if windows["design"] != str(design) or windows.get("spef") != str(spef):
            raise PowerError(f"the window run at {windows_json} was made on {windows['design']} "
                             f"with {windows.get('spef')}")
        vcds = {name: args.windows.resolve() / f"{name}.vcd" for name in WINDOWS}
        for name, vcd in vcds.items():
            if not vcd.is_file():
                raise PowerError(f"no activity dump {vcd}")

        # Cell classes
        macros = set(config["macros"])
        macro_libs = [PLATFORM_DIR / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in config["macros"]]
        classes = liberty_classes([STDCELL_TYPICAL, *macro_libs])

        netlist_path = build / "netlist.tsv"
        if not (args.reuse and netlist_path.exists()) or args.edit:
            text = power_windows.openroad(HERE / "breakdown_netlist.tcl", build / "netlist.log", {
                "POWER_DESIGN": str(design),
                "BREAKDOWN_NETLIST": str(netlist_path),
                "BREAKDOWN_EDIT": str(args.edit.resolve()) if args.edit else "",
            })
            if not re.search(r"^BREAKDOWN NETLIST \d+ \d+", text, re.M):
                raise PowerError(f"the netlist was not written, see {build / 'netlist.log'}")
        netlist = Netlist(netlist_path)
        clock_ports = [clock["port"] for clock in config["clocks"]]
        kind, part, depth, gates, tree_loads = classify(netlist, classes, macros, clock_ports)
        unit = assign_units(netlist, kind, gates, tree_loads)
        with open(build / "cells.tsv", "w") as table:
            for inst in sorted(netlist.master):
                table.write(f"{inst}\t{netlist.master[inst]}\t{kind[inst]}\t{part.get(inst, '')}\t"
                            f"{unit[inst]}\t{depth.get(inst, '')}\n")
        print(f"netlist: {len(netlist.master)} instances classified")
        result["part_counts"] = defaultdict(int)
        result["unit_counts"] = defaultdict(int)
        for inst in netlist.master:
            if inst in part:
                result["part_counts"][f"{kind[inst]}.{part[inst]}"] += 1
            if kind[inst] != "macro":
                result["unit_counts"][unit[inst]] += 1

        # Windows
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(WINDOWS)))) as pool:
            powers = dict(zip(WINDOWS, pool.map(
                lambda name: window_rows(design, config, spef, name, vcds[name], build, args.reuse), WINDOWS)))
        result["windows"] = {}
        for name in WINDOWS:
            rows, groups = powers[name]
            result["windows"][name] = summarise(netlist, kind, part, unit, rows, groups,
                                                windows["power"][name]["cells_mw"], name)
            difference = result["windows"][name]["cells_mw"] - windows["power"][name]["cells_mw"]
            print(f"window {name}: {result['windows'][name]['cells_mw']:.4f} mW by kind, "
                  f"{difference:+.6f} mW against the window script")
        report(result, build / "breakdown.txt")
        result["status"] = "complete"
    except (PowerError, subprocess.TimeoutExpired, OSError, KeyError) as error:
        result["error"] = str(error)

    (build / "breakdown.json").write_text(json.dumps(result, indent=2) + "\n")
    if result["status"] != "complete":
        print(f"POWER BREAKDOWN FAIL ({result['error']})")
        return 1
    print((build / "breakdown.txt").read_text(), end="")
    print("POWER BREAKDOWN COMPLETE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
