"""Bit-exact model of the line store's line history and the comb, one channel at a time."""

ACTIVE_X0 = {0b00: 244, 0b01: 264, 0b10: 308, 0b11: 336}
GUARD = 16
WORDS = {0: 736, 1: 976}

# Half a subcarrier period in grid samples, by standard (bit 0 PAL, bit 1 960H)
HALF_PERIOD = {0b00: 4, 0b01: 3, 0b10: 5, 0b11: 4}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return max(-2048, min(2047, value))


class Comb:
    def __init__(self):
        # Words that were never written read as zero, as in the simulation model of the macro
        self.memory = [[(0, 0)] * 1024, [(0, 0)] * 1024]
        self.older = 0
        self.lines_held = 0
        self.pending = 0
        self.line_tags = None
        self.previous_tags = None
        self.history = [0] * 5
        self.vertical_history = [0] * 4
        self.excess_history = [0] * 4

    def clear(self):
        self.older = 0
        self.lines_held = 0

    # LINE STORE
    def _store(self, grid):
        count = grid["count"]
        std = grid["std"]
        s0 = signed(grid["s0"], 12)
        s1 = signed(grid["s1"], 12)

        if grid["line_start"]:
            self.older ^= 1
            # A relock starts its line away from index 0 and leaves the line before it cut short. After
            # a clear the count waits for the first relock.
            if grid["x"] != 0:
                self.lines_held = 1
            elif self.lines_held != 0:
                self.lines_held = min(3, self.lines_held + 1)
            self.previous_tags = self.line_tags
            self.line_tags = (grid["field"], grid["vblank"], grid["line"], std)

        position = grid["x"] - (ACTIVE_X0[std] - GUARD)
        odd = position & 1
        word = position >> 1
        complete = count == 2 or (count == 1 and odd)
        in_window = 0 <= word < WORDS[std >> 1]

        high = s0 if odd else s1
        low = self.pending if odd else s0
        if count == 1 and not odd:
            self.pending = s0
        elif count == 2 and odd:
            self.pending = s1

        if not (complete and in_window):
            return None

        middle = self.memory[self.older ^ 1][word]
        oldest = self.memory[self.older][word]
        self.memory[self.older][word] = (high, low)
        if self.lines_held != 3:
            return None
        return word, (low, high), (middle[1], middle[0]), (oldest[1], oldest[0])

    # COMB
    def turn(self, grid):
        stored = self._store(grid)
        if stored is None:
            return {"pair": False}
        word, current, middle, oldest = stored
        field, vblank, line, std = self.previous_tags
        pal = std & 1

        recent = [0] * 5 if word == 0 else list(self.history)
        recent_vertical = [0] * 4 if word == 0 else list(self.vertical_history)
        recent_excess = [0] * 4 if word == 0 else list(self.excess_history)
        k = HALF_PERIOD[std]
        behind = (recent[k - 1], recent[k - 2])

        # The PAL line difference takes the vertical estimate and the outer lines' excess over the middle
        # line, each also half a subcarrier period back (k is 3 or 4 there)
        vertical = [(2 * middle[j] - current[j] - oldest[j]) >> (1 if pal else 2) for j in range(2)]
        excess = [current[j] + oldest[j] - middle[j] - behind[j] for j in range(2)]
        vertical_behind = (recent_vertical[k - 1], recent_vertical[k - 2]) if pal else (0, 0)
        excess_behind = (recent_excess[k - 1], recent_excess[k - 2]) if pal else (0, 0)

        luma = []
        chroma = []
        for j in range(2):
            a, b, c = current[j], middle[j], oldest[j]
            horizontal = (b - behind[j]) >> 1
            if pal:
                luma_change = abs(vertical[j] + vertical_behind[j])
                opposite = (excess[j] < 0) != (excess_behind[j] < 0)
                mismatch = min(abs(excess[j]), abs(excess_behind[j])) if opposite else 0
                magnitude = max(luma_change, mismatch)
            else:
                magnitude = abs(a - c)
            weight = 0 if magnitude >= 128 else 8 - ((magnitude >> 4) & 7)
            product = (vertical[j] - horizontal) * weight
            chroma_value = saturate(horizontal + (product >> 3))
            luma_value = saturate(b - chroma_value)
            luma.append(luma_value)
            chroma.append(chroma_value)

        self.history = [middle[1], middle[0]] + recent[:3]
        self.vertical_history = [vertical[1], vertical[0]] + recent_vertical[:2]
        self.excess_history = [excess[1], excess[0]] + recent_excess[:2]

        return {
            "pair": True,
            "y0": luma[0],
            "y1": luma[1],
            "c0": chroma[0],
            "c1": chroma[1],
            "index": 2 * word,
            "line_start": word == 0,
            "field": field,
            "vblank": vblank,
            "line": line,
            "std": std,
        }
