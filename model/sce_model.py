from dataclasses import dataclass


# GEOMETRY

TILES = 4
CHANNELS = 4
OUTPUTS = TILES * CHANNELS
ROWS = 4
MAX_WIDTH = 64
KERNELS = (1, 3, 5, 7)
GROUP = 8
MACROS = 2 * CHANNELS

TYPE_CONFIG = 1
TYPE_CHANNEL = 2
TYPE_END = 3
CONFIG_BEATS = 9

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1


# BIT HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return signed(value, 32)


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def padding(kernel):
    return (kernel - 1) // 2


def lane_width(width, lane):
    return (width + 1 - lane) // 2


def ceil_div(value, divisor):
    return -(-value // divisor)


# SETTINGS

@dataclass(frozen=True)
class Requant:
    bias: int = 0
    multiplier: int = 1
    shift: int = 0
    zero_point: int = 0

    def word(self):
        return ((self.bias & MASK32)
                | (self.multiplier << 32)
                | (self.shift << 48)
                | ((self.zero_point & 0xFF) << 56))

    @staticmethod
    def from_word(word):
        return Requant(bias=signed(bits(word, 0, 32), 32),
                       multiplier=bits(word, 32, 16),
                       shift=bits(word, 48, 5),
                       zero_point=signed(bits(word, 56, 8), 8))


@dataclass(frozen=True)
class Settings:
    kernel: int = 1
    width: int = 64
    requant: tuple = (Requant(),) * OUTPUTS

    def check(self):
        assert self.kernel in KERNELS, self.kernel
        assert 1 <= self.width <= MAX_WIDTH, self.width
        assert len(self.requant) == OUTPUTS
        for rq in self.requant:
            assert -(1 << 31) <= rq.bias < (1 << 31)
            assert 0 <= rq.multiplier < (1 << 16)
            assert 0 <= rq.shift <= 31
            assert -128 <= rq.zero_point <= 127


DEFAULTS = Settings()


def requantize(total, rq):
    scaled = (wrap32(total) + rq.bias) * rq.multiplier
    if rq.shift:
        scaled = (scaled + (1 << (rq.shift - 1))) >> rq.shift
    return max(-128, min(127, scaled + rq.zero_point))


# RUN-LENGTH CODING

def entry_word(entry):
    zeros, value = entry
    assert 0 <= zeros <= 255 and -128 <= value <= 127
    return (zeros << 8) | (value & 0xFF)


def word_entry(word):
    return bits(word, 8, 8), signed(word, 8)


def encode_runs(values, rng=None, split_rate=0.0):
    """Entries (zeros, value) for a dense list. With rng, some gaps are split by
    an extra zero-valued entry, which is legal and only moves the counter."""
    entries = []
    last = -1
    for position, value in enumerate(values):
        if value == 0:
            continue
        gap = position - last - 1
        while gap > 255:
            entries.append((255, 0))
            gap -= 256
        if rng is not None and gap >= 1 and rng.random() < split_rate:
            first = rng.randrange(gap)
            entries.append((first, 0))
            gap -= first + 1
        entries.append((gap, value))
        last = position
    return entries


def decode_runs(entries):
    """(position, value) of every entry, zero-valued ones included."""
    decoded = []
    position = -1
    for zeros, value in entries:
        position += zeros + 1
        decoded.append((position, value))
    return decoded


def expand_runs(entries, length):
    dense = [0] * length
    for position, value in decode_runs(entries):
        if value:
            dense[position] = value
    return dense


# DENSE LAYOUT

def lane_values(rows, lane, width):
    return [row[2 * column + lane] for row in rows for column in range(lane_width(width, lane))]


def flatten(kernel_rows):
    return [value for row in kernel_rows for value in row]


def dense_sums(channels, kernel, width):
    """channels: list of (rows, kernels); rows has K+3 lists of W values,
    kernels has 16 K x K arrays. Returns sums[n][o][q], wrapped to 32 bits."""
    pad = padding(kernel)
    sums = [[[0] * width for _ in range(ROWS)] for _ in range(OUTPUTS)]
    for rows, kernels in channels:
        assert len(rows) == kernel + 3
        for n in range(OUTPUTS):
            weights = kernels[n]
            out = sums[n]
            for o in range(ROWS):
                for q in range(width):
                    total = 0
                    for r in range(kernel):
                        row = rows[o + r]
                        for s in range(kernel):
                            x = q + s - pad
                            if 0 <= x < width:
                                total += row[x] * weights[r][s]
                    out[o][q] = wrap32(out[o][q] + total)
    return sums


# PACKETS

def config_packet(settings, rng=None):
    settings.check()
    header = (TYPE_CONFIG << 124) | settings.width | (settings.kernel << 8)
    if rng is not None:
        header |= rng.getrandbits(108) << 16
    beats = [header]
    for j in range(8):
        beat = 0
        for half in range(2):
            word = settings.requant[2 * j + half].word()
            if rng is not None:
                word |= rng.getrandbits(3) << 53
            beat |= word << (64 * half)
        beats.append(beat)
    return beats


def end_packet(rng=None):
    beat = TYPE_END << 124
    if rng is not None:
        beat |= rng.getrandbits(124)
    return [beat]


@dataclass
class ChannelLists:
    lanes: list                  # two lists of (zeros, value)
    tiles: list                  # per tile, four lists of (zeros, value)

    def window_counts(self):
        return [max(len(entries) for entries in tile) for tile in self.tiles]

    def cost(self):
        longest = max(len(lane) for lane in self.lanes)
        if longest == 0:
            return 0
        return longest * max(1, max(self.window_counts()))


def channel_lists(rows, kernels, width, rng=None, split_rate=0.0):
    lanes = [encode_runs(lane_values(rows, lane, width), rng, split_rate) for lane in (0, 1)]
    tiles = []
    for t in range(TILES):
        tiles.append([encode_runs(flatten(kernels[CHANNELS * t + c]), rng, split_rate)
                      for c in range(CHANNELS)])
    return ChannelLists(lanes, tiles)


def channel_packet(lists, rng=None):
    """Header and payload beats. With rng, unused and ignored bits carry noise."""
    counts = [len(lane) for lane in lists.lanes]
    windows = lists.window_counts()
    assert all(count <= 511 for count in counts), counts
    assert all(count <= 127 for count in windows), windows
    header = (TYPE_CHANNEL << 124) | counts[0] | (counts[1] << 16)
    for t, count in enumerate(windows):
        header |= count << (32 + 8 * t)
    if rng is not None:
        header |= rng.getrandbits(60) << 64
        header |= rng.getrandbits(4) << 12
        header |= rng.getrandbits(4) << 28
    beats = [header]

    for t, tile in enumerate(lists.tiles):
        words = []
        for k in range(windows[t]):
            word = 0
            for c, entries in enumerate(tile):
                if k < len(entries):
                    word |= entry_word(entries[k]) << (16 * c)
            words.append(word)
        for k in range(0, len(words), 2):
            beat = words[k]
            if k + 1 < len(words):
                beat |= words[k + 1] << 64
            elif rng is not None:
                beat |= rng.getrandbits(64) << 64
            beats.append(beat)

    for lane in lists.lanes:
        for start in range(0, len(lane), 8):
            beat = 0
            chunk = lane[start:start + 8]
            for j, entry in enumerate(chunk):
                beat |= entry_word(entry) << (16 * j)
            if rng is not None and len(chunk) < 8:
                beat |= rng.getrandbits(16 * (8 - len(chunk))) << (16 * len(chunk))
            beats.append(beat)
    return beats


def payload_beats(header):
    counts = [bits(header, 0, 9), bits(header, 16, 9)]
    windows = [bits(header, 32 + 8 * t, 7) for t in range(TILES)]
    return sum(ceil_div(count, 2) for count in windows) + sum(ceil_div(count, 8) for count in counts)


# CHANNEL DECODING

@dataclass
class DecodedChannel:
    counts: list                 # act_count0, act_count1
    windows: list                # wgt_count per tile
    lanes: list                  # per lane, (value, y, x) of every entry
    tiles: list                  # per tile, windows of four (value, r, s)

    def cost(self):
        longest = max(self.counts)
        if longest == 0:
            return 0
        return longest * max(1, max(self.windows))


def decode_channel(beats, kernel, width):
    header = beats[0]
    counts = [bits(header, 0, 9), bits(header, 16, 9)]
    windows = [bits(header, 32 + 8 * t, 7) for t in range(TILES)]
    assert len(beats) == 1 + payload_beats(header)
    index = 1

    tiles = []
    for t in range(TILES):
        positions = [-1] * CHANNELS
        decoded = []
        for k in range(windows[t]):
            word = bits(beats[index + k // 2], 64 * (k % 2), 64)
            window = []
            for c in range(CHANNELS):
                zeros, value = word_entry(bits(word, 16 * c, 16))
                positions[c] += zeros + 1
                r, s = divmod(positions[c], kernel)
                if value and r >= kernel:
                    raise ValueError("weight position past the kernel")
                window.append((value, r, s))
            decoded.append(tuple(window))
        index += ceil_div(windows[t], 2)
        tiles.append(decoded)

    lanes = []
    for lane, count in enumerate(counts):
        per_row = lane_width(width, lane)
        position = -1
        decoded = []
        for i in range(count):
            zeros, value = word_entry(bits(beats[index + i // 8], 16 * (i % 8), 16))
            position += zeros + 1
            y, x = -1, -1
            if value:
                if per_row == 0:
                    raise ValueError("entry in an empty lane")
                y, column = divmod(position, per_row)
                x = 2 * column + lane
                if y > kernel + 2:
                    raise ValueError("activation position past the stripe")
            decoded.append((value, y, x))
        index += ceil_div(count, 8)
        lanes.append(decoded)
    return DecodedChannel(counts, windows, lanes, tiles)


def accumulate(sums, channel, kernel, width):
    pad = padding(kernel)
    for lane in channel.lanes:
        for a, y, x in lane:
            if not a:
                continue
            for t, windows in enumerate(channel.tiles):
                for window in windows:
                    for c, (w, r, s) in enumerate(window):
                        if not w:
                            continue
                        o = y - r
                        q = x - s + pad
                        if 0 <= o < ROWS and 0 <= q < width:
                            n = CHANNELS * t + c
                            sums[n][o][q] = wrap32(sums[n][o][q] + a * w)


# ENGINE

@dataclass
class Stripe:
    settings: Settings
    sums: list
    channels: int = 0
    cost: int = 0


@dataclass
class Trailer:
    channels: int
    cost: int


class Engine:
    """Input beats in, result beats (int) and Trailer objects out, in order. The engine starts
    as after a reset, so it discards beats until one that carries in_first."""

    def __init__(self):
        self.pending = DEFAULTS
        self.active = DEFAULTS
        self.packet = []
        self.stripe = None
        self.last_sums = None
        self.dropped = 0
        self.hunting = True
        self.discarded = 0

    def core_reset(self):
        self.pending = DEFAULTS
        self.active = DEFAULTS
        self.noc_reset()

    def noc_reset(self):
        # A packet cut by the reset is lost, a configuration included, so the pending copy keeps
        # what it held before that packet began.
        self.packet = []
        self.stripe = None
        self.hunting = True

    def feed(self, beat, first=False):
        assert 0 <= beat <= MASK128
        if self.hunting:
            if not first:
                self.discarded += 1
                return []
            self.hunting = False
        self.packet.append(beat)
        header = self.packet[0]
        kind = header >> 124
        if kind == TYPE_CONFIG:
            needed = CONFIG_BEATS
        elif kind == TYPE_CHANNEL:
            needed = 1 + payload_beats(header)
        elif kind == TYPE_END:
            needed = 1
        else:
            self.packet = []
            self.dropped += 1
            return []
        if len(self.packet) < needed:
            return []
        packet = self.packet
        self.packet = []
        if kind == TYPE_CONFIG:
            self.configure(packet)
            return []
        if kind == TYPE_CHANNEL:
            self.channel(packet)
            return []
        return self.finish()

    def configure(self, packet):
        header = packet[0]
        requant = []
        for beat in packet[1:]:
            requant.append(Requant.from_word(bits(beat, 0, 64)))
            requant.append(Requant.from_word(bits(beat, 64, 64)))
        self.pending = Settings(kernel=bits(header, 8, 3), width=bits(header, 0, 7), requant=tuple(requant))

    def start(self):
        if self.stripe is None:
            self.active = self.pending
            self.active.check()
            width = self.active.width
            self.stripe = Stripe(self.active, [[[0] * width for _ in range(ROWS)] for _ in range(OUTPUTS)])
        return self.stripe

    def channel(self, packet):
        stripe = self.start()
        kernel = stripe.settings.kernel
        width = stripe.settings.width
        decoded = decode_channel(packet, kernel, width)
        if width == 1 and decoded.counts[1]:
            raise ValueError("lane 1 must be empty at W = 1")
        accumulate(stripe.sums, decoded, kernel, width)
        stripe.channels += 1
        stripe.cost += decoded.cost()

    def finish(self):
        stripe = self.start()
        self.stripe = None
        self.last_sums = stripe.sums
        return result_beats(stripe.sums, stripe.settings) + [Trailer(stripe.channels, stripe.cost)]


def result_beats(sums, settings):
    beats = []
    for o in range(ROWS):
        for q in range(settings.width):
            beat = 0
            for n in range(OUTPUTS):
                beat |= (requantize(sums[n][o][q], settings.requant[n]) & 0xFF) << (8 * n)
            beats.append(beat)
    return beats


# ISSUE SCHEDULE

def issue_schedule(channel, tile, kernel, width):
    """Updates of one tile for one channel with no bubble: {macro: [(cycle, address, half)]},
    macro = 2 c + parity of the output column."""
    pad = padding(kernel)
    lanes = channel.lanes
    longest = max(len(lane) for lane in lanes)
    windows = channel.tiles[tile] or [((0, 0, 0),) * CHANNELS]
    schedule = {macro: [] for macro in range(MACROS)}
    cycle = 0
    for start in range(0, longest, GROUP):
        length = min(GROUP, longest - start)
        for window in windows:
            for step in range(length):
                busy = set()
                for lane in lanes:
                    if start + step >= len(lane):
                        continue
                    a, y, x = lane[start + step]
                    if not a:
                        continue
                    for c, (w, r, s) in enumerate(window):
                        if not w:
                            continue
                        o = y - r
                        q = x - s + pad
                        if 0 <= o < ROWS and 0 <= q < width:
                            macro = 2 * c + (q & 1)
                            assert macro not in busy, "two updates of one macro in a cycle"
                            busy.add(macro)
                            schedule[macro].append((cycle, (o << 4) | (q >> 2), (q >> 1) & 1))
                cycle += 1
    return schedule


def hazard_hits(schedule, reach=4):
    """For each update, the distance to the previous update of the same word when
    at most reach cycles: {(distance, older half, younger half): [(cycle, macro, address)]}."""
    hits = {}
    for macro, updates in schedule.items():
        last = {}
        for cycle, address, half in updates:
            if address in last:
                previous_cycle, previous_half = last[address]
                distance = cycle - previous_cycle
                if distance <= reach:
                    hits.setdefault((distance, previous_half, half), []).append((cycle, macro, address))
            last[address] = (cycle, half)
    return hits
