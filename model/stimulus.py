import math
from dataclasses import dataclass, replace

# AFE CODES
AFE_RATE_MHZ = 36.0
SYNC_TIP = 16
BLANKING = 240
WHITE = 800
CODES_PER_IRE = (WHITE - BLANKING) / 100.0
SYNC_IRE = (BLANKING - SYNC_TIP) / CODES_PER_IRE

# Edges are raised-cosine ramps, timed at their 50% points
SYNC_RISE_US = 0.14
BURST_RISE_US = 0.3


@dataclass(frozen=True)
class Standard:
    name: str
    lines: int
    line_us: float
    sync_us: float
    equalizing_us: float
    front_porch_us: float
    picture_start_us: float
    burst_start_us: float
    burst_cycles: int
    burst_ire: float
    subcarrier_mhz: float
    pal: bool


NTSC = Standard("ntsc", 525, 2288 / AFE_RATE_MHZ, 4.7, 2.3, 1.5, 9.4, 5.3, 9, 20.0, 315 / 88, False)
PAL = Standard("pal", 625, 2304 / AFE_RATE_MHZ, 4.7, 2.35, 1.65, 10.5, 5.6, 10, 150 / 7, 4.43361875, True)
STANDARDS = {"ntsc": NTSC, "pal": PAL}


# CONTENT WINDOWS
# Digital active line of each format, from 0H, in microseconds
CONTENT_WINDOW_US = {
    ("ntsc", "720h"): (122 / 13.5, 720 / 13.5),
    ("pal", "720h"): (132 / 13.5, 720 / 13.5),
    ("ntsc", "960h"): (162 / 18.0, 960 / 18.0),
    ("pal", "960h"): (176 / 18.0, 960 / 18.0),
}
CONTENT_RISE_US = {"720h": 0.14, "960h": 0.1}

# Blocks of black and of `amplitude` alternate, black first, with edges of BLOCK_RISE_US
BLOCK_US = 2.56
BLOCK_RISE_US = 0.2

# Grey parts of equal width in IRE, no colour
GREY_PARTS = (60.0, 60.0, 20.0, 60.0, 60.0, 75.0, 60.0, 60.0)

# Test chart, in microseconds after 0H of a 960H NTSC line and at the same fractions of other lines:
# black, the eight colour bars of 75% at CHART_BAR_US each, black, a 90% block, a ramp from 5% to
# 95%, black, fourteen blocks alternately of 20% and 75%, and a 50% part, each part as (end, start
# level, end level) in IRE, the bars' parts None
CHART_LINE_US = 2288 / 36.0
CHART_START_US = 10.2
CHART_BAR_US = 1.91
CHART_BLOCKS = 14
CHART_BLOCKS_END_US = 60.7
CHART_PARTS = ((11.1, 0.0, 0.0), (11.1 + 8 * CHART_BAR_US, None, None), (28.3, 0.0, 0.0), (30.5, 90.0, 90.0),
               (32.7, 5.0, 95.0), (35.9, 0.0, 0.0)) + tuple(
    (35.9 + (k + 1) * (CHART_BLOCKS_END_US - 35.9) / CHART_BLOCKS, 20.0 if k % 2 == 0 else 75.0,
     20.0 if k % 2 == 0 else 75.0) for k in range(CHART_BLOCKS)) + ((62.6, 50.0, 50.0),)
CHART_AMPLITUDE = 75.0

BAR_NAMES = ("white", "yellow", "cyan", "green", "magenta", "red", "blue", "black")
BAR_RGB = ((1, 1, 1), (1, 1, 0), (0, 1, 1), (0, 1, 0), (1, 0, 1), (1, 0, 0), (0, 0, 1), (0, 0, 0))


def bar_yuv(index, amplitude):
    r, g, b = (amplitude * c for c in BAR_RGB[index])
    y = 0.299 * r + 0.587 * g + 0.114 * b
    return y, 0.492 * (b - y), 0.877 * (r - y)


