import os
import re
import subprocess
import sys

import klayout.db as db

flow_dir = os.environ["FLOW_DIR"]
design = os.environ["DESIGN"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
kit_tech = os.path.join(kit, "libs.tech", "klayout", "tech")
lefs = [os.path.abspath(os.environ[name]) for name in
        ("TECH_LEF", "STDCELL_LEF", "IO_LEF", "BONDPAD_LEF", "SRAM_LEF")]
cell_gds = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", os.environ["SRAM"] + ".gds"),
    os.path.join(os.environ["PLATFORM_DIR"], "gds", "bondpad_70x70.gds"),
]

# TECHNOLOGY
# A run-time copy of the kit's .lyt names every LEF by its absolute path, so the vias survive
# wherever the DEF lies
with open(os.path.join(kit_tech, "sg13g2.lyt")) as source:
    lyt = source.read()
lyt = lyt.replace("<lef-files></lef-files>",
                  "".join(f"<lef-files>{path}</lef-files>" for path in lefs))
lyt = re.sub(r"<map-file>[^<]*</map-file>",
             f"<map-file>{os.path.join(kit_tech, 'sg13g2.map')}</map-file>", lyt)
lyt_copy = os.path.join(flow_dir, "sg13g2.lyt")
with open(lyt_copy, "w") as target:
    target.write(lyt)

tech = db.Technology()
tech.load(lyt_copy)
options = tech.load_layout_options

# DEF AND CELLS
layout = db.Layout()
layout.read(os.path.join(flow_dir, "6_final.def"), options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {design}")
        errors += 1

# PINS
# The top's pin shapes come from the DEF on the pin datatype 2. The kit's decks read pins on
# datatype 2 of each metal, with the label on datatype 25.
raw = os.path.join(flow_dir, "6_final_raw.gds")
streamed.write(raw)

# SEAL RING
# The kit's seal ring PCell around the whole die, placed in the top cell
die = top.dbbox()
env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
seal = os.path.join(flow_dir, "sealring.gds")
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit_tech, "scripts", "sealring.py"),
                "-rd", f"width={die.width():.3f}", "-rd", f"height={die.height():.3f}",
                "-rd", f"offset_x={die.left:.3f}", "-rd", f"offset_y={die.bottom:.3f}",
                "-rd", f"output={seal}"], env=env, check=True)

merged = db.Layout()
merged.read(raw)
merged_top = merged.cell(design)
seal_layout = db.Layout()
seal_layout.read(seal)
seal_top = seal_layout.top_cell()
seal_cell = merged.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
merged_top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))
sealed = os.path.join(flow_dir, "6_final_sealed.gds")
merged.write(sealed)

# FILL
# The kit's metal fill inside the seal ring; its Activ and poly step runs for hours on this die
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit_tech, "scripts", "filler.py"),
                "-rd", "no_activ", "-rd", f"output_file={os.path.join(flow_dir, '6_final.gds')}", sealed],
               env=env, check=True)

if errors:
    sys.exit(f"GDS: {errors} errors")
