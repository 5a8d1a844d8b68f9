#!/usr/bin/env python3
"""Windows that the sign-off drc runs checked, and how many they cover together.

    $PYTHON_EXE scripts/drc_windows.py build/signoff/peterhead_dpd build/drc_seeds/seed1 ...

Each folder is the output of one run of the drc check. Every window GDS that the run wrote
is placed on the die's grid of 25 x 13 windows from the middle of its cell shapes, and the
run's markers are read from its report. Exits 1 when a folder, window or report can't be
read, when a window lies off the grid's middles or two windows of a run fall on one place,
or when a run's count differs from the number its report states.
"""
import json
import re
import sys
from pathlib import Path

import klayout.db as db

COLUMNS = 25
ROWS = 13
# device and lower metal layers, which the window clips cell by cell
CELL_LAYERS = {1, 2, 7, 10, 11, 12, 13, 16, 17, 18, 88, 100}


def window_place(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cells()
    if len(top) != 1:
        raise ValueError(f"{path}: {len(top)} top cells")
    die = top[0].bbox()
    box = db.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in CELL_LAYERS:
            box += top[0].bbox_per_layer(index)
    if box.empty():
        raise ValueError(f"{path}: no cell shapes")
    width = die.width() / COLUMNS
    height = die.height() / ROWS
    x = box.center().x - die.left
    y = box.center().y - die.bottom
    column = int(x // width)
    row = int(y // height)
    off_x = abs(x - (column + 0.5) * width) / width
    off_y = abs(y - (row + 0.5) * height) / height
    if off_x > 0.35 or off_y > 0.35:
        raise ValueError(f"{path}: middle lies {off_x:.2f} and {off_y:.2f} of a window off the grid")
    return column, row


def read_run(folder):
    report = json.loads((folder / "report.json").read_text())
    drc = report["checks"]["drc"]
    stated = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            stated = int(match.group(1))
            if int(match.group(2)) != COLUMNS * ROWS:
                raise ValueError(f"{folder}: the die has {match.group(2)} windows, not {COLUMNS * ROWS}")
    if stated is None:
        raise ValueError(f"{folder}: the report states no window count")
    places = {}
    for path in sorted((folder / "drc").glob("window*.gds")):
        place = window_place(path)
        if place in places:
            raise ValueError(f"{path} and {places[place]} fall on one window {place}")
        places[place] = path
    if len(places) != stated:
        raise ValueError(f"{folder}: {len(places)} window files, the report states {stated}")
    figures = drc.get("figures", {})
    return {
        "status": drc["status"],
        "violations": figures["drc_violations"]["value"],
        "stock": figures["drc_stock_markers"]["value"],
        "places": set(places),
    }


def main(folders):
    if not folders:
        print("FAIL no drc run given")
        return 1
    covered = set()
    print("run\tstatus\twindows\tnew\tmarkers\tstock markers")
    for name in folders:
        try:
            run = read_run(Path(name))
        except (OSError, ValueError, KeyError, RuntimeError) as error:
            print(f"FAIL {name}: {error}")
            return 1
        new = run["places"] - covered
        covered |= run["places"]
        print(f"{name}\t{run['status']}\t{len(run['places'])}\t{len(new)}\t{run['violations']}\t{run['stock']}")
    print(f"windows covered together: {len(covered)} of {COLUMNS * ROWS}")
    missed = sorted(set((c, r) for c in range(COLUMNS) for r in range(ROWS)) - covered, key=lambda p: (p[1], p[0]))
    print("never drawn (column, row from the south-west corner): " + " ".join(f"{c},{r}" for c, r in missed))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
