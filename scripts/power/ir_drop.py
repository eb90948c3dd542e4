#!/usr/bin/env python3
"""Early static IR drop of zeballos_cwe, fed at the chip's feed points."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = FLOW_HOME / "platforms" / "ihp-sg13g2"

SUPPLY_V = 1.2
RAILS = ("VDD", "VSS")

# Target (4) is 2% at 1.25 times full-load power, the locked limit is the same at full load.
LIMIT_125_PCT = 2.0


class IrError(Exception):
    pass


def locked_limit():
    limits = tomllib.loads((ROOT / "signoff" / "zeballos_cwe.limits.toml").read_text())
    return float(limits["limits"]["ir_drop_pct"])


def analyses(text):
    runs = {}
    for match in re.finditer(r"^IR RUN (\w+) ([\d.]+)$(.*?)^#{30,}\s*$", text, re.M | re.S):
        rail, factor, body = match.group(1), match.group(2), match.group(3)
        power = re.search(r"Total power\s*:\s*(\S+) W", body)
        drop = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", body)
        if not power or not drop:
            raise IrError(f"{rail} at {factor}: the solver's report could not be read")
        if not re.search(rf"All shapes on net {rail} are connected", text):
            raise IrError(f"{rail}: the grid is not connected")
        runs[(rail, factor)] = {"solver_power_w": float(power.group(1)), "drop_v": float(drop.group(1))}
    return runs


def worst_instance(path, rail):
    if not path.exists():
        raise IrError(f"no voltage file {path}")
    worst = None
    with open(path) as table:
        for row in csv.DictReader(table, skipinitialspace=True):
            voltage = float(row["Voltage"])
            drop = SUPPLY_V - voltage if rail == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise IrError(f"{path} lists no instance")
    return {"drop_v": worst[0], "instance": worst[1], "x_um": worst[2], "y_um": worst[3]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="placed flow database (.odb) with its power grid")
    parser.add_argument("--power", type=Path, default=ROOT / "build" / "power",
                        help="folder of the window power run (full_load.vcd and windows.json)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "power" / "ir")
    args = parser.parse_args()

    config = json.loads((ROOT / "design.json").read_text())
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    design = args.design.resolve()
    limit_100 = locked_limit()
    result = {"design": str(design), "status": "error"}
    failed = []

    try:
        vcd = args.power.resolve() / "full_load.vcd"
        instances = args.power.resolve() / "full_load_instances.tsv"
        windows = args.power.resolve() / "windows.json"
        for path in (design, vcd, instances, windows):
            if not path.exists():
                raise IrError(f"missing {path}")
        window_run = json.loads(windows.read_text())
        if window_run.get("status") not in ("pass", "fail") or "power" not in window_run:
            raise IrError(f"{windows} holds no finished window run")
        full_load_mw = window_run["power"]["full_load"]["total_mw"]
        result["full_load_window_ns"] = window_run["windows_ns"]["full_load"]

        liberty = [str(PLATFORM_DIR / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")]
        liberty += [str(PLATFORM_DIR / "lib" / f"{macro}_typ_1p20V_25C.lib") for macro in config["macros"]]
        env = dict(os.environ,
                   PLATFORM_DIR=str(PLATFORM_DIR),
                   POWER_LIBERTY=" ".join(liberty),
                   POWER_DESIGN=str(design),
                   POWER_SDC=" ".join(str(ROOT / sdc) for sdc in config["flow"]["sdc"]),
                   POWER_SCOPE="power_top/bench/dut",
                   POWER_VCD=str(vcd),
                   IR_INSTANCES=str(instances),
                   IR_BUILD=str(build))
        log = build / "ir.log"
        with open(log, "w") as out:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     str(HERE / "ir_drop.tcl")],
                                    cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT)
        text = log.read_text(errors="replace")
        if status.returncode != 0:
            message = re.findall(r"^\[ERROR.*$", text, re.M) or re.findall(r"^Error: .*$", text, re.M)
            raise IrError(message[-1] if message else f"openroad failed, see {log}")
        unconnected = re.findall(r"^.*Unconnected (?:node|shape|instance).*$", text, re.M)
        if unconnected:
            raise IrError(f"{len(unconnected)} unconnected grid items, first: {unconnected[0].strip()}")

        result["feeds_um"] = [[rail, int(index), float(x), float(y)] for rail, index, x, y in
                              re.findall(r"^IR FEED (\w+) (\d) (\S+) (\S+)$", text, re.M)]
        if len(result["feeds_um"]) != 10:
            raise IrError("the feed points were not all placed")

        runs = analyses(text)
        targets = {factor: float(value) * 1e3 for factor, value in re.findall(r"^IR TARGET (\S+) (\S+)$", text, re.M)}
        if set(runs) != {(rail, factor) for rail in RAILS for factor in ("1.00", "1.25")} or len(targets) != 2:
            raise IrError(f"an analysis is missing from {log}")
        if abs(targets["1.00"] - full_load_mw) > 0.001 * full_load_mw:
            raise IrError(f"the grid draws {targets['1.00']:.3f} mW, the full-load window {full_load_mw:.3f} mW")
        result["full_load_mw"] = targets["1.00"]

        result["rails"] = {}
        for rail in RAILS:
            entry = {}
            for factor, limit in (("1.00", limit_100), ("1.25", LIMIT_125_PCT)):
                drop = runs[(rail, factor)]["drop_v"]
                percent = 100.0 * drop / SUPPLY_V
                entry[factor] = {"drop_mv": drop * 1e3, "drop_pct": percent, "limit_pct": limit,
                                 "worst": worst_instance(build / f"{rail}_{factor}.csv", rail)}
                if percent > limit:
                    failed.append(f"{rail} {percent:.2f}% > {limit}% at {factor} times full load")

            # A static grid is linear, so a drop that does not grow by 1.25 means
            # that the solver did not take the instance power as set.
            growth = entry["1.25"]["worst"]["drop_v"] / max(entry["1.00"]["worst"]["drop_v"], 1e-12)
            if abs(growth - 1.25) > 0.005:
                raise IrError(f"{rail}: the drop grew by {growth:.4f} for 1.25 times the power")
            result["rails"][rail] = entry
        result["status"] = "fail" if failed else "pass"
    except IrError as error:
        result["error"] = str(error)
        failed = [str(error)]

    (build / "ir.json").write_text(json.dumps(result, indent=2) + "\n")
    report(result, build / "ir.txt")
    print((build / "ir.txt").read_text(), end="")
    if result["status"] != "pass":
        print("IR DROP FAIL: " + "; ".join(failed))
        return 1
    print("IR DROP PASS")
    return 0


def report(result, path):
    lines = [f"design {result['design']}"]
    if "rails" in result:
        start, end = result["full_load_window_ns"]
        lines.append(f"full load {result['full_load_mw']:.3f} mW from the workload window {start:.0f} to {end:.0f} ns, "
                     "typical corner, placement wire estimates")
        lines.append("SRAM power rests on the kit's typical Liberty and is an estimate.")
        lines.append("feed points (um): " + ", ".join(f"{rail}{index} ({x:.1f}, {y:.1f})"
                                                     for rail, index, x, y in result["feeds_um"]))
        lines.append("")
        lines.append(f"{'rail':<5} {'load':>6} {'drop mV':>9} {'drop %':>8} {'limit %':>8}  worst instance")
        for rail, entry in result["rails"].items():
            for factor, run in entry.items():
                worst = run["worst"]
                lines.append(f"{rail:<5} {factor + 'x':>6} {run['drop_mv']:>9.2f} {run['drop_pct']:>8.3f} "
                             f"{run['limit_pct']:>8.2f}  {worst['instance']} ({worst['x_um']:.1f}, {worst['y_um']:.1f})")
    if "error" in result:
        lines.append(f"error: {result['error']}")
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
