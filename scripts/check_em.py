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
LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
               "TopVia2", "TopMetal2"]
PARTS = {"RING": "ring", "STRIPE": "strap", "FOLLOWPIN": "rail", "PADSTRAP": "pad strap", "MACROPIN": "macro pin",
         "PADPIN": "pad pin", "CELLPIN": "cell pin", "DRCFILL": "fill"}

# Of two covering shapes of one width, the segment is named after the later part here
PART_ORDER = ["cell pin", "fill", "rail", "strap", "macro pin", "pad pin", "ring", "pad strap"]

# Supply wires and vias of the routed database, one line each
SHAPES_TCL = """
read_db {odb}
set block [ord::get_db_block]
set out [open {table} w]

# Pad cells, into which the pad connections run
set pads {{}}
foreach inst [$block getInsts] {{
  if {{[string match PAD* [[$inst getMaster] getType]]}} {{
    lappend pads [$inst getBBox]
  }}
}}
set core [$block getCoreArea]
proc on_pad {{box}} {{
  if {{[$box xMin] > [$::core xMin] && [$box yMin] > [$::core yMin] && [$box xMax] < [$::core xMax] && [$box yMax] < [$::core yMax]}} {{
    return 0
  }}
  foreach pad $::pads {{
    if {{[$box xMax] >= [$pad xMin] && [$box xMin] <= [$pad xMax] && [$box yMax] >= [$pad yMin] && [$box yMin] <= [$pad yMax]}} {{
      return 1
    }}
  }}
  return 0
}}

foreach net [$block getNets] {{
  if {{[$net getSigType] ni {{POWER GROUND}}}} continue
  set name [$net getName]

  # The grid is the net's largest special wire. Any other that reaches a pad is a pad strap, vias included.
  set grid ""
  foreach wire [$net getSWires] {{
    if {{$grid eq "" || [llength [$wire getWires]] > [llength [$grid getWires]]}} {{
      set grid $wire
    }}
  }}

  # Straps, rings and the metal of each via
  foreach wire [$net getSWires] {{
    set pad_strap 0
    if {{$wire ne $grid}} {{
      foreach box [$wire getWires] {{
        if {{![$box isVia] && [on_pad $box]}} {{
          set pad_strap 1
          break
        }}
      }}
    }}
    foreach box [$wire getWires] {{
      set part [$box getWireShapeType]
      if {{$pad_strap || (![$box isVia] && [on_pad $box])}} {{
        set part PADSTRAP
      }}
      if {{![$box isVia]}} {{
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $part"
        continue
      }}
      set via [$box getBlockVia]
      if {{$via eq "NULL"}} {{
        set via [$box getTechVia]
      }}
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach piece [$via getBoxes] {{
        set layer [$piece getTechLayer]
        if {{[$layer getType] eq "CUT"}} {{
          incr cuts
          set cut_layer [$layer getName]
        }} else {{
          puts $out "wire $name [$layer getName] [expr {{$x + [$piece xMin]}}] [expr {{$y + [$piece yMin]}}] [expr {{$x + [$piece xMax]}}] [expr {{$y + [$piece yMax]}}] $part"
        }}
      }}
      puts $out "via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $cuts [$box xMin] [$box yMin] [$box xMax] [$box yMax] $part"
    }}
  }}

  # Supply pins of macros and pads
  foreach iterm [$net getITerms] {{
    set type [[[$iterm getInst] getMaster] getType]
    if {{$type eq "CORE"}} continue
    if {{[string match CORE_* $type]}} {{
      set part CELLPIN
    }} elseif {{$type eq "BLOCK"}} {{
      set part MACROPIN
    }} else {{
      set part PADPIN
    }}
    foreach shape [$iterm getGeometries] {{
      lassign $shape layer rect
      puts $out "wire $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $part"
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
    table.unlink(missing_ok=True)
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
            wires[(fields[1], fields[2])].append(box + (part_name(fields[7], fields[2]),))
        elif fields[0] == "via":
            box = tuple(float(value) / units for value in fields[6:10])
            vias[(fields[1], fields[2], fields[3])].append((box, fields[4], int(fields[5]), part_name(fields[10], "")))
    return wires, vias


def part_name(shape_type, layer):
    if shape_type == "STRIPE" and layer == "Metal1":
        return "rail"
    return PARTS.get(shape_type, shape_type.lower())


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
# with the part that wire belongs to, or None where a stretch of the segment lies on no wire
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
                rank = PART_ORDER.index(box[4]) if box[4] in PART_ORDER else -1
                spans.append((begin, end, (box[across + 2] - box[across], rank, box[4])))
    if not spans:
        return None
    cuts = sorted({start, stop} | {value for span in spans for value in span[:2] if start < value < stop})
    pieces = list(zip(cuts, cuts[1:])) or [(start, stop)]
    narrowest = (math.inf, 0, "")
    for begin, end in pieces:
        middle = (begin + end) / 2
        covering = [shape for first, last, shape in spans if first - slack <= middle <= last + slack]
        if not covering:
            return None
        narrowest = min(narrowest, max(covering))
    return narrowest[0], narrowest[2]


# CLOCK TRUNK
# The report takes the C V f figure from the trunk check's last line. That check exits non-zero on
# its own misses of width and length, which check-trunk reports, so only a missing figure fails here.
def trunk_current(script, odb, lef, derating, scale, work):
    log = work / "trunk.log"
    environment = dict(os.environ, CHECK_ODB=str(Path(odb).resolve()), TECH_LEF=str(lef), EM_DERATING=str(derating))
    with open(log, "w") as stream:
        try:
            subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                           stdout=stream, stderr=subprocess.STDOUT, timeout=600, env=environment)
        except subprocess.TimeoutExpired:
            fail(f"the trunk check on {odb} ran out of time, see {log}")
    pattern = r"trunk: (PASS|FAIL) .*C V f ([\d.]+) mA at ([\d.]+) x against ([\d.]+) mA \((.+)\)$"
    for line in reversed(log.read_text().splitlines()):
        if match := re.match(pattern, line):
            if abs(float(match.group(3)) - scale) > 1e-9:
                fail(f"the trunk check scales the current by {match.group(3)}, not {scale:g}, see {log}")
            return {"current": float(match.group(2)), "allowed": float(match.group(4)), "narrowest": match.group(5),
                    "line": line}
    fail(f"the trunk check gave no C V f figure, see {log}")


# REPORT FILES
def write_reports(work, segments, cell_pins, limits, trunk, args):
    with open(work / "em_report.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "layer", "part", "x0_um", "y0_um", "x1_um", "y1_um", "width_um", "cuts", "rows",
                         "current_ma", "limit_ma", "share_pct"])
        for entry in sorted(segments, key=lambda entry: -entry["share"]):
            writer.writerow([entry["net"], entry["layer"], entry["part"], *(f"{value:.3f}" for value in entry["box"]),
                             f"{entry['width']:g}" if entry["width"] else "", entry["cuts"] or "", entry["rows"],
                             f"{entry['current']:.5g}", f"{entry['allowed']:.5g}", f"{entry['share'] * 100:.2f}"])
        for net, layer, p0, p1, current in cell_pins:
            writer.writerow([net, layer, "cell pin", *(f"{value:.3f}" for value in (*p0, *p1)), "", "", 1,
                             f"{current:.5g}", "", ""])

    by_layer = defaultdict(list)
    for entry in segments:
        by_layer[entry["layer"]].append(entry)
    order = sorted(by_layer, key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER))
    lines = [f"Supply electromigration at {args.scale:g} x the workload's current against {args.derating * 100:g}% "
             f"of the LEF's DC limits",
             f"current files {Path(args.ir).resolve()}/{{{','.join(args.nets.split())}}}.current.csv",
             f"database {Path(args.odb).resolve()}", "",
             "Layer       Limit        Derated      Judged  Worst share"]
    for layer in order:
        unit = "mA/um" if layer.startswith(("Metal", "TopMetal")) else "mA/cut"
        worst = max(entry["share"] for entry in by_layer[layer])
        lines.append(f"{layer:<11} {limits[layer]:<5g} {unit:<6} {args.derating * limits[layer]:<5g} {unit:<6} "
                     f"{len(by_layer[layer]):>7}  {worst * 100:6.2f}%")
    lines.append("")
    for layer in order:
        lines.append(f"WORST TEN ON {layer}")
        for entry in sorted(by_layer[layer], key=lambda entry: -entry["share"])[:10]:
            x0, y0, x1, y1 = entry["box"]
            size = f"{entry['width']:g} um" if entry["width"] else f"{entry['cuts']} cuts"
            lines.append(f"  {entry['share'] * 100:6.2f}%  {entry['net']} {entry['part']:<9} {size:>9}  "
                         f"({(x0 + x1) / 2:.1f}, {(y0 + y1) / 2:.1f})  {entry['current']:.4f} of {entry['allowed']:.4f} mA")
        lines.append("")
    if cell_pins:
        lines.append(f"Left out: {len(cell_pins)} Metal1 rows into standard cell pins, at most "
                     f"{max(row[4] for row in cell_pins):.4f} mA (in em_report.csv without a limit)")
        lines.append("")
    lines.append("CLOCK TRUNK")
    lines.append(f"  {trunk['current'] / trunk['allowed'] * 100:6.2f}%  core_clk trunk C V f {trunk['current']:.4f} mA "
                 f"at {args.scale:g} x against {trunk['allowed']:.4f} mA ({trunk['narrowest']})")
    lines.append(f"  {trunk['line']}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="signoff's ir folder with NET.current.csv")
    parser.add_argument("odb", help="the routed database that signoff judged")
    parser.add_argument("--lef", default=os.environ.get("TECH_LEF"))
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--derating", type=float, default=float(os.environ.get("EM_DERATING", 0.6)))
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--trunk", default=str(Path(__file__).resolve().parent / "check_trunk.tcl"))
    parser.add_argument("--work", default="build/checks/em")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("em_report.csv", "em_summary.txt"):
        (work / stale).unlink(missing_ok=True)
    if not args.lef or not Path(args.lef).is_file():
        fail(f"technology LEF {args.lef} does not exist")
    if not Path(args.odb).is_file():
        fail(f"{args.odb} does not exist")
    if not Path(args.trunk).is_file():
        fail(f"trunk check {args.trunk} does not exist")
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
    segments = []
    cell_pins = []
    for net, path in currents.items():
        wire_bins = {key[1]: binned(boxes, lambda box: box[:4]) for key, boxes in wires.items() if key[0] == net}
        via_bins = {(key[1], key[2]): binned(items, lambda item: item[0]) for key, items in vias.items() if key[0] == net}
        via_current = defaultdict(float)
        via_rows = defaultdict(int)
        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or not header[0].startswith("Node0 Layer"):
                fail(f"{path} is not a current file of analyze_power_grid")
            for row in reader:
                try:
                    if len(row) != 7:
                        raise IndexError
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
                    narrowest = bottleneck(p0, p1, boxes)
                    if narrowest is None:
                        if layer0 == "Metal1" and math.dist(p0, p1) <= ROW_HEIGHT_UM:
                            cell_pins.append((net, layer0, p0, p1, current))
                            continue
                        fail(f"{net} segment {layer0} {p0} to {p1} lies on no supply wire or pin of {args.odb}")
                    width, part = narrowest
                    allowed = args.derating * limits[layer0] * width
                    segments.append({"net": net, "layer": layer0, "part": part, "box": (*p0, *p1), "width": width,
                                     "cuts": 0, "rows": 1, "current": current, "allowed": allowed,
                                     "share": current / allowed})
                else:
                    candidates = [item for bins in (via_bins.get((layer0, layer1), {}), via_bins.get((layer1, layer0), {}))
                                  for item in near(bins, *p0, *p1)]
                    if not candidates:
                        fail(f"{net} via row {layer0} {p0} to {layer1} {p1} has no via of {args.odb} near it")
                    nearest = min(candidates, key=lambda item: distance(middle, item[0]))
                    if distance(middle, nearest[0]) > BIN_UM / 2:
                        fail(f"{net} via row {layer0} {p0} to {layer1} {p1} is {distance(middle, nearest[0]):.1f} um "
                             f"from the nearest via")
                    via_current[nearest] += current
                    via_rows[nearest] += 1
        if rows == 0:
            fail(f"{path} holds no segments")
        for (box, cut_layer, cuts, part), current in via_current.items():
            if cut_layer not in limits or cuts == 0:
                fail(f"the LEF gives no current limit for {cut_layer}, or a via has no cuts")
            allowed = args.derating * limits[cut_layer] * cuts
            segments.append({"net": net, "layer": cut_layer, "part": part, "box": box, "width": 0, "cuts": cuts,
                             "rows": via_rows[(box, cut_layer, cuts, part)], "current": current, "allowed": allowed,
                             "share": current / allowed})
    if not segments:
        fail("no wire or via was judged")
    trunk = trunk_current(args.trunk, args.odb, args.lef, args.derating, args.scale, work)

    # VERDICT
    summary = write_reports(work, segments, cell_pins, limits, trunk, args)
    if cell_pins:
        print(f"  left out: {len(cell_pins)} rows into standard cell pins, at most {max(row[4] for row in cell_pins):.4f} mA")
    worst_by_layer = {}
    for entry in segments:
        if entry["share"] > worst_by_layer.get(entry["layer"], {"share": -1})["share"]:
            worst_by_layer[entry["layer"]] = entry
    for entry in sorted(worst_by_layer.values(), key=lambda entry: -entry["share"]):
        x0, y0, x1, y1 = entry["box"]
        size = f"{entry['width']:g} um wide" if entry["width"] else f"{entry['cuts']} cuts"
        print(f"  {entry['share'] * 100:6.1f}%  {entry['net']} {entry['layer']} {entry['part']} {size} at "
              f"({(x0 + x1) / 2:.1f}, {(y0 + y1) / 2:.1f}): {entry['current']:.3f} mA against {entry['allowed']:.3f} mA")
    print(f"  {trunk['current'] / trunk['allowed'] * 100:6.1f}%  core_clk trunk C V f {trunk['current']:.4f} mA "
          f"against {trunk['allowed']:.3f} mA ({trunk['narrowest']})")
    over = [entry for entry in segments if entry["share"] > 1.0]
    figure = max(entry["share"] for entry in segments) * 100
    scope = (f"{len(segments)} wires and vias at {args.scale:g} x the current against {args.derating * 100:g}% "
             f"of the LEF limits; report in {work}")
    if trunk["current"] > trunk["allowed"]:
        over.append(trunk)
    if over:
        figure = max(figure, trunk["current"] / trunk["allowed"] * 100)
        verdict = f"EM: FAIL {len(over)} over, worst at {figure:.1f}% of the derated limit; {scope}"
    else:
        verdict = f"EM: PASS worst at {figure:.1f}% of the derated limit; {scope}"
    (work / "em_summary.txt").write_text("\n".join(summary + [verdict]) + "\n")
    print(verdict)
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
