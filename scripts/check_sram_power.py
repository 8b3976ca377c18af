#!/usr/bin/env python3
"""Each SRAM's power on the sustained run, with the added margin, against its floor.

usage: check_sram_power.py SIGNOFF_DIR LIMITS.toml [TOP]
"""

import csv
import json
import re
import sys
import tomllib
from pathlib import Path

MACRO = "fakeram_256x64"
BANK_COUNT = 16

# the specification's static drop is judged with these floors, in mW
BANK_FLOOR_MW = 3.0
TABLE_FLOOR_MW = 1.0

BANK = re.compile(r"u_lane_\d+\.(g_second_slot\.)?u_bank_\d+\.u_ram")
TABLE = "u_kernel.u_table.u_ram"


def setup_failure(text):
    print(f"FAIL setup               {text}")
    print("sram_power: 0 passed, 1 failed")
    return 1


def main():
    if len(sys.argv) not in (3, 4):
        return setup_failure("usage: check_sram_power.py SIGNOFF_DIR LIMITS.toml [TOP]")
    folder = Path(sys.argv[1])
    limits_path = Path(sys.argv[2])
    top = sys.argv[3] if len(sys.argv) == 4 else None
    report_path = folder / "power" / "instances.tsv"

    # Added margin per SRAM
    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
        adder_mw = float(limits["power"]["macro_mw"][MACRO])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        return setup_failure(f"no power.macro_mw.{MACRO} in {limits_path} ({error!r})")

    # Instance report
    banks = {}
    tables = {}
    try:
        with open(report_path, newline="") as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            if not rows.fieldnames or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
                return setup_failure(f"{report_path} has no instance, cell and total_w columns")
            for row in rows:
                name = row["instance"].replace("\\", "")
                if BANK.fullmatch(name):
                    found = banks
                elif name == TABLE:
                    found = tables
                else:
                    continue
                if row["cell"] != MACRO:
                    return setup_failure(f"{name} is a {row['cell']}, not a {MACRO}")
                found[name] = float(row["total_w"]) * 1e3
    except (OSError, csv.Error, ValueError, TypeError) as error:
        return setup_failure(f"{report_path} not read ({error})")

    # Run the report belongs to
    run = "not named, no report.json beside it"
    report_top = None
    try:
        report = json.loads((folder / "report.json").read_text())
        report_top = report.get("top")
        for item in report["checks"]["power"]["items"]:
            if item["name"] == "total":
                run = item["text"]
    except (OSError, ValueError, KeyError, TypeError):
        pass
    print(f"     report                 {report_path}: {run}")
    print(f"     adder                  {adder_mw} mW per {MACRO} from {limits_path}")

    passed = 0
    failed = 0

    def result(ok, item, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL':4} {item:22} {text}")

    if top is not None and report_top is not None:
        result(report_top == top, "report_top", f"{report_top} (checking {top})")
    result(len(banks) == BANK_COUNT and len(tables) == 1, "sram_count",
           f"{len(banks)} grid banks (target {BANK_COUNT}), {len(tables)} kernel table (target 1)")

    def sorted_names(names):
        return sorted(names, key=lambda name: [int(part) for part in re.findall(r"\d+", name)])

    for floor, group in ((BANK_FLOOR_MW, banks), (TABLE_FLOOR_MW, tables)):
        for name in sorted_names(group):
            liberty = group[name]
            total = liberty + adder_mw
            result(total >= floor, "sram_floor",
                   f"{name}: {liberty:.3f} + {adder_mw} = {total:.3f} mW (at least {floor})")

    print(f"sram_power: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
