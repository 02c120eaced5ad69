try:
    from . import gen_demod_tables as tables
except ImportError:
    import gen_demod_tables as tables

MASK24 = (1 << 24) - 1
MASK20 = (1 << 20) - 1
MASK12 = (1 << 12) - 1

BURST_SINE = tables.sine_table(tables.BURST_PHASE_BITS, tables.BURST_AMPLITUDE)
BURST_COSINE = tables.sine_table(tables.BURST_PHASE_BITS, tables.BURST_AMPLITUDE, cosine=True)
MIX_SINE = tables.sine_table(tables.MIX_PHASE_BITS, tables.MIX_SINE_AMPLITUDE)
MIX_COSINE = tables.sine_table(tables.MIX_PHASE_BITS, tables.MIX_COSINE_AMPLITUDE, cosine=True)
CORDIC_ANGLES = tables.cordic_angles()


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def clip(value, low, high):
    return min(max(value, low), high)


def cordic(u, v):
    """Angle of (u, v) in 2^-12 cycle and the magnitude times the CORDIC gain."""
    if u < 0:
        x, y, z = -u, -v, 2048
    else:
        x, y, z = u, v, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z & MASK12, x


class DemodPack:
    """Chroma demodulator and byte packer of one channel, turn by turn.

    turn(grid, sep) takes the grid bus and the sep bus of one turn as dicts and returns the bytes that
    the turn yields as a list of (byte, tag), where tag is None or a dict (field, vblank, std) on the
    first byte of a line.
    """

    def __init__(self, nco=None, taps=11):
        self.taps = taps
        self.delay = taps // 2
        self.coefficients = tables.filter_taps(taps)

        # Grid side
        self.phase = 0
        self.end_seen = False
        self.anchor_pending = False
        self.anchor = 0
        self.anchor_late = False
        self.std = 0
        self.line_seen = False
        self.posted = False
        self.ready = False
        self.reference_now = 0
        self.reference_line = 0
        self.offset_line = 0
        self.theta_line = 0
        self.switch_line = False
        self.measured_line = False
        self.aligned_line = False
        self.undecided_line = False
        self.into_anchor = False
        self.aligned = False
        self.locked = False
        self.increment = 0 if nco is None else nco & MASK24
        self.increment_set = nco is not None
        self.accumulators = [0, 0, 0, 0]

        # Angle engine results of the current line
        self.offset_now = 0
        self.theta_now = 0
        self.switch_now = False
        self.measured_now = False
        self.change_now = 0
        self.locked_now = False

        # Sep side
        self.sep_phase = 0
        self.sep_step = 0
        self.sep_switch = False
        self.sep_std = 0
        self.sep_field = 0
        self.sep_vblank = 0
        self.started = False
        self.i_line = [0] * (taps - 1)
        self.q_line = [0] * taps
        self.y_line = [0] * self.delay

    @property
    def burst_locked(self):
        return self.locked

    # GRID SIDE
    def grid_turn(self, g):
        count = g["count"]
        x = g["x"]
        line_start = g["line_start"]
        std = g["std"] if line_start else self.std
        first, second, end, ready_x = tables.burst_limits(std)
        sep_x = tables.ACTIVE_START[std] - tables.GUARD_SAMPLES
        active = count >= 1
        increment = self.increment if self.increment_set else 0

        # Burst mixer
        # After a line whose PAL switch is undecided the reference is turned by that line's burst phase,
        # so the sign of v2 tells whether this burst lies a quarter cycle ahead of it or behind
        half_step = increment >> 1 if count == 2 else 0
        turn = self.theta_line >> 4 if self.undecided_line else 0
        index = wrap((wrap(self.phase + half_step, 24) >> (24 - tables.BURST_PHASE_BITS)) + turn, tables.BURST_PHASE_BITS)
        if count == 2:
            pair = g["s0"] + g["s1"]
        elif count == 1:
            pair = 2 * g["s0"] - ((g["s0"] * tables.single_trim(std)) >> 5)
        else:
            pair = 0
        sample = clip(pair >> 1, -127, 127)
        product_u = (sample * BURST_SINE[index] + 4) >> 3
        product_v = (sample * BURST_COSINE[index] + 4) >> 3
        in_first = active and first <= x < second
        in_second = active and second <= x < end
        if line_start:
            self.accumulators = [0, 0, 0, 0]
        if in_first:
            self.accumulators[0] = signed(self.accumulators[0] + product_u, 16)
            self.accumulators[1] = signed(self.accumulators[1] + product_v, 16)
        if in_second:
            self.accumulators[2] = signed(self.accumulators[2] + product_u, 16)
            self.accumulators[3] = signed(self.accumulators[3] + product_v, 16)

        # Grid anchor
        # The resampler skips the indices before its realignment point and drops the last index of a
        # line that straddles the line start, so the phase follows the grid index and not the samples.
        advance = count
        if active and line_start:
            if x == 0 and not self.end_seen:
                advance = 2
            self.anchor_pending = True
        elif active and self.anchor_pending:
            self.anchor = wrap(self.phase + tables.ANCHOR_X * increment, 24)
            self.anchor_late = bool(x & 2)
            self.anchor_pending = False
        if active:
            self.end_seen = x + count == tables.GRID_LINE[std]

        # Realignment: the line lock accepted the line's edge and restarted the grid at index 96
        if active and not line_start and x == tables.ANCHOR_X:
            self.aligned = not self.into_anchor

        # Line swap: the results of the line that ended become the line state
        if line_start:
            if self.ready:
                self.undecided_line = bool(self.std & 1) and self.measured_now and not self.measured_line
                self.aligned_line = self.aligned
                self.offset_line = self.offset_now
                self.theta_line = self.theta_now
                self.switch_line = self.switch_now
                self.measured_line = self.measured_now
                self.locked = self.locked_now
                if self.increment_set:
                    self.increment = wrap(self.increment + self.change_now, 24)
            else:
                self.switch_line = bool(self.std & 1) and not self.switch_line
                self.measured_line = False
                self.aligned_line = False
                self.undecided_line = False
            self.aligned = False
            self.reference_line = self.reference_now
            self.std = g["std"]
            self.line_seen = True
            self.posted = False
            self.ready = False

        # Window end, result and capture of the sep reference
        if active and not line_start:
            if x >= end and not self.posted and self.line_seen:
                self.posted = True
                self.measure()
            elif x >= ready_x and self.posted:
                self.ready = True
            if x <= sep_x <= x + count - 1:
                before = 0 if x == sep_x else increment
                self.reference_now = wrap(self.phase + before + (increment >> 1), 24) >> 4

        if active:
            self.into_anchor = x + count == tables.ANCHOR_X
        if active and not line_start and x == tables.ANCHOR_X:
            self.phase = wrap(self.anchor + (count - (2 if self.anchor_late else 1)) * increment, 24)
        else:
            self.phase = wrap(self.phase + advance * increment, 24)
        if line_start and not self.increment_set:
            self.increment = tables.nominal_increment(g["std"])
            self.increment_set = True

    def decided_line(self):
        """Switch and offset of the line state. An undecided PAL switch is taken from the sign of v2 of
        the arriving line, whose reference was turned by the undecided line's burst phase."""
        switch = self.switch_line
        offset = self.offset_line
        if self.undecided_line:
            decided = self.accumulators[3] < 0
            if decided != switch:
                offset = wrap(offset + (1024 if switch else -1024), 12)
                switch = decided
        return switch, offset

    def measure(self):
        """Angle engine: burst phase, PAL switch and frequency change of the current line."""
        u1, v1, u2, v2 = self.accumulators
        theta1, magnitude1 = cordic(u1, v1)
        theta2, magnitude2 = cordic(u2, v2)
        difference = signed(theta2 - theta1, 12)
        theta = wrap(theta1 + (difference >> 1) + (self.theta_line & ~15 if self.undecided_line else 0), 12)
        measured = magnitude1 >= tables.BURST_AMPLITUDE_MIN and magnitude2 >= tables.BURST_AMPLITUDE_MIN
        pal = bool(self.std & 1)
        switch_line, offset_line = self.decided_line()

        # The step between two lines follows the camera only where the line lock realigned both grids
        both = measured and self.measured_line and self.aligned and self.aligned_line

        # Offset, PAL switch and the step since the last line, unwrapped to the nearest cycle (NTSC)
        # or half cycle (PAL, whose parity gives the switch)
        if not measured:
            switch = pal and not switch_line
            offset = offset_line
            step = 0
        elif pal and both:
            candidate = signed(theta - self.theta_line - 1024, 12)
            turns = (1024 - candidate) >> 11
            step = candidate + (turns << 11)
            switch = not (turns & 1)
            offset = wrap(theta - (2560 if switch else 1536), 12)
        elif pal:
            switch = not switch_line
            offset = wrap(theta - (2560 if switch else 1536), 12)
            step = 0
        else:
            switch = False
            offset = wrap(theta - 2048, 12)
            step = signed(offset - offset_line, 12)
            step += ((2048 - step) >> 12) << 12

        # A large step while locked is a phase hit (input words lost, a relock), not a frequency
        # error: the increment stays, the lock clears, and PAL takes the switch from the last line
        hit = both and self.locked and not -tables.HIT_LIMIT < step < tables.HIT_LIMIT
        if hit:
            change = 0
            locked = False
            if pal:
                switch = not switch_line
                offset = wrap(theta - (2560 if switch else 1536), 12)
        elif both:
            change = tables.frequency_change(self.std, step)
            locked = -tables.LOCK_LIMIT < step < tables.LOCK_LIMIT
        else:
            change = 0
            locked = self.locked

        self.theta_now = theta
        self.offset_now = offset
        self.switch_now = switch
        self.measured_now = measured
        self.change_now = change
        self.locked_now = locked

    # SEP SIDE
    def sep_turn(self, s):
        if not s["pair"]:
            return []
        increment = self.increment if self.increment_set else 0
        if s["line_start"]:
            switch, offset = self.decided_line()
            phase = wrap(self.reference_line + (offset << 8), 20)
            self.sep_step = (increment + 4) >> 3
            self.sep_switch = switch
            self.sep_std = s["std"]
            self.sep_field = s["field"]
            self.sep_vblank = s["vblank"]
            self.started = True
        else:
            phase = self.sep_phase
        self.sep_phase = wrap(phase + self.sep_step, 20)

        # Mixer and luma gain
        index = phase >> (20 - tables.MIX_PHASE_BITS)
        pair = clip((s["c0"] + s["c1"]) >> 1, -511, 511)
        i_new = (pair * MIX_SINE[index] + 64) >> 7
        q_new = (pair * MIX_COSINE[index] + 64) >> 7
        luma_sum = s["y0"] + s["y1"]
        luma = clip(((luma_sum * tables.LUMA_MULTIPLIER) >> tables.LUMA_SHIFT) + tables.LUMA_OFFSET, 0, 1023)

        # Position in the line of the output pair
        k = (s["index"] >> 1) - (tables.GUARD_SAMPLES >> 1) - self.delay
        red = k & 1
        emit = self.started and 0 <= k < tables.ACTIVE_SAMPLES[self.sep_std] >> 1

        # Delay lines and filter
        window = self.q_line[:] if red else [i_new] + self.i_line
        luma_out = self.y_line[-1]
        self.i_line = [i_new] + self.i_line[:-1]
        self.q_line = [q_new] + self.q_line[:-1]
        self.y_line = [luma] + self.y_line[:-1]
        total = sum(h * w for h, w in zip(self.coefficients, window))

        # Gain trim per standard and offset
        level = (total + 32) >> 6
        trim = (level * tables.correction(self.sep_std)) >> 7
        chroma = level - trim
        if red and self.sep_switch:
            chroma = -chroma
        chroma = clip(chroma + tables.CHROMA_OFFSET, 0, 1023)

        if not emit:
            return []
        tag = None
        if k == 0:
            tag = {"field": self.sep_field, "vblank": self.sep_vblank, "std": self.sep_std}
        return [(pack_byte(chroma), tag), (pack_byte(luma_out), None)]

    def turn(self, grid, sep):
        if grid is not None:
            self.grid_turn(grid)
        if sep is None:
            return []
        return self.sep_turn(sep)


def pack_byte(value):
    """Rounds a level in quarter codes to a byte of 1 to 254."""
    return clip((value + 2) >> 2, 1, 254)