def bar_signs(index):
    """Expected signs of (Cb, Cr) for a bar: -1, 0 or +1."""
    _, u, v = bar_yuv(index, 100.0)
    return (0 if abs(u) < 1 else (1 if u > 0 else -1), 0 if abs(v) < 1 else (1 if v > 0 else -1))


# VERTICAL INTERVAL
# Pulses by half-line index h = 2 * (line - 1) + half within the frame
def _half_line_table(standard):
    table = {}
    if standard.name == "ntsc":
        for h in list(range(0, 6)) + list(range(12, 18)) + list(range(525, 531)) + list(range(537, 543)):
            table[h] = "equalizing"
        for h in list(range(6, 12)) + list(range(531, 537)):
            table[h] = "broad"
        table[543] = None
    else:
        for h in list(range(1245, 1250)) + list(range(5, 10)) + list(range(620, 625)) + list(range(630, 635)):
            table[h] = "equalizing"
        for h in list(range(0, 5)) + list(range(625, 630)):
            table[h] = "broad"
        table[635] = None
        table[619] = None
    return table


_HALF_LINES = {name: _half_line_table(std) for name, std in STANDARDS.items()}


def _pulse_kind(standard, half_line):
    table = _HALF_LINES[standard.name]
    if half_line in table:
        return table[half_line]
    return "horizontal" if half_line % 2 == 0 else None


def _pulse_width_us(standard, kind):
    if kind == "horizontal":
        return standard.sync_us
    if kind == "equalizing":
        return standard.equalizing_us
    return standard.line_us / 2 - standard.sync_us


def picture_extent(standard, line):
    """Part of a frame line that carries picture, as (start, end) in line fractions, or None."""
    if standard.name == "ntsc":
        if 22 <= line <= 262 or 284 <= line <= 525:
            return (0.0, 1.0)
        if line == 263:
            return (0.0, 0.5)
        if line == 283:
            return (0.5, 1.0)
        return None
    if 24 <= line <= 310 or 336 <= line <= 622:
        return (0.0, 1.0)
    if line == 23:
        return (0.5, 1.0)
    if line == 623:
        return (0.0, 0.5)
    return None


def has_burst(standard, line):
    if standard.name == "ntsc":
        return 10 <= line <= 263 or 273 <= line <= 525
    return 6 <= line <= 310 or 319 <= line <= 623


def first_field(standard, line):
    """True for frame lines of the first field, counted from the field's vertical sync."""
    if standard.name == "ntsc":
        return 4 <= line <= 265
    return 1 <= line <= 312


def _smooth(x):
    if x <= -0.5:
        return 0.0
    if x >= 0.5:
        return 1.0
    return 0.5 - 0.5 * math.cos(math.pi * (x + 0.5))


# CAMERA
@dataclass(frozen=True)
class Camera:
    """One composite camera.

    rate scales the camera's horizontal and vertical timing (1.01 is a camera 1% fast, whose lines are
    1% shorter). The subcarrier keeps its nominal frequency, unless subcarrier_locked scales it with
    the lines, as in a camera that derives both from one crystal. line and position_us give the frame
    line and the time after its 0H at AFE sample 0 of the camera's segment. picture is "bars", colour
    bars of `amplitude`, "blocks", black and white blocks with no colour, white at `amplitude`, or
    "grey", eight parts in the places of the bars at the levels of GREY_PARTS, with no colour, or
    "chart", the parts of CHART_PARTS at their fractions of the line, whatever the content. A
    camera without horizontal_sync leaves out the H sync pulses of its lines and keeps their burst and
    picture. gain scales the signal about blanking, as the AFE sees a camera whose signal reaches it
    at that fraction of its nominal level (0.8 puts the sync tip at 61 codes).
    """
    standard: str = "ntsc"
    content: str = "960h"
    amplitude: float = 100.0
    rate: float = 1.0
    line: int = 22
    position_us: float = 0.0
    subcarrier_phase: float = 0.0
    subcarrier_locked: bool = False
    picture: str = "bars"
    horizontal_sync: bool = True
    gain: float = 1.0

    def with_(self, **changes):
        return replace(self, **changes)


