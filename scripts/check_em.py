#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

BIN_UM = 20.0
ROW_HEIGHT_UM = 3.78

# Supply wires and vias of the routed database, one line each
SHAPES_TCL = """
read_db {odb}
set out [open {table} w]
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getSigType] ni {{POWER GROUND}}}} continue
  set name [$net getName]

  # Straps, rings and the metal of each via
  foreach wire [$net getSWires] {{
    foreach box [$wire getWires] {{
      if {{![$box isVia]}} {{
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }}
      set via [$box getBlockVia]
      if {{$via eq "NULL"}} {{
        set via [$box getTechVia]
      }}
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach part [$via getBoxes] {{
        set layer [$part getTechLayer]
        if {{[$layer getType] eq "CUT"}} {{
          incr cuts
          set cut_layer [$layer getName]
        }} else {{
          puts $out "wire $name [$layer getName] [expr {{$x + [$part xMin]}}] [expr {{$y + [$part yMin]}}] [expr {{$x + [$part xMax]}}] [expr {{$y + [$part yMax]}}]"
        }}
      }}
      puts $out "via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $cuts [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}

  # Supply pins of macros and pads
  foreach iterm [$net getITerms] {{
    if {{[[[$iterm getInst] getMaster] getType] eq "CORE"}} continue
    foreach shape [$iterm getGeometries] {{
      lassign $shape layer rect
      puts $out "wire $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }}
  }}
}}
puts $out "units [[ord::get_db_block] getDefUnits]"
close $out
"""


def fail(message):
    print(f"EM: FAIL {message}")
    sys.exit(1)


# LEF LIMITS
# Metal figures are mA per um of width. The cut figures carry no area, so we read them per cut.
# Per square um they would let a Via1 cut carry 0.014 mA, a twenty-eighth of a minimum Metal2 wire.
def lef_limits(path):
    limits = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)\s*$", line):
            layer = match.group(1)
        elif match := re.match(r"END\s+(\S+)", line):
            if match.group(1) == layer:
                layer = None
        elif layer and (match := re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", line)):
            limits[layer] = float(match.group(1))
    return limits


def read_shapes(odb, work):
    table = work / "supply_shapes.txt"
    script = work / "supply_shapes.tcl"
    script.write_text(SHAPES_TCL.format(odb=Path(odb).resolve(), table=table))
    log = work / "supply_shapes.log"
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"reading the supply wires of {odb} ran out of time, see {log}")
    if result.returncode != 0 or not table.is_file():
        fail(f"could not read the supply wires of {odb}, see {log}")
    wires = defaultdict(list)
    vias = defaultdict(list)
    units = None
    for line in table.read_text().splitlines():
        fields = line.split()
        if fields[0] == "units":
            units = float(fields[1])
    if not units:
        fail(f"{table} has no database units")
    for line in table.read_text().splitlines():
        fields = line.split()
        if fields[0] == "wire":
            box = tuple(float(value) / units for value in fields[3:7])
            wires[(fields[1], fields[2])].append(box)
        elif fields[0] == "via":
            box = tuple(float(value) / units for value in fields[6:10])
            vias[(fields[1], fields[2], fields[3])].append((box, fields[4], int(fields[5])))
    return wires, vias


def binned(items, box_of):
    bins = defaultdict(list)
    for item in items:
        x0, y0, x1, y1 = box_of(item)
        for i in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for j in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                bins[(i, j)].append(item)
    return bins


