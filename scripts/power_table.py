#!/usr/bin/env python3
"""Liberty power of a sustained run by part, from sign-off's instance report.

usage: power_table.py NAME=SIGNOFF_DIR [NAME=SIGNOFF_DIR ...]

Each SIGNOFF_DIR is a sign-off output folder with power/instances.tsv and
activity/activity.tcl. Prints a table of the grid banks, the kernel table,
the clock network, the other logic and the leakage in mW, then each grid
bank's own power and the share of clock edges that reach its SRAM's clock
pin, from the activity of that pin against clk's.
"""

import re
import sys
from pathlib import Path

BANK = re.compile(r"^u_lane_(\d+)\.(?:g_second_slot\.)?u_bank_(\d+)\.u_ram$")
CLOCK = re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_|sram_gated_buffer_)|\.u_icg$")


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(folder):
    table = Path(folder) / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"no instance report {table}")
    parts = {"banks": 0.0, "table": 0.0, "clock network": 0.0, "logic": 0.0, "leakage": 0.0}
    banks = {}
    rows = 0
    with open(table) as lines:
        header = lines.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            fail(f"{table} does not start with the instance header")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unread line in {table}: {line.strip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            rows += 1
            parts["leakage"] += leakage
            dynamic = internal + switching
            match = BANK.match(name)
            if match:
                parts["banks"] += dynamic
                banks[f"lane {match.group(1)} bank {match.group(2)}"] = (name, total)
            elif name == "u_kernel.u_table.u_ram":
                parts["table"] += dynamic
            elif CLOCK.search(name):
                parts["clock network"] += dynamic
            else:
                parts["logic"] += dynamic
    if rows == 0 or not banks:
        fail(f"{table} holds no grid bank")

    shares = {}
    activity = Path(folder) / "activity" / "activity.tcl"
    if activity.is_file():
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
        rates = {}
        with open(activity) as lines:
            for line in lines:
                match = pattern.match(line)
                if match:
                    rates[match.group(1)] = float(match.group(2))
        clock = rates.get("clk")
        if not clock:
            fail(f"no activity of clk in {activity}")
        for name, _ in banks.values():
            if f"{name}.clk" in rates:
                shares[name] = rates[f"{name}.clk"] / clock
    return parts, banks, shares


def main():
    runs = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            fail("arguments are NAME=SIGNOFF_DIR")
        name, folder = argument.split("=", 1)
        runs.append((name, *read_run(folder)))
    if not runs:
        fail("no run given")

    print(f"{'part, mW':<16}" + "".join(f"{name:>14}" for name, *_ in runs))
    for part in ("banks", "table", "clock network", "logic", "leakage"):
        print(f"{part:<16}" + "".join(f"{parts[part]:14.2f}" for _, parts, _, _ in runs))
    print(f"{'total':<16}" + "".join(f"{sum(parts.values()):14.2f}" for _, parts, _, _ in runs))

    for name, _, banks, shares in runs:
        print()
        print(f"{name}: grid bank, Liberty power mW, share of clk edges at its SRAM")
        for bank in sorted(banks):
            instance, total = banks[bank]
            share = shares.get(instance)
            share_text = f"{100 * share:6.1f}%" if share is not None else "     -"
            print(f"  {bank:<16}{total:8.3f}  {share_text}")


if __name__ == "__main__":
    main()
