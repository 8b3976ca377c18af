#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws have judged.

usage: drc_windows.py --gds LAYOUT.gds [--csv FILE] [--map] RUN_FOLDER...

Each RUN_FOLDER is the --out folder of a sign-off run with drc. The deck
runs on clips of the GDS, one a window, with a small halo. A clip is placed
in the grid of windows as the one window whose clip holds the most of the
markers of its report, and nearly all of them, or, for a clip without
such markers, as the window that holds its cells, counted against the
whole layout.
Exits 1 while some window has not been judged, and 2 if a run cannot be read
or two clips of one run land in the same window.
"""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb
import klayout.rdb as rdb

BOUNDARY = (235, 0)
CELL_BOUNDARY = (100, 0)
HALO = 0.6
# a cell's other layers reach a little beyond its boundary
REACH = 0.5
# the least share of a clip's markers that its window's reach must hold
SHARE = 0.95


def window_count(run):
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    drc = report["checks"].get("drc")
    if drc is None:
        raise ValueError(f"{run}: no drc check in report.json")
    for note in drc.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2)), drc["status"]
    raise ValueError(f"{run}: the drc notes give no window count")


def grid(width, height, count):
    # the factor pair whose windows are closest to square
    pairs = [(nx, count // nx) for nx in range(1, count + 1) if count % nx == 0]
    return min(pairs, key=lambda p: abs(math.log((width / p[0]) / (height / p[1]))))


class Layout:
    """The cell boundaries of the whole layout, for counting a window's cells."""

    def __init__(self, path):
        # the region reads the layout lazily, so the layout is kept
        self.layout = layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        self.die = top.bbox_per_layer(layout.find_layer(*BOUNDARY)).to_dtype(layout.dbu)
        self.dbu = layout.dbu
        self.cells = kdb.Region(top.begin_shapes_rec(layout.find_layer(*CELL_BOUNDARY)))
        self.cells.merged_semantics = False

    def count(self, box):
        window = kdb.Region(box.to_itype(self.dbu))
        return self.cells.interacting(window).count()


def marker_window(path, die, nx, ny):
    """The window whose clip, halo included, holds the markers of the clip's
    report: the one window whose reach holds the most of them, and at least
    SHARE of them, or None when the report has no marker or no window
    qualifies. A rule that measures a whole strap or a wide shape can put a
    few markers beyond the clip, on the part of the shape that it keeps."""
    report = os.path.splitext(path)[0] + ".lyrdb"
    if not os.path.exists(report):
        return None
    database = rdb.ReportDatabase("")
    database.load(report)
    boxes = []
    for item in database.each_item():
        for value in item.each_value():
            if value.is_box():
                boxes.append(value.box())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
    if not boxes:
        return None
    width = die.width() / nx
    height = die.height() / ny
    margin = HALO + REACH
    tally = {}
    for box in boxes:
        # the columns and rows whose reach holds the box, each side alone
        columns = range(max(math.ceil((box.right - die.left - margin) / width) - 1, 0),
                        min(math.floor((box.left - die.left + margin) / width), nx - 1) + 1)
        rows = range(max(math.ceil((box.top - die.bottom - margin) / height) - 1, 0),
                     min(math.floor((box.bottom - die.bottom + margin) / height), ny - 1) + 1)
        for c in columns:
            for r in rows:
                tally[(c, r)] = tally.get((c, r), 0) + 1
    counts = [(inside, cell) for cell, inside in tally.items()]
    counts.sort(reverse=True)
    if not counts or counts[0][0] < SHARE * len(boxes):
        return None
    if len(counts) > 1 and counts[1][0] == counts[0][0]:
        return None
    return counts[0][1]


