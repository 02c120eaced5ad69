import zlib

from . import comb, demod, lane, resampler

BLANK_CODE = 240

# Chroma low-pass length of the chip, as vdec_core sets it
CHROMA_TAPS = 7

# A line is colour checked when its yellow and blue bars carry chroma, so a half line of picture at
# either end of a field is not. A coloured bar must then be at least COLOUR_MIN on the side of its
# sign, which holds for a hue error of up to about 7 degrees, and white and black within GREY_MAX of
# 128.
CHROMA_PRESENT = 16
COLOUR_MIN = 4
GREY_MAX = 12
CB_SIGN = (0, -1, 1, -1, 1, -1, 1, 0)
CR_SIGN = (0, 1, -1, -1, 1, 1, -1, 0)

# A line is colour checked only while the line lock is settled. An edge that moves the grid by half a
# sample or more (input words lost, a camera that moved) trims the resampler's step by 1,024 or more,
# and the chroma on the grid is then off frequency, so the hue slopes across the line, for a few lines.
SETTLE_TRIM = 1024
SETTLE_LINES = 5

# Lines whose comb lines straddle input words that never reached the chip
DISTURBED_LINES = 3

# Bytes that the line store buffers before it releases a line's start tag, by the 960H bit
START_LEVEL = {0: 384, 1: 64}


class Line:
    """One output line as the lane sends it, with the turns that brought it to its start level and completed it."""

    def __init__(self, field, vblank, std, data, last_turn, settled=True, start_turn=None):
        self.settled = settled
        self.field = field
        self.vblank = vblank
        self.std = std
        count = lane.active_bytes(std)
        self.data = bytes(list(data[:count]) + [lane.fill_byte(p) for p in range(len(data), count)])
        self.short = len(data) < count
        self.last_turn = last_turn
        self.start_turn = last_turn if start_turn is None else start_turn

    @property
    def crc(self):
        return zlib.crc32(self.data) & 0xFFFFFFFF

    def key(self):
        return (self.field, self.vblank, len(self.data), self.crc)

    def bar_levels(self):
        """Mean Cb and Cr offsets from 128 in the middle quarter of each of eight equal bars."""
        n = len(self.data)
        half = n // 64
        levels = []
        for k in range(8):
            centre = (2 * k + 1) * n // 16
            cb = [self.data[p] for p in range(centre - half, centre + half + 1) if p % 4 == 0]
            cr = [self.data[p] for p in range(centre - half, centre + half + 1) if p % 4 == 2]
            levels.append((sum(cb) // len(cb) - 128, sum(cr) // len(cr) - 128))
        return levels

    def has_bars(self):
        levels = self.bar_levels()
        return abs(levels[1][0]) >= CHROMA_PRESENT and abs(levels[6][0]) >= CHROMA_PRESENT

    def bar_signs_right(self):
        for (cb, cr), cb_sign, cr_sign in zip(self.bar_levels(), CB_SIGN, CR_SIGN):
            for level, sign in ((cb, cb_sign), (cr, cr_sign)):
                if sign == 0 and abs(level) > GREY_MAX:
                    return False
                if sign != 0 and level * sign < COLOUR_MIN:
                    return False
        return True


class Channel:
    """The unit models of one channel chained turn by turn, from the pair of AFE codes to lane lines."""

    def __init__(self, std, step=None, nco=None):
        self.std = std
        self.front = resampler.FrontEndResampler(std, step)
        self.comb = comb.Comb()
        self.demod = demod.DemodPack(nco, CHROMA_TAPS)
        self.lines = []
        self.withheld = []
        self.open_tag = None
        self.open_data = []
        self.open_start = None
        self.turns = 0
        self.last_step = self.front.resampler.step
        self.settle = 0

    def reset_context(self, std, step=None, nco=None):
        """Context reset of the channel: the line history stays in the memories, the open line is lost."""
        self.std = std
        self.front = resampler.FrontEndResampler(std, step)
        self.last_step = self.front.resampler.step
        self.settle = 0
        self.comb.clear()
        self.demod = demod.DemodPack(nco, CHROMA_TAPS)
        self.open_tag = None
        self.open_data = []
        self.open_start = None

    def disturb(self):
        """Input words lost (AFE reset, afe_clk stopped): the turns pause, the front end's sync state
        restarts, and the lines around the gap are not colour checked."""
        self.front.front_end.pause()
        self.settle = max(self.settle, DISTURBED_LINES)

    def load_step(self, value):
        """A step preload over SPI, taken at the channel's next turn."""
        self.front.resampler.step = resampler.bounded_step(self.std, value)
        self.last_step = self.front.resampler.step

    def load_nco(self, value):
        """An NCO increment preload over SPI, taken at the channel's next turn."""
        self.demod.increment = value & 0xFFFFFF
        self.demod.increment_set = True

    def _close(self):
        if self.open_tag is not None:
            tag = self.open_tag
            data = self.open_data
            # The line store passes on whole backlog words, and a line cut short keeps its last part word
            # until the next start tag, which comes after the lane has ended the line with blanking. A
            # line cut before the start level never has its tag released, and the lane never sends it.
            if len(data) < lane.active_bytes(tag["std"]):
                if len(data) < START_LEVEL[tag["std"] >> 1 & 1]:
                    self.withheld.append(len(data))
                    self.open_tag = None
                    self.open_data = []
                    return
                data = data[:len(data) & ~3]
            lock = self.front.resampler
            settled = self.settle == 0 and not lock.hunt and lock.misses == 0 and lock.accepted
            self.settle = max(0, self.settle - 1)
            self.lines.append(Line(tag["field"], tag["vblank"], tag["std"], data, self.turns, settled, self.open_start))
        self.open_tag = None
        self.open_data = []
        self.open_start = None

    def turn(self, a, b):
        grid = self.front.turn(a, b)
        step = self.front.resampler.step
        if abs(step - self.last_step) >= SETTLE_TRIM:
            self.settle = SETTLE_LINES
        self.last_step = step
        separated = self.comb.turn(grid)
        for byte, tag in self.demod.turn(grid, separated):
            if tag is not None:
                self._close()
                self.open_tag = tag
            if self.open_tag is not None:
                self.open_data.append(byte)
                if len(self.open_data) == START_LEVEL[self.open_tag["std"] >> 1 & 1]:
                    self.open_start = self.turns
                if len(self.open_data) == lane.active_bytes(self.open_tag["std"]):
                    self._close()
        self.turns += 1

    def idle(self):
        """A turn that the channel's context spends in reset."""
        self.turns += 1


# HOST REGISTERS
# CONTROL reads back every bit but the BIST start
CONTROL_READ = 0x2F
IRQ_ACTIVE_LOW = 0x20


class Registers:
    """CONTROL, IRQ_ENABLE and IRQ_STATUS as the host sees them, and the level that irq takes."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.control = 0
        self.irq_enable = 0
        self.irq_status = 0

    def write_control(self, data):
        self.control = data & CONTROL_READ

    def write_irq_enable(self, data):
        self.irq_enable = data & 0xFF

    def write_irq_status(self, data):
        self.irq_status &= ~data & 0xFF

    def event(self, bits):
        """Status bits that an event of the chip sets."""
        self.irq_status |= bits & 0xFF

    @property
    def irq(self):
        pending = 1 if self.irq_status & self.irq_enable else 0
        active_low = 1 if self.control & IRQ_ACTIVE_LOW else 0
        return pending ^ active_low
