BLANK_CHROMA = 0x80
BLANK_LUMA = 0x10
TAG_FLAG = 0x100


# LINE FORMAT

def active_bytes(std):
    """Active bytes of a line; std bit 1 is 960H, bit 0 is PAL."""
    return 1920 if std & 2 else 1440


def xy_code(field, vblank, h):
    """BT.656 XY byte: 1 F V H P3 P2 P1 P0."""
    f = field & 1
    v = vblank & 1
    h = h & 1
    p3 = v ^ h
    p2 = f ^ h
    p1 = f ^ v
    p0 = f ^ v ^ h
    return 0x80 | f << 6 | v << 5 | h << 4 | p3 << 3 | p2 << 2 | p1 << 1 | p0


def sav(field, vblank):
    return [0xFF, 0x00, 0x00, xy_code(field, vblank, 0)]


def eav(field, vblank):
    return [0xFF, 0x00, 0x00, xy_code(field, vblank, 1)]


def decode_xy(xy):
    """Return (field, vblank, h) of an XY byte, or None if its protection bits are wrong."""
    field = xy >> 6 & 1
    vblank = xy >> 5 & 1
    h = xy >> 4 & 1
    if xy != xy_code(field, vblank, h):
        return None
    return field, vblank, h


def fill_byte(position):
    """Blanking value for a missing active byte (Cb Y Cr Y order)."""
    return BLANK_LUMA if position & 1 else BLANK_CHROMA


# OUTPUT FIFO ENTRIES

def tag_entry(field, vblank, std):
    """Line start tag as written into a channel's output FIFO: {1, F, V, 960H, PAL, 0000}."""
    return TAG_FLAG | (field & 1) << 7 | (vblank & 1) << 6 | (std >> 1 & 1) << 5 | (std & 1) << 4


def fifo_entries(tagged):
    """Turn a list of (byte, tag) into FIFO entries; tag is None or a dict (field, vblank, std)."""
    entries = []
    for byte, tag in tagged:
        if tag is not None:
            entries.append(tag_entry(tag["field"], tag["vblank"], tag["std"]))
        entries.append(byte & 0xFF)
    return entries


# FRAMING OF ONE CHANNEL

def frame_line(field, vblank, std, data, available=None):
    """SAV, active bytes and EAV of one line.

    available is the number of bytes that reached the lane before its FIFO ran
    empty inside the line; the rest of the line is blanking and the late bytes
    are discarded.
    """
    count = active_bytes(std)
    if available is None:
        available = min(len(data), count)
    available = min(available, len(data), count)
    active = [b & 0xFF for b in data[:available]]
    active += [fill_byte(p) for p in range(available, count)]
    return sav(field, vblank) + active + eav(field, vblank)


def frame_stream(tagged):
    """Framed lines of a channel's (byte, tag) list, one list of bytes from SAV to EAV per line.

    Bytes ahead of the first tag are discarded, as the lane does after its reset.
    A line cut short by the next tag or by the end of the list is filled with blanking.
    """
    lines = []
    current = None
    for byte, tag in tagged:
        if tag is not None:
            if current is not None:
                lines.append(frame_line(current[0]["field"], current[0]["vblank"], current[0]["std"], current[1]))
            current = (tag, [])
        if current is not None:
            current[1].append(byte)
    if current is not None:
        lines.append(frame_line(current[0]["field"], current[0]["vblank"], current[0]["std"], current[1]))
    return lines


# CYCLE MODEL OF THE SEQUENCER

