import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ.get("TOP", "cpr")
def_file = sys.argv[1]
gds_file = sys.argv[2]

# the register file ships no layout, so it stays an empty cell in the stream
allow_empty = re.compile(r"fakeregfile_128x64$")

# The LEF files are named in full, because the technology file counts its own
# paths from the DEF's folder and a stream from elsewhere would lose its vias.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files.append(os.environ["SRAM_LEF"])
options.lefdef_config.lef_files = lef_files

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_file} has no cell {top_name}")

# cells keep their names and take their drawn layout from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: {cell.name} has no layout in the kit's GDS")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} faults, no GDS written")

stream.write(gds_file)
print(f"stream: {gds_file}, {stream.cells()} cells, dbu {stream.dbu} um")
