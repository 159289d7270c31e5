#!/usr/bin/env python3
"""Sign-off DRC windows that the changed nets of revision 1 cross."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
CUT_TIERS = [[(21, 0), (25, 0), (35, 0)], [(45, 0), (55, 0), (65, 0)], [(75, 0), (85, 0)]]
HALO_UM = 0.75


def log(message):
    print(f"drc-windows: {message}", flush=True)


def net_names(paths):
    names = []
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                names.append(line.split("\t")[0].strip())
    return names


def read_wiring(path, wanted):
    """Boxes in um of each wanted net's routing: wire segments, vias and patches."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not die or not nets:
        raise ValueError(f"{path} lacks UNITS, DIEAREA or NETS")
    scale = float(units.group(1))
    boxes = {}
    for entry in re.findall(r"^\s*- .*?;\n", nets.group(1), re.M | re.S):
        name = entry.split()[1]
        if name not in wanted:
            continue
        found = []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
            x = y = None
            coordinates = []
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                coordinates.append((x, y))
            if coordinates:
                xs = [point[0] for point in coordinates]
                ys = [point[1] for point in coordinates]
                found.append((min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
        boxes[name] = found
    missing = sorted(set(wanted) - set(boxes))
    if missing:
        raise ValueError(f"{path} has no net {missing[0]} ({len(missing)} missing)")
    die_box = [int(value) / scale for value in die.groups()]
    return boxes, die_box


class Grid:
    """The die cut into windows of about 10 um, as many across as 10 um windows need."""

    def __init__(self, die):
        self.columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
        self.rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
        self.width = (die[2] - die[0]) / self.columns
        self.height = (die[3] - die[1]) / self.rows
        self.origin = (die[0], die[1])

    def index(self, x, y):
        return (min(int((x - self.origin[0]) // self.width), self.columns - 1),
                min(int((y - self.origin[1]) // self.height), self.rows - 1))

    def box(self, window):
        column, row = window
        x = self.origin[0] + column * self.width
        y = self.origin[1] + row * self.height
        return (x, y, x + self.width, y + self.height)

    def windows_of(self, box):
        first = self.index(box[0], box[1])
        last = self.index(box[2], box[3])
        return {(column, row) for column in range(first[0], last[0] + 1) for row in range(first[1], last[1] + 1)}


def checked_windows(folder, grid):
    """Windows that one sign-off DRC run checked, from the window layouts that it wrote. Long rails and straps
    reach into each layout whole, so the window is read from the extent of the lowest via layers that it
    holds, whose shapes are small, adding higher ones while the extent fits more than one window. It must
    lie inside exactly one window of the grid with its halo."""
    paths = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
    if not paths:
        raise ValueError(f"{folder} holds no window layout")
    found = set()
    for path in paths:
        layout = db.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        box = db.DBox()
        holding = []
        for tier in CUT_TIERS:
            for layer, datatype in tier:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    box += tops[0].dbbox_per_layer(index)
            if box.empty():
                continue
            holding = []
            for window in grid.windows_of((box.left, box.bottom, box.right, box.top)):
                x1, y1, x2, y2 = grid.box(window)
                if (box.left >= x1 - HALO_UM and box.bottom >= y1 - HALO_UM and box.right <= x2 + HALO_UM
                        and box.top <= y2 + HALO_UM):
                    holding.append(window)
            if len(holding) <= 1:
                break
        if len(holding) != 1:
            raise ValueError(f"{path} covers {box}, which lies in {len(holding)} windows of the grid with a "
                             f"halo of {HALO_UM} um")
        found.add(holding[0])
    if len(found) != len(paths):
        raise ValueError(f"{folder}: {len(paths)} window layouts name only {len(found)} windows")
    return found, len(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="revision 1's final DEF")
    parser.add_argument("--nets", nargs="+", required=True, help="lists of the changed and rerouted nets")
    parser.add_argument("--drc", nargs="+", required=True, help="drc folders of sign-off runs, as SEED=FOLDER")
    args = parser.parse_args()

    try:
        wanted = net_names(args.nets)
        boxes, die = read_wiring(args.def_file, set(wanted))
    except (OSError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1
    grid = Grid(die)
    crossed = {}
    for name, found in boxes.items():
        for box in found:
            for window in grid.windows_of(box):
                crossed.setdefault(window, set()).add(name)
    log(f"{len(wanted)} nets cross {len(crossed)} of the die's {grid.columns * grid.rows} windows of "
        f"{grid.width:.2f} x {grid.height:.2f} um")

    # Read which windows each run checked
    union = set()
    print(f"  {'draw':12} {'windows':>8} {'changed ones':>13} {'new ones':>9}")
    for item in args.drc:
        draw, _, folder = item.rpartition("=")
        try:
            found, count = checked_windows(folder, grid)
        except (OSError, ValueError, RuntimeError) as error:
            log(f"FAIL: {error}")
            return 1
        hits = found & set(crossed)
        print(f"  {draw or folder:12} {count:8d} {len(hits):13d} {len(hits - union):9d}")
        union |= hits

    # List what stays unchecked
    unchecked = sorted(set(crossed) - union)
    log(f"{len(union)} of the {len(crossed)} crossed windows checked by these draws, {len(unchecked)} not")
    for window in unchecked:
        names = sorted(crossed[window])
        x1, y1, x2, y2 = grid.box(window)
        print(f"  unchecked window x {x1:.1f} to {x2:.1f} um, y {y1:.1f} to {y2:.1f} um: {len(names)} nets, "
              f"{', '.join(names[:4])}{' and more' if len(names) > 4 else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
