"""Die windows drawn by drc runs"""

import argparse
import glob
import json
import os
import sys

import klayout.db as db

# Via layers of the kit's layer map: a via lies inside its window, where wires run past it.
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]


def window_of(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu))
    if not boxes:
        return None
    box = min(boxes, key=lambda item: item.area())
    column = int(box.center().x / (width / columns))
    row = int(box.center().y / (height / rows))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--die", nargs=2, type=float, default=[273.78, 215.46])
    parser.add_argument("--size", type=float, default=10.0, help="window size the tool uses, um")
    parser.add_argument("--boxes", help="macro boxes from floorplan_boxes.py, to tell macro windows from the rest")
    args = parser.parse_args()
    width, height = args.die
    columns = int(-(-width // args.size))
    rows = int(-(-height // args.size))
    total = columns * rows
    print("drc_windows: die %.2f x %.2f um, %d x %d = %d windows" % (width, height, columns, rows, total))

    # find each run's windows from its window clips
    covered = set()
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            print("drc_windows: FAIL, %s has no window clips" % run)
            return 1
        windows = set()
        for clip in clips:
            window = window_of(clip, columns, rows, width, height)
            if window is None:
                print("drc_windows: FAIL, no via in %s, so its window is unknown" % clip)
                return 1
            windows.add(window)
        new = windows - covered
        covered |= windows
        print("drc_windows: %s: %d clips, %d windows, %d new, %d of %d covered (%.1f%%)"
              % (run, len(clips), len(windows), len(new), len(covered), total, 100.0 * len(covered) / total))

    # count uncovered windows that lie mostly over macros, which hold no layout of their own
    macro_windows = set()
    if args.boxes:
        boxes = json.load(open(args.boxes))
        scale = float(boxes["dbu_per_micron"])
        macros = [[value / scale for value in macro["box"]] for macro in boxes["macros"]]
        cell_width = width / columns
        cell_height = height / rows
        for column in range(columns):
            for row in range(rows):
                x0, y0 = column * cell_width, row * cell_height
                overlap = 0.0
                for left, bottom, right, top in macros:
                    dx = min(right, x0 + cell_width) - max(left, x0)
                    dy = min(top, y0 + cell_height) - max(bottom, y0)
                    if dx > 0 and dy > 0:
                        overlap += dx * dy
                if overlap >= 0.75 * cell_width * cell_height:
                    macro_windows.add((column, row))
        open_windows = set((column, row) for column in range(columns) for row in range(rows)) - covered
        print("drc_windows: %d windows lie at least 75%% over macros, %d of them never drawn; %d other windows never drawn"
              % (len(macro_windows), len(open_windows & macro_windows), len(open_windows - macro_windows)))

    # draw the coverage map, north at the top, M for a macro window never drawn
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in covered else "M" if (column, row) in macro_windows else "."
                             for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
