# Layout stream

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
build = os.environ["BUILD_DIR"]
blocks = os.environ.get("BLOCKS", "").split()
blocks_dir = os.environ.get("BLOCKS_DIR", "build")

# SRAM models have no layout, so their cells stay empty and the checks treat them as black boxes
allow_empty = re.compile(r"fake(ram|regfile).*")

# Read the DEF with the technology, cell, macro and block LEFs
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef",
        f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256")]
lefs += [f"{blocks_dir}/{block}/views/{block}.lef" for block in blocks]

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
print(f"reading {build}/final.def")
layout.read(f"{build}/final.def", options)
top_index = layout.cell(design).cell_index()

# Empty the cells that the LEFs made, keeping vias, so that the GDS files give their layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell libraries and the blocks' own streams
streams = [f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds", f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds"]
streams += [f"{blocks_dir}/{block}/final.gds" for block in blocks]
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for stream in streams:
    print(f"merging {stream}")
    layout.read(stream, merge)

# Keep the design's tree alone and check that every cell has a layout
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(layout.cell(design))
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"cell {cell.name} has no layout and stays a black box")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1

# Write without time stamps, so that a rebuild of the same layout gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
output.write(f"{build}/final.gds", save)
print(f"wrote {build}/final.gds with {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
