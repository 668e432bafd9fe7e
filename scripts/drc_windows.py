#!/usr/bin/env python3
"""Counts the 10 um windows that sign-off's DRC drew in one or more of its run folders.

Sign-off checks a sample of a die's windows in each run, and --seed draws others. Each window is streamed as
drc/windowN.gds; this reads the shapes of each stream, takes the largest layer extent that fits one window, and names
the window by the 10 um grid cell of its centre. Two windows whose clips name the same cell count once, so the
counts are lower bounds. With --inside X0,Y0,X1,Y1 (repeatable, um), windows that lie wholly inside one of those
boxes are counted apart. This is a count for the run records, not a check: it passes nothing and fails nothing, but
it stops on a folder without windows.

    $PYTHON_EXE scripts/drc_windows.py build/signoff/release_top build/signoff/drc_top_seed1 ...
"""
import argparse
import glob
import sys

import klayout.db as db

WINDOW = 10.0


def window_cells(folder):
    cells = set()
    paths = glob.glob(folder + "/drc/window*.gds")
    if not paths:
        sys.exit("%s: no drc/window*.gds" % folder)
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        best = None
        for index in layout.layer_indexes():
            box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if box.empty() or box.width() > WINDOW * 1.2 or box.height() > WINDOW * 1.2:
                continue
            if best is None or box.area() > best.area():
                best = box
        if best is None:
            sys.exit("%s: no shape that fits one window" % path)
        centre = best.center()
        cells.add((int(centre.x // WINDOW), int(centre.y // WINDOW)))
    return cells, len(paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--inside", action="append", default=[])
    arguments = parser.parse_args()
    boxes = [tuple(float(value) for value in text.split(",")) for text in arguments.inside]
    union = set()
    for folder in arguments.folders:
        cells, streams = window_cells(folder)
        print("%s: %d windows streamed, %d told apart" % (folder, streams, len(cells)))
        union |= cells

    def inside(cell):
        x0, y0 = cell[0] * WINDOW, cell[1] * WINDOW
        return any(a <= x0 and x0 + WINDOW <= c + 1e-6 and b <= y0 and y0 + WINDOW <= d + 1e-6 for a, b, c, d in boxes)

    within = sum(1 for cell in union if inside(cell))
    print("all folders: at least %d windows, %d of them wholly inside the given boxes" % (len(union), within))


if __name__ == "__main__":
    main()
