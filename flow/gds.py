import os
import re
import subprocess
import sys

import klayout.db as db

flow_dir = os.environ["FLOW_DIR"]
design = os.environ["DESIGN"]
sram = os.environ["SRAM"]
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

# Every cell that the DEF places must have come with layout. Some of the SRAM's own subcells are
# empty in the kit's GDS, so only the top's children are held to it.
errors = 0
for index in top.each_child_cell():
    cell = streamed.cell(index)
    if cell.is_empty():
        print(f"cell {cell.name} has no layout")
        errors += 1

if errors:
    sys.exit(f"GDS: {errors} cells without layout")

# PINS
# The top's pin shapes come from the DEF on the pin datatype 2. The kit's decks read pins on
# datatype 2 of each metal, with the label on datatype 25.
raw = os.path.join(flow_dir, "6_final_raw.gds")
streamed.write(raw)

# SEAL RING
# The kit's seal ring PCell around the whole die, placed in the top cell. The kit's script hands
# its width to the PCell's Y axis and its height to the X axis, so the two are passed crossed.
die = top.dbbox()
env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
seal = os.path.join(flow_dir, "sealring.gds")

# The PCell labels the ring with the kit's commit, for which it runs git in the kit's own folder.
# The installed kit is no repository, and git's fatal message went to the log. A run-time script
# asks git quietly, keeps the PCell's own text for a kit without a commit and runs the kit's script.
seal_script = os.path.join(flow_dir, "sealring_run.py")
with open(seal_script, "w") as target:
    target.write(f"""import os
import subprocess
import sg13g2_pycell_lib.ihp.sealring_code as sealring_code


def kit_commit():
    folder = os.path.dirname(sealring_code.__file__)
    result = subprocess.run(["git", "-C", folder, "rev-parse", "HEAD"], capture_output=True, text=True)
    if result.returncode != 0:
        return "Unknown (Not a Git repo or Git not installed)"
    return result.stdout.strip()


sealring_code.get_git_commit_version = kit_commit
script = {os.path.join(kit_tech, "scripts", "sealring.py")!r}
with open(script) as source:
    exec(compile(source.read(), script, "exec"))
""")
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", seal_script,
                "-rd", f"width={die.height():.3f}", "-rd", f"height={die.width():.3f}",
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

# ACTIV AND GATPOLY FILL
# The kit's Activ and GatPoly fill ran for hours on a die of this size, so both are drawn here in
# the kit's pattern, inside the seal ring and at least 1.5 um outside every cell's outline, which
# keeps them clear of the cells' Activ, GatPoly and NWell. Each tile is a 3.4 um Activ square
# crossed by a 5 um by 1.4 um GatPoly bar, which ends 0.8 um beyond the square on either side.
# Columns stand 5 um apart and each is 2.5 um above the last, so the bars of neighbouring columns
# keep 1.1 um apart. The cells and fill cells alone gave 13.7% GatPoly over the die, under the
# kit's global minimum of 15% (GFil.g).
unit = merged.dbu
edge_seal = db.Region(merged_top.begin_shapes_rec(merged.layer(39, 0)))
inside = edge_seal.merged().holes()
if inside.is_empty():
    sys.exit("GDS: the seal ring encloses no area")
outlines = db.Region()
for instance in merged_top.each_inst():
    if instance.cell_index != seal_cell.cell_index():
        outlines.insert(instance.bbox())
keep_out = outlines.merged().sized(round(1.5 / unit))
fill_area = inside.sized(round(-2.0 / unit)) - keep_out


def microns(x0, y0, x1, y1):
    return db.Box(round(x0 / unit), round(y0 / unit), round(x1 / unit), round(y1 / unit))


