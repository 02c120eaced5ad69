import argparse
import math
import pathlib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent

# STANDARD CODES
# std bit 0 is PAL, bit 1 is 960H, as on grid_std and sep_std
STANDARDS = (0, 1, 2, 3)
STANDARD_NAMES = {0: "720H NTSC", 1: "720H PAL", 2: "960H NTSC", 3: "960H PAL"}
GRID_LINE = {0: 1716, 1: 1728, 2: 2260, 3: 2276}
ACTIVE_START = {0: 244, 1: 264, 2: 308, 3: 336}
ACTIVE_SAMPLES = {0: 1440, 1: 1440, 2: 1920, 3: 1920}
GUARD_SAMPLES = 16
SUBCARRIER_PER_LINE = {0: 227.5, 1: 283.75 + 1 / 625, 2: 227.5, 3: 283.75 + 1 / 625}

# NCO
INCREMENT_BITS = 24
SEP_PHASE_BITS = 20


def nominal_increment(std):
    """Subcarrier cycles per grid sample, in units of 2^-24 cycle."""
    return int(math.floor(SUBCARRIER_PER_LINE[std] / GRID_LINE[std] * (1 << INCREMENT_BITS) + 0.5))


# BURST WINDOWS
# Two halves inside the resampler's burst window. Each half spans a whole number of periods of the
# mixer's double-frequency product, which then cancels from the half's sum.
BURST_FIRST = {0: 161, 1: 163, 2: 201, 3: 208}
BURST_HALF = {0: 15, 1: 21, 2: 30, 3: 32}
BURST_READY_DELAY = 256


def burst_limits(std):
    """Grid x of the first half, the second half, the end, and the point where the result is ready."""
    first = BURST_FIRST[std]
    second = first + BURST_HALF[std]
    end = second + BURST_HALF[std]
    return first, second, end, end + BURST_READY_DELAY


def single_trim(std):
    """A lone sample counts twice, less this many 32nds, to match the gain 2 cos(pi f) of a pair."""
    return int(math.floor((2.0 - 2.0 * pair_gain(std)) * 32 + 0.5))


# ANGLE TABLE FOR THE BURST PHASE
ANGLE_BITS = 12
CORDIC_STEPS = 10


def cordic_angles():
    return [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS) + 0.5))
            for i in range(CORDIC_STEPS)]


# Half-window amplitude below which a line counts as having no burst, after the CORDIC gain
BURST_AMPLITUDE_MIN = 2000

# Per-line phase steps, in 2^-12 cycle
LOCK_LIMIT = 256
HIT_LIMIT = 512

# The resampler's realignment index, where the NCO is set back on the grid
ANCHOR_X = 96


def frequency_change(std, step):
    """Increment change for a line-to-line phase step.

    The step in 2^-12 cycle over one line is 4096 / GRID_LINE of the increment's units. We take a
    quarter of that error, 1024 / GRID_LINE of the step (7/16 for 960H, 9/16 for 720H), because the
    change acts one line after its step was measured.
    """
    if std & 2:
        return (step >> 1) - (step >> 4)
    return (step >> 1) + (step >> 4)


# MIXER TABLES
# Entries sit at the middle of each phase step, so truncating the phase gives no bias
MIX_PHASE_BITS = 8
MIX_SINE_AMPLITUDE = 127
MIX_COSINE_AMPLITUDE = 90
BURST_PHASE_BITS = 8
BURST_AMPLITUDE = 63


def sine_table(phase_bits, amplitude, cosine=False):
    size = 1 << phase_bits
    table = []
    for i in range(size):
        angle = 2 * math.pi * (i + 0.5) / size
        value = math.cos(angle) if cosine else math.sin(angle)
        table.append(int(math.floor(amplitude * value + 0.5)))
    return table


