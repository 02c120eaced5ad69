#!/usr/bin/env python3
import argparse
import csv
import json
import struct
import sys
import zlib
from pathlib import Path

import numpy

SCALE = 1.25
LIMIT_PCT = 2.0
PIXEL_UM = 4.0
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Colour ramp from no drop to the rail's worst
RAMP = numpy.array([[20, 30, 110], [30, 110, 220], [40, 190, 120], [240, 220, 40], [220, 40, 30]], dtype=float)
EMPTY = (45, 45, 45)

# 5 x 7 glyphs, one hex byte a row, for the map's labels
GLYPHS = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", ".": "00000000000C0C", " ": "00000000000000",
    "V": "11111111110A04", "D": "1C12111111121C", "S": "0F10100E01011E", "m": "00001A15151111",
    "x": "0000110A040A11",
}


def fail(message):
    print(f"IR: FAIL {message}")
    sys.exit(1)


def read_drops(path, reference_v, sign):
    if not path.is_file():
        fail(f"{path} does not exist")
    names, xs, ys, drops = [], [], [], []
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            fail(f"{path} is not a voltage file of analyze_power_grid")
        for row in reader:
            try:
                if len(row) != 6:
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path} line {reader.line_num} cannot be read")
            names.append(row[0])
            xs.append(x)
            ys.append(y)
            drops.append(sign * (reference_v - volts) * 1e3)
    if not drops:
        fail(f"{path} holds no nodes")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


# DROP MAP
def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def colour(fraction):
    stops = numpy.linspace(0.0, 1.0, len(RAMP))
    return numpy.stack([numpy.interp(fraction, stops, RAMP[:, channel]) for channel in range(3)], axis=-1)


def label(image, text, left, top, size=2):
    for index, character in enumerate(text):
        rows = bytes.fromhex(GLYPHS.get(character, GLYPHS[" "]))
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * size
                    x = left + (index * 6 + column) * size
                    image[y:y + size, x:x + size] = 255


