#!/usr/bin/env python3
"""DRC windows that hold a shape of a GDS XOR, by layer."""
import argparse
import sys

import klayout.db as db

WINDOW_UM = 9.72


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("xor", help="output of strmxor")
    parser.add_argument("log", help="strmxor's own report")
    args = parser.parse_args()

    # strmxor exits 1 on any difference, so its report must say that it compared the layouts
    with open(args.log) as file:
        report = file.read()
    if "Result summary" not in report:
        sys.exit(f"FAIL: {args.log} has no result summary")
    if "No differences found" in report:
        print("windows with differences: none")
        return

    layout = db.Layout()
    try:
        layout.read(args.xor)
    except RuntimeError as error:
        sys.exit(f"FAIL: {error}")
    top = layout.top_cell()
    if top is None:
        sys.exit(f"FAIL: {args.xor} has no top cell")
    windows = {}
    shapes = 0
    for index in layout.layer_indexes():
        layer = str(layout.get_info(index))
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            shapes += 1
            x1, y1 = box.left * layout.dbu, box.bottom * layout.dbu
            x2, y2 = box.right * layout.dbu, box.top * layout.dbu
            for column in range(int(x1 // WINDOW_UM), int((x2 - 1e-9) // WINDOW_UM) + 1):
                for row in range(int(y1 // WINDOW_UM), int((y2 - 1e-9) // WINDOW_UM) + 1):
                    windows.setdefault((column, row), set()).add(layer)
            iterator.next()
    if not shapes:
        sys.exit(f"FAIL: {args.log} reports differences, but {args.xor} holds no shape")
    for (column, row), layers in sorted(windows.items()):
        print(f"{column},{row}: layers {' '.join(sorted(layers))}")
    print(f"windows with differences: {' '.join(f'{c},{r}' for c, r in sorted(windows))} ({shapes} shapes)")


if __name__ == "__main__":
    main()