class LaneSequencer:
    """One channel's sequencer in out_lane, one call of step per out_clk period."""

    IDLE = 0
    SAV = 1
    ACTIVE = 2
    EAV = 3

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = self.IDLE
        self.code_index = 0
        self.position = 0
        self.blank_low = False
        self.filling = False
        self.field = 0
        self.vblank = 0
        self.wide = False
        self.byte = BLANK_LUMA

    def _code_byte(self):
        if self.code_index == 0:
            return 0xFF
        if self.code_index == 3:
            return xy_code(self.field, self.vblank, 1 if self.state == self.EAV else 0)
        return 0x00

    def step(self, entry):
        """Advance one period; entry is the FIFO head (9 bits) or None when empty.

        Returns (byte, pop): the byte registered at this edge and whether the head was taken.
        """
        is_tag = entry is not None and entry & TAG_FLAG
        is_byte = entry is not None and not entry & TAG_FLAG
        if is_tag:
            pop = self.state == self.IDLE and not self.blank_low
        else:
            pop = is_byte and self.state in (self.IDLE, self.ACTIVE)

        if self.state == self.IDLE:
            if is_tag and not self.blank_low:
                self.state = self.SAV
                self.code_index = 1
                self.field = entry >> 7 & 1
                self.vblank = entry >> 6 & 1
                self.wide = bool(entry >> 5 & 1)
                self.byte = 0xFF
            else:
                self.byte = BLANK_LUMA if self.blank_low else BLANK_CHROMA
                self.blank_low = not self.blank_low
        elif self.state == self.SAV:
            self.byte = self._code_byte()
            if self.code_index == 3:
                self.state = self.ACTIVE
                self.position = 0
            self.code_index = (self.code_index + 1) & 3
        elif self.state == self.ACTIVE:
            last = (1920 if self.wide else 1440) - 1
            if is_byte and not self.filling:
                self.byte = entry & 0xFF
            else:
                self.filling = True
                self.byte = fill_byte(self.position)
            if self.position == last:
                self.state = self.EAV
            self.position = (self.position + 1) & 0x7FF
        else:
            self.byte = self._code_byte()
            if self.code_index == 3:
                self.state = self.IDLE
                self.filling = False
            self.code_index = (self.code_index + 1) & 3
        return self.byte, pop


# RECEIVER SIDE

def split_lane(captures):
    """Split a lane's captures into (even, odd) channel streams.

    captures is a list of (falling, rising) byte pairs: the byte captured on a
    falling edge of laneK_clk belongs to the even channel, the one captured on
    the following rising edge to the odd channel.
    """
    even = [pair[0] for pair in captures]
    odd = [pair[1] for pair in captures]
    return even, odd


def parse_stream(stream, check_blanking=True):
    """Cut one channel's byte stream into lines.

    Returns a list of dicts (field, vblank, active) for every line that has both
    its SAV and its EAV. Raises ValueError on a bad XY code, an EAV that does
    not match its SAV, a reserved value among the active bytes or, with
    check_blanking, blanking outside lines that does not alternate 0x80, 0x10.
    """
    lines = []
    index = 0
    open_line = None
    expect_blank = None
    size = len(stream)
    while index < size:
        is_code = index + 3 < size and stream[index] == 0xFF and stream[index + 1] == 0 and stream[index + 2] == 0
        if is_code:
            decoded = decode_xy(stream[index + 3])
            if decoded is None:
                raise ValueError(f"bad XY 0x{stream[index + 3]:02X} at byte {index + 3}")
            field, vblank, h = decoded
            if h == 0:
                if open_line is not None:
                    raise ValueError(f"SAV at byte {index} inside a line")
                open_line = {"field": field, "vblank": vblank, "active": [], "start": index}
            else:
                if open_line is None:
                    raise ValueError(f"EAV at byte {index} without SAV")
                if (field, vblank) != (open_line["field"], open_line["vblank"]):
                    raise ValueError(f"EAV at byte {index} does not match its SAV")
                lines.append(open_line)
                open_line = None
                expect_blank = BLANK_CHROMA
            index += 4
            continue
        byte = stream[index]
        if open_line is not None:
            if byte in (0x00, 0xFF):
                raise ValueError(f"reserved value 0x{byte:02X} at byte {index}")
            open_line["active"].append(byte)
        elif check_blanking:
            if byte not in (BLANK_CHROMA, BLANK_LUMA):
                raise ValueError(f"0x{byte:02X} at byte {index} outside a line")
            if expect_blank is not None and byte != expect_blank:
                raise ValueError(f"blanking out of order at byte {index}")
            expect_blank = BLANK_LUMA if byte == BLANK_CHROMA else BLANK_CHROMA
        index += 1
    return lines
