#!/usr/bin/env python3
"""Failing sign-off items that no row of signoff/pending names.

A row of signoff/pending is keyed NAME:CHECK or NAME:CHECK:ITEM, with * in
NAME and ITEM. The sign-off command marks every failing item of a check as
open once any row names that check, whatever its ITEM (signoff/pending,
row pending_items), so an item that no row names leaves its check OPEN
instead of FAIL. This check reads the sign-off report and lists each failing
item that no row names by its check and item; any such item fails it. A
failing check without items needs a NAME:CHECK row. A missing report, a
report without its checks, a check without a status or an item without a
name, and a row whose key cannot be read, also fail it. Rows whose keys
have no ':' are the project's own and are skipped.

    pending_items.py REPORT_JSON PENDING
"""

import fnmatch
import json
import sys

PASSING = {"pass", "n/a"}


def read_rows(path, design):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            if ":" not in key:
                continue
            parts = key.split(":")
            if len(parts) not in (2, 3) or not all(parts):
                raise ValueError(f"{path}:{number}: key {key!r} is not NAME:CHECK or NAME:CHECK:ITEM")
            name = parts[0]
            # The file's name covers every variant; NAME-VARIANT names one
            if not (fnmatch.fnmatchcase(design, name) or fnmatch.fnmatchcase(design, name + "-*")):
                continue
            rows.append((parts[1], parts[2] if len(parts) == 3 else None, key))
    return rows


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    report_path, pending_path = sys.argv[1:]
    with open(report_path) as handle:
        report = json.load(handle)
    design = report["name"]
    checks = report["checks"]
    if not isinstance(checks, dict) or not checks:
        raise ValueError(f"{report_path}: no checks")
    rows = read_rows(pending_path, design)

    unnamed = []
    failing = 0
    for check, result in checks.items():
        status = result["status"]
        if status in PASSING:
            continue
        items = [item for item in result.get("items", []) if item["status"] != "pass"]
        if not items:
            failing += 1
            if not any(row_check == check and item is None for row_check, item, _ in rows):
                unnamed.append(f"{check}: {status} with no failing item, and no row {design}:{check}")
            continue
        for item in items:
            failing += 1
            name = item["name"]
            keys = [key for row_check, pattern, key in rows
                    if row_check == check and (pattern is None or fnmatch.fnmatchcase(name, pattern))]
            if not keys:
                unnamed.append(f"{check}:{name}: {item['status']}: {item.get('text', '')[:160]}")

    print(f"{report_path}: verdict {report.get('verdict')}, {failing} failing items, "
          f"{len(rows)} rows of {pending_path} for {design}")
    for line in unnamed:
        print(f"  not named by any row: {line}")
    if unnamed:
        print(f"pending items: FAIL, {len(unnamed)} failing items that no row names")
        return 1
    print("pending items: PASS, every failing item is named by a row")
    return 0


if __name__ == "__main__":
    sys.exit(main())
