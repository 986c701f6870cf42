#!/usr/bin/env python3
# Synthetic DRC draw of four clips, in the layout of a sign-off run's drc folder

import os
import sys

import klayout.db as db

PITCH_UM = 9.72
DIE_UM = (252.72, 126.36)
SQUARES_PER_SIDE = 18

# Column and row of each clip's window
WINDOWS = [
    (0, 0),
    (12, 6),
    (17, 8),
    (25, 12),
]

out = os.path.join(sys.argv[1], "drc")
os.makedirs(out, exist_ok=True)
for number, (column, row) in enumerate(WINDOWS):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("hosta_gpe")
    metal = layout.layer(19, 0)

    # One large shape across the die, which the reader must leave out
    top.shapes(metal).insert(db.DBox(0, 0, DIE_UM[0], DIE_UM[1]))

    # Small squares evenly over the window
    for i in range(SQUARES_PER_SIDE):
        for j in range(SQUARES_PER_SIDE):
            x = (column + (i + 0.5) / SQUARES_PER_SIDE) * PITCH_UM
            y = (row + (j + 0.5) / SQUARES_PER_SIDE) * PITCH_UM
            top.shapes(metal).insert(db.DBox(x - 0.05, y - 0.05, x + 0.05, y + 0.05))

    layout.write(os.path.join(out, f"window{number}.gds"))
