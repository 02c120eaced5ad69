import argparse
import hashlib
import os
import sys

import klayout.db as db

PLACE_STATUS = ("PLACED", "FIXED", "COVER", "UNPLACED")


def fail(message):
    print(f"fingerprint: FAIL {message}")
    sys.exit(1)


def digest(lines):
    hash = hashlib.sha256()
    for line in lines:
        hash.update(line.encode())
        hash.update(b"\n")
    return hash.hexdigest()


# GDS LAYERS
def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        text = shape.text
        return f"text {text} {text.size} {text.font} {text.halign} {text.valign}"
    fail(f"shape of an unexpected kind: {shape}")


def placements(array):
    """One line per placed copy of a cell instance array"""
    if array.is_complex():
        return [str(trans) for trans in array.each_cplx_trans()]
    return [str(trans) for trans in array.each_trans()]


def gds_layers(path):
    """Top cell name and, per (layer, datatype), the flat shape count and a digest.

    A cell's digest on a layer covers its own shapes there and, for each child cell with shapes on
    that layer below it, the child's digest with the child's placements. Names of cells, and the net
    and instance names that the DEF leaves as properties, are not part of it.
    """
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells: {' '.join(tops)}")
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}

    digests = {}
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = {}
        for index, key in keys.items():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                own[key] = sorted(shape_text(shape) for shape in shapes.each())

        copies = {}
        for instance in cell.each_inst():
            copies.setdefault(instance.cell_index, []).extend(placements(instance.cell_inst))
        children = {child: (digest(sorted(lines)), len(lines)) for child, lines in copies.items()}

        cell_digests = {}
        cell_counts = {}
        layers = set(own).union(*(digests[child] for child in children))
        for key in layers:
            lines = own.get(key, [])
            count = len(lines)
            below = []
            for child, (placed, copies_count) in children.items():
                if key in digests[child]:
                    below.append(f"{digests[child][key]} {placed}")
                    count += copies_count * counts[child][key]
            cell_digests[key] = digest(lines + ["instances"] + sorted(below))
            cell_counts[key] = count
        digests[cell_index] = cell_digests
        counts[cell_index] = cell_counts

    top = layout.top_cells()[0].cell_index()
    return tops[0], {key: (counts[top][key], digests[top][key]) for key in digests[top]}


# DEF COMPONENTS
def components(path):
    """One line per component of the DEF: name, master, status, location and orientation"""
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        else:
            fail(f"{path} has no COMPONENTS section")
        section = []
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            section.append(line)
        else:
            fail(f"{path} has no END COMPONENTS")

    entries = " ".join(section).split(";")
    if entries[-1].strip():
        fail(f"unterminated component in {path}: {entries[-1].strip()[:80]}")
    lines = []
    for entry in entries[:-1]:
        tokens = entry.split()
        if len(tokens) < 3 or tokens[0] != "-":
            fail(f"unparsed component in {path}: {entry.strip()[:80]}")
        place = [position for position, token in enumerate(tokens[:-1])
                 if token == "+" and tokens[position + 1] in PLACE_STATUS]
        if len(place) != 1:
            fail(f"component without one place status in {path}: {entry.strip()[:80]}")
        status = tokens[place[0] + 1]
        if status == "UNPLACED":
            lines.append(f"{tokens[1]} {tokens[2]} {status}")
            continue
        location = tokens[place[0] + 2:place[0] + 7]
        if len(location) != 5 or location[0] != "(" or location[3] != ")":
            fail(f"unparsed location in {path}: {entry.strip()[:80]}")
        lines.append(f"{tokens[1]} {tokens[2]} {status} {location[1]} {location[2]} {location[4]}")
    if len(lines) != declared:
        fail(f"{path} declares {declared} components and lists {len(lines)}")
    return lines


# FINGERPRINT
def fingerprint(build):
    gds = os.path.join(build, "6_final.gds")
    top, layers = gds_layers(gds)
    lines = [f"gds top {top}"]
    for (layer, datatype), (count, layer_digest) in sorted(layers.items()):
        lines.append(f"gds {layer}/{datatype} {count} {layer_digest}")
    placed = components(os.path.join(build, "6_final.def"))
    lines.append(f"def components {len(placed)} {digest(sorted(placed))}")
    return lines


def read_fingerprint(path):
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source if line.strip() and not line.startswith("#")]
    if not any(line.startswith("gds top ") for line in lines) or not any(line.startswith("def ") for line in lines):
        fail(f"{path} holds no fingerprint")
    return lines


def key(line):
    return " ".join(line.split()[:2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder with 6_final.gds and 6_final.def")
    parser.add_argument("--output", help="write the fingerprint here")
    parser.add_argument("--source", help="comment line naming the build, written with the fingerprint")
    parser.add_argument("--compare", help="committed fingerprint that the build must match")
    arguments = parser.parse_args()
    if not arguments.output and not arguments.compare:
        parser.error("give --output, --compare or both")

    lines = fingerprint(arguments.build)
    if arguments.output:
        with open(arguments.output, "w") as target:
            if arguments.source:
                target.write(f"# {arguments.source}\n")
            target.write("# scripts/release_fingerprint.py on 6_final.gds and 6_final.def: per GDS layer and "
                         "datatype the flat shape count and digest, then the DEF components' count and digest\n")
            target.write("".join(f"{line}\n" for line in lines))
        print(f"fingerprint: {len(lines)} lines of {arguments.build} in {arguments.output}")
    if not arguments.compare:
        return

    expected = {key(line): line for line in read_fingerprint(arguments.compare)}
    found = {key(line): line for line in lines}
    differences = 0
    for name in sorted(set(expected) | set(found)):
        if expected.get(name) == found.get(name):
            continue
        differences += 1
        print(f"  committed: {expected.get(name, '(none)')}")
        print(f"  build:     {found.get(name, '(none)')}")
    if differences:
        fail(f"{arguments.build} differs from {arguments.compare} in {differences} of {len(expected)} lines")
    print(f"fingerprint: PASS {arguments.build} matches {arguments.compare}, {len(expected)} lines")


if __name__ == "__main__":
    main()
