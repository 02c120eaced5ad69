import argparse
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from check_gds_layers import layer_numbers  # noqa: E402
from release_fingerprint import placements  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("base", help="release 1.2's final GDS")
parser.add_argument("fresh", help="the GDS that flow/gds.py streamed from the revision's DEF")
parser.add_argument("output")
parser.add_argument("--layers", required=True, help="kit names of the layers that the revision changes")
arguments = parser.parse_args()
changed = layer_numbers(arguments.layers.split())

base = db.Layout()
base.read(arguments.base)
fresh = db.Layout()
fresh.read(arguments.fresh)
if len(base.top_cells()) != 1 or len(fresh.top_cells()) != 1:
    sys.exit("GDS: the base and the fresh GDS must each have one top cell")
top = base.top_cells()[0]
fresh_top = fresh.top_cells()[0]
if fresh_top.name != top.name:
    sys.exit(f"GDS: the fresh GDS's top cell is {fresh_top.name}, not {top.name}")


# KINDS OF TOP-LEVEL INSTANCE
# A fill cell holds shapes on the filler datatype 22 alone. The DEF's vias are the cells named VIA_,
# and every other instance is a placed cell or the seal ring.
def kind(layout, cell):
    if cell.name.startswith("VIA_"):
        return "via"
    layers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            if info.datatype != 22 or cell.child_cells():
                return "placed"
            layers.add(info.layer)
    if not layers:
        return "placed"
    if layers <= changed:
        return "refilled"
    if layers & changed:
        sys.exit(f"GDS: fill cell {cell.name} spans changed and frozen layers")
    return "kept fill"


def sort_instances(layout, cell):
    kinds = {}
    groups = {"placed": [], "via": [], "refilled": [], "kept fill": []}
    for instance in cell.each_inst():
        index = instance.cell_index
        if index not in kinds:
            kinds[index] = kind(layout, instance.cell)
        groups[kinds[index]].append((instance.cell_inst.dup(), instance.prop_id))
    return groups


def copies(layout, instances):
    """Placed copies by cell name and place"""
    found = Counter()
    for array, _ in instances:
        name = layout.cell(array.cell_index).name
        found.update((name, place) for place in placements(array))
    return found


def report(name, groups):
    print(f"{name}: " + ", ".join(f"{sum(array.size() for array, _ in instances)} {kind_name}"
                                  for kind_name, instances in groups.items()))


base_groups = sort_instances(base, top)
fresh_groups = sort_instances(fresh, fresh_top)
report("base", base_groups)
report("fresh", fresh_groups)

# PLACED CELLS
# The revision moves no cell, so the fresh GDS places every cell where the base does
base_cells = copies(base, base_groups["placed"])
fresh_cells = copies(fresh, fresh_groups["placed"])
if base_cells != fresh_cells:
    for (name, place), _ in list((base_cells - fresh_cells).items())[:10]:
        print(f"  only in the base: {name} {place}")
    for (name, place), _ in list((fresh_cells - base_cells).items())[:10]:
        print(f"  only in the fresh GDS: {name} {place}")
    sys.exit(f"GDS: {sum((base_cells - fresh_cells).values())} placed cells of the base are not in the fresh GDS")

# BASE WITHOUT ROUTING
# The top cell keeps its placed cells, with their instance names, the seal ring and the fill of
# the frozen layers. Its old vias and the changed layers' fill are left without a parent and pruned.
top.clear_shapes()
top.clear_insts()
for array, property_id in base_groups["placed"] + base_groups["kept fill"]:
    top.insert(array, property_id)
for cell in base.top_cells():
    if cell.cell_index() != top.cell_index():
        base.prune_cell(cell.cell_index(), -1)

# ROUTING AND REFILL
# The fresh top cell keeps its own shapes, which are the DEF's wires and pins, its vias and the
# changed layers' fill, and is copied into the base's top cell with the cells it places
fresh_top.clear_insts()
for array, property_id in fresh_groups["via"] + fresh_groups["refilled"]:
    fresh_top.insert(array, property_id)
top.copy_tree(fresh_top)

# COMPOSED TOP CELL
# The copy renames a cell whose name is taken, so each kind is compared with its source by cell name
# and place
composed = sort_instances(base, top)
report("composed", composed)
for kind_name, source in (("placed", base_groups), ("kept fill", base_groups), ("via", fresh_groups),
                          ("refilled", fresh_groups)):
    layout = base if source is base_groups else fresh
    if copies(base, composed[kind_name]) != copies(layout, source[kind_name]):
        sys.exit(f"GDS: the composed top cell's {kind_name} instances differ from their source")
for index in fresh.layer_indexes():
    info = fresh.get_info(index)
    if top.shapes(base.layer(info)).size() != fresh_top.shapes(index).size():
        sys.exit(f"GDS: the composed top cell's shapes on {info} differ from the fresh GDS")
if len(base.top_cells()) != 1:
    sys.exit(f"GDS: the composed GDS has {len(base.top_cells())} top cells")
base.write(arguments.output)
refilled = sorted({base.cell(array.cell_index).name for array, _ in composed["refilled"]})
print(f"GDS: {arguments.output}, {len(list(base.each_cell()))} cells, refilled with {' '.join(refilled) or 'nothing'}")
