import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

from release_fingerprint import gds_layers


def fail(message):
    print(f"GDS layers: FAIL {message}")
    sys.exit(1)


# KIT LAYER NAMES
def kit_layers():
    """Kit's name of each GDS layer number and of each layer and datatype, from its layer properties"""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    layers = {}
    purposes = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if "." not in name or "/" not in source:
            continue
        layer, datatype = (int(number) for number in source.split("@")[0].split("/"))
        layers[layer] = name.split(".")[0]
        purposes[(layer, datatype)] = name
    if not layers:
        fail(f"no layer names in {path}")
    return layers, purposes


def layer_numbers(names):
    """GDS layer numbers of kit layer names such as Metal2 or Via1"""
    numbers = {name: number for number, name in kit_layers()[0].items()}
    unknown = [name for name in names if name not in numbers]
    if unknown:
        fail(f"no such layer in the kit: {' '.join(unknown)}")
    return {numbers[name] for name in names}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="release 1.2's final GDS")
    parser.add_argument("revision", help="the revision's GDS")
    parser.add_argument("--changed", required=True, help="kit names of the layers that the revision may change")
    parser.add_argument("--table", help="write the masks table here as reStructuredText")
    arguments = parser.parse_args()

    changed = layer_numbers(arguments.changed.split())
    layer_names, purpose_names = kit_layers()
    base_top, base = gds_layers(arguments.base)
    revision_top, revision = gds_layers(arguments.revision)
    if base_top != revision_top:
        fail(f"top cell {revision_top} in place of {base_top}")

    # LAYER AND DATATYPE
    keys = sorted(set(base) | set(revision))
    present = sorted({layer for layer, _ in keys})
    differing = {}
    errors = []
    for key in keys:
        layer, datatype = key
        name = purpose_names.get(key, f"{layer_names.get(layer, 'unnamed')}.{datatype}")
        if key not in revision:
            state = "only in the base"
        elif key not in base:
            state = "only in the revision"
        elif base[key] != revision[key]:
            state = f"differs, {base[key][0]} shapes to {revision[key][0]}"
        else:
            continue
        differing.setdefault(layer, []).append(datatype)
        frozen = layer not in changed
        print(f"  {name} {layer}/{datatype}: {state}{', frozen layer' if frozen else ''}")
        if frozen:
            errors.append(f"{name} {layer}/{datatype}")

    # MASKS TABLE
    rows = [("Layer", "GDS", "Datatypes", "Mask", "Against release 1.2")]
    for layer in present:
        datatypes = " ".join(str(datatype) for number, datatype in keys if number == layer)
        against = "differs on " + " ".join(map(str, differing[layer])) if layer in differing else "equal"
        rows.append((layer_names.get(layer, "unnamed"), str(layer), datatypes, "remade" if layer in changed else "kept",
                     against))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines = [rule, lines[0], rule] + lines[1:] + [rule]
    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w") as target:
            target.write("\n".join(lines) + "\n")

    remade = " ".join(arguments.changed.split())
    unchanged = [layer_names.get(layer, str(layer)) for layer in present if layer in changed and layer not in differing]
    if unchanged:
        print(f"GDS layers: remade and yet equal to release 1.2: {' '.join(unchanged)}")
    if errors:
        fail(f"{len(errors)} layers and datatypes outside {remade} differ from release 1.2: {', '.join(errors)}")
    kept = [layer for layer in present if layer not in changed]
    print(f"GDS layers: PASS {len(kept)} kept layers equal to release 1.2, {len(differing)} of {remade} changed")


if __name__ == "__main__":
    main()