def near(bins, x0, y0, x1, y1):
    found = {}
    for i in range(int(min(x0, x1) // BIN_UM), int(max(x0, x1) // BIN_UM) + 1):
        for j in range(int(min(y0, y1) // BIN_UM), int(max(y0, y1) // BIN_UM) + 1):
            for item in bins.get((i, j), []):
                found[id(item)] = item
    return list(found.values())


def distance(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


# The narrowest cross-section along a segment, each point taking the widest wire that covers it,
# or None where a stretch of the segment lies on no wire
def bottleneck(p0, p1, boxes, slack=1e-3):
    horizontal = abs(p1[0] - p0[0]) >= abs(p1[1] - p0[1])
    axis, across = (0, 1) if horizontal else (1, 0)
    start, stop = sorted((p0[axis], p1[axis]))
    low, high = sorted((p0[across], p1[across]))
    spans = []
    for box in boxes:
        if box[across] - slack <= low and high <= box[across + 2] + slack:
            begin, end = max(start, box[axis]), min(stop, box[axis + 2])
            if begin <= end + slack:
                spans.append((begin, end, box[across + 2] - box[across]))
    if not spans:
        return None
    cuts = sorted({start, stop} | {value for span in spans for value in span[:2] if start < value < stop})
    pieces = list(zip(cuts, cuts[1:])) or [(start, stop)]
    narrowest = math.inf
    for begin, end in pieces:
        middle = (begin + end) / 2
        widths = [width for first, last, width in spans if first - slack <= middle <= last + slack]
        if not widths:
            return None
        narrowest = min(narrowest, max(widths))
    return narrowest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="signoff's ir folder with NET.current.csv")
    parser.add_argument("odb", help="the routed database that signoff judged")
    parser.add_argument("--lef", default=os.environ.get("TECH_LEF"))
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--derating", type=float, default=float(os.environ.get("EM_DERATING", 0.6)))
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--work", default="build/checks/em")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not args.lef or not Path(args.lef).is_file():
        fail(f"technology LEF {args.lef} does not exist")
    if not Path(args.odb).is_file():
        fail(f"{args.odb} does not exist")
    currents = {net: Path(args.ir) / f"{net}.current.csv" for net in args.nets.split()}
    for net, path in currents.items():
        if not path.is_file():
            fail(f"{path} does not exist")

    limits = lef_limits(args.lef)
    if not limits:
        fail(f"{args.lef} gives no DCCURRENTDENSITY")
    wires, vias = read_shapes(args.odb, work)

    # SEGMENTS
    # A via row goes to the nearest via of its layer pair, and the rows of one via add up in
    # magnitude before they are shared among its cuts. A Metal1 row shorter than a cell row that
    # leaves the supply wires runs into a standard cell's own pin and is left out.
    worst = []
    judged = 0
    cell_pins = []
    for net, path in currents.items():
        wire_bins = {key[1]: binned(boxes, lambda box: box) for key, boxes in wires.items() if key[0] == net}
        via_bins = {(key[1], key[2]): binned(items, lambda item: item[0]) for key, items in vias.items() if key[0] == net}
        via_current = defaultdict(float)
        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or not header[0].startswith("Node0 Layer"):
                fail(f"{path} is not a current file of analyze_power_grid")
            for row in reader:
                try:
                    layer0, layer1 = row[0], row[3]
                    p0 = (float(row[1]), float(row[2]))
                    p1 = (float(row[4]), float(row[5]))
                    current = abs(float(row[6])) * 1e3 * args.scale
                except (ValueError, IndexError):
                    fail(f"{path} line {reader.line_num} cannot be read")
                rows += 1
                middle = ((p0[0] + p1[0]) / 2, (p0[1] + p1[1]) / 2)
                if layer0 == layer1:
                    if layer0 not in limits:
                        fail(f"the LEF gives no current limit for {layer0}")
                    boxes = near(wire_bins.get(layer0, {}), *p0, *p1)
                    width = bottleneck(p0, p1, boxes)
                    if width is None:
                        if layer0 == "Metal1" and math.dist(p0, p1) <= ROW_HEIGHT_UM:
                            cell_pins.append(current)
                            continue
                        fail(f"{net} segment {layer0} {p0} to {p1} lies on no supply wire or pin of {args.odb}")
                    allowed = args.derating * limits[layer0] * width
                    worst.append((current / allowed, layer0, f"{net} {layer0} {width:g} um wide at ({middle[0]:.1f}, "
                                  f"{middle[1]:.1f}): {current:.3f} mA against {allowed:.3f} mA"))
                    judged += 1
                else:
                    candidates = [item for bins in (via_bins.get((layer0, layer1), {}), via_bins.get((layer1, layer0), {}))
                                  for item in near(bins, *p0, *p1)]
                    if not candidates:
                        fail(f"{net} via row {layer0} {p0} to {layer1} {p1} has no via of {args.odb} near it")
                    nearest = min(candidates, key=lambda item: distance(middle, item[0]))
                    if distance(middle, nearest[0]) > BIN_UM / 2:
                        fail(f"{net} via row {layer0} {p0} to {layer1} {p1} is {distance(middle, nearest[0]):.1f} um "
                             f"from the nearest via")
                    via_current[(nearest[0], nearest[1], nearest[2])] += current
        if rows == 0:
            fail(f"{path} holds no segments")
        for (box, cut_layer, cuts), current in via_current.items():
            if cut_layer not in limits or cuts == 0:
                fail(f"the LEF gives no current limit for {cut_layer}, or a via has no cuts")
            allowed = args.derating * limits[cut_layer] * cuts
            worst.append((current / allowed, cut_layer, f"{net} {cut_layer} {cuts} cuts at ({(box[0] + box[2]) / 2:.1f}, "
                          f"{(box[1] + box[3]) / 2:.1f}): {current:.3f} mA against {allowed:.3f} mA"))
            judged += 1
    if cell_pins:
        print(f"  left out: {len(cell_pins)} rows into standard cell pins, at most {max(cell_pins):.4f} mA")

    if not worst:
        fail("no wire or via was judged")
    worst.sort(reverse=True)
    over = [entry for entry in worst if entry[0] > 1.0]
    shown = set()
    for ratio, layer, text in worst:
        if layer not in shown:
            shown.add(layer)
            print(f"  {ratio * 100:6.1f}%  {text}")
    figure = worst[0][0] * 100
    scope = f"{judged} wires and vias at {args.scale:g} x the current against {args.derating * 100:g}% of the LEF limits"
    if over:
        fail(f"{len(over)} over, worst at {figure:.1f}% of the derated limit; {scope}")
    print(f"EM: PASS worst at {figure:.1f}% of the derated limit; {scope}")


if __name__ == "__main__":
    main()
