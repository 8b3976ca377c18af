#!/usr/bin/env python3
"""The worst paths of a sign-off timing report, as a table for a run record.

usage: timing_excerpt.py REPORT [COUNT]

REPORT is one of sign-off's timing/MODE/CORNER/setup.rpt or hold.rpt. The
table lists the COUNT worst paths (5 by default) of all path groups, with
the launch and capture clock arrivals and the three slowest stages of the
data path. Exits 1 if the report holds no path or a path cannot be read.
"""

import re
import sys

PIN = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.*)", block).group(1).strip()
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        arrival, required = block.split("data arrival time", 1)
        launch_pins = [PIN.match(line) for line in arrival.splitlines()]
        launch_pins = [m for m in launch_pins if m]
        capture_pins = [PIN.match(line) for line in required.splitlines()]
        capture_pins = [m for m in capture_pins if m]
        if slack is None or not launch_pins:
            raise ValueError(f"path from {start} to {end} cannot be read")
        # the data path begins at the launching register's clock pin, or at the port
        first = 0
        for index, match in enumerate(launch_pins):
            if match.group(4).startswith(start + "/") or match.group(4) == start:
                first = index
                break
        launch = float(launch_pins[first].group(2))
        capture = None
        for match in capture_pins:
            if match.group(4).startswith(end + "/"):
                capture = float(match.group(2))
        data = launch_pins[first + 1:]
        stages = sorted(data, key=lambda m: -float(m.group(1)))[:3]
        yield {
            "group": group,
            "start": start,
            "end": end,
            "slack": float(slack.group(1)),
            "launch": launch,
            "capture": capture,
            "stages": len(data),
            "data": float(data[-1].group(2)) - launch if data else 0.0,
            "slowest": [(m.group(4), m.group(5) or "", float(m.group(1))) for m in stages],
        }


def ps(value):
    return "" if value is None else f"{value * 1000:.1f}"


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip().splitlines()[2])
        return 2
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 5
    try:
        with open(sys.argv[1]) as handle:
            found = sorted(paths(handle.read()), key=lambda p: p["slack"])
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL {error}")
        return 1
    if not found:
        print(f"FAIL no path in {sys.argv[1]}")
        return 1
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [["slack (ps)", "startpoint", "endpoint", "clock at launch / capture (ps)",
                 "data path (ps, stages)", "slowest stages (ps)"]] + [
        [ps(p["slack"]), f"``{p['start']}``", f"``{p['end']}``",
         f"{ps(p['launch'])} / {ps(p['capture'])}", f"{ps(p['data'])}, {p['stages']}",
         ", ".join(f"``{pin}`` {cell} {delay * 1000:.1f}" for pin, cell, delay in p["slowest"])]
        for p in found[:count]
    ]:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