def _composite_ire(camera, t_us):
    std = STANDARDS[camera.standard]
    line_us = std.line_us
    tau = camera.position_us + t_us * camera.rate
    line_offset = math.floor(tau / line_us)
    x = tau - line_offset * line_us
    line = (camera.line - 1 + line_offset) % std.lines + 1

    # Sync pulses of this half-line and its neighbours
    half = line_us / 2
    h0 = 2 * (line - 1) + (1 if x >= half else 0)
    xh = x - (half if x >= half else 0.0)
    depth = 0.0
    for dh in (-1, 0, 1):
        kind = _pulse_kind(std, (h0 + dh) % (2 * std.lines))
        if kind is None or (kind == "horizontal" and not camera.horizontal_sync):
            continue
        start = dh * half
        width = _pulse_width_us(std, kind)
        rise = SYNC_RISE_US / camera.rate
        depth += _smooth((xh - start) / rise) - _smooth((xh - start - width) / rise)
    level = -SYNC_IRE * min(depth, 1.0)

    # Subcarrier on the AFE time base
    subcarrier_mhz = std.subcarrier_mhz * (camera.rate if camera.subcarrier_locked else 1.0)
    phase = 2 * math.pi * (subcarrier_mhz * t_us + camera.subcarrier_phase)
    sin_sc = math.sin(phase)
    cos_sc = math.cos(phase)
    v_sign = 1.0
    if std.pal and line % 2 == 0:
        v_sign = -1.0

    # Burst
    if has_burst(std, line):
        b0 = std.burst_start_us
        b1 = b0 + std.burst_cycles / std.subcarrier_mhz
        rise = BURST_RISE_US / camera.rate
        envelope = _smooth((x - b0) / rise) - _smooth((x - b1) / rise)
        if envelope > 0.0:
            if std.pal:
                burst = std.burst_ire * (-sin_sc + v_sign * cos_sc) / math.sqrt(2)
            else:
                burst = -std.burst_ire * sin_sc
            level += envelope * burst

    # Colour bars or blocks
    extent = picture_extent(std, line)
    if extent is not None and camera.picture == "chart":
        level += _chart_ire(std, extent, x, sin_sc, cos_sc, v_sign)
    elif extent is not None:
        window_start, window_width = CONTENT_WINDOW_US[(camera.standard, camera.content)]
        rise = CONTENT_RISE_US[camera.content]
        p0 = max(window_start, std.picture_start_us, extent[0] * line_us)
        p1 = min(window_start + window_width, line_us - std.front_porch_us, extent[1] * line_us)
        gate = _smooth((x - p0) / rise) - _smooth((x - p1) / rise)
        if gate > 0.0 and camera.picture == "blocks":
            k = int(math.floor((x - window_start) / BLOCK_US + 0.5))
            w = _smooth((x - (window_start + k * BLOCK_US)) / BLOCK_RISE_US)
            y0 = camera.amplitude * ((k - 1) % 2)
            y1 = camera.amplitude * (k % 2)
            level += gate * (y0 + (y1 - y0) * w)
        elif gate > 0.0 and camera.picture == "grey":
            bar_width = window_width / 8
            f = (x - window_start) / bar_width
            k = min(max(int(math.floor(f + 0.5)), 1), 7)
            w = _smooth((x - (window_start + k * bar_width)) / rise)
            y0 = GREY_PARTS[k - 1]
            y1 = GREY_PARTS[k]
            level += gate * (y0 + (y1 - y0) * w)
        elif gate > 0.0:
            bar_width = window_width / 8
            f = (x - window_start) / bar_width
            k = min(max(int(math.floor(f + 0.5)), 1), 7)
            w = _smooth((x - (window_start + k * bar_width)) / rise)
            y0, u0, v0 = bar_yuv(k - 1, camera.amplitude)
            y1, u1, v1 = bar_yuv(k, camera.amplitude)
            y = y0 + (y1 - y0) * w
            u = u0 + (u1 - u0) * w
            v = v0 + (v1 - v0) * w
            level += gate * (y + u * sin_sc + v_sign * v * cos_sc)
    return level