tile = merged.create_cell("activ_gatpoly_fill_tile")
tile.shapes(merged.layer(1, 22)).insert(microns(0.8, 0.0, 4.2, 3.4))
tile.shapes(merged.layer(5, 22)).insert(microns(0.0, 1.0, 5.0, 2.4))
merged_top.fill_region(fill_area, tile.cell_index(), microns(0.0, 0.0, 5.0, 3.4),
                       db.Vector(round(5.0 / unit), round(2.5 / unit)), db.Vector(0, round(5.0 / unit)), None)
tiles = sum(instance.size() for instance in merged_top.each_inst() if instance.cell_index == tile.cell_index())
print(f"Activ and GatPoly fill: {tiles} tiles in {fill_area.area() * unit * unit / 1e6:.3f} mm2")

# METAL1 TO METAL5 FILL
# The kit's metal fill steps its 1 um squares 2.5 um apart, and between the routed wires of the core
# that left every 800 um window of Metal2 to Metal5 under the 25% minimum (MFil.h) in the layout of
# f091cc4. The fill here takes the kit's 3.5 um squares 5 um apart where they fit, 2 um squares
# 2.45 um apart in what remains and 1 um squares 1.45 um apart in the rest, 0.43 um from any metal of
# the layer (0.42 um, MFil.c, and 10 nm for the grid), with the large squares 0.6 um and the others
# 0.45 um from other fill. Without the 2 um squares the deck found the Metal2 windows at (800, 800)
# and (1200, 800) um at 24.84% and 24.85% on r09's layout (MFil.h), against 25%; a probe that filled
# those two windows again with them reached 26.6% and 26.8%. With 3.5 um squares 4.5 um apart, open
# windows came near the 75% maximum (MFil.k). The macros are left out, since their layout in the
# kit is partly abstract.
macros = db.Region()
for instance in merged_top.each_inst():
    if instance.cell.name == sram:
        macros.insert(instance.bbox())
metal_area = inside.sized(round(-2.0 / unit)) - macros.sized(round(1.0 / unit))
blocked = db.Region()
for layer, datatype in ((26, 0), (160, 0)):
    blocked += db.Region(merged_top.begin_shapes_rec(merged.layer(layer, datatype)))
blocked = blocked.merged().sized(round(1.0 / unit))
grid = round(0.005 / unit)


def snap(instance):
    """Moves a fill instance onto the drawing grid; True when it moved."""
    trans = instance.trans
    x = round(trans.disp.x / grid) * grid
    y = round(trans.disp.y / grid) * grid
    if (x, y) == (trans.disp.x, trans.disp.y):
        return False
    instance.trans = db.Trans(trans.rot, trans.is_mirror(), x, y)
    return True


