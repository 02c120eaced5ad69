try:
    from .resampler_coeff import INTERP_TAPS
except ImportError:
    from resampler_coeff import INTERP_TAPS

# STANDARD CODES
# std bit 0 is PAL, bit 1 is 960H, as on cfg_std and grid_std
PAL = 1
WIDE = 2

INPUT_LINE = {0: 2288, 1: 2304, 2: 2288, 3: 2304}
GRID_LINE = {0: 1716, 1: 1728, 2: 2260, 3: 2276}
FRAME_LINES = {0: 525, 1: 625, 2: 525, 3: 625}
STEP_ONE = 1 << 23
STEP_MAX = (1 << 24) - 1
NOMINAL_STEP = {s: (INPUT_LINE[s] * 2 * STEP_ONE + GRID_LINE[s]) // (2 * GRID_LINE[s]) for s in range(4)}

# A loaded step is held to the steps of cameras 1% fast and 1% slow, by the 960H bit
STEP_LOW = {0: 11074070, 1: 8407730}
STEP_HIGH = {0: 11297789, 1: 8578321}


def bounded_step(std, value):
    wide = std >> 1 & 1
    return min(max(value & STEP_MAX, STEP_LOW[wide]), STEP_HIGH[wide])

# Grid windows, in grid samples from x = 0
ACTIVE_START = {0: 244, 1: 264, 2: 308, 3: 336}
ACTIVE_SAMPLES = {0: 1440, 1: 1440, 2: 1920, 3: 1920}
GUARD_SAMPLES = 16
BURST_START = {0: 152, 1: 160, 2: 200, 3: 208}
BURST_SAMPLES = {0: 48, 1: 48, 2: 64, 3: 64}

# FRONT END CONSTANTS
# Levels are in units of an eighth of an AFE code, as the sync low-pass keeps them
LEVEL_RESET_BLANK = 240 << 3
LEVEL_RESET_TIP = 16 << 3
HYSTERESIS = 24 << 3
COUNT_MAX = 255
GLITCH_TURNS = 16
HSYNC_MIN_TURNS = 64
HSYNC_MAX_TURNS = 112
BROAD_TURNS = 160
TIP_WINDOW = (16, 31)
BLANK_WINDOW = (62, 77)
# Levels are taken only from samples that a camera at the expected AFE codes can give there: blanking
# within 64 codes of 240 and a sync tip at 96 codes or below
BLANK_RANGE = (176 << 3, 304 << 3)
TIP_HIGHEST = 96 << 3
FRACTION_BITS = 8

# RESAMPLER CONSTANTS
PHASE_ONE = 1 << 24
PHASE_INT_BITS = 9
EDGE_LAG = 1229
CHECK_X = 64
REALIGN_X = 96
RELOCK_X = {0: 224, 1: 224, 2: 288, 3: 288}
WINDOW = 28 << 8
MISS_LIMIT = 7
VSYNC_LINE = {0: (4, 266), 1: (1, 313), 2: (4, 266), 3: (1, 313)}
AGE_MAX = 255


def field_of(std, line):
    """BT.656 F bit of a frame line."""
    if std & PAL:
        return 1 if line >= 313 else 0
    return 1 if line <= 3 or line >= 266 else 0


def vblank_of(std, line):
    """BT.656 V bit of a frame line."""
    if std & PAL:
        return 1 if line <= 22 or 311 <= line <= 335 or line >= 624 else 0
    return 1 if line <= 19 or 264 <= line <= 282 else 0


def interpolate(taps, phase):
    c = INTERP_TAPS[phase]
    total = taps[0] * c[0] + taps[1] * c[1] + taps[2] * c[2] + taps[3] * c[3]
    return (total + 128) >> 8


class FrontEnd:
    """Clamp, sync low-pass, slicer and pulse classification of one channel, one turn at a time."""

    def __init__(self):
        self.clear()

    def clear(self):
        """Context after a clear or a restart of the hunt: reset levels, to be measured again."""
        self.blank = LEVEL_RESET_BLANK
        self.tip = LEVEL_RESET_TIP
        self.armed = False
        self.measured = False
        self.pause()

    def pause(self):
        """Sync state after a clear or a pause of the turns: inside a pulse that ends with no class, so
        that a pulse cut by the release or restart is neither timed nor classed, and the clamp window
        waits for a full H sync. The low-pass restarts at the first sample of the next turn."""
        self.level = LEVEL_RESET_TIP
        self.restart = True
        self.in_pulse = True
        self.after_hsync = False
        self.count = COUNT_MAX

    def turn(self, a, b):
        # Sync low-pass
        y0 = self.level
        y1 = a << 3 if self.restart else y0 - (y0 >> 3) + a
        y2 = y1 - (y1 >> 3) + b
        threshold = (self.blank + self.tip + 1) >> 1
        release = threshold + HYSTERESIS
        count_now = min(self.count + 1, COUNT_MAX)

        # Slicer, first then second sample
        pulse = self.in_pulse
        enter_a = not pulse and y1 < threshold
        exit_a = pulse and y1 >= release
        pulse_a = enter_a or (pulse and not exit_a)
        enter_b = not pulse_a and y2 < threshold
        exit_b = pulse_a and y2 >= release
        pulse_b = enter_b or (pulse_a and not exit_b)
        enter = enter_a or enter_b
        leave = exit_a or exit_b

        # Leading edge between the two samples either side of the threshold
        before = y1 if enter_b else y0
        after = y2 if enter_b else y1
        edge = enter and before >= threshold
        edge_pos = 0
        if edge:
            fraction = ((before - threshold) << FRACTION_BITS) // (before - after)
            edge_pos = ((2 if enter_b else 1) << FRACTION_BITS) + fraction

        # Pulse classes
        width = 0 if (enter_a and exit_b) else count_now
        hsync = leave and HSYNC_MIN_TURNS <= width <= HSYNC_MAX_TURNS
        broad = pulse_b and not enter and count_now == BROAD_TURNS
        vsync = broad and self.armed

        # Clamp with the level held at the start of the turn
        blank_code = (self.blank + 4) >> 3
        s0 = a - blank_code
        s1 = b - blank_code

        # Level tracking. Until the first blanking window after an H sync, each window starts from the
        # level itself, and edges and H syncs are not passed on, since they were sliced against levels
        # that the camera may not have.
        measured = self.measured
        if (self.after_hsync and BLANK_WINDOW[0] <= count_now <= BLANK_WINDOW[1]
                and BLANK_RANGE[0] <= y2 <= BLANK_RANGE[1]):
            if measured:
                self.blank += (y2 - self.blank) >> 3
            else:
                self.blank = y2
            self.measured = True
        if self.in_pulse and TIP_WINDOW[0] <= count_now <= TIP_WINDOW[1] and y2 <= TIP_HIGHEST:
            if measured or count_now != TIP_WINDOW[0]:
                self.tip += (y2 - self.tip) >> 3
            else:
                self.tip = y2

        # Context update
        self.level = y2
        self.restart = False
        self.in_pulse = pulse_b
        if enter:
            self.after_hsync = False
        elif hsync:
            self.after_hsync = True
        self.count = 0 if (enter or hsync) else count_now
        if hsync:
            self.armed = True
        elif broad:
            self.armed = False
        return {"s0": s0, "s1": s1, "edge": edge and measured, "edge_pos": edge_pos if measured else 0,
                "hsync": hsync and measured, "vsync": vsync}


class Resampler:
    """Line-locked grid of one channel, one turn at a time."""

    def __init__(self, std, step=None):
        self.std = std
        self.step = NOMINAL_STEP[std] if step is None else bounded_step(std, step)
        self.phase = 0
        self.history = [0, 0, 0]
        self.x = 0
        self.line = 0
        self.edge_pending = False
        self.edge_age = 0
        self.edge_pos = 0
        self.hunt = True
        self.misses = 0
        self.accepted = False
        self.start_pending = False
        self.clear_pending = False

    def next_line(self, line):
        return 1 if line == FRAME_LINES[self.std] else line + 1

    def turn(self, fe):
        std = self.std
        grid_line = GRID_LINE[std]
        x_start = self.x

        # Grid positions of this turn, relative to the sample before the oldest one held
        step24 = self.step << 1
        p0 = self.phase - 2 * PHASE_ONE
        p1 = p0 + step24
        p2 = p1 + step24
        count = (1 if p0 < 0 else 0) + (1 if p1 < 0 else 0)

        # Edge position and realignment targets, in 1/256 and 1/4096 sample
        age = min(self.edge_age + 1, AGE_MAX)
        edge = self.edge_pos - (age << 9) - EDGE_LAG
        step12 = self.step >> 11
        check_offset = (step12 << 6) + (step12 if self.x & 1 else 0)
        realign_offset = (step12 << 6) + (step12 << 5)
        if std & WIDE:
            relock_offset = (step12 << 8) + (step12 << 5)
        else:
            relock_offset = (step12 << 8) - (step12 << 5)
        error = edge + (check_offset >> 4) - (self.phase >> 16)
        realign = (edge << 4) + realign_offset
        relock_pos = (edge << 4) + relock_offset

        # Interpolation
        window = self.history + [fe["s0"], fe["s1"]]
        base = (self.phase >> 24) & 1
        out0 = interpolate(window[base:base + 4], (self.phase >> 18) & 63)
        out1 = interpolate(window[1:5], (p1 >> 18) & 63)

        # Grid index and line boundaries
        straddle = count == 2 and self.x == grid_line - 1
        line_start = count >= 1 and (self.x == 0 or straddle or self.start_pending)
        wrap = line_start and not self.start_pending
        tag_line = self.next_line(self.line) if line_start else self.line
        grid = {
            "count": 1 if straddle else count,
            "s0": out1 if straddle else out0,
            "s1": out1,
            "x": 0 if straddle else self.x,
            "line_start": line_start,
            "field": field_of(std, tag_line),
            "vblank": vblank_of(std, tag_line),
            "line": tag_line,
            "std": std,
        }
        x_next = self.x + count
        if x_next >= grid_line:
            x_next -= grid_line

        # Line-lock decisions
        check = self.edge_pending and not self.hunt and (self.x >> 1) == CHECK_X >> 1
        accept = check and -WINDOW <= error <= WINDOW
        relock = self.hunt and fe["hsync"] and self.edge_pending and relock_pos >= 2 << 12

        # Context update. The hunt restarts every eighth missed line, and the front end then measures
        # the camera again, unless the channel relocks first (clear_pending, taken by
        # FrontEndResampler).
        if wrap:
            if self.accepted:
                self.misses = 0
            elif self.misses == MISS_LIMIT:
                self.hunt = True
                self.step = NOMINAL_STEP[std]
                self.misses = 0
                self.clear_pending = True
            else:
                self.misses += 1
            self.accepted = False
        phase = p2 if count == 2 else (p1 if count == 1 else p0)
        if accept:
            self.accepted = True
            trimmed = self.step + (error << 3)
            self.step = min(max(trimmed, STEP_ONE), STEP_MAX)
            phase = (realign - (2 << 12)) << 12
            x_next = REALIGN_X
        if relock:
            self.hunt = False
            self.misses = 0
            self.accepted = True
            self.clear_pending = False
            phase = (relock_pos - (2 << 12)) << 12
            x_next = RELOCK_X[std]
        self.phase = phase
        self.start_pending = relock or (self.start_pending and count == 0)
        self.x = x_next
        self.line = tag_line
        if fe["vsync"]:
            self.line = VSYNC_LINE[std][1 if x_start >= grid_line // 2 else 0]
        if check or relock:
            self.edge_pending = False
        if fe["edge"]:
            self.edge_pending = True
            self.edge_age = 0
            self.edge_pos = fe["edge_pos"]
        else:
            self.edge_age = age
        self.history = window[2:5]
        return grid


class FrontEndResampler:
    """Front end and resampler of one channel: turn(a, b) takes the turn's two AFE codes, earlier
    first, and returns the grid bus of that turn as a dict."""

    def __init__(self, std, step=None):
        self.front_end = FrontEnd()
        self.resampler = Resampler(std, step)
        self.last_front_end = None
        self.clear_next = False
        self.clears = 0

    @property
    def locked(self):
        return not self.resampler.hunt

    def turn(self, a, b):
        # A clear that the resampler sent after its last turn is taken before this turn
        if self.clear_next:
            self.clear_next = False
            self.front_end.clear()
        fe = self.front_end.turn(a, b)
        self.last_front_end = fe

        # The resampler sends a restart's clear after the first turn of the hunt that neither relocked
        # nor is followed by a turn with an H sync, on which it may relock. A relock ends the hunt and
        # the clear is not sent.
        if self.resampler.clear_pending and not fe["hsync"]:
            self.resampler.clear_pending = False
            self.clear_next = True
            self.clears += 1
        return self.resampler.turn(fe)
