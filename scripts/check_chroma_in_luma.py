import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import comb, resampler, stimulus  # noqa: E402

# Chroma left in luma, as a share of the subcarrier on the comb's middle line, that any coloured bar of
# any measured line may show. A whole-sample realignment leaves 7% or more at 100 ppm in every format,
# and sub-sample edges leave under 3%.
LIMIT_PCT = 5.0

# Camera noise is left out. On the 90 to 120 samples of a bar it alone reads as about 2% of the
# subcarrier, and up to 6%, which would hide what the comb leaves.
NOISE = False

# Coloured bars carry at least 250 codes of subcarrier; less means that a window missed its bar
SUBCARRIER_MIN = 100.0

# Standards as on cfg_std, with the camera of each
FORMATS = {
    "ntsc_960h": (2, "ntsc", "960h"),
    "pal_960h": (3, "pal", "960h"),
    "ntsc_720h": (0, "ntsc", "720h"),
    "pal_720h": (1, "pal", "720h"),
}
RATES_PPM = (100, -100, 0)

# Lines after the relock that the loop needs to pull the step to the camera
SETTLE_LINES = 12
MEASURED_LINES = 24


def whole_sample_edges(front_end):
    """Make the slicer report every sync edge on the sample before the threshold, as a whole-sample
    realignment would."""
    turn = front_end.turn

    def truncated(a, b):
        result = turn(a, b)
        result["edge_pos"] &= ~((1 << resampler.FRACTION_BITS) - 1)
        return result

    front_end.turn = truncated


def separated_lines(std, camera, whole_samples):
    """Luma, chroma and step of each line that the comb separates, in grid samples from the first guard
    sample, for the lines after the loop has settled."""
    line_samples = stimulus.line_samples(camera)
    count = int(line_samples * (SETTLE_LINES + MEASURED_LINES + 6))
    codes = stimulus.generate([(0, camera)], count + count % 2, noise=NOISE)

    front = resampler.FrontEndResampler(std)
    if whole_samples:
        whole_sample_edges(front.front_end)
    separation = comb.Comb()
    lines = []
    luma = {}
    chroma = {}
    locked_line = None
    for n in range(0, len(codes), 2):
        grid = front.turn(codes[n], codes[n + 1])
        if locked_line is None and not front.resampler.hunt:
            locked_line = len(lines)
        out = separation.turn(grid)
        if not out["pair"]:
            continue
        if out["line_start"] and luma:
            lines.append((luma, chroma, front.resampler.step))
            luma = {}
            chroma = {}
        luma[out["index"]] = out["y0"]
        luma[out["index"] + 1] = out["y1"]
        chroma[out["index"]] = out["c0"]
        chroma[out["index"] + 1] = out["c1"]
    if locked_line is None:
        raise RuntimeError("the line lock never left its hunt")
    first = locked_line + SETTLE_LINES
    if len(lines) < first + MEASURED_LINES:
        raise RuntimeError("only %d lines separated, %d needed" % (len(lines), first + MEASURED_LINES))
    return lines[first:first + MEASURED_LINES]


def tone_amplitude(values, cycles_per_sample):
    """Amplitude of the tone of the given frequency in a least-squares fit with an offset."""
    n = np.arange(len(values))
    basis = np.column_stack([np.ones(len(values)), np.cos(2 * np.pi * cycles_per_sample * n),
                             np.sin(2 * np.pi * cycles_per_sample * n)])
    solution, *_ = np.linalg.lstsq(basis, np.asarray(values, dtype=float), rcond=None)
    return float(np.hypot(solution[1], solution[2]))


def leak_per_bar(std, line, subcarrier_mhz):
    """Chroma left in luma of the six coloured bars of one line, in percent of the subcarrier on the
    comb's middle line (luma plus chroma)."""
    luma, chroma, step = line
    active = resampler.ACTIVE_SAMPLES[std]
    cycles = subcarrier_mhz / stimulus.AFE_RATE_MHZ * step / resampler.STEP_ONE
    leaks = []
    for bar in range(1, 7):
        centre = comb.GUARD + (2 * bar + 1) * active // 16
        half = active // 32
        positions = range(centre - half, centre + half)
        y = [luma[p] for p in positions]
        composite = [luma[p] + chroma[p] for p in positions]
        subcarrier = tone_amplitude(composite, cycles)
        if subcarrier < SUBCARRIER_MIN:
            raise RuntimeError("bar %d carries only %.0f codes of subcarrier" % (bar, subcarrier))
        leaks.append(100.0 * tone_amplitude(y, cycles) / subcarrier)
    return leaks


def main():
    parser = argparse.ArgumentParser(description="Chroma left in luma by the comb for cameras off rate.")
    parser.add_argument("--formats", nargs="+", choices=sorted(FORMATS), default=sorted(FORMATS))
    parser.add_argument("--whole-sample-edges", action="store_true",
                        help="time sync edges to whole samples, the realignment that the review rejected")
    parser.add_argument("--free-subcarrier", action="store_true",
                        help="keep the subcarrier at its nominal frequency while the lines are off rate")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit in percent")
    args = parser.parse_args()

    failed = False
    print("%-10s %6s %8s %8s  %s" % ("format", "ppm", "mean %", "worst %", "worst bar and line"))
    for name in args.formats:
        std, standard, content = FORMATS[name]
        for ppm in RATES_PPM:
            rate = 1.0 + ppm * 1e-6
            camera = stimulus.Camera(standard, content, rate=rate, line=30, position_us=20.0,
                                     subcarrier_locked=not args.free_subcarrier)
            lines = separated_lines(std, camera, args.whole_sample_edges)
            subcarrier = stimulus.STANDARDS[standard].subcarrier_mhz * (1.0 if args.free_subcarrier else rate)
            table = [leak_per_bar(std, line, subcarrier) for line in lines]
            flat = [leak for row in table for leak in row]
            worst = max(flat)
            where = flat.index(worst)
            print("%-10s %+6d %8.2f %8.2f  bar %d of line %d" % (name, ppm, sum(flat) / len(flat), worst,
                                                                where % 6 + 1, where // 6 + 1))
            failed |= worst > args.limit
    if failed:
        print("FAIL: chroma left in luma above %.1f%% of the subcarrier" % args.limit)
        return 1
    print("PASS: chroma left in luma at most %.1f%% of the subcarrier" % args.limit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
