#!/usr/bin/env python3
# Touched-cell test layouts
import pathlib

HERE = pathlib.Path(__file__).parent


# Write the components of a small layout as DEF
def write(name, cells):
    lines = [f"# Written by eco/tests/{pathlib.Path(__file__).name}; do not edit", "VERSION 5.8 ;",
             'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN touched_case ;", "UNITS DISTANCE MICRONS 4000 ;",
             "DIEAREA ( 0 0 ) ( 40000 40000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for cell, master, x, y in cells:
        lines.append(f"    - {cell} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    (HERE / name).write_text("\n".join(lines))
    print(f"wrote {HERE / name}")


# Base: 40 logic cells, fill and a tap
base = [(f"_{index}_", "NAND2xp5_ASAP7_75t_L" if index % 2 else "INVx1_ASAP7_75t_L", 216 * (index % 20),
         1080 * (index // 20)) for index in range(40)]
fill = [(f"FILLER_0_{index}", "FILLER_ASAP7_75t_L", 216 * index, 4320) for index in range(4)]
tap = [("TAP_0", "TAPCELL_ASAP7_75t_L", 0, 5400)]
write("touched_base.def", base + fill + tap)

# Over the limit: one cell resized in place, one moved and one buffer added, so 2 of 40 are added or moved
over = list(base)
over[3] = ("_3_", "NAND2x1_ASAP7_75t_L", over[3][2], over[3][3])
over[5] = ("_5_", over[5][1], over[5][2] + 216, over[5][3])
over.append(("hold1", "BUFx2_ASAP7_75t_L", 2160, 3240))
write("touched_over.def", over + fill[:2] + tap)