def drop_map(path, net, xs, ys, drops, worst_index, top_mv):
    columns = int(xs.max() // PIXEL_UM) + 2
    lines = int(ys.max() // PIXEL_UM) + 2
    grid = numpy.full((lines, columns), -1.0)
    numpy.maximum.at(grid, ((ys // PIXEL_UM).astype(int), (xs // PIXEL_UM).astype(int)), drops)
    grid = grid[::-1]

    # Rails of one net lie two rows apart, so a pixel between them takes the worse neighbour
    neighbours = numpy.maximum(numpy.roll(grid, 1, axis=0), numpy.roll(grid, -1, axis=0))
    grid = numpy.where(grid < 0, neighbours, grid)
    image = numpy.empty((lines, columns, 3))
    image[:] = EMPTY
    filled = grid >= 0
    image[filled] = colour(grid[filled] / top_mv)

    # Worst node
    row = lines - 1 - int(ys[worst_index] // PIXEL_UM)
    column = int(xs[worst_index] // PIXEL_UM)
    for offset in range(-12, 13):
        if 0 <= row + offset < lines:
            image[row + offset, max(column - 1, 0):column + 2] = 255
        if 0 <= column + offset < columns:
            image[max(row - 1, 0):row + 2, column + offset] = 255

    # Scale bar and labels
    margin = 180
    canvas = numpy.zeros((lines + 40, columns + margin, 3))
    canvas[30:30 + lines, :columns] = image
    bar = colour(numpy.linspace(1.0, 0.0, lines))
    canvas[30:30 + lines, columns + 20:columns + 50] = bar[:, None, :]
    label(canvas, f"{net} {SCALE:g}x", 4, 8)
    label(canvas, f"{top_mv:.2f} mV", columns + 56, 30)
    label(canvas, "0 mV", columns + 56, 30 + lines - 14)
    write_png(path, canvas)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="build/signoff/NAME/report.json")
    parser.add_argument("--ir", help="signoff's ir folder with NET.voltage.csv, by default beside the report")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--work", default="build/checks/ir")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in [work / "ir_summary.txt", *work.glob("*_drop.png")]:
        stale.unlink(missing_ok=True)
    path = Path(args.report)
    if not path.is_file():
        fail(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} cannot be read: {error}")

    # The sign-off drop is taken at the workload's power, and static drop scales with current
    status = report.get("checks", {}).get("ir", {}).get("status")
    figures = report.get("figures", {})
    drop = figures.get("ir_drop_pct")
    drop_mv = figures.get("ir_drop_mv")
    if status is None or drop is None or drop_mv is None:
        fail(f"{path} has no ir check, no ir_drop_pct or no ir_drop_mv")
    if figures.get("power_mw") is None or figures.get("pad_power_mw") is None:
        fail(f"{path} has no power_mw or pad_power_mw")
    scaled = SCALE * float(drop)
    line = f"{scaled:.2f}% at {SCALE:g} x the workload's power ({float(drop):.2f}% at the workload), limit {LIMIT_PCT:g}%"

    # RAILS
    # The grid is linear and each cell draws a fixed current, so every node's drop scales by 1.25
    ir = Path(args.ir) if args.ir else path.parent / "ir"
    rails = []
    for net, reference_v, sign in ((args.power, args.supply, 1), (args.ground, 0.0, -1)):
        names, xs, ys, drops = read_drops(ir / f"{net}.voltage.csv", reference_v, sign)
        worst = int(numpy.argmax(drops))
        rails.append({"net": net, "nodes": len(drops), "worst": drops[worst], "mean": drops.mean(), "name": names[worst],
                      "x": xs[worst], "y": ys[worst], "index": worst, "points": (xs, ys, drops)})

    # The voltage files must be of the run that the report judged
    largest = max(rail["worst"] for rail in rails)
    if abs(largest - float(drop_mv)) > 0.01:
        fail(f"the voltage files in {ir} give a worst drop of {largest:.3f} mV, the report {float(drop_mv):.3f} mV")
    for rail in rails:
        xs, ys, drops = rail["points"]
        drop_map(work / f"{rail['net']}_drop.png", rail["net"], xs, ys, drops * SCALE, rail["index"],
                 max(rail["worst"] * SCALE, 1e-3))

    supply_mv = args.supply * 1e3
    core_mw = float(figures["power_mw"]) - float(figures["pad_power_mw"])
    summary = [f"Static IR drop at {SCALE:g} x the workload's power",
               f"report {path.resolve()}, voltages {ir.resolve()}",
               f"workload power {float(figures['power_mw']):.1f} mW, of which {float(figures['pad_power_mw']):.1f} mW "
               f"in the pads, which the sign-off leaves out, so {core_mw:.1f} mW on the grid and "
               f"{SCALE * core_mw:.1f} mW at {SCALE:g} x",
               f"drop on the power rail is {args.supply:g} V less the node voltage, on the ground rail the node voltage",
               "",
               f"{'Rail':<6}{'Nodes':<9}{'Worst at workload':<21}{f'Worst at {SCALE:g} x':<21}{f'Mean at {SCALE:g} x':<16}"
               f"{'Limit':<7}Worst node"]
    over = []
    for rail in rails:
        worst_scaled = SCALE * rail["worst"]
        share = worst_scaled / supply_mv * 100
        at_workload = f"{rail['worst']:.3f} mV {rail['worst'] / supply_mv * 100:.3f}%"
        at_scale = f"{worst_scaled:.3f} mV {share:.3f}%"
        mean = f"{SCALE * rail['mean']:.3f} mV"
        summary.append(f"{rail['net']:<6}{rail['nodes']:<9}{at_workload:<21}{at_scale:<21}{mean:<16}{LIMIT_PCT:g}%{'':<5}"
                       f"{rail['name']} ({rail['x']:.2f}, {rail['y']:.2f})")
        if share > LIMIT_PCT:
            over.append(rail["net"])
    summary += ["", f"maps {', '.join(rail['net'] + '_drop.png' for rail in rails)}: {PIXEL_UM:g} um pixels, each the "
                f"worst node in it at {SCALE:g} x, colour from 0 to the rail's worst, grey where no node lies, "
                f"white cross at the worst node"]
    if scaled > LIMIT_PCT or over:
        verdict = f"IR: FAIL {line}; over on {', '.join(over) or 'the report figure'}"
    else:
        verdict = f"IR: PASS {line}; " + ", ".join(
            f"{rail['net']} {SCALE * rail['worst']:.2f} mV" for rail in rails) + f" at {SCALE:g} x; maps in {work}"
    (work / "ir_summary.txt").write_text("\n".join(summary + ["", verdict]) + "\n")
    print(verdict)
    sys.exit(1 if scaled > LIMIT_PCT or over else 0)


if __name__ == "__main__":
    main()