def mirrored(quarter, index, cosine=False):
    """Entry of a full-cycle table rebuilt from its first quarter, as the RTL tables do."""
    size = 4 * len(quarter)
    if cosine:
        index = (index + len(quarter)) % size
    position = index % len(quarter)
    if (index // len(quarter)) % 2:
        position = len(quarter) - 1 - position
    value = quarter[position]
    return -value if index >= size // 2 else value


def quarter_table(phase_bits, amplitude, cosine=False):
    """First quarter of a sine table, checked to rebuild the full sine or cosine table exactly."""
    quarter = sine_table(phase_bits, amplitude)[:1 << (phase_bits - 2)]
    full = sine_table(phase_bits, amplitude, cosine=cosine)
    if any(mirrored(quarter, i, cosine) != value for i, value in enumerate(full)):
        raise ValueError(f"table of amplitude {amplitude} is not symmetric over the cycle")
    return quarter


# CHROMA LOW-PASS
# Symmetric, at the pair rate, with a DC gain of FILTER_SUM / 256
FILTER_SUM = 272
FILTER_PASS = {7: 0.04, 9: 0.05, 11: 0.06, 13: 0.07, 15: 0.08}
FILTER_STOP = 0.22
FILTER_STOP_WEIGHT = 30.0
TAP_CHOICES = (7, 9, 11, 13, 15)


def filter_taps(taps):
    """Weighted least-squares low-pass, rounded to integers that sum to FILTER_SUM."""
    half = taps // 2
    freq = np.linspace(0.0, 0.5, 801)
    basis = np.ones((freq.size, half + 1))
    for k in range(1, half + 1):
        basis[:, k] = 2.0 * np.cos(2 * np.pi * freq * k)
    band = FILTER_PASS[taps]
    desired = np.where(freq <= band, 1.0, 0.0)
    weight = np.where(freq <= band, 1.0, np.where(freq >= FILTER_STOP, FILTER_STOP_WEIGHT, 0.0))
    a = basis * weight[:, None]
    b = desired * weight
    # DC gain held at exactly one through a Lagrange row
    kkt = np.zeros((half + 2, half + 2))
    kkt[:half + 1, :half + 1] = 2.0 * a.T @ a
    kkt[:half + 1, half + 1] = basis[0]
    kkt[half + 1, :half + 1] = basis[0]
    rhs = np.concatenate([2.0 * a.T @ b, [1.0]])
    side = np.linalg.solve(kkt, rhs)[:half + 1]
    scaled = side * FILTER_SUM
    rounded = [int(math.floor(v + 0.5)) for v in scaled]
    error = FILTER_SUM - (rounded[0] + 2 * sum(rounded[1:]))
    rounded[0] += error
    return [rounded[half - i] if i <= half else rounded[i - half] for i in range(taps)]


def filter_response(taps, freq):
    h = filter_taps(taps)
    half = taps // 2
    value = sum(h[i] * math.cos(2 * math.pi * freq * (i - half)) for i in range(taps))
    return value / FILTER_SUM


# CHROMA GAIN
# The pair sum scales chroma by cos(pi f); the gain is exact for 720H PAL and trimmed down by
# CORRECTION / 128 for the other standards.
def pair_gain(std):
    return math.cos(math.pi * nominal_increment(std) / (1 << INCREMENT_BITS))


def correction(std):
    ratio = pair_gain(1) / pair_gain(std)
    return int(math.floor((1.0 - ratio) * 128 + 0.5))


# LUMA GAIN
# Y = 16 + (y0 + y1) * 25 / 128, white at 560 gives 234.75
LUMA_MULTIPLIER = 25
LUMA_SHIFT = 5
LUMA_OFFSET = 16 << 2
CHROMA_OFFSET = 128 << 2


# RTL PACKAGE
def case_function(lines, name, width, index_bits, table, signed=True):
    kind = f"logic signed [{width - 1}:0]" if signed else f"logic [{width - 1}:0]"
    lines.append(f"  function automatic {kind} {name}(input logic [{index_bits - 1}:0] phase);")
    lines.append("    case (phase)")
    for i, value in enumerate(table):
        literal = f"-{width}'sd{-value}" if value < 0 else f"{width}'sd{value}"
        if not signed:
            literal = f"{width}'d{value}"
        lines.append(f"      {index_bits}'d{i}: {name} = {literal};")
    lines.append(f"      default: {name} = '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")


def standard_function(lines, name, width, values):
    lines.append(f"  function automatic logic [{width - 1}:0] {name}(input logic [1:0] standard);")
    lines.append("    case (standard)")
    for std in STANDARDS:
        lines.append(f"      2'd{std}: {name} = {width}'d{values[std]};")
    lines.append(f"      default: {name} = '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")


QUARTER_FUNCTIONS = """  // FULL-CYCLE TABLES
  function automatic logic signed [7:0] mix_sine(input logic [7:0] phase);
    logic [6:0] magnitude;
    magnitude = mix_sine_quarter(phase[6] ? ~phase[5:0] : phase[5:0]);
    mix_sine = phase[7] ? -8'(magnitude) : 8'(magnitude);
  endfunction

  function automatic logic signed [7:0] mix_cosine(input logic [7:0] phase);
    logic [6:0] magnitude;
    magnitude = mix_cosine_quarter(phase[6] ? phase[5:0] : ~phase[5:0]);
    mix_cosine = (phase[7] ^ phase[6]) ? -8'(magnitude) : 8'(magnitude);
  endfunction

  function automatic logic signed [6:0] burst_sine(input logic [7:0] phase);
    logic [5:0] magnitude;
    magnitude = burst_quarter(phase[6] ? ~phase[5:0] : phase[5:0]);
    burst_sine = phase[7] ? -7'(magnitude) : 7'(magnitude);
  endfunction

  function automatic logic signed [6:0] burst_cosine(input logic [7:0] phase);
    logic [5:0] magnitude;
    magnitude = burst_quarter(phase[6] ? phase[5:0] : ~phase[5:0]);
    burst_cosine = (phase[7] ^ phase[6]) ? -7'(magnitude) : 7'(magnitude);
  endfunction
"""


def package_text():
    lines = ["// Generated by model/gen_demod_tables.py; do not edit. Constants of chroma_demod.",
             "package chroma_demod_pkg;", ""]

    lines.append("  // NCO AND BURST")
    standard_function(lines, "nominal_increment", 24, {s: nominal_increment(s) for s in STANDARDS})
    limits = {s: burst_limits(s) for s in STANDARDS}
    standard_function(lines, "burst_first", 11, {s: limits[s][0] for s in STANDARDS})
    standard_function(lines, "burst_second", 11, {s: limits[s][1] for s in STANDARDS})
    standard_function(lines, "burst_end", 11, {s: limits[s][2] for s in STANDARDS})
    standard_function(lines, "burst_ready", 11, {s: limits[s][3] for s in STANDARDS})
    standard_function(lines, "sep_start", 11, {s: ACTIVE_START[s] - GUARD_SAMPLES for s in STANDARDS})
    standard_function(lines, "chroma_correction", 4, {s: correction(s) for s in STANDARDS})
    standard_function(lines, "single_trim", 4, {s: single_trim(s) for s in STANDARDS})
    standard_function(lines, "grid_line", 12, GRID_LINE)

    lines.append(f"  localparam int BURST_AMPLITUDE_MIN = {BURST_AMPLITUDE_MIN};")
    lines.append(f"  localparam int LOCK_LIMIT = {LOCK_LIMIT};")
    lines.append(f"  localparam int HIT_LIMIT = {HIT_LIMIT};")
    lines.append(f"  localparam int ANCHOR_X = {ANCHOR_X};")
    lines.append(f"  localparam int GUARD_PAIRS = {GUARD_SAMPLES // 2};")
    lines.append(f"  localparam int LUMA_OFFSET = {LUMA_OFFSET};")
    lines.append(f"  localparam int CHROMA_OFFSET = {CHROMA_OFFSET};")
    lines.append("")

    lines.append("  // CORDIC ANGLES")
    lines.append(f"  function automatic logic [{ANGLE_BITS - 1}:0] cordic_angle(input logic [3:0] step);")
    lines.append("    case (step)")
    for i, value in enumerate(cordic_angles()):
        lines.append(f"      4'd{i}: cordic_angle = {ANGLE_BITS}'d{value};")
    lines.append("      default: cordic_angle = '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    lines.append("  // CHROMA LOW-PASS")
    lines.append("  function automatic int filter_coefficient(input int taps, input int position);")
    lines.append("    filter_coefficient = 0;")
    for taps in TAP_CHOICES:
        h = filter_taps(taps)
        for i in range(taps // 2 + 1):
            lines.append(f"    if (taps == {taps} && position == {i}) filter_coefficient = {h[i]};")
    lines.append("  endfunction")
    lines.append("")

    # The tables hold the first quarter of a sine, whose samples lie at the middle of each phase step,
    # so the other quarters are exact mirrors and negations of it.
    lines.append("  // MIXER TABLES")
    case_function(lines, "mix_sine_quarter", 7, MIX_PHASE_BITS - 2,
                  quarter_table(MIX_PHASE_BITS, MIX_SINE_AMPLITUDE), signed=False)
    case_function(lines, "mix_cosine_quarter", 7, MIX_PHASE_BITS - 2,
                  quarter_table(MIX_PHASE_BITS, MIX_COSINE_AMPLITUDE, cosine=True), signed=False)
    sine = quarter_table(BURST_PHASE_BITS, BURST_AMPLITUDE)
    if sine != quarter_table(BURST_PHASE_BITS, BURST_AMPLITUDE, cosine=True):
        raise ValueError("burst sine and cosine differ in their quarter")
    case_function(lines, "burst_quarter", 6, BURST_PHASE_BITS - 2, sine, signed=False)
    lines.extend(QUARTER_FUNCTIONS.splitlines())
    lines.append("")

    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write rtl/chroma_demod_pkg.sv from the demodulator constants.")
    parser.add_argument("--output", default=str(ROOT / "rtl" / "chroma_demod_pkg.sv"))
    parser.add_argument("--report", action="store_true", help="print the constants instead")
    args = parser.parse_args()
    if args.report:
        for std in STANDARDS:
            print(STANDARD_NAMES[std], nominal_increment(std), burst_limits(std), correction(std),
                  round(pair_gain(std), 5))
        for taps in TAP_CHOICES:
            h = filter_taps(taps)
            print(taps, h, sum(h), [round(20 * math.log10(abs(filter_response(taps, f)) + 1e-9), 1)
                                    for f in (0.05, 0.1, 0.2, 0.25, 0.3, 0.4, 0.5)])
        return
    pathlib.Path(args.output).write_text(package_text())


if __name__ == "__main__":
    main()
