import argparse
import copy
import math
import os
import pickle
import sys
from dataclasses import dataclass, field

from . import resampler, stimulus, vdec_model

# CONSTANTS SHARED WITH THE BENCH
CORE_PERIOD_NS = 9.259
AFE_PERIOD_NS = 3 * CORE_PERIOD_NS
SPI_HALF_NS = 50.0
SPI_GAP_NS = 100.0
SPI_WORDS = (33 * SPI_HALF_NS + SPI_GAP_NS) / AFE_PERIOD_NS
SPI_EFFECT_WORDS = (31 * SPI_HALF_NS + 6 * CORE_PERIOD_NS) / AFE_PERIOD_NS

ROOT = os.path.normpath(os.path.join(os.path.dirname(__file__), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 -m model.make_cases"

# Standards as on cfg_std: bit 0 PAL, bit 1 960H
INPUT_LINE = {0: 2288, 1: 2304, 2: 2288, 3: 2304}
GRID_LINE = {0: 1716, 1: 1728, 2: 2260, 3: 2276}
STEP_ONE = 1 << 23
NCO_ONE = 1 << 24

# Subcarrier cycles per camera line, NTSC and PAL
SUBCARRIER_PER_LINE = {0: 227.5, 1: 4.43361875 * 64.0}

# Lines the lane needs after the last byte of a line is produced, in AFE words
LANE_MARGIN_WORDS = 600

# SCRIPT OPERATIONS
OP = {
    "stream": 1, "wait_word": 2, "spi_write": 3, "spi_read": 4, "spi_poll": 5, "reset": 6,
    "afe_stop": 7, "afe_rate": 8, "out_rate": 9, "disturb": 10, "settle": 11, "throughput": 12,
    "end": 13, "watchdog": 15, "irq": 16, "fields": 17,
}

# REGISTERS
CHIP_ID = 0x00
CONTROL = 0x01
STATUS = 0x02
BIST_FAIL0 = 0x03
BIST_FAIL1 = 0x04
IRQ_ENABLE = 0x05
IRQ_STATUS = 0x06
ROT_RUN0 = 0x08
CHANNEL_BASE = 0x40
CHANNEL_CONTROL = 0
CHANNEL_STEP0 = 1
CHANNEL_NCO0 = 4
CHANNEL_STATUS = 7


def channel_register(channel, offset):
    return CHANNEL_BASE + 8 * channel + offset


def step_value(std, rate=1.0):
    """Resampler step of a camera: input samples per grid sample, 1.0 = 2^23."""
    return int(round(INPUT_LINE[std] / rate / GRID_LINE[std] * STEP_ONE))


def nco_value(std, rate=1.0):
    """Subcarrier NCO increment of a camera: cycles per grid sample, one cycle = 2^24."""
    return int(round(SUBCARRIER_PER_LINE[std & 1] / rate / GRID_LINE[std] * NCO_ONE))


# STREAMS
# Shared camera streams, one AFE code per line of tests/cases/streams/streamNNN.hex
@dataclass
class Stream:
    number: int
    name: str
    camera: stimulus.Camera
    words: int
    seed: int
    noise: bool = True


STREAMS = {}


def stream(number, name, camera, words, seed, noise=True):
    STREAMS[number] = Stream(number, name, camera, words, seed, noise)
    return number


NTSC_960 = stream(0, "NTSC 960H, 100% bars, nominal rate", stimulus.Camera("ntsc", "960h", line=30), 40000, 11)
PAL_960 = stream(1, "PAL 960H, 100% bars, nominal rate", stimulus.Camera("pal", "960h", line=40), 40000, 12)
NTSC_720 = stream(2, "NTSC 720H, 100% bars, nominal rate", stimulus.Camera("ntsc", "720h", line=50), 40000, 13)
PAL_720 = stream(3, "PAL 720H, 100% bars, nominal rate", stimulus.Camera("pal", "720h", line=60), 40000, 14)
NTSC_960_FAST = stream(4, "NTSC 960H, 100% bars, 1% fast", stimulus.Camera("ntsc", "960h", rate=1.01, line=70), 40000, 15)
NTSC_960_SLOW = stream(5, "NTSC 960H, 100% bars, 1% slow", stimulus.Camera("ntsc", "960h", rate=0.99, line=80), 40000, 16)
PAL_720_FAST = stream(6, "PAL 720H, 100% bars, 1% fast", stimulus.Camera("pal", "720h", rate=1.01, line=90), 40000, 17)
PAL_720_SLOW = stream(7, "PAL 720H, 100% bars, 1% slow", stimulus.Camera("pal", "720h", rate=0.99, line=100), 40000, 18)
NTSC_960_VERTICAL = stream(8, "NTSC 960H, 100% bars, from frame line 519 through the vertical interval",
                           stimulus.Camera("ntsc", "960h", line=519), 76000, 19)
PAL_720_VERTICAL = stream(9, "PAL 720H, 100% bars, from frame line 621 through the vertical interval",
                          stimulus.Camera("pal", "720h", line=621), 76000, 20)
NTSC_960_FIELD_FAST = stream(10, "NTSC 960H, 100% bars, 100 ppm fast with its subcarrier, from frame line 519 "
                             "through the vertical interval and a field",
                             stimulus.Camera("ntsc", "960h", rate=1.0001, line=519, subcarrier_locked=True), 0, 21)
PAL_720_FIELD = stream(11, "PAL 720H, 100% bars, nominal rate, from frame line 621 through the vertical interval "
                       "and a field", stimulus.Camera("pal", "720h", line=621), 0, 22)
NTSC_960_FIELD = stream(12, "NTSC 960H, 100% bars, nominal rate, from frame line 519 through the vertical interval "
                        "and a field", stimulus.Camera("ntsc", "960h", line=519), 0, 23)
PAL_960_FIELD_SLOW = stream(13, "PAL 960H, 100% bars, 100 ppm slow with its subcarrier, from frame line 621 "
                            "through the vertical interval and a field",
                            stimulus.Camera("pal", "960h", rate=0.9999, line=621, subcarrier_locked=True), 0, 24)
PAL_960_BLOCKS = stream(14, "PAL 960H, black and 90% white blocks of 2.56 us, no colour, nominal rate",
                        stimulus.Camera("pal", "960h", amplitude=90.0, line=100, picture="blocks"), 0, 25, noise=False)
NTSC_960_BLOCKS = stream(15, "NTSC 960H, black and 90% white blocks of 2.56 us, no colour, nominal rate",
                         stimulus.Camera("ntsc", "960h", amplitude=90.0, line=100, picture="blocks"), 0, 26, noise=False)
PAL_720_BLOCKS = stream(16, "PAL 720H, black and 90% white blocks of 2.56 us, no colour, nominal rate",
                        stimulus.Camera("pal", "720h", amplitude=90.0, line=100, picture="blocks"), 0, 27, noise=False)
NTSC_720_BLOCKS = stream(17, "NTSC 720H, black and 90% white blocks of 2.56 us, no colour, nominal rate",
                         stimulus.Camera("ntsc", "720h", amplitude=90.0, line=100, picture="blocks"), 0, 28, noise=False)
PAL_960_75 = stream(18, "PAL 960H, 75% bars, nominal rate", stimulus.Camera("pal", "960h", amplitude=75.0, line=110), 0, 29)
PAL_720_75 = stream(19, "PAL 720H, 75% bars, nominal rate", stimulus.Camera("pal", "720h", amplitude=75.0, line=120), 0, 30)
NTSC_960_JUMP = stream(20, "NTSC 960H, 100% bars, nominal rate", stimulus.Camera("ntsc", "960h", line=130), 0, 31)
NTSC_960_NO_HSYNC = stream(21, "NTSC 960H, 100% bars, nominal rate, without H sync pulses",
                           stimulus.Camera("ntsc", "960h", line=130, horizontal_sync=False), 0, 32)
NTSC_960_FAST_LOCKED = stream(22, "NTSC 960H, 100% bars, 1% fast with its subcarrier",
                              stimulus.Camera("ntsc", "960h", rate=1.01, line=110, subcarrier_locked=True), 0, 33)
NTSC_960_SLOW_LOCKED = stream(23, "NTSC 960H, 100% bars, 1% slow with its subcarrier",
                              stimulus.Camera("ntsc", "960h", rate=0.99, line=120, subcarrier_locked=True), 0, 34)
NTSC_960_75_CLEAN = stream(24, "NTSC 960H, 75% bars, nominal rate", stimulus.Camera("ntsc", "960h", amplitude=75.0, line=140),
                           0, 35, noise=False)
PAL_960_75_CLEAN = stream(25, "PAL 960H, 75% bars, nominal rate", stimulus.Camera("pal", "960h", amplitude=75.0, line=150),
                          0, 36, noise=False)
NTSC_720_75_CLEAN = stream(26, "NTSC 720H, 75% bars, nominal rate", stimulus.Camera("ntsc", "720h", amplitude=75.0, line=160),
                           0, 37, noise=False)
PAL_720_75_CLEAN = stream(27, "PAL 720H, 75% bars, nominal rate", stimulus.Camera("pal", "720h", amplitude=75.0, line=170),
                          0, 38, noise=False)
NTSC_960_75_LOW = stream(28, "NTSC 960H, 75% bars, nominal rate, signal at 80%",
                         stimulus.Camera("ntsc", "960h", amplitude=75.0, line=140, gain=0.8), 0, 39, noise=False)
PAL_960_75_LOW = stream(29, "PAL 960H, 75% bars, nominal rate, signal at 80%",
                        stimulus.Camera("pal", "960h", amplitude=75.0, line=150, gain=0.8), 0, 40, noise=False)
NTSC_720_75_LOW = stream(30, "NTSC 720H, 75% bars, nominal rate, signal at 80%",
                         stimulus.Camera("ntsc", "720h", amplitude=75.0, line=160, gain=0.8), 0, 41, noise=False)
PAL_720_75_LOW = stream(31, "PAL 720H, 75% bars, nominal rate, signal at 80%",
                        stimulus.Camera("pal", "720h", amplitude=75.0, line=170, gain=0.8), 0, 42, noise=False)
NTSC_960_GREY = stream(32, "NTSC 960H, grey parts of 60%, 20% and 75%, no colour, nominal rate",
                       stimulus.Camera("ntsc", "960h", line=40, picture="grey"), 0, 43)
PAL_960_GREY = stream(33, "PAL 960H, grey parts of 60%, 20% and 75%, no colour, nominal rate",
                      stimulus.Camera("pal", "960h", line=50, picture="grey"), 0, 44)
NTSC_720_GREY = stream(34, "NTSC 720H, grey parts of 60%, 20% and 75%, no colour, nominal rate",
                       stimulus.Camera("ntsc", "720h", line=60, picture="grey"), 0, 45)
PAL_720_GREY = stream(35, "PAL 720H, grey parts of 60%, 20% and 75%, no colour, nominal rate",
                      stimulus.Camera("pal", "720h", line=70, picture="grey"), 0, 46)

NTSC_960_CHART = stream(36, "NTSC 960H, test chart of colour bars, a 90% block, a ramp and grey blocks, nominal rate",
                        stimulus.Camera("ntsc", "960h", line=40, picture="chart"), 0, 47)
NTSC_720_CHART = stream(37, "NTSC 720H, test chart of colour bars, a 90% block, a ramp and grey blocks, nominal rate",
                        stimulus.Camera("ntsc", "720h", line=60, picture="chart"), 0, 48)
PAL_720_FAST_LOCKED = stream(38, "PAL 720H, 100% bars, 1% fast with its subcarrier",
                             stimulus.Camera("pal", "720h", rate=1.01, line=130, subcarrier_locked=True), 0, 49)
PAL_720_SLOW_LOCKED = stream(39, "PAL 720H, 100% bars, 1% slow with its subcarrier",
                             stimulus.Camera("pal", "720h", rate=0.99, line=140, subcarrier_locked=True), 0, 50)

_stream_cache = {}


def size_streams(runs):
    """Cut every stream to the samples that the runs take from it, each feed until the next one of its channel."""
    for number, s in STREAMS.items():
        ends = [f.start + (feeds[k + 1].word if k + 1 < len(feeds) else r.end_word)
                for r in runs for feeds in r.feeds for k, f in enumerate(feeds) if f.stream == number]
        if ends:
            s.words = max(ends) + 64


def stream_codes(number):
    if number not in _stream_cache:
        s = STREAMS[number]
        _stream_cache[number] = stimulus.generate([(0, s.camera)], s.words, seed=s.seed, noise=s.noise)
    return _stream_cache[number]


def write_streams(numbers):
    folder = os.path.join(CASES, "streams")
    os.makedirs(folder, exist_ok=True)
    readme = ["Generated by `%s`. Do not edit." % COMMAND, "",
              "Each file holds one AFE code (10 bits, hexadecimal) per line at 36 MSa/s.", ""]
    for number in sorted(numbers):
        s = STREAMS[number]
        noise = "noise seed %d" % s.seed if s.noise else "no noise"
        readme.append("stream%03d.hex: %s, %s, %d samples" % (number, s.name, noise, s.words))
        path = os.path.join(folder, "stream%03d.hex" % number)
        with open(path, "w") as out:
            out.write("// generated by %s: %s\n" % (COMMAND, s.name))
            out.write("".join("%03x\n" % c for c in stream_codes(number)))
    with open(os.path.join(folder, "README"), "w") as out:
        out.write("\n".join(readme) + "\n")


# RUN DESCRIPTION
@dataclass
class Feed:
    """From camera word `word` on, a channel sees `stream` shifted so that its sample `start + word`
    arrives at camera word `word`. stream None is an input resting at blanking."""
    word: int
    stream: int
    start: int


@dataclass
class Run:
    name: str
    title: str
    feeds: list                        # per channel, a list of Feed in word order
    std: list                          # per channel, cfg_std at start
    events: list = field(default_factory=list)
    end_word: int = 0
    watchdog_us: int = 0
    withheld: dict = field(default_factory=dict)   # per channel, bytes of a cut line that is never sent
    first_line_match: int = None       # codes by which each segment's first line may differ from the next ones
    first_line_from: int = 1           # the first segment so held
    swaps: dict = field(default_factory=dict)      # per channel, (first reference line, change, settle) in camera
                                                   # words, the byte shift allowed and the segment
    hunt_relocks: dict = field(default_factory=dict)   # per channel, the camera word at which its camera appears
                                                       # and the segment


def current_segment(run, channel):
    """Index of the segment that a channel's lines join at this point of the run's script."""
    return sum(1 for e in run.events if e.segmenting and e.channels >> channel & 1) - 1


def code_at(run, channel, word):
    feed = None
    for f in run.feeds[channel]:
        if f.word <= word:
            feed = f
    if feed is None or feed.stream is None:
        return stimulus.BLANKING
    index = feed.start + word
    if index < 0:
        return stimulus.BLANKING
    codes = stream_codes(feed.stream)
    if index >= len(codes):
        raise ValueError("%s channel %d runs out of stream %d at word %d" % (run.name, channel, feed.stream, word))
    return codes[index]


class Script:
    """Builds a run's script and tracks the camera word at which each operation takes effect."""

    def __init__(self):
        self.ops = []
        self.word = 0.0
        self.registers = vdec_model.Registers()

    def add(self, op, a=0, b=0, c=0, note=""):
        self.ops.append((OP[op], a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, note or op))
        if op == "reset" and a == 0:
            self.registers.reset()

    def wait(self, word):
        self.add("wait_word", word, note="wait for camera word %d" % word)
        self.word = max(self.word, word)

    def write(self, address, data, note=""):
        start = self.word
        self.add("spi_write", address, data, note=note or "write 0x%02x to 0x%02x" % (data, address))
        self.word += SPI_WORDS
        if address == CONTROL:
            self.registers.write_control(data)
        elif address == IRQ_ENABLE:
            self.registers.write_irq_enable(data)
        elif address == IRQ_STATUS:
            self.registers.write_irq_status(data)
        return start + SPI_EFFECT_WORDS

    def read(self, address, expect, mask=0xFF, note=""):
        self.add("spi_read", address, expect, mask, note=note or "read 0x%02x, expect 0x%02x/0x%02x" % (address, expect, mask))
        self.word += SPI_WORDS

    def irq(self, note=""):
        """Check irq at the level that the register model gives."""
        level = self.registers.irq
        self.add("irq", level, note="irq %s: %s" % ("high" if level else "low", note) if note else "")

    def poll(self, address, expect, mask, timeout_words, note=""):
        self.add("spi_poll", address, expect, (timeout_words << 8) | mask,
                 note=note or "poll 0x%02x for 0x%02x/0x%02x" % (address, expect, mask))
        self.word += SPI_WORDS

    def write_file(self, path, title):
        with open(path, "w") as out:
            out.write("// generated by %s: %s\n" % (COMMAND, title))
            for op, a, b, c, note in self.ops:
                if op == OP["stream"] and a & NO_SIGNAL != NO_SIGNAL:
                    c = STREAMS[a & NO_SIGNAL].words
                out.write("%08x_%08x_%08x_%08x // %s\n" % (op, a, b, c, note))


# MODEL OF A RUN
@dataclass
class Event:
    """An action of the bench on what the chip's channels receive, at candidate camera words.

    "start": rst_n is released at one of the candidate words (cut is where it was asserted, or None),
    and every context starts afresh.
    "context": the channels in `channels` are held from cut and start afresh at release with `std`.
    "standard": as "context", for the standard written after rst_n, which starts no new segment.
    A "context" with segment False also starts no new segment, and its outcomes join the segment's
    alternatives.
    "afe_reset": the words from cut to release are lost and the input FIFO pairs afresh; contexts run on,
    with the front end's sync state restarted.
    "gap": afe_clk stopped; the words from cut to release never reach the chip, and the front end's sync
    state restarts.
    "lane": a lane reset, which changes no line but costs the lane's channels the lines that it meets.
    "step" and "nco": a preload of `value`, taken at the channel's first turn after release, and lost
    while the channel is held.
    candidates is a list of (cut, release) in camera words.
    """
    kind: str
    candidates: list
    channels: int = 0x3F
    std: list = None
    window: bool = True
    value: int = 0
    segment: bool = True

    @property
    def segmenting(self):
        return self.kind == "start" or (self.kind == "context" and self.segment)

    @property
    def restarting(self):
        return self.kind in ("context", "standard")

    @property
    def earliest(self):
        return min(w for pair in self.candidates for w in pair if w is not None)


class Branch:
    """One channel's model for one choice of candidates, walked word by word."""

    def __init__(self, run, channel, config):
        self.run = run
        self.channel = channel
        self.std, self.step, self.nco = config
        self.start_std = self.std
        self.model = None
        self.segment = -1
        self.lines = []
        self.active = False
        self.holding = False
        self.renew = None
        self.renew_segment = True
        self.loads = []
        self.pending = None
        self.word = 0
        self.actions = {}

    def schedule(self, word, action, event):
        self.actions.setdefault(word, []).append((action, event))

    def _act(self, action, event):
        from . import vdec_model

        if action == "cut":
            if event.restarting:
                self.holding = True
                if self.model is not None:
                    self.model.open_tag = None
                    self.model.open_data = []
            else:
                self.active = False
                if event.kind in ("afe_reset", "start"):
                    self.pending = None
        elif event.kind == "start":
            self.std = self.start_std
            self.model = vdec_model.Channel(self.std, self.step, self.nco)
            self.segment += 1
            self.active = True
            self.holding = False
            self.pending = None
        elif event.restarting:
            self.holding = False
            self.renew = event.std[self.channel] if event.std and event.std[self.channel] is not None else self.std
            self.renew_segment = event.segmenting
        elif event.kind in ("step", "nco"):
            if not self.holding:
                self.loads.append(event)
        else:
            self.active = True
            if event.kind == "afe_reset":
                self.pending = None
            if event.kind in ("afe_reset", "gap") and self.model is not None:
                self.model.disturb()

    def advance(self, until):
        while self.word < until:
            for action, event in self.actions.pop(self.word, []):
                self._act(action, event)
            word = self.word
            self.word += 1
            if not self.active:
                continue
            code = code_at(self.run, self.channel, word)
            if self.pending is None:
                self.pending = code
                continue
            a, b = self.pending, code
            self.pending = None
            if self.holding:
                self.model.idle()
                continue
            if self.renew is not None:
                self.std = self.renew
                self.model.reset_context(self.std)
                if self.renew_segment:
                    self.segment += 1
                self.renew = None
            for load in self.loads:
                if load.kind == "step":
                    self.model.load_step(load.value)
                else:
                    self.model.load_nco(load.value)
            self.loads = []
            before = len(self.model.lines)
            self.model.turn(a, b)
            for line in self.model.lines[before:]:
                self.lines.append((self.segment, line, word))

    def state(self):
        """Everything that decides the branch's future lines."""
        return pickle.dumps((self.model, self.segment, self.active, self.holding, self.renew, self.pending,
                             self.actions, self.loads, [(s, line.key()) for s, line, _ in self.lines]))

    def effective(self, cut):
        """The cut moved back to the last pair boundary, as the FIFO drops a lone word."""
        odd = (cut - self.word + (1 if self.pending is not None else 0)) % 2
        return cut - odd


# LANE RESETS
# A line store releases a line's start tag 16 camera words after the model's channel holds the line's
# start level, and the lane sends the line's SAV 5 words later and its EAV by the end of the line's
# active bytes and eight code bytes. A lane reset costs every line whose span at the lane meets the
# hold, since the line store drops the start tags that come while the lane is held. A line within
# LANE_EDGE_WORDS of either end of the hold may go either way, so it stays expected for the
# scoreboard's window to skip. A tag that came before the hold and still waits for its start level
# is dropped as well, and this rule does not cover it.
LANE_START_LAG = 21
LANE_CODE_BYTES = 8
LANE_EDGE_WORDS = 16


def lane_span(line, word):
    """Camera words from a line's SAV at the lane to the end of its EAV; word is that of the line's last turn."""
    start = word - 2 * (line.last_turn - line.start_turn) + LANE_START_LAG
    return start, start + vdec_model.lane.active_bytes(line.std) + LANE_CODE_BYTES


def lane_drops(line, word, holds):
    """Whether a lane reset costs the line for every choice of its candidates."""
    start, end = lane_span(line, word)
    for candidates in holds:
        if all(start < release - LANE_EDGE_WORDS and end > cut + LANE_EDGE_WORDS for cut, release in candidates):
            return True
    return False


def walk(run, channel, config):
    """Every distinct line list of every segment of a channel, over all candidates.

    Returns a list of segments; each is (alternatives, end_word, disturbances), where alternatives
    are lists of (Line, word).
    """
    events = sorted((e for e in run.events if e.channels >> channel & 1), key=lambda e: e.earliest)
    branches = [Branch(run, channel, config)]
    segments = []
    disturbances = []
    holds = []

    def close(end_word):
        found = []
        keys = set()
        for branch in branches:
            members = [(line, word) for seg, line, word in branch.lines
                       if seg == branch.segment and not lane_drops(line, word, holds)]
            key = tuple(line.key() for line, _ in members)
            if key not in keys:
                keys.add(key)
                found.append(members)
        if branches[0].segment >= 0:
            segments.append((found, end_word, list(disturbances)))
        disturbances.clear()

    for event in events:
        for branch in branches:
            branch.advance(event.earliest)
        unique = {}
        for branch in branches:
            unique.setdefault(branch.state(), branch)
        branches = list(unique.values())
        if event.kind == "lane":
            disturbances.append(event.earliest)
            holds.append(event.candidates)
            continue
        if event.segmenting:
            close(event.earliest)
            survivor = branches[0]
            survivor.lines = []
            branches = []
            for cut, release in event.candidates:
                clone = copy.deepcopy(survivor)
                if cut is not None:
                    clone.schedule(cut, "cut", event)
                clone.schedule(release, "release", event)
                branches.append(clone)
            continue
        if event.window:
            disturbances.append(event.earliest)
        grown = []
        for branch in branches:
            seen = set()
            for cut, release in event.candidates:
                key = (branch.effective(cut) if cut is not None else None, release)
                if key in seen:
                    continue
                seen.add(key)
                clone = copy.deepcopy(branch)
                if cut is not None:
                    clone.schedule(cut, "cut", event)
                clone.schedule(release, "release", event)
                grown.append(clone)
        branches = grown
    for branch in branches:
        branch.advance(run.end_word)
    close(run.end_word)

    # A relock placed to within two samples moves with any change to the line lock, so the cut it must
    # make is checked here
    if channel in run.withheld:
        for branch in branches:
            if run.withheld[channel] not in branch.model.withheld:
                raise ValueError("%s channel %d: no line cut after %d bytes and held back, lines cut before the "
                                 "line-start level were %s" % (run.name, channel, run.withheld[channel],
                                                               branch.model.withheld))
    return segments


def _record(kind, alternative, segment, flags, tag=0, count=0, third=0, first=b"", last=b""):
    first = first.ljust(16, b"\0")
    last = last.ljust(16, b"\0")
    words = [kind << 24 | alternative << 16 | segment << 8 | flags, tag << 24 | count, third]
    words += [int.from_bytes(first[i:i + 4], "big") for i in range(0, 16, 4)]
    words += [int.from_bytes(last[i:i + 4], "big") for i in range(0, 16, 4)]
    return "_".join("%08x" % w for w in words)


MAX_ALTERNATIVES = 32


# FIELD AND VERTICAL BLANKING BITS OF BT.656, by frame line
def bt656_field_vblank(standard, line):
    if standard == "ntsc":
        field = 1 if line <= 3 or line >= 266 else 0
        vblank = 1 if line <= 19 or 264 <= line <= 282 else 0
    else:
        field = 1 if line >= 313 else 0
        vblank = 1 if line <= 22 or 311 <= line <= 335 or line >= 624 else 0
    return field, vblank


# Frame line from which the decoder's line count follows the camera: the one after the first
# broad pulse of a field
VSYNC_SETTLED = {"ntsc": (5, 267), "pal": (2, 314)}
FIELD_ERRORS = []


def field_notes(run, channel, segments):
    """Lines of a camera crossing its vertical interval whose F and V differ from BT.656."""
    feed = run.feeds[channel][0]
    if len(run.feeds[channel]) != 1 or feed.stream is None:
        return []
    camera = STREAMS[feed.stream].camera
    if "vertical" not in STREAMS[feed.stream].name:
        return []
    length = stimulus.line_samples(camera)
    lines = stimulus.STANDARDS[camera.standard].lines
    notes = []
    checked = 0
    settled = False
    for alternative in segments[0][0]:
        for line, word in alternative:
            # A line leaves while the next one arrives, and ends about half a line into it
            index = feed.start + word - length / 2
            frame_line = (camera.line - 2 + int(index // length)) % lines + 1
            settled |= frame_line in VSYNC_SETTLED[camera.standard]
            if not settled:
                continue
            checked += 1
            if (line.field, line.vblank) != bt656_field_vblank(camera.standard, frame_line):
                notes.append("frame line %d: F%d V%d" % (frame_line, line.field, line.vblank))
        break
    if notes:
        FIELD_ERRORS.append((run.name, channel))
    return ["F and V of %d lines after the vertical sync checked against BT.656%s"
            % (checked, (", wrong on " + ", ".join(notes[:6])) if notes else "")]


def expected_channel(run, channel, config):
    """Expected-line records of one channel, and notes on what the model produced."""
    segments = walk(run, channel, config)
    records = []
    notes = []
    colour_errors = []
    for number, (alternatives, end_word, disturbances) in enumerate(segments):
        if len(alternatives) > MAX_ALTERNATIVES:
            raise ValueError("%s channel %d segment %d has %d alternatives" % (run.name, channel, number, len(alternatives)))
        limit = end_word - LANE_MARGIN_WORDS
        required = None
        coloured = None
        bodies = []
        for alternative, members in enumerate(alternatives):
            body = []
            count = 0
            colour = 0
            for index, (line, word) in enumerate(members):
                flags = 0
                if index >= 2 and line.settled and not line.short and line.has_bars():
                    if not line.bar_signs_right():
                        colour_errors.append((number, alternative, index))
                    flags |= 1
                if line.short:
                    flags |= 2
                if word < limit and not line.short:
                    count += 1
                    colour += flags & 1
                body.append(_record(2, alternative, number, flags, lane_tag(line), len(line.data), line.crc,
                                    line.data[:16], line.data[-16:]))
            # A disturbance inside the segment may cost it two lines at the lane
            count = max(0, count - 2 * len(disturbances))
            colour = min(max(0, colour - 2 * len(disturbances)), count)
            required = count if required is None else min(required, count)
            coloured = colour if coloured is None else min(coloured, colour)
            bodies.append((alternative, len(members), body))
        for alternative, lines, body in bodies:
            records.append(_record(1, alternative, number, 0, 0, lines, required << 16 | coloured))
            records.extend(body)
        notes.append("segment %d: %d alternatives of %s lines, %d required, %d colour checked"
                     % (number, len(alternatives), "/".join(str(len(m)) for m in alternatives), required, coloured))
    if run.first_line_match is not None:
        notes.append(first_line_note(run, channel, segments))
    if channel in run.swaps:
        notes.append(swap_note(run, channel, segments))
    if channel in run.hunt_relocks:
        notes.append(hunt_relock_note(run, channel, segments))
    notes.extend(field_notes(run, channel, segments))
    if colour_errors:
        notes.append("the model's colour bar signs are wrong on %d checked lines (segment, alternative, line): %s"
                     % (len(colour_errors), colour_errors[:6]))
    return records, notes


def bar_middles(count):
    """Byte positions in the middle half of each of the eight equal bars of a line, whole pairs."""
    positions = []
    for k in range(8):
        low = (4 * k + 1) * count // 32
        high = (4 * k + 3) * count // 32
        positions.extend(range(low - low % 4, high - high % 4))
    return positions


def first_line_note(run, channel, segments):
    """Holds the first complete line of every segment from run.first_line_from on to the next
    FIRST_LINE_NEXT lines of its alternative: in the middle half of every bar, no byte of the first line may differ from a later
    line by more than the later lines differ among themselves, plus run.first_line_match codes."""
    worst = []
    for number, (alternatives, _, _) in enumerate(segments):
        if number < run.first_line_from:
            continue
        for alternative, members in enumerate(alternatives):
            lines = [line for line, _ in members if not line.short][:FIRST_LINE_NEXT + 1]
            if len(lines) < FIRST_LINE_NEXT + 1:
                raise ValueError("%s channel %d segment %d alternative %d: %d complete lines, %d needed"
                                 % (run.name, channel, number, alternative, len(lines), FIRST_LINE_NEXT + 1))
            positions = bar_middles(len(lines[0].data))

            def difference(one, other):
                return max(abs(one.data[p] - other.data[p]) for p in positions)

            first = max(difference(lines[0], later) for later in lines[1:])
            spread = max(difference(one, other) for k, one in enumerate(lines[1:], 1) for other in lines[k + 1:])
            if first > spread + run.first_line_match:
                raise ValueError("%s channel %d segment %d alternative %d: the first line sent differs from the next "
                                 "%d by %d codes, and they differ among themselves by %d"
                                 % (run.name, channel, number, alternative, FIRST_LINE_NEXT, first, spread))
            worst.append((first, spread))
    return "first line of %d segments within %d codes of the next %d lines, which differ by up to %d" % (
        len(worst), max(f for f, _ in worst), FIRST_LINE_NEXT, max(s for _, s in worst))


# Lines after the first one that the first line sent after a release is held to
FIRST_LINE_NEXT = 3


# Codes by which a line sent after a camera change has settled may lie outside the lines before it
SWAP_MATCH = 2

# Bytes by which a line of the test chart, whose parts have edges inside the bars' middle halves, may
# lie shifted after a relock: one pair of luma samples, whose grid phase the relock may move by a
# fraction of a sample
SWAP_CHART_SHIFT = 4


def swap_note(run, channel, segments):
    """Holds every complete line that the lane ends after the settle of a camera change to the complete
    lines made before the change, in the change's segment: in the middle half of every part, no byte may
    differ from one of them by more than they differ among themselves, plus SWAP_MATCH codes. With a
    shift, a byte may lie anywhere between the values of the same component up to that many bytes
    either side."""
    first, change, settle, shift, number = run.swaps[channel]
    checked = []
    worst = 0
    spread = 0
    for alternatives, _, _ in segments[number:number + 1]:
        for alternative, members in enumerate(alternatives):
            before = [line for line, word in members if not line.short and first <= word < change]
            after = [line for line, word in members if not line.short and lane_span(line, word)[1] > settle]
            if len(before) < 2 or len(after) < SWAP_LINES:
                raise ValueError("%s channel %d segment %d alternative %d: %d complete lines before the camera "
                                 "change and %d after its settle, 2 and %d needed"
                                 % (run.name, channel, number, alternative, len(before), len(after), SWAP_LINES))
            positions = bar_middles(len(before[0].data))

            def difference(one, other):
                return max(abs(one.data[p] - other.data[p]) for p in positions)

            def shifted(line, earlier):
                worst = 0
                for p in positions:
                    near = [earlier.data[q] for q in range(p - shift, p + shift + 1, 4)]
                    worst = max(worst, min(near) - line.data[p], line.data[p] - max(near))
                return worst

            among = max(difference(one, other) for k, one in enumerate(before) for other in before[k + 1:])
            for index, line in enumerate(after):
                off = max(shifted(line, earlier) for earlier in before)
                if off > among + SWAP_MATCH:
                    raise ValueError("%s channel %d segment %d alternative %d: line %d sent after the settle differs "
                                     "from the %d lines before the camera change by %d codes, and they differ "
                                     "among themselves by %d" % (run.name, channel, number, alternative, index,
                                                                len(before), off, among))
                worst = max(worst, off)
            checked.append(len(after))
            spread = max(spread, among)
    return "%s lines after the camera change's settle within %d codes of the lines before it, which differ by up to %d" % (
        "/".join(str(count) for count in checked), worst, spread)


# Complete lines after a relock in the turn of a hunt restart, and the words by which their starts may
# lie off the camera's line timing
HUNT_RELOCK_LINES = 8
HUNT_RELOCK_SLACK = 12


def hunt_relock_note(run, channel, segments):
    """Holds the lines of a relock in the turn of a hunt restart or the turn after: every alternative of
    the relock's segment must have, after the camera appeared, HUNT_RELOCK_LINES complete lines and no
    other, one for each line of the camera, whose starts all lie
    within HUNT_RELOCK_SLACK words of the same point of the camera's line. A line drifting against
    the camera, a line lost or a relock on a later line fails."""
    feed = run.feeds[channel][-1]
    length = stimulus.line_samples(STREAMS[feed.stream].camera)
    appears, number = run.hunt_relocks[channel]
    counts = []
    worst = 0
    for alternative, members in enumerate(segments[number][0]):
        after = [(line, word) for line, word in members if word > appears]
        words = [word for line, word in after if not line.short]
        if len(words) < HUNT_RELOCK_LINES or len(words) < len(after):
            raise ValueError("%s channel %d segment %d alternative %d: %d complete lines of %d after the relock, "
                             "%d needed" % (run.name, channel, number, alternative, len(words), len(after),
                                            HUNT_RELOCK_LINES))
        last = (words[-1] + feed.start) % length
        for index, word in enumerate(words):
            off = ((word + feed.start) % length - last + length / 2) % length - length / 2
            step = word - words[index - 1] if index else length
            if abs(off) > HUNT_RELOCK_SLACK or abs(step - length) > HUNT_RELOCK_SLACK:
                raise ValueError("%s channel %d segment %d alternative %d: line %d after the relock starts %.1f "
                                 "words off the camera's line timing, %.1f words after the line before"
                                 % (run.name, channel, number, alternative, index, off, step))
            worst = max(worst, abs(off))
        counts.append(len(words))
    return "%s lines after the relock in a hunt restart's turn, every start within %.1f words of the camera's timing" % (
        "/".join(str(count) for count in counts), worst)


def lane_tag(line):
    return line.field << 7 | line.vblank << 6 | (line.std >> 1 & 1) << 5 | (line.std & 1) << 4


def write_run(run, configs):
    folder = os.path.join(CASES, run.name)
    os.makedirs(folder, exist_ok=True)
    summary = []
    for channel in range(6):
        records, notes = expected_channel(run, channel, configs[channel])
        with open(os.path.join(folder, "expect%d.hex" % channel), "w") as out:
            out.write("// generated by %s: %s, channel %d\n" % (COMMAND, run.title, channel))
            out.write("\n".join(records) + "\n")
        summary.extend("channel %d %s" % (channel, note) for note in notes)
    return summary


# RUNS
RELEASE_WORD = 40

# rst_n is released just after a falling edge of afe_clk, while the camera's word W is presented. The
# AFE domain leaves reset at the second rising edge, and the first sample it takes is word W + 1.
AFE_RESET_LATENCY = 1
NO_SIGNAL = 0xFFFFFF

# An input pause restarts the front end's sync state once the rotation is skipped twice in a row,
# which every AFE reset and afe_clk stop of this length does
PAUSE_MIN_WORDS = 16

# A camera appears mid-line, this many samples into its stream
CAMERA_PHASE = 1200
SIGNAL_WORD = 2600
NTSC_LINE = 2288
PAL_LINE = 2304
DEFAULT_STD = 2


class Builder:
    """A run under construction: script, feeds, events and the model's configuration per channel."""

    def __init__(self, name, title, feeds, std, step=None, nco=None, signal=SIGNAL_WORD):
        self.signal = signal
        self.run = Run(name, title, [[f] for f in feeds], list(std))
        self.script = Script()
        self.script.add("watchdog", 0)
        self.run.script_builder = self.script
        self.step = list(step or [None] * 6)
        self.nco = list(nco or [None] * 6)

    def configs(self):
        # Every channel leaves rst_n in the default standard, and the script then writes its own
        return [(DEFAULT_STD, None, None) for c in range(6)]

    def event(self, kind, candidates, channels=0x3F, std=None, window=True, segment=True):
        if kind in ("afe_reset", "gap") and min(release - cut for cut, release in candidates) < PAUSE_MIN_WORDS:
            raise ValueError("%s: a %s shorter than %d words may not restart the sync state" % (self.run.name, kind,
                                                                                               PAUSE_MIN_WORDS))
        self.run.events.append(Event(kind, candidates, channels, std, window, segment=segment))

    def start(self, preload=False):
        s = self.script
        s.add("reset", 0, note="assert rst_n")
        s.wait(RELEASE_WORD)
        s.add("reset", 1, note="release rst_n")
        self.event("start", [(None, RELEASE_WORD + AFE_RESET_LATENCY)], window=False)

        # First access right after the release
        s.read(CHIP_ID, 0x56, note="chip identity in the first cycle after rst_n")
        for channel, std in enumerate(self.run.std):
            if std != DEFAULT_STD:
                effect = s.write(channel_register(channel, CHANNEL_CONTROL), std, note="channel %d standard %d" % (channel, std))
                change = [None] * 6
                change[channel] = std
                self.event("standard", standard_candidates(effect, channel), channels=1 << channel, std=change,
                           window=False)
        if preload:
            self.preload()
        if s.word > self.signal - 200:
            raise ValueError("%s: configuration runs into the camera signal" % self.run.name)

        # Cameras appear
        for channel in sorted(range(6), key=lambda c: self.run.feeds[c][0].word):
            f = self.run.feeds[channel][0]
            if f.stream is None:
                continue
            s.wait(f.word)
            s.add("stream", channel << 24 | f.stream, f.start, -1,
                  note="channel %d: camera of stream %d appears" % (channel, f.stream))

    def preload(self):
        """Step and NCO preloads of every channel, each as its three bytes in a row."""
        for kind, values in (("step", self.step), ("nco", self.nco)):
            for channel in range(6):
                std = self.run.std[channel]
                if values[channel] is None:
                    values[channel] = step_value(std) if kind == "step" else nco_value(std)
                self.load(kind, channel, values[channel])

    def load(self, kind, channel, value):
        """One step or NCO preload, its three bytes in a row."""
        s = self.script
        offset = CHANNEL_STEP0 if kind == "step" else CHANNEL_NCO0
        s.write(channel_register(channel, offset), value & 0xFF, note="channel %d %s byte 0" % (channel, kind))
        s.write(channel_register(channel, offset + 1), value >> 8 & 0xFF, note="channel %d %s byte 1" % (channel, kind))
        effect = s.write(channel_register(channel, offset + 2), value >> 16 & 0xFF,
                         note="channel %d %s 0x%06x" % (channel, kind, value))
        lag = STEP_LOAD_LAG if kind == "step" else NCO_LOAD_LAG
        self.run.events.append(Event(kind, [(None, w) for w in first_turn_words(effect, channel, lag)],
                                     1 << channel, window=False, value=value))

    def finish(self, end_word, checks=()):
        s = self.script
        s.wait(end_word)
        for address, expect, mask in checks:
            s.read(address, expect, mask)
        s.add("end")
        self.run.end_word = int(s.word) + 1
        self.run.watchdog_us = int(self.run.end_word * AFE_PERIOD_NS / 1000 * 1.5) + 200
        self.run.builder_configs = self.configs()
        s.ops[0] = (OP["watchdog"], self.run.watchdog_us, 0, 0, "watchdog %d us" % self.run.watchdog_us)
        return self.run


def camera_feed(stream, delay, signal_word=SIGNAL_WORD, phase=CAMERA_PHASE):
    """Feed of a camera that appears `delay` words after `signal_word`, `phase` samples into its
    stream, with the input at blanking before."""
    word = signal_word + delay
    return Feed(word, stream, phase - word)


# TURNS AFTER A WRITE
# Until the first underflow, the rotation pops pair i (camera words FIRST_WORD + 2i and the next) in core
# cycle ROTATION_START + 6i, counted from the first core_clk edge, and channel c's turn of that pair is
# on the grid bus GRID_LATENCY + c cycles later. A register write acts in cycle
# 3 * effect - WRITE_CYCLE_OFFSET, within a cycle, where effect is the script's estimate in camera
# words. A load reaches the first turn on the grid bus at least its lag after that cycle. A channel's
# context restarts with the first turn on the grid bus RELEASE_LAG cycles or more after its clear
# ends: the clear ends with the write that releases a soft reset bit, 8 cycles after a standard
# change and 20,501 cycles after a BIST start.
FIRST_WORD = 41
ROTATION_START = 140
GRID_LATENCY = 13
WRITE_CYCLE_OFFSET = 4.5
NCO_LOAD_LAG = 0
STEP_LOAD_LAG = 6
RELEASE_LAG = 14
STANDARD_LAG = 8 + RELEASE_LAG
BIST_LAG = 20501 + RELEASE_LAG
BIST_HOLD_CYCLES = 20500


def first_turn_words(effect, channel, lag):
    """First camera words of the pairs whose turn may be the first one after a write, one or two."""
    cycle = 3 * effect - WRITE_CYCLE_OFFSET + lag
    pairs = {math.ceil((cycle + d - ROTATION_START - GRID_LATENCY - channel) / 6) for d in (-1.0, 1.0)}
    return sorted(FIRST_WORD + 2 * i for i in pairs)


def standard_candidates(effect, channel):
    """Releases of a standard change. The first turn of the new context holds words that the camera
    presented a few periods before the write acted, so the release needs no cut."""
    return [(None, w) for w in first_turn_words(effect, channel, STANDARD_LAG)]


def release_candidates(cut, effect, channel, lag=RELEASE_LAG):
    """A channel held from the word cut, whose first fresh turn follows a write that acts at effect."""
    return [(int(cut), w) for w in first_turn_words(effect, channel, lag)]


def locked_checks():
    return [(STATUS, 0x00, 0x01)] + [(channel_register(c, CHANNEL_STATUS), 0x01, 0x01) for c in range(6)]


def run_workload():
    signal = 3200
    feeds = [camera_feed(NTSC_960, 311 * c, signal) for c in range(6)]
    b = Builder("workload", "ten lines of six 960H NTSC channels, noisy 100% colour bars, loops preloaded",
                feeds, [2] * 6, signal=signal)
    b.start(preload=True)
    b.script.write(ROT_RUN0, 0, note="clear the throughput monitor")
    b.script.wait(signal + 14 * NTSC_LINE)
    b.script.add("throughput", 1, note="read the throughput monitor, every rotation slot run")
    b.script.word += 6 * SPI_WORDS
    return b.finish(signal + 14 * NTSC_LINE + 300, locked_checks())



def run_formats():
    std = [3, 0, 1, 2, 3, 1]
    feeds = [camera_feed(PAL_960, 400), camera_feed(NTSC_720, 600), camera_feed(PAL_720, 0),
             camera_feed(NTSC_960, 1200), camera_feed(PAL_960, 1600), camera_feed(PAL_720, 1000)]
    b = Builder("formats", "720H and PAL beside 960H NTSC, afe_clk 500 ppm slow, out_clk 100 ppm fast", feeds, std)
    b.script.add("out_rate", 100, note="out_clk 100 ppm fast")
    b.start()
    b.script.wait(SIGNAL_WORD + 5 * NTSC_LINE)
    b.script.add("afe_rate", -500 & 0xFFFFFFFF, note="afe_clk 500 ppm slow")
    checks = [(STATUS, 0x01, 0x01), (IRQ_STATUS, 0x40, 0x40)]
    checks += [(channel_register(c, CHANNEL_STATUS), 0x01, 0x01) for c in range(6)]
    return b.finish(SIGNAL_WORD + 13 * NTSC_LINE, checks)


def run_rates():
    std = [2, 2, 1, 1, 2, 0]
    rates = [1.01, 0.99, 1.01, 0.99, 0.99, 1.0]
    signal = 4400
    feeds = [camera_feed(NTSC_960_FAST, 0, signal), camera_feed(NTSC_960_SLOW, 1080, signal),
             camera_feed(PAL_720_FAST, 300, signal), camera_feed(PAL_720_SLOW, 1200, signal),
             camera_feed(NTSC_960_SLOW, 1500, signal), camera_feed(NTSC_720, 100, signal)]
    b = Builder("rates", "cameras 1% fast and 1% slow in 960H and 720H, two unrelated cameras on each lane",
                feeds, std, step=[step_value(s, r) for s, r in zip(std, rates)],
                nco=[nco_value(s, r) for s, r in zip(std, rates)], signal=signal)
    b.script.add("out_rate", -100 & 0xFFFFFFFF, note="out_clk 100 ppm slow")
    b.start(preload=True)
    return b.finish(signal + 13 * NTSC_LINE, locked_checks())


def run_standard():
    std = [2, 3, 2, 2, 0, 1]
    feeds = [camera_feed(NTSC_960, 500), camera_feed(PAL_960, 200), camera_feed(NTSC_960, 900),
             camera_feed(NTSC_960, 1400), camera_feed(NTSC_720, 300), camera_feed(PAL_720, 600)]
    b = Builder("standard", "channel 2 changed from 960H NTSC to 720H PAL beside its partner, and every register kind",
                feeds, std)
    b.start()
    s = b.script

    # Reset values and access kinds
    s.read(CONTROL, 0x00)
    s.read(STATUS, 0x00)
    s.read(BIST_FAIL0, 0x00)
    s.read(BIST_FAIL1, 0x00)
    s.read(IRQ_ENABLE, 0x00)
    s.read(IRQ_STATUS, 0x00)
    for c in range(6):
        s.read(channel_register(c, CHANNEL_CONTROL), std[c])
    s.write(CHIP_ID, 0xA5, note="write to a read-only register")
    s.read(CHIP_ID, 0x56)
    s.write(IRQ_ENABLE, 0xFF)
    s.read(IRQ_ENABLE, 0xFF)
    s.write(channel_register(5, CHANNEL_STEP0), 0x5A, note="write-only preload byte")
    s.read(channel_register(5, CHANNEL_STEP0), 0x00)
    s.write(0x07, 0xFF, note="write to an unused address")
    s.read(0x07, 0x00)
    s.write(0x70, 0x07, note="write to the unused channel block 6")
    s.read(0x70, 0x00)
    s.read(0x3F, 0x00)
    s.read(0x7F, 0x00)
    # The lane reset cuts the lines that the lanes are sending
    s.add("disturb", 0x3F, 1, note="every lane, framing relaxed")
    lane_cut = s.write(CONTROL, 0x0E, note="hold all lanes in reset")
    s.read(CONTROL, 0x0E)
    lane_release = s.write(CONTROL, 0x00)
    b.event("lane", [(int(lane_cut), int(lane_release))], channels=0x3F)
    s.write(IRQ_ENABLE, 0x04, note="interrupt on loss of sync of channel 2")
    s.read(IRQ_STATUS, 0x00)
    s.add("irq", 0)
    s.wait(int(s.word) + 3 * NTSC_LINE)
    s.add("settle", 0x3F)

    # Standard change of channel 2 while channel 3 runs on
    switch = SIGNAL_WORD + int(5.4 * NTSC_LINE)
    s.wait(switch)
    b.run.feeds[2].append(Feed(switch, PAL_720, 300 - switch))
    s.add("stream", 2 << 24 | PAL_720, 300 - switch, -1, note="channel 2 camera replaced by 720H PAL")
    s.add("disturb", 1 << 2, 0, note="channel 2 window")
    effect = s.write(channel_register(2, CHANNEL_CONTROL), 0x01, note="channel 2 to 720H PAL")
    b.event("context", standard_candidates(effect, 2), channels=1 << 2, std=[None, None, 1, None, None, None])
    s.read(channel_register(2, CHANNEL_CONTROL), 0x01)
    s.wait(switch + 2 * NTSC_LINE)
    s.read(IRQ_STATUS, 0x04)
    s.add("irq", 1)
    s.write(IRQ_STATUS, 0x04, note="clear the loss of sync")
    s.read(IRQ_STATUS, 0x00)
    s.add("irq", 0)
    s.wait(switch + 5 * NTSC_LINE)
    s.add("settle", 1 << 2)
    return b.finish(SIGNAL_WORD + 15 * NTSC_LINE, locked_checks())


def run_resets_local():
    feeds = [camera_feed(NTSC_960, 350 * c) for c in range(6)]
    b = Builder("resets_local", "each lane reset and each channel reset alone in mid-traffic, then channel resets "
                "released 0.5 to 1.2 us before an H sync in every format", feeds, [2] * 6)
    b.start()
    s = b.script
    rounds = [(0, (3, 5)), (1, (0, 4)), (2, (1, 2))]
    for number, (lane, channels) in enumerate(rounds):
        s.wait(SIGNAL_WORD + int((4.4 + 6 * number) * NTSC_LINE))
        lane_mask = 3 << 2 * lane
        channel_mask = sum(1 << c for c in channels)
        s.add("disturb", lane_mask, 1, note="lane %d window, framing relaxed" % lane)
        s.add("disturb", channel_mask, 0, note="channel windows")
        lane_cut = s.write(CONTROL, 1 << 1 + lane, note="hold lane %d in reset" % lane)
        cuts = [s.write(channel_register(c, CHANNEL_CONTROL), 0x04 | b.run.std[c], note="hold channel %d in reset" % c)
                for c in channels]
        s.wait(int(s.word) + 100)
        lane_release = s.write(CONTROL, 0x00, note="release lane %d" % lane)
        b.event("lane", [(int(lane_cut), int(lane_release))], channels=lane_mask)
        for c, cut in zip(channels, cuts):
            release = s.write(channel_register(c, CHANNEL_CONTROL), b.run.std[c], note="release channel %d" % c)
            b.event("context", release_candidates(cut, release, c), channels=1 << c)
        s.read(CHIP_ID, 0x56, note="access right after the releases")
        s.wait(int(s.word) + 2 * NTSC_LINE)
        s.add("settle", lane_mask & ~channel_mask)
        s.wait(int(s.word) + 3 * NTSC_LINE)
        s.add("settle", channel_mask)
    s.wait(SIGNAL_WORD + int(22.5 * NTSC_LINE))
    relock_part(b, 2)
    return b.finish(int(s.word) + NTSC_LINE, locked_checks())


# Lane 0 held in reset for 132 us, about two lines, from 40 bytes before the end of a line of channel
# 0. Lane 0 sends the last byte of a line's EAV 2,332 camera words after the line's 0H.
LANE_CUT_END_WORDS = 2332
LANE_CUT_BYTES = 40
LANE_HOLD_US = 132


def run_resets_global():
    feeds = [camera_feed(NTSC_960, 200 + 350 * c) for c in range(6)]
    b = Builder("resets_global", "rst_n and the AFE soft reset alone in mid-traffic", feeds, [2] * 6)
    b.start()
    s = b.script

    # rst_n
    assert_word = SIGNAL_WORD + int(5.4 * NTSC_LINE)
    s.wait(assert_word)
    s.add("disturb", 0x3F, 1, note="every channel, framing relaxed")
    s.add("reset", 0, note="assert rst_n")
    s.wait(assert_word + 40)
    s.add("reset", 1, note="release rst_n")
    b.event("start", [(assert_word, assert_word + 40 + AFE_RESET_LATENCY)])
    s.read(CHIP_ID, 0x56, note="access in the first cycle after rst_n")
    s.read(STATUS, 0x00)
    s.wait(assert_word + 5 * NTSC_LINE)
    s.add("settle", 0x3F)

    # AFE soft reset held for one line, so the syncs return inside the loop's window
    afe_word = SIGNAL_WORD + int(11.4 * NTSC_LINE)
    s.wait(afe_word)
    s.add("disturb", 0x3F, 0, note="every channel")
    cut = s.write(CONTROL, 0x01, note="hold the AFE domain in reset")
    s.wait(afe_word + NTSC_LINE)
    release = s.write(CONTROL, 0x00, note="release the AFE domain")
    s.read(STATUS, 0x01, 0x01, note="underflow from the AFE reset")
    s.write(STATUS, 0x01)
    b.event("afe_reset", [(int(cut) + k, int(release) + j) for k in range(-5, 0) for j in range(0, 3)])
    s.wait(afe_word + 4 * NTSC_LINE)
    s.add("settle", 0x3F)
    return b.finish(SIGNAL_WORD + int(18.5 * NTSC_LINE), locked_checks())


def run_afe_clock():
    std = [2, 0, 2, 0, 2, 0]
    feeds = [camera_feed(NTSC_960, 200), camera_feed(NTSC_720, 600), camera_feed(NTSC_960, 1000),
             camera_feed(NTSC_720, 1400), camera_feed(NTSC_960, 1800), camera_feed(NTSC_720, 0)]
    b = Builder("afe_clock", "afe_clk stopped for three lines and restarted", feeds, std)
    b.start()
    s = b.script
    s.write(IRQ_ENABLE, 0x40, note="interrupt on underflow")
    stop = SIGNAL_WORD + int(5.4 * NTSC_LINE)
    s.wait(stop - 200)
    s.read(STATUS, 0x00, 0x01)
    s.wait(stop)
    length = 3 * NTSC_LINE
    s.add("disturb", 0x3F, 0, note="every channel")
    s.add("afe_stop", length, note="stop afe_clk for %d periods" % length)
    b.event("gap", [(stop + 1, stop + 1 + length)])
    s.word = stop + 1 + length
    s.wait(stop + length + int(1.5 * NTSC_LINE))
    s.read(STATUS, 0x01, 0x01, note="underflow set by the stop")
    s.read(IRQ_STATUS, 0x40, 0x40)
    s.add("irq", 1)
    s.write(STATUS, 0x01)
    s.write(IRQ_STATUS, 0x40)
    s.add("irq", 0)
    s.wait(stop + length + 3 * NTSC_LINE)
    s.add("settle", 0x3F)
    checks = [(STATUS, 0x00, 0x01), (IRQ_STATUS, 0x00, 0x40)]
    checks += [(channel_register(c, CHANNEL_STATUS), 0x01, 0x01) for c in range(6)]
    b.script.add("irq", 0)
    return b.finish(stop + length + int(7.5 * NTSC_LINE), checks)


def run_vertical():
    std = [2, 1, 2, 2, 1, 3]
    feeds = [camera_feed(NTSC_960_VERTICAL, 0), camera_feed(PAL_720_VERTICAL, 0), camera_feed(NTSC_960, 400),
             camera_feed(NTSC_960_VERTICAL, 1000), camera_feed(PAL_720_VERTICAL, 1200), camera_feed(PAL_960, 600)]
    b = Builder("vertical", "a whole vertical interval in NTSC and PAL, and loss and return of sync", feeds, std)
    b.start()
    s = b.script

    # Channels 2 and 5 lose their cameras for three lines. Channel 2's camera returns 20 us later in
    # its line. Channel 5's returns one line and 233 samples earlier. The 233 samples place its relock
    # so that it cuts the line being demodulated after 62 bytes, two short of the 960H line-start level,
    # and that line must never reach the lane.
    loss = SIGNAL_WORD + int(4.3 * NTSC_LINE)
    back = loss + 3 * NTSC_LINE
    returns = {2: (NTSC_960, 720), 5: (PAL_960, -2537)}
    s.wait(loss)
    for channel in returns:
        b.run.feeds[channel].append(Feed(loss, None, 0))
        s.add("stream", channel << 24 | NO_SIGNAL, 0, 0, note="channel %d loses its camera" % channel)
    s.wait(back)
    for channel, (number, offset) in returns.items():
        start = feeds[channel].start + offset
        b.run.feeds[channel].append(Feed(back, number, start))
        s.add("stream", channel << 24 | number, start, -1, note="channel %d camera returns" % channel)
    b.run.withheld[5] = 62
    return b.finish(SIGNAL_WORD + int(30.5 * NTSC_LINE), [(STATUS, 0x00, 0x01)])


def run_bist():
    std = [2, 3, 0, 1, 2, 0]
    feeds = [camera_feed(NTSC_960, 300), camera_feed(PAL_960, 700), camera_feed(NTSC_720, 1100),
             camera_feed(PAL_720, 1500), camera_feed(NTSC_960, 1900), camera_feed(NTSC_720, 0)]
    b = Builder("bist", "memory BIST started during video, and a second start while it runs, then grey and test "
                "chart cameras replaced just after an H sync, and relocks on cameras 1% off in the turn of a hunt "
                "restart or the turn after", feeds, std)
    b.start()
    s = b.script
    s.write(IRQ_ENABLE, 0x80, note="interrupt at the end of BIST")
    start = SIGNAL_WORD + int(4.4 * NTSC_LINE)
    s.wait(start)
    s.add("disturb", 0x3F, 0, note="every channel")
    cut = s.write(CONTROL, 0x10, note="start BIST")
    s.read(STATUS, 0x04, 0x06, note="BIST running")
    s.write(CONTROL, 0x10, note="second start, ignored while BIST runs")
    release = cut + BIST_HOLD_CYCLES / 3.0
    for c in range(6):
        b.event("context", release_candidates(cut, cut, c, BIST_LAG), channels=1 << c)
    s.poll(STATUS, 0x02, 0x06, int(release - s.word) + 600, note="wait for BIST done")
    s.read(BIST_FAIL0, 0x00)
    s.read(BIST_FAIL1, 0x00)
    s.read(IRQ_STATUS, 0xBF, 0xBF, note="BIST done and loss of sync on every channel")
    s.add("irq", 1)
    s.write(IRQ_STATUS, 0xFF)
    s.add("irq", 0)
    s.wait(int(release) + 5 * NTSC_LINE)
    s.add("settle", 0x3F)
    s.wait(int(release) + int(8.5 * NTSC_LINE))
    for address, expect, mask in locked_checks():
        s.read(address, expect, mask)
    s.wait(swap_part(b))
    for address, expect, mask in locked_checks():
        s.read(address, expect, mask)
    return b.finish(hunt_relock_part(b), locked_checks())


# Underflow bit of IRQ_STATUS, and an afe_clk stop long enough to empty the eight-word input FIFO
UNDERFLOW = 0x40
UNDERFLOW_STOP = 64


def run_irq_polarity():
    feeds = [Feed(0, None, 0) for c in range(6)]
    b = Builder("irq_polarity", "irq active high and active low, set and cleared by underflows, kept by CONTROL "
                "writes and cleared by rst_n", feeds, [DEFAULT_STD] * 6)
    b.start()
    s = b.script
    r = s.registers

    def stop_clock():
        stop = int(s.word) + 20
        s.wait(stop)
        s.add("afe_stop", UNDERFLOW_STOP, note="stop afe_clk for %d periods, an underflow" % UNDERFLOW_STOP)
        b.event("gap", [(stop + 1, stop + 1 + UNDERFLOW_STOP)], window=False)
        s.word = stop + 1 + UNDERFLOW_STOP
        s.wait(int(s.word) + 20)
        r.event(UNDERFLOW)
        s.read(IRQ_STATUS, r.irq_status)

    def clear_underflow():
        s.write(STATUS, 0x01)
        s.write(IRQ_STATUS, UNDERFLOW, note="clear the underflow interrupt")
        s.read(IRQ_STATUS, r.irq_status)

    # The cameras appear only after the second rst_n, so the soft resets and clock stops before it cut no line

    # Active high
    s.read(CONTROL, r.control)
    s.write(IRQ_ENABLE, UNDERFLOW, note="interrupt on underflow")
    s.irq("nothing pending, active high")
    stop_clock()
    s.irq("underflow pending, active high")
    clear_underflow()
    s.irq("cleared, active high")

    # Active low
    s.write(CONTROL, 0x20, note="irq active low")
    s.read(CONTROL, r.control)
    s.irq("nothing pending, active low")
    stop_clock()
    s.irq("underflow pending, active low")
    clear_underflow()
    s.irq("cleared, active low")

    # Other bits written with the bit kept, the AFE reset setting the underflow
    s.add("disturb", 0x3F, 1, note="every lane, framing relaxed")
    cut = s.write(CONTROL, 0x2F, note="hold the AFE domain and every lane in reset, irq active low")
    r.event(UNDERFLOW)
    s.read(CONTROL, r.control)
    s.read(STATUS, 0x01, 0x01, note="underflow from the AFE reset")
    s.irq("underflow pending, active low")
    release = s.write(CONTROL, 0x20, note="release the AFE domain and the lanes, irq active low")
    b.event("afe_reset", [(int(cut) + k, int(release) + j) for k in range(-5, 0) for j in range(0, 3)], window=False)
    b.event("lane", [(int(cut), int(release))], window=False)
    s.read(CONTROL, r.control)
    s.irq("underflow still pending, active low")
    clear_underflow()
    s.irq("cleared, active low")
    s.wait(int(s.word) + 100)
    s.add("settle", 0x3F)

    # Polarity changed while the underflow is pending
    stop_clock()
    s.irq("underflow pending, active low")
    s.write(CONTROL, 0x00, note="irq active high")
    s.read(CONTROL, r.control)
    s.irq("underflow pending, active high")
    s.write(CONTROL, 0x20, note="irq active low")
    s.irq("underflow pending, active low")

    # rst_n clears the bit
    s.add("disturb", 0x3F, 1, note="every channel, framing relaxed")
    assert_word = int(s.word) + 20
    s.wait(assert_word)
    s.add("reset", 0, note="assert rst_n")
    s.wait(assert_word + 40)
    s.add("reset", 1, note="release rst_n")
    b.event("start", [(assert_word, assert_word + 40 + AFE_RESET_LATENCY)])
    s.read(CONTROL, r.control, note="access in the first cycle after rst_n")
    s.irq("nothing enabled, active high")
    s.read(IRQ_STATUS, r.irq_status)
    s.write(IRQ_ENABLE, UNDERFLOW, note="interrupt on underflow")
    stop_clock()
    s.irq("underflow pending, active high")
    clear_underflow()
    s.irq("cleared, active high")

    # Cameras on every channel, whose first lines take the scoreboards past rst_n
    signal = int(s.word) + 200
    for c in range(6):
        feed = camera_feed(NTSC_960, 311 * c, signal)
        b.run.feeds[c].append(feed)
        s.wait(feed.word)
        s.add("stream", c << 24 | NTSC_960, feed.start, -1, note="channel %d: camera of stream %d appears" % (c, NTSC_960))
    s.wait(signal + 6 * NTSC_LINE)
    s.add("settle", 0x3F)
    checks = locked_checks() + [(CONTROL, r.control, 0xFF), (IRQ_STATUS, r.irq_status, UNDERFLOW)]
    return b.finish(signal + 8 * NTSC_LINE, checks)


def camera_line_word(feed, line):
    """Camera word at which the feed's camera starts frame line `line`, after the line it starts in."""
    camera = STREAMS[feed.stream].camera
    lines = (line - camera.line - 1) % stimulus.STANDARDS[camera.standard].lines + 1
    return int(math.ceil(lines * stimulus.line_samples(camera))) - feed.start


# The bench counts lines per field from frame line 12, once the decoder has numbered its lines from
# the vertical sync, and the run ends once the next start of active picture (283 or 336) has left the
# lane. Four counts follow: active lines, the field change, blanking lines and lines per field.
FIELD_ARM_LINE = 12
FIELD_END_LINE = {"ntsc": 288, "pal": 341}
FIELD_COUNTS = 4


def run_field():
    std = [2, 1, 2, 3, 2, 1]
    feeds = [camera_feed(NTSC_960_FIELD_FAST, 0), camera_feed(PAL_720_FIELD, 0), camera_feed(NTSC_960_FIELD, 500),
             camera_feed(PAL_960_FIELD_SLOW, 300), camera_feed(NTSC_960_FIELD_FAST, 900, phase=2000),
             camera_feed(PAL_720_FIELD, 700, phase=1800)]
    b = Builder("field", "a whole field in NTSC and PAL, with cameras 100 ppm fast and slow", feeds, std)
    b.start()
    s = b.script
    arms = []
    ends = []
    for channel, feed in enumerate(feeds):
        standard = STREAMS[feed.stream].camera.standard
        arms.append((camera_line_word(feed, FIELD_ARM_LINE), channel, standard))
        ends.append(camera_line_word(feed, FIELD_END_LINE[standard]))
    for word, channel, standard in sorted(arms):
        s.wait(word)
        frame = stimulus.STANDARDS[standard].lines
        s.add("fields", channel, frame, FIELD_COUNTS,
              note="channel %d: count lines per field from here, %d lines a frame" % (channel, frame))
    return b.finish(max(ends), locked_checks())


def next_line_start(feed, word):
    """First camera word at or after `word` at which the feed's nominal camera starts a line (0H)."""
    length = int(round(stimulus.line_samples(STREAMS[feed.stream].camera)))
    return -(-(feed.start + word) // length) * length - feed.start


# Release offsets in camera words after the leading edge of H sync, 0.3, 0.55, 0.8 and 1.0 us, and
# 0.6 us for the standard change
SYNC_OFFSETS = (11, 20, 29, 36)
STANDARD_OFFSET = 22


def write_acting_at(script, target, candidates):
    """Waits so that the first fresh turn of the next write, as candidates(effect) gives it, holds the
    camera word `target` or the next one."""
    start = max(int(script.word), target - 100)
    while min(candidates(start + SPI_EFFECT_WORDS)) < target:
        start += 1
    script.wait(start)


# The input pauses inside the clamp window of channel 1, 310 camera words (8.6 us) after its 0H, for
# one line and 4 us, so that it restarts in the first bar
PAUSE_AFTER_LINE_START = 310
PAUSE_WORDS = NTSC_LINE + 144


# A PAL relock has no burst on its relock line, so the first line sent has no measured line before
# it. Each channel is reset twice, at phases where the camera's V switch falls either way, and every
# release takes effect outside the camera's H sync.
PAL_RELOCKS = [(c, 3.3 + 0.3 * c) for c in range(6)] + [(c, 9.2 + 0.35 * c) for c in range(6)]
PAL_SYNC_CLEAR = (-200, 600)


# The camera's timing jumps inside the line-lock window, mid-picture (JUMP_POSITION samples after 0H),
# and from the next line on its H syncs are missing for seven lines, twice, eleven lines apart.
# Channels 0 and 1 jump by 20 samples each way. Channels 2 and 3 jump by 10, whose trim leaves the
# burst inside its window while the grid runs on, so the burst step of those lines is about half a
# cycle.
SYNC_JUMPS = [20, -20, 10, -10]
JUMP_LINES = 3
JUMP_POSITION = 1300
MISSING_LINES = 7
MISSING_GAP = 11

# COMBINED RUNS
def replace_camera(b, channel, std, feed, appears=None, segment=True, note=""):
    """Holds a channel in reset, gives it the camera of `feed` in standard `std` and releases it. With
    `appears`, the camera's timeline moves by an even number of words, so that the channel sees at its
    release what `feed` shows at word `appears`, paired as there. Returns the release and the move."""
    s = b.script
    s.add("disturb", 1 << channel, 0, note="channel %d window" % channel)
    cut = s.write(channel_register(channel, CHANNEL_CONTROL), 0x04 | std, note="hold channel %d in reset" % channel)
    switch = int(math.ceil(s.word))
    s.wait(switch)
    shift = 0
    if appears is not None:
        shift = 2 * int(math.ceil((switch + SPI_EFFECT_WORDS - appears) / 2))
    moved = Feed(switch, feed.stream, feed.start - shift)
    b.run.feeds[channel].append(moved)
    s.add("stream", channel << 24 | feed.stream, moved.start, -1, note=note or "channel %d camera replaced" % channel)
    release = s.write(channel_register(channel, CHANNEL_CONTROL), std, note="release channel %d, standard %d" % (channel, std))
    change = [None] * 6
    change[channel] = std
    b.event("context", release_candidates(cut, release, channel), channels=1 << channel, std=change, segment=segment)
    return release, shift


def run_restarts():
    delays = [100 - (offset - SYNC_OFFSETS[0]) for offset in SYNC_OFFSETS] + [1100, 1700]
    feeds = [camera_feed(NTSC_960, delay) for delay in delays]
    b = Builder("restarts", "960H NTSC channel resets, a standard change and rst_n inside H sync pulses, a lane "
                "reset near a line end, and afe_clk stopped and the AFE domain held in reset inside the clamp "
                "windows of 720H and 960H NTSC cameras", feeds, [2] * 6)
    b.start()
    s = b.script
    std = b.run.std

    # CHANNEL RESETS AND A STANDARD CHANGE INSIDE A PULSE
    # Channels 0 to 3 are released 0.3 to 1.0 us into a pulse, one line apart, channel 4 changes to
    # 720H 0.6 us into a pulse and back to 960H in its picture, and channel 5 runs on
    s.wait(SIGNAL_WORD + int(3.3 * NTSC_LINE))
    s.add("disturb", 0x1F, 0, note="channel windows")
    cuts = [s.write(channel_register(c, CHANNEL_CONTROL), 0x04 | std[c], note="hold channel %d in reset" % c)
            for c in range(4)]
    releases = []
    for c in range(4):
        target = next_line_start(feeds[c], int(s.word) + 100) + SYNC_OFFSETS[c]
        write_acting_at(s, target, lambda effect: [w for _, w in release_candidates(0, effect, c)])
        release = s.write(channel_register(c, CHANNEL_CONTROL), std[c],
                          note="release channel %d, %d words after its H sync leading edge" % (c, SYNC_OFFSETS[c]))
        b.event("context", release_candidates(cuts[c], release, c), channels=1 << c, segment=False)
        releases.append(release)
    for new_std, offset, lines, note in ((0, STANDARD_OFFSET, 4, "channel 4 to 720H NTSC, %d words after its H sync "
                                          "leading edge" % STANDARD_OFFSET),
                                         (2, 1200, 2, "channel 4 back to 960H NTSC in its picture")):
        target = next_line_start(feeds[4], int(s.word) + 100) + offset
        write_acting_at(s, target, lambda effect: [w for _, w in standard_candidates(effect, 4)])
        s.add("disturb", 1 << 4, 0, note="channel 4 window")
        effect = s.write(channel_register(4, CHANNEL_CONTROL), new_std, note=note)
        change = [None] * 6
        change[4] = new_std
        b.event("context", standard_candidates(effect, 4), channels=1 << 4, std=change, segment=False)
        changed = int(s.word)
        if new_std == 0:
            # Lane 0 is held once channels 0 and 1 send lines again, which takes about four lines
            s.wait(int(releases[1]) + LANE_AFTER_RELEASE * NTSC_LINE)
            lane_reset(b, feeds[0])
        s.wait(max(int(s.word), changed + lines * NTSC_LINE))
    s.wait(int(s.word) + 2 * NTSC_LINE)
    s.add("settle", 0x1F)

    # PAUSES INSIDE THE CLAMP WINDOW
    # Channels 1 and 3 get 720H cameras whose 0H is that of channel 0 and 11 words later, so that the
    # input pauses 8.6 us after 0H of channels 0 and 1 and 8.3 us after that of channel 3
    lines_on = (feeds[0].start + int(s.word)) // NTSC_LINE
    releases = [replace_camera(b, c, 0, Feed(0, NTSC_720, feeds[0].start - lag - lines_on * NTSC_LINE), segment=False,
                               note="channel %d: 720H camera" % c)[0] for c, lag in ((1, 0), (3, 11))]
    stop = next_line_start(b.run.feeds[1][-1], int(max(releases)) + 4 * NTSC_LINE) + PAUSE_AFTER_LINE_START
    s.wait(stop - 200)
    s.read(STATUS, 0x00, 0x01)
    s.wait(stop)
    s.add("disturb", 0x3F, 0, note="every channel")
    s.add("afe_stop", PAUSE_WORDS, note="stop afe_clk for %d periods" % PAUSE_WORDS)
    b.event("gap", [(stop + 1, stop + 1 + PAUSE_WORDS)])
    s.word = stop + 1 + PAUSE_WORDS
    s.wait(stop + PAUSE_WORDS + NTSC_LINE)
    s.read(STATUS, 0x01, 0x01, note="underflow set by the stop")
    s.write(STATUS, 0x01)
    s.wait(stop + PAUSE_WORDS + 12 * NTSC_LINE)
    s.add("settle", 0x3F)

    # The AFE domain held in reset over the same part of a line
    target = next_line_start(b.run.feeds[1][-1], int(s.word) + 200) + PAUSE_AFTER_LINE_START
    s.wait(target - int(round(SPI_EFFECT_WORDS)))
    s.add("disturb", 0x3F, 0, note="every channel")
    cut = s.write(CONTROL, 0x01, note="hold the AFE domain in reset")
    s.wait(int(cut) + PAUSE_WORDS - int(round(SPI_EFFECT_WORDS)))
    release = s.write(CONTROL, 0x00, note="release the AFE domain")
    b.event("afe_reset", [(int(cut) + k, int(release) + j) for k in range(-5, 0) for j in range(0, 3)])
    s.wait(int(release) + NTSC_LINE)
    s.read(STATUS, 0x01, 0x01, note="underflow from the AFE reset")
    s.write(STATUS, 0x01)
    s.wait(int(release) + 12 * NTSC_LINE)
    s.add("settle", 0x3F)
    s.wait(int(release) + int(13.5 * NTSC_LINE))
    for address, expect, mask in locked_checks():
        s.read(address, expect, mask)

    # RST_N INSIDE A PULSE
    # Channels 1 and 3 get their 960H cameras back while rst_n is asserted, which is released so that
    # the first turn falls 0.3 to 1.0 us into the pulse of channels 0 to 3
    release_word = next_line_start(feeds[0], int(s.word) + 200) + SYNC_OFFSETS[0] - AFE_RESET_LATENCY
    assert_word = release_word - 40
    s.wait(assert_word)
    s.add("disturb", 0x3F, 1, note="every channel, framing relaxed")
    for c in (1, 3):
        b.run.feeds[c].append(Feed(assert_word, NTSC_960, feeds[c].start))
        s.add("stream", c << 24 | NTSC_960, feeds[c].start, -1, note="channel %d: 960H camera again" % c)
    s.add("reset", 0, note="assert rst_n")
    s.wait(release_word)
    s.add("reset", 1, note="release rst_n inside the H sync of channels 0 to 3")
    b.event("start", [(assert_word, release_word + AFE_RESET_LATENCY)])
    s.read(CHIP_ID, 0x56, note="access in the first cycle after rst_n")
    s.read(STATUS, 0x00)
    s.wait(release_word + int(6.5 * NTSC_LINE))
    s.add("settle", 0x3F)
    s.wait(release_word + int(11.5 * NTSC_LINE))

    # STEP AND NCO PRELOADS ACROSS RESETS
    # Six 720H NTSC cameras, as from the signal word on, moved by an even number of words. Each part
    # follows at its own moment after the signal word, moved by the same number.
    preload_feeds = [camera_feed(NTSC_720, 350 * c) for c in range(6)]
    start = preload_feeds[-1].word
    shift = 2 * int(math.ceil((s.word - start) / 2))
    s.wait(start + shift)

    # Channels held in reset lose their preloads and relock from the nominal step
    s.add("disturb", 0x3F, 0, note="every channel")
    cuts = [s.write(channel_register(c, CHANNEL_CONTROL), 0x04, note="hold channel %d in reset, 720H NTSC" % c)
            for c in range(6)]
    switch = int(math.ceil(s.word))
    s.wait(switch)
    for c, feed in enumerate(preload_feeds):
        b.run.feeds[c].append(Feed(switch, NTSC_720, feed.start - shift))
        s.add("stream", c << 24 | NTSC_720, feed.start - shift, -1, note="channel %d: 720H camera" % c)
    for c in range(3):
        b.load("step", c, step_value(0, 1.02))
    for c in range(3, 6):
        b.load("nco", c, nco_value(0))
    for c, cut in enumerate(cuts):
        release = s.write(channel_register(c, CHANNEL_CONTROL), 0x00, note="release channel %d" % c)
        b.event("context", release_candidates(cut, release, c), channels=1 << c, std=[0] * 6)
    s.wait(SIGNAL_WORD + shift + int(6.6 * NTSC_LINE))
    s.add("settle", 0x3F)

    # Preloads written while the AFE domain is held for one line are taken as written
    afe_word = SIGNAL_WORD + shift + int(6.8 * NTSC_LINE)
    s.wait(afe_word)
    s.add("disturb", 0x3F, 0, note="every channel")
    cut = s.write(CONTROL, 0x01, note="hold the AFE domain in reset")
    for c in range(3):
        b.load("step", c, step_value(0, 1.002))
    for c in range(3, 6):
        b.load("nco", c, nco_value(0))
    s.wait(afe_word + NTSC_LINE)
    release = s.write(CONTROL, 0x00, note="release the AFE domain")
    s.read(STATUS, 0x01, 0x01, note="underflow from the AFE reset")
    s.write(STATUS, 0x01)
    b.event("afe_reset", [(int(cut) + k, int(release) + j) for k in range(-5, 0) for j in range(0, 3)])
    s.wait(afe_word + int(3.2 * NTSC_LINE))
    s.add("settle", 0x3F)

    # Channels released while the AFE domain is held wait for their first turn, and channel 0 keeps a
    # preload written meanwhile
    afe_word = SIGNAL_WORD + shift + 10 * NTSC_LINE
    s.wait(afe_word)
    s.add("disturb", 0x3F, 0, note="every channel")
    cuts = [s.write(channel_register(c, CHANNEL_CONTROL), 0x04, note="hold channel %d in reset" % c) for c in range(6)]
    cut = s.write(CONTROL, 0x01, note="hold the AFE domain in reset")
    for c, channel_cut in enumerate(cuts):
        channel_release = s.write(channel_register(c, CHANNEL_CONTROL), 0x00, note="release channel %d" % c)
        b.event("context", release_candidates(channel_cut, channel_release, c), channels=1 << c)
    b.load("step", 0, step_value(0, 0.992))
    s.wait(afe_word + NTSC_LINE)
    release = s.write(CONTROL, 0x00, note="release the AFE domain")
    s.read(STATUS, 0x01, 0x01, note="underflow from the AFE reset")
    s.write(STATUS, 0x01)
    b.event("afe_reset", [(int(cut) + k, int(release) + j) for k in range(-5, 0) for j in range(0, 3)])
    s.wait(afe_word + int(6.5 * NTSC_LINE))
    s.add("settle", 0x3F)
    return b.finish(SIGNAL_WORD + shift + int(17.5 * NTSC_LINE), locked_checks())


# RELOCKS IN THE TURN OF A HUNT RESTART
# Every channel is held with its input at blanking and released, so that it hunts from a fresh
# context and restarts the hunt at the wrap of its eighth missed line. A camera 1% off its nominal
# rate, with its subcarrier, so that alike lines decode alike, then appears about 1.5 lines before that wrap, at a phase that puts the trailing edge of its
# second full H sync, on which the channel relocks, in the turn of the restart (offset 0) or in the
# turn after it (offset 1). A release that may take effect on either of two turns moves the grid by
# one turn, so such a channel gets offset 1 on its earlier turn and offset 0 on its later one. The
# generator holds the lines after each relock in place.
HUNT_RELOCK_STD = [2, 2, 2, 1, 1, 1]
HUNT_RELOCK_STREAMS = [NTSC_960_SLOW_LOCKED, NTSC_960_FAST_LOCKED, NTSC_960_SLOW_LOCKED, PAL_720_SLOW_LOCKED,
                       PAL_720_FAST_LOCKED, PAL_720_FAST_LOCKED]
HUNT_RELOCK_OFFSETS = [0, 0, 1, 0, 1, 0]
HUNT_APPEAR_LINES = 1.5
HUNT_SEARCH_LINES = 11
HUNT_SETTLE_LINES = 7
HUNT_END_LINES = 14


def hunt_events(std, first_word, code):
    """Turns of a fresh channel context from its first turn at camera word first_word, with the AFE
    codes code(word): the turn index of its first hunt restart and of its first relock, or None."""
    model = resampler.FrontEndResampler(std)
    r = model.resampler
    restart = None
    relock = None
    length = PAL_LINE if std & 1 else NTSC_LINE
    for turn in range(HUNT_SEARCH_LINES * length // 2):
        word = first_word + 2 * turn
        misses, accepted, pending, hunt = r.misses, r.accepted, r.start_pending, r.hunt
        grid = model.turn(code(word), code(word + 1))
        wrap = grid["line_start"] and not pending
        if restart is None and wrap and misses == resampler.MISS_LIMIT and not accepted:
            restart = turn
        if relock is None and hunt and not r.hunt:
            relock = turn
        if restart is not None and relock is not None:
            break
    return restart, relock


def hunt_relock_placement(std, number, firsts, offset):
    """Stream start and appearance word of a camera of stream `number` that a channel, whose first
    fresh turn is at one of the words `firsts`, relocks on `offset` turns after the turn of its
    first hunt restart, counted on the earliest word."""
    camera = STREAMS[number].camera
    length = stimulus.line_samples(camera)
    s = STREAMS[number]
    codes = stimulus.generate([(0, camera)], int(6 * length), seed=s.seed, noise=s.noise)
    restart, _ = hunt_events(std, firsts[0], lambda word: stimulus.BLANKING)
    wrap_word = firsts[0] + 2 * restart
    appears = int(wrap_word - HUNT_APPEAR_LINES * length)
    # The camera's 0H two lines into its stream falls the sync width before the wrap
    start = int(round(2 * length)) - (wrap_word - int(round(4.7 * stimulus.AFE_RATE_MHZ)))
    for _ in range(8):
        def code(word):
            return stimulus.BLANKING if word < appears else codes[start + word]

        outcomes = [hunt_events(std, first, code) for first in firsts]
        restart, relock = outcomes[0]
        if relock is None:
            raise ValueError("no relock of stream %d from word %d" % (number, firsts[0]))
        error = relock - restart - offset
        if error == 0:
            return start, appears, [relock - restart for restart, relock in outcomes]
        start += 2 * error
    raise ValueError("stream %d cannot be placed for a relock %d turns after a hunt restart" % (number, offset))


def hold_at_blanking(b, std):
    """Holds every channel in reset in the standard of std and puts its input at blanking. Returns the
    words of the holds."""
    s = b.script
    s.add("disturb", 0x3F, 0, note="every channel")
    cuts = [s.write(channel_register(c, CHANNEL_CONTROL), 0x04 | std[c], note="hold channel %d in reset" % c)
            for c in range(6)]
    silence = int(math.ceil(s.word))
    s.wait(silence)
    for c in range(6):
        b.run.feeds[c].append(Feed(silence, None, 0))
        s.add("stream", c << 24 | NO_SIGNAL, 0, 0, note="channel %d input at blanking" % c)
    return cuts


def hunt_relock_part(b):
    """Every channel relocks on a camera 1% off in the turn of a hunt restart or the turn after.
    Returns the word after which the last channel has sent its lines."""
    s = b.script
    std = HUNT_RELOCK_STD
    cuts = hold_at_blanking(b, std)
    cameras = []
    for c, cut in enumerate(cuts):
        release = s.write(channel_register(c, CHANNEL_CONTROL), std[c], note="release channel %d, standard %d" % (c, std[c]))
        candidates = release_candidates(cut, release, c)
        change = [None] * 6
        change[c] = std[c]
        b.event("context", candidates, channels=1 << c, std=change)
        firsts = [w for _, w in candidates]
        offset = 1 if len(firsts) > 1 else HUNT_RELOCK_OFFSETS[c]
        start, appears, offsets = hunt_relock_placement(std[c], HUNT_RELOCK_STREAMS[c], firsts, offset)
        if sorted(offsets) not in ([0], [1], [0, 1]):
            raise ValueError("restarts channel %d relocks %s turns after its hunt restart" % (c, offsets))
        cameras.append((appears, c, start, offsets))
    for appears, c, start, offsets in sorted(cameras):
        s.wait(appears)
        number = HUNT_RELOCK_STREAMS[c]
        b.run.feeds[c].append(Feed(appears, number, start))
        b.run.hunt_relocks[c] = (appears, current_segment(b.run, c))
        s.add("stream", c << 24 | number, start, -1,
              note="channel %d: camera 1%% %s appears, relock %s turns after the hunt restart"
              % (c, "fast" if STREAMS[number].camera.rate > 1 else "slow", " or ".join(map(str, offsets))))
    # The first line leaves the lane about 5.5 lines after the camera appears
    last = max(appears for appears, _, _, _ in cameras)
    s.wait(last + HUNT_SETTLE_LINES * PAL_LINE)
    s.add("settle", 0x3F)
    return last + HUNT_END_LINES * PAL_LINE


LANE_AFTER_RELEASE = 6


def lane_reset(b, feed):
    """Lane 0 held for 132 us from 40 bytes before the end of the next line of the camera of `feed` on
    channel 0, then released, with every line after the release checked in full."""
    s = b.script
    line = next_line_start(feed, int(s.word) + 100 - LANE_CUT_END_WORDS)
    cut_word = line + LANE_CUT_END_WORDS - LANE_CUT_BYTES
    s.wait(int(math.ceil(cut_word - SPI_EFFECT_WORDS)))
    s.add("disturb", 0x03, 1, note="lane 0 window, framing relaxed")
    cut = s.write(CONTROL, 0x02, note="hold lane 0 in reset")
    s.wait(int(math.ceil(cut + LANE_HOLD_US * 1000 / AFE_PERIOD_NS - SPI_EFFECT_WORDS)))
    release = s.write(CONTROL, 0x00, note="release lane 0")
    b.event("lane", [(int(cut), int(release))], channels=0x03)
    s.add("settle", 0x03)
    s.read(CHIP_ID, 0x56, note="access right after the release")


# Alike lines of black and white blocks, in the order that channels 4 and 5 show them, as (standard,
# stream, delay, phase) of a camera that appears `delay` words after the signal word. The first two
# of each channel are PAL at other grid phases, the last NTSC on the same picture.
COMB_CAMERAS = {4: [(3, PAL_960_BLOCKS, 1150, 1737), (3, PAL_960_BLOCKS, 0, CAMERA_PHASE),
                    (2, NTSC_960_BLOCKS, 300, CAMERA_PHASE)],
                5: [(1, PAL_720_BLOCKS, 1450, 1911), (1, PAL_720_BLOCKS, 600, CAMERA_PHASE),
                    (0, NTSC_720_BLOCKS, 900, CAMERA_PHASE)]}
COMB_LINES = 6
SWITCH_CLEAR = 200


def run_picture_lock():
    std = [3, 1, 3, 1, 3, 1]
    feeds = [camera_feed(PAL_960_75 if std[c] & 2 else PAL_720_75, 370 * c + 150 * (c & 1)) for c in range(6)]
    b = Builder("picture_lock", "PAL channels reset and relocked at phases of either V switch, 960H NTSC camera "
                "timing jumps followed by missing H syncs, and alike lines of black and white blocks in PAL and "
                "NTSC", feeds, std)
    b.start()
    s = b.script

    # PAL RELOCKS
    # A PAL relock has no burst on its relock line. Each channel is reset twice, at phases where the
    # camera's V switch falls either way, and every release takes effect outside the camera's H sync.
    settles = []
    for channel, lines in PAL_RELOCKS:
        word = SIGNAL_WORD + int(lines * PAL_LINE)
        position = int(feeds[channel].start + word + 2 * SPI_WORDS) % PAL_LINE
        if position < PAL_SYNC_CLEAR[1] or position > PAL_LINE + PAL_SYNC_CLEAR[0]:
            word += (PAL_SYNC_CLEAR[1] - position) % PAL_LINE
        while settles and settles[0][0] <= word:
            s.wait(settles[0][0])
            s.add("settle", 1 << settles.pop(0)[1])
        s.wait(word)
        s.add("disturb", 1 << channel, 0, note="channel %d window" % channel)
        cut = s.write(channel_register(channel, CHANNEL_CONTROL), 0x04 | std[channel],
                      note="hold channel %d in reset" % channel)
        release = s.write(channel_register(channel, CHANNEL_CONTROL), std[channel], note="release channel %d" % channel)
        b.event("context", release_candidates(cut, release, channel), channels=1 << channel)
        settles.append((int(release) + 5 * PAL_LINE, channel))
        settles.sort()
    for word, channel in settles:
        s.wait(word)
        s.add("settle", 1 << channel)

    # CAMERA JUMPS AND MISSING SYNCS
    # Channels 0 to 3 get 960H NTSC cameras, as from the signal word on, whose timing jumps inside the
    # line-lock window mid-picture, followed by seven lines without H sync from the next line on, twice.
    changes = []
    for channel, jump in enumerate(SYNC_JUMPS):
        feed = camera_feed(NTSC_960_JUMP, 300 * channel)
        release, shift = replace_camera(b, channel, 2, feed, appears=feed.word,
                                        note="channel %d: 960H NTSC camera" % channel)
        start = feed.start - shift + jump
        jump_word = feed.word + shift + JUMP_LINES * NTSC_LINE + JUMP_POSITION - CAMERA_PHASE
        changes.append((jump_word, channel, NTSC_960_JUMP, start, "timing jumps by %d samples" % jump))
        # Mid-picture of the line after the jump, so that the next H sync is the first one missing
        first = jump_word + NTSC_LINE
        for missing in (first, first + (MISSING_LINES + MISSING_GAP) * NTSC_LINE):
            changes.append((missing, channel, NTSC_960_NO_HSYNC, start, "H syncs missing"))
            changes.append((missing + MISSING_LINES * NTSC_LINE, channel, NTSC_960_JUMP, start, "H syncs back"))
    end = max(word for word, _, _, _, _ in changes) + 5 * NTSC_LINE

    # BLOCKS ON ALIKE LINES
    # Channels 4 and 5 show each block camera for COMB_LINES lines from its release. Only the first
    # replacement starts a segment, the others join its alternatives.
    comb = {channel: list(cameras) for channel, cameras in COMB_CAMERAS.items()}
    due = {channel: int(s.word) for channel in comb}
    settled = {}
    while comb or changes:
        pending = [(due[c], c) for c in comb] + [(w, None) for w, *_ in changes]
        word, channel = min(pending, key=lambda item: item[0])
        if channel is None:
            word, channel, number, start, note = changes.pop(changes.index(min(changes)))
            s.wait(word)
            b.run.feeds[channel].append(Feed(word, number, start))
            s.add("stream", channel << 24 | number, start, -1, note="channel %d: %s" % (channel, note))
            continue
        # A replacement needs the script for two writes, clear of the stream changes
        if any(word - SWITCH_CLEAR < w < word + 3 * SPI_WORDS + SWITCH_CLEAR for w, *_ in changes):
            due[channel] = word + SWITCH_CLEAR
            continue
        s.wait(max(word, int(s.word)))
        if channel in settled:
            s.add("settle", 1 << channel)
        new_std, number, delay, phase = comb[channel].pop(0)
        feed = camera_feed(number, delay, phase=phase)
        first = len(comb[channel]) == 2
        release, _ = replace_camera(b, channel, new_std, feed, appears=feed.word, segment=first,
                                    note="channel %d: blocks, standard %d" % (channel, new_std))
        settled[channel] = True
        due[channel] = int(release) + COMB_LINES * NTSC_LINE
        if not comb[channel]:
            del comb[channel]
            end = max(end, due[channel])
    s.wait(end)
    checks = [(STATUS, 0x00, 0x01)] + [(channel_register(c, CHANNEL_STATUS), 0x03, 0x03) for c in range(len(SYNC_JUMPS))]
    checks += [(channel_register(c, CHANNEL_STATUS), 0x01, 0x01) for c in COMB_CAMERAS]
    for address, expect, mask in checks:
        s.read(address, expect, mask)

    # CAMERA CHANGES AND STEPS LOADED FAR OFF NOMINAL
    # Every channel is held with its input at blanking and released, and the cameras then appear as
    # from the signal word on, moved by an even number of words.
    std = [2, 0, 2, 1, 3, 0]
    feeds = [camera_feed(NTSC_960_FAST_LOCKED, 0), camera_feed(NTSC_720, 700), camera_feed(NTSC_960_SLOW_LOCKED, 1400),
             camera_feed(PAL_720, 300), camera_feed(PAL_960, 1000), camera_feed(NTSC_720, 1800)]
    cuts = hold_at_blanking(b, std)
    for c, cut in enumerate(cuts):
        release = s.write(channel_register(c, CHANNEL_CONTROL), std[c], note="release channel %d, standard %d" % (c, std[c]))
        change = [None] * 6
        change[c] = std[c]
        b.event("context", release_candidates(cut, release, c), channels=1 << c, std=change, segment=False)
    shift = 2 * int(math.ceil((s.word + 100 - SIGNAL_WORD) / 2))
    for c in sorted(range(6), key=lambda c: feeds[c].word):
        s.wait(feeds[c].word + shift)
        b.run.feeds[c].append(Feed(feeds[c].word + shift, feeds[c].stream, feeds[c].start - shift))
        s.add("stream", c << 24 | feeds[c].stream, feeds[c].start - shift, -1, note="channel %d: camera appears" % c)
    s.add("settle", 0x3F)

    # As they lock, channels 0 and 2 are loaded with the steps of their cameras, whose subcarriers follow
    # their line rates, and channels 3 and 4 with 1.0 and the largest step. Channels 0 and 2 then get
    # cameras 2% off their own at another phase, and channel 1 is loaded with 1.0 after its first lines.
    for channel, value in ((0, step_value(2, 1.01)), (2, step_value(2, 0.99)), (3, STEP_ONE), (4, 0xFFFFFF)):
        b.load("step", channel, value)
    swap = SIGNAL_WORD + shift + int(2.7 * NTSC_LINE)
    s.wait(swap)
    for channel, number, offset in ((0, NTSC_960_SLOW_LOCKED, 900), (2, NTSC_960_FAST_LOCKED, -700)):
        start = feeds[channel].start - shift + offset
        b.run.feeds[channel].append(Feed(swap, number, start))
        s.add("stream", channel << 24 | number, start, -1, note="channel %d camera replaced" % channel)
    b.load("step", 1, STEP_ONE)
    return b.finish(SIGNAL_WORD + shift + int(16.5 * NTSC_LINE), locked_checks())


# RELEASES BEFORE AN H SYNC
# Noise-free cameras at their nominal rates, in the four formats. Each channel is reset twice, and
# each release takes effect a lead of 20 or 42 words (0.5 to 0.55 us and 1.1 to 1.17 us) before the
# leading edge of the camera's next H sync. In each round half the channels have cameras at the
# expected AFE codes and half cameras whose signal reaches the AFE at 80%, so that every channel and
# format meets both. In the middle half of every bar, the first line sent after a release may differ
# from the next three by no more than they differ among themselves plus RELOCK_MATCH codes.
RELOCK_STD = [2, 3, 0, 1, 2, 1]
RELOCK_STREAMS = [NTSC_960_75_CLEAN, PAL_960_75_CLEAN, NTSC_720_75_CLEAN, PAL_720_75_CLEAN, NTSC_960_75_CLEAN,
                  PAL_720_75_CLEAN]
RELOCK_STREAMS_LOW = [NTSC_960_75_LOW, PAL_960_75_LOW, NTSC_720_75_LOW, PAL_720_75_LOW, NTSC_960_75_LOW,
                      PAL_720_75_LOW]
RELOCK_ROUNDS = ((20, (1, 4, 5)), (42, (0, 2, 3)))
RELOCK_MATCH = 2
RELOCK_LINES = 8


def relock_part(b, first_segment):
    """Every channel, held in reset, gets a noise-free camera in its format for each round of
    RELOCK_ROUNDS, at 80% on the round's listed channels, and each of its releases takes effect the
    round's lead before the camera's next H sync. Each release starts a segment, from first_segment
    on, whose first line is held to the next ones."""
    s = b.script
    std = RELOCK_STD
    b.run.first_line_match = RELOCK_MATCH
    b.run.first_line_from = first_segment
    feeds = None
    for lead, low in RELOCK_ROUNDS:
        streams = [RELOCK_STREAMS_LOW[c] if c in low else RELOCK_STREAMS[c] for c in range(6)]
        s.add("disturb", 0x3F, 0, note="channel windows")
        cuts = [s.write(channel_register(c, CHANNEL_CONTROL), 0x04 | std[c], note="hold channel %d in reset" % c)
                for c in range(6)]
        if feeds is None or [f.stream for f in feeds] != streams:
            switch = int(math.ceil(s.word))
            s.wait(switch)
            feeds = [Feed(switch, number, CAMERA_PHASE + 330 * c - switch) for c, number in enumerate(streams)]
            for c, feed in enumerate(feeds):
                b.run.feeds[c].append(feed)
                s.add("stream", c << 24 | feed.stream, feed.start, -1,
                      note="channel %d: noise-free camera, standard %d, signal at %d%%"
                      % (c, std[c], 80 if c in low else 100))
        for c in range(6):
            target = next_line_start(feeds[c], int(s.word) + 100) - lead
            write_acting_at(s, target, lambda effect: [w for _, w in release_candidates(0, effect, c)])
            release = s.write(channel_register(c, CHANNEL_CONTROL), std[c],
                              note="release channel %d, %d words before its H sync leading edge" % (c, lead))
            change = [None] * 6
            change[c] = std[c]
            b.event("context", release_candidates(cuts[c], release, c), channels=1 << c, std=change)
        s.wait(int(s.word) + 5 * NTSC_LINE)
        s.add("settle", 0x3F)
        s.wait(int(s.word) + (RELOCK_LINES - 5) * NTSC_LINE)


# CAMERA CHANGES AFTER AN H SYNC
# Each channel's camera gives way to a camera of its format on the same timing, and once that
# picture fills the line history the camera is replaced, CHANGE_AFTER_0H words after 0H of one of
# its lines, by the same camera moved to SWAP_POSITION words into its own line. The clamp window
# after the old camera's H sync (about 300 to 331 words after its 0H) then meets the new picture. On
# channels 0 to 3 the camera is grey, and the window meets a 60% part. On channels 4 and 5 it shows
# the test chart, and the window meets its 90% block and ramp while the blue and black bars lie near
# the old camera's next H sync. The channel must hunt, measure the new camera's levels again and
# relock within about ten lines, and the generator holds its lines after the settle to the lines
# before the change.
GREY_STREAMS = {2: NTSC_960_GREY, 3: PAL_960_GREY, 0: NTSC_720_GREY, 1: PAL_720_GREY}
CHART_STREAMS = {4: NTSC_960_CHART, 5: NTSC_720_CHART}
CHANGE_AFTER_0H = [195, 199, 203, 207, 209, 200]
SWAP_POSITION = [560, 1010, 1130, 640, 1023, 981]
GREY_HISTORY_LINES = 3
GREY_LINES = 7
SWAP_SETTLE_LINES = 13
SWAP_LINES = 5


def swap_part(b):
    """Grey cameras on the timing of every channel's camera, each replaced just after an H sync.
    Returns the word after which the last channel has sent SWAP_LINES lines past its settle."""
    s = b.script
    grey = int(s.word) + 1
    s.wait(grey)
    feeds = []
    for c in range(6):
        camera = b.run.feeds[c][-1]
        feed = Feed(grey, CHART_STREAMS.get(c, GREY_STREAMS[b.run.std[c]]), camera.start)
        b.run.feeds[c].append(feed)
        s.add("stream", c << 24 | feed.stream, feed.start, -1, note="channel %d: %s camera on the same timing"
              % (c, "test chart" if c in CHART_STREAMS else "grey"))
        feeds.append(feed)
    changes = []
    for c, feed in enumerate(feeds):
        length = PAL_LINE if b.run.std[c] & 1 else NTSC_LINE
        word = next_line_start(feed, grey + GREY_LINES * NTSC_LINE) + CHANGE_AFTER_0H[c]
        start = feed.start + (SWAP_POSITION[c] - (feed.start + word)) % length
        changes.append((word, c, start, word + SWAP_SETTLE_LINES * length))
        shift = SWAP_CHART_SHIFT if c in CHART_STREAMS else 0
        b.run.swaps[c] = (grey + GREY_HISTORY_LINES * length, word, word + SWAP_SETTLE_LINES * length, shift,
                          current_segment(b.run, c))
    settles = []
    for word, c, start, settle in sorted(changes):
        s.wait(word)
        s.add("disturb", 1 << c, 0, note="channel %d window" % c)
        b.run.feeds[c].append(Feed(word, feeds[c].stream, start))
        s.add("stream", c << 24 | feeds[c].stream, start, -1,
              note="channel %d: camera %.2f us after 0H replaced by one %.2f us into its line"
              % (c, CHANGE_AFTER_0H[c] / stimulus.AFE_RATE_MHZ, SWAP_POSITION[c] / stimulus.AFE_RATE_MHZ))
        settles.append((settle, c))
    for settle, c in sorted(settles):
        s.wait(settle)
        s.add("settle", 1 << c)
    return max(settles)[0] + (SWAP_LINES + 2) * PAL_LINE


RUN_BUILDERS = [run_workload, run_formats, run_rates, run_standard, run_resets_local, run_resets_global,
                run_afe_clock, run_vertical, run_bist, run_field, run_irq_polarity, run_restarts, run_picture_lock]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--scripts-only", action="store_true", help="write streams and scripts without expected lines")
    args = parser.parse_args()

    runs = [build() for build in RUN_BUILDERS]
    size_streams(runs)
    write_streams({f.stream for r in runs for feeds in r.feeds for f in feeds if f.stream is not None})
    if args.runs:
        runs = [r for r in runs if r.name in args.runs]
    for run in runs:
        folder = os.path.join(CASES, run.name)
        os.makedirs(folder, exist_ok=True)
        run.script_builder.write_file(os.path.join(folder, "script.hex"), run.title)
        if args.scripts_only:
            continue
        for line in write_run(run, run.builder_configs):
            print("%s %s" % (run.name, line))
    if FIELD_ERRORS:
        print("the model's F and V bits differ from BT.656 on %s" % FIELD_ERRORS)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