def _chart_parts(scale):
    """Parts of the test chart as (begin, end, low, high, bar) in us after 0H, bar None outside the bars."""
    parts = []
    begin = CHART_START_US
    for end, low, high in CHART_PARTS:
        if low is None:
            for k in range(8):
                parts.append((begin * scale, (begin + CHART_BAR_US) * scale, None, None, k))
                begin += CHART_BAR_US
        else:
            parts.append((begin * scale, end * scale, low, high, None))
            begin = end
    return parts


def _chart_part(part, x):
    begin, end, low, high, bar = part
    if bar is not None:
        return bar_yuv(bar, CHART_AMPLITUDE)
    w = min(max((x - begin) / (end - begin), 0.0), 1.0)
    return low + (high - low) * w, 0.0, 0.0


def _chart_ire(std, extent, x, sin_sc, cos_sc, v_sign):
    """Level of the test chart at x us after 0H. Each edge between parts is a raised-cosine ramp of
    the 960H content's rise, timed at its 50% point."""
    scale = std.line_us / CHART_LINE_US
    rise = CONTENT_RISE_US["960h"]
    parts = _chart_parts(scale)
    p0 = max(parts[0][0], extent[0] * std.line_us)
    p1 = min(parts[-1][1], extent[1] * std.line_us)
    gate = _smooth((x - p0) / rise) - _smooth((x - p1) / rise)
    if gate <= 0.0:
        return 0.0
    k = min(range(1, len(parts)), key=lambda i: abs(parts[i][0] - x))
    w = _smooth((x - parts[k][0]) / rise)
    y0, u0, v0 = _chart_part(parts[k - 1], x)
    y1, u1, v1 = _chart_part(parts[k], x)
    y = y0 + (y1 - y0) * w
    u = u0 + (u1 - u0) * w
    v = v0 + (v1 - v0) * w
    return gate * (y + u * sin_sc + v_sign * v * cos_sc)


# NOISE
class Noise:
    """Triangular noise of -7 to +7 codes from a 16-bit Galois LFSR (x^16 + x^14 + x^13 + x^11 + 1).

    The register advances eight steps per sample, and the noise is the sum of its two low 3-bit
    fields minus 7.
    """

    def __init__(self, seed):
        self.state = (seed & 0xFFFF) or 0xACE1

    def next(self):
        for _ in range(8):
            lsb = self.state & 1
            self.state >>= 1
            if lsb:
                self.state ^= 0xB400
        return (self.state & 7) + ((self.state >> 3) & 7) - 7


# STREAMS
def generate(segments, count, seed=1, noise=True):
    """AFE codes of one channel at 36 MSa/s.

    segments is a list of (first_sample, camera) in sample order, where camera None means no signal
    (the input rests at blanking). Each camera's own time starts at its segment's first sample.
    """
    lfsr = Noise(seed)
    codes = []
    bounds = [s for s, _ in segments[1:]] + [count]
    for (first, camera), end in zip(segments, bounds):
        for n in range(first, end):
            if camera is None:
                ire = 0.0
            else:
                ire = camera.gain * _composite_ire(camera, (n - first) / AFE_RATE_MHZ)
            code = int(math.floor(BLANKING + CODES_PER_IRE * ire + 0.5))
            if noise:
                code += lfsr.next()
            codes.append(min(max(code, 0), 1023))
    return codes


def line_samples(camera):
    """Camera line length in AFE samples (fractional for cameras off the nominal rate)."""
    return STANDARDS[camera.standard].line_us * AFE_RATE_MHZ / camera.rate
