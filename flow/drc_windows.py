#!/usr/bin/env python3
"""Which 10 um windows of the die the sign-off DRC draws covered.

usage: drc_windows.py GDS DRC_FOLDER [DRC_FOLDER ...]

Each draw of the sign-off DRC leaves one GDS file a window (window*.gds) in
its drc folder, holding every shape that touches the window and its margin.
The die is cut into the same grid of columns and lines as the deck's
windows: ceil(width / 10 um) by ceil(height / 10 um), each of equal size.
A window file is placed on the grid square that, widened by the deck's
0.6 um margin and half a small shape, holds the most centres of its small
shapes (vias, contacts and gates, under 0.5 um on each side), since shapes
reach past the window only in its margin. A file whose best square holds
less than 90% of its small shapes is reported as unplaced and fails the
count; the one tap cell that the deck copies in for the latch-up rule may
lie outside. The outline is the bounding box of the block's GDS, the file that
the draws were made on.

Prints, for each folder, its windows, then the number of distinct windows
over all folders and the number never drawn. Exits 1 on any file that cannot
be read or placed, or a folder with no window files.
"""
import math
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10
SMALL_UM = 0.5
# the deck's margin around a window, and the half size of a small shape
REACH_UM = 0.6 + SMALL_UM


def die_area(gds_path):
    layout = db.Layout()
    layout.read(str(gds_path))
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise ValueError(f"{gds_path}: {len(tops)} top cells")
    box = layout.cell(tops[0]).dbbox()
    if box.empty():
        raise ValueError(f"{gds_path}: empty top cell")
    return box.left, box.bottom, box.right, box.top


def place(path, grid):
    x0, y0, x1, y1, columns, lines = grid
    width, height = (x1 - x0) / columns, (y1 - y0) / lines
    layout = db.Layout()
    layout.read(str(path))
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    top = layout.cell(tops[0])
    centres = []
    squares = Counter()
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                centre = box.center()
                centres.append((centre.x, centre.y))
                column = min(columns - 1, max(0, math.floor((centre.x - x0) / width)))
                line = min(lines - 1, max(0, math.floor((centre.y - y0) / height)))
                squares[column, line] += 1
            shapes.next()
    if not centres:
        raise ValueError(f"{path}: no small shapes")
    # Every shape of the window lies within its square and the margin, so
    # the window is the square whose widened outline holds the most centres.
    # The nearest tap cell, copied in for the latch-up rule, may lie outside.
    def inside(square):
        column, line = square
        left, bottom = x0 + column * width - REACH_UM, y0 + line * height - REACH_UM
        right, top_edge = x0 + (column + 1) * width + REACH_UM, y0 + (line + 1) * height + REACH_UM
        return sum(1 for x, y in centres if left <= x <= right and bottom <= y <= top_edge)
    candidates = [square for square, _ in squares.most_common(9)]
    counts = {square: inside(square) for square in candidates}
    best = max(candidates, key=lambda square: counts[square])
    if counts[best] < 0.9 * len(centres):
        raise ValueError(f"{path}: square {best} holds {counts[best]} of {len(centres)} small shapes with its margin")
    return best, counts[best], len(centres)


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip().splitlines()[2])
        return 1
    x0, y0, x1, y1 = die_area(sys.argv[1])
    columns, lines = math.ceil((x1 - x0) / WINDOW_UM), math.ceil((y1 - y0) / WINDOW_UM)
    grid = (x0, y0, x1, y1, columns, lines)
    print(f"outline ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}), {x1 - x0:.3f} x {y1 - y0:.3f} um, {columns} x {lines} = {columns * lines} windows")
    seen, failed = set(), 0
    for folder in sys.argv[2:]:
        files = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
        if not files:
            print(f"FAIL {folder}: no window files")
            failed += 1
            continue
        drawn = []
        for path in files:
            try:
                square, count, total = place(path, grid)
            except Exception as error:  # any unreadable or unplaced file fails the count
                print(f"FAIL {path}: {error}")
                failed += 1
                continue
            drawn.append(square)
        new = set(drawn) - seen
        seen |= set(drawn)
        print(f"{folder}: {len(files)} files, {len(set(drawn))} windows placed, {len(new)} not in an earlier folder")
    print(f"distinct windows drawn: {len(seen)} of {columns * lines}, never drawn: {columns * lines - len(seen)}")
    if failed:
        print(f"drc_windows: {failed} failed")
        return 1
    print("drc_windows: 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