def clip_window(path, total, whole):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.bbox_per_layer(layout.find_layer(*BOUNDARY)).to_dtype(layout.dbu)
    if die.empty() or die != whole.die:
        raise ValueError(f"{path}: its die is not the layout's")
    nx, ny = grid(die.width(), die.height(), total)
    width = die.width() / nx
    height = die.height() / ny
    # The markers of the stock rules, found in nearly every clip, show its
    # window best; the cells serve where a clip has none.
    cell = marker_window(path, die, nx, ny)
    if cell is not None:
        return (nx, ny), cell
    boxes = [shape.dbbox() for shape in top.shapes(layout.find_layer(*CELL_BOUNDARY)).each()]
    if not boxes:
        raise ValueError(f"{path}: no cell boundaries")
    # The clip holds the cells that touch its window and halo. Near the
    # SRAMs a clip of a few cells can touch two windows, so the window is
    # the nearby one that holds most of the clip's cells and whose cell
    # count in the whole layout is closest to the clip's.
    middle_x = sum((box.left + box.right) / 2 for box in boxes) / len(boxes)
    middle_y = sum((box.bottom + box.top) / 2 for box in boxes) / len(boxes)
    column = int((middle_x - die.left) / width)
    row = int((middle_y - die.bottom) / height)
    scores = []
    for c in range(max(column - 2, 0), min(column + 3, nx)):
        for r in range(max(row - 2, 0), min(row + 3, ny)):
            window = kdb.DBox(die.left + c * width - HALO, die.bottom + r * height - HALO,
                              die.left + (c + 1) * width + HALO, die.bottom + (r + 1) * height + HALO)
            reach = window.enlarged(REACH, REACH)
            inside = sum(1 for box in boxes if box.overlaps(reach) or box.touches(reach))
            if inside < 0.95 * len(boxes):
                continue
            scores.append((abs(whole.count(window) - len(boxes)), (c, r)))
    scores.sort()
    if not scores or (len(scores) > 1 and scores[1][0] == scores[0][0]):
        raise ValueError(f"{path}: no one window holds its cells near {column},{row}")
    return (nx, ny), scores[0][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the layout that the runs judged")
    parser.add_argument("--csv", help="writes run, column and row of every judged window")
    parser.add_argument("--map", action="store_true",
                        help="prints the grid, north up: # judged, . not judged, o not judged and no cell in it")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    whole = Layout(args.gds)
    judged = {}
    shape = None
    rows = []
    for run in args.runs:
        try:
            ran, total, status = window_count(run)
            clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
            if len(clips) != ran:
                raise ValueError(f"{run}: {len(clips)} clips for {ran} windows")
            seen = set()
            for clip in clips:
                (nx, ny), cell = clip_window(clip, total, whole)
                if shape is None:
                    shape = (nx, ny, total)
                elif shape != (nx, ny, total):
                    raise ValueError(f"{run}: a grid of {nx} x {ny} after {shape[0]} x {shape[1]}")
                if cell in seen:
                    raise ValueError(f"{run}: two clips in window {cell}")
                seen.add(cell)
                judged.setdefault(cell, []).append(run)
                rows.append((run, cell[0], cell[1]))
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {error}")
            return 2
        new = len([cell for cell in seen if judged[cell] == [run]])
        print(f"{run}: drc {status}, {ran} of {total} windows, {new} not judged before")

    nx, ny, total = shape
    missing = sorted((c, r) for c in range(nx) for r in range(ny) if (c, r) not in judged)
    print(f"grid {nx} x {ny}: {len(judged)} of {total} windows judged, {len(missing)} not")
    if missing:
        print("not judged (column, row from the lower left): " + " ".join(f"{c},{r}" for c, r in missing))
    if args.map:
        die = whole.die
        width = die.width() / nx
        height = die.height() / ny
        for r in reversed(range(ny)):
            line = ""
            for c in range(nx):
                if (c, r) in judged:
                    line += "#"
                else:
                    box = kdb.DBox(die.left + c * width, die.bottom + r * height,
                                   die.left + (c + 1) * width, die.bottom + (r + 1) * height)
                    line += "." if whole.count(box) else "o"
            print(f"{r:3d} {line}")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("run,column,row\n")
            for run, column, row in rows:
                handle.write(f"{os.path.basename(os.path.normpath(run))},{column},{row}\n")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