def fill_metal(number, layer):
    """Fills one metal layer into a layout of its own and writes it; runs in a child process."""
    drawn = db.Region()
    for datatype in (0, 2, 22):
        drawn += db.Region(merged_top.begin_shapes_rec(merged.layer(layer, datatype)))
    keep_clear = drawn.merged().sized(round(0.43 / unit)) + blocked
    for datatype in (23, 24):
        keep_clear += db.Region(merged_top.begin_shapes_rec(merged.layer(layer, datatype)))
    free = metal_area - keep_clear
    fill = db.Layout()
    fill.dbu = unit
    fill_top = fill.create_cell(design)
    cells = []
    for size, edge in (("large", 3.5), ("medium", 2.0), ("small", 1.0)):
        cell = fill.create_cell(f"metal{number}_fill_{size}")
        cell.shapes(fill.layer(layer, 22)).insert(microns(0.0, 0.0, edge, edge))
        cells.append(cell)
    large, medium, small = cells
    rest = db.Region()
    fill_top.fill_region(free, large.cell_index(), microns(0.0, 0.0, 3.5, 3.5),
                         db.Vector(round(5.0 / unit), 0), db.Vector(0, round(5.0 / unit)), None,
                         rest, db.Vector(round(0.6 / unit), round(0.6 / unit)))
    remainder = db.Region()
    fill_top.fill_region(rest, medium.cell_index(), microns(0.0, 0.0, 2.0, 2.0),
                         db.Vector(round(2.45 / unit), 0), db.Vector(0, round(2.45 / unit)), None,
                         remainder, db.Vector(round(0.45 / unit), round(0.45 / unit)))
    fill_top.fill_region(remainder, small.cell_index(), microns(0.0, 0.0, 1.0, 1.0),
                         db.Vector(round(1.45 / unit), 0), db.Vector(0, round(1.45 / unit)), None)
    counts = [sum(instance.size() for instance in fill_top.each_inst() if instance.cell_index == cell.cell_index())
              for cell in cells]
    moved = sum(snap(instance) for instance in list(fill_top.each_inst()))

    # Each part of the free region is filled from its own corner, so squares of two parts that meet
    # at a corner or a narrow gap, and squares of different sizes, can stand closer than the
    # deck's filler space of 0.42 um (MxFil.b in the extra rules, 195 markers on Metal2 to Metal5
    # in r37's layout). Every square of such a pair goes.
    boxes = {}
    for instance in fill_top.each_inst():
        boxes.setdefault(instance.bbox(), []).append(instance)
    squares = db.Region()
    squares.merged_semantics = False
    for box in boxes:
        squares.insert(box)
    close = squares.space_check(round(0.42 / unit)).polygons(1)
    crowded = squares.interacting(close)
    removed = 0
    for polygon in crowded.each():
        for instance in boxes.pop(polygon.bbox(), []):
            instance.delete()
            removed += 1
    fill.write(os.path.join(flow_dir, f"6_final_fill_metal{number}.gds"))
    print(f"Metal{number} fill: {counts[0]} large, {counts[1]} medium and {counts[2]} small squares, "
          f"{moved} moved onto the {grid * unit * 1000:.0f} nm grid, {removed} removed closer than 0.42 um to another",
          flush=True)


# The five layers are filled at once, each in a child process that shares the layout read so far,
# and their fill is read back into the top cell
sys.stdout.flush()
children = {}
for number, layer in enumerate((8, 10, 30, 50, 67), start=1):
    pid = os.fork()
    if pid == 0:
        try:
            fill_metal(number, layer)
        except BaseException as error:
            print(f"Metal{number} fill failed: {error}", flush=True)
            os._exit(1)
        os._exit(0)
    children[pid] = number
failed = []
while children:
    pid, status = os.wait()
    number = children.pop(pid)
    if os.waitstatus_to_exitcode(status) != 0:
        failed.append(number)
if failed:
    sys.exit(f"GDS: metal fill failed on Metal{', Metal'.join(map(str, sorted(failed)))}")
for number in range(1, 6):
    path = os.path.join(flow_dir, f"6_final_fill_metal{number}.gds")
    merged.read(path)
    os.remove(path)
    squares = sum(instance.size() for instance in merged_top.each_inst()
                  if instance.cell.name.startswith(f"metal{number}_fill_"))
    if squares == 0:
        sys.exit(f"GDS: no Metal{number} fill reached the top cell {design}")

# GRID
# fill_region aligns each part of a region to that part's own corner, which put 3 million metal fill
# squares off the 5 nm drawing grid (MN_filler_Offgrid). Every fill instance is moved onto the grid,
# the metal squares above and the Activ and GatPoly tiles here.
moved = sum(snap(instance) for instance in list(merged_top.each_inst()) if instance.cell_index == tile.cell_index())
print(f"Activ and GatPoly tiles moved onto the {grid * unit * 1000:.0f} nm grid: {moved}")

sealed = os.path.join(flow_dir, "6_final_sealed.gds")
merged.write(sealed)

# TOPMETAL FILL
# The kit's fill of TopMetal1 and TopMetal2 inside the seal ring
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit_tech, "scripts", "filler.py"),
                "-rd", "no_activ", "-rd", "no_metal", "-rd", f"output_file={os.path.join(flow_dir, '6_final.gds')}",
                sealed], env=env, check=True)
