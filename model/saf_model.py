# Dinghy-SAF reference model

import copy

TILES = 16
LANES = 64
SLOTS = 16
SELECTS = 4
SAMPLE_BITS = 10
SUM_BITS = 14
SUM_LANES = 4
EVENTS = 16
ROWS = 256
ROW_WORDS = 30
SETTINGS_BITS = 60

EVENT_COUNT_ADDRESS = 0x8000
START_ADDRESS = 0x8004
STATUS_ADDRESS = 0x8008
EVENT_ADDRESS = 0x800C
REFUSED_ADDRESS = 0x8010

REFUSED_LIMIT = 255

READY = 1 << 0
OVERRUN = 1 << 1
FRAME_ERROR = 1 << 2
LOCKED = 1 << 3
SWAPPING = 1 << 4
LOADING = 1 << 5
PENDING = 1 << 6
UNALIGNED = 1 << 7

# Expected pslverr codes in the APB files
ANSWER_OKAY = 0
ANSWER_ERROR = 1
ANSWER_EITHER = 2
ANSWER_ABANDONED = 3


class TimingAmbiguity(Exception):
    pass


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def pack_lanes(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (sample & 0x3FF) << (SAMPLE_BITS * lane)
    return word


def settings_word(in_addr, code, out_addr, member):
    word = 0
    for i in range(4):
        word |= in_addr[i] << (4 * i)
    for s in range(SELECTS):
        word |= code[s] << (16 + 6 * s)
        word |= out_addr[s] << (40 + 4 * s)
        word |= member[s] << (56 + s)
    return word


def random_settings(rng, selects, member_chance=0.9):
    in_addr = [rng.randrange(SLOTS) for _ in range(4)]
    code = [rng.randrange(LANES) for _ in range(SELECTS)]
    out_addr = [rng.randrange(SLOTS) for _ in range(SELECTS)]
    member = [int(s < selects and rng.random() < member_chance) for s in range(SELECTS)]
    return settings_word(in_addr, code, out_addr, member)


def random_event(rng, selects=SELECTS, member_chance=0.9):
    """Random settings of one event. A design built with fewer selects than
    the settings word has never sees a member bit set for the others."""
    return [[random_settings(rng, selects, member_chance) for _ in range(TILES)] for _ in range(SLOTS)]


def sweep_event(rng, turn, selects=SELECTS):
    """Settings of one event in which select s of every tile takes each lane
    of block (s + turn) mod 4 once a frame, so that four turns take every lane
    through every select. Interchanger words are read in a random order, each
    once a frame."""
    rows = [[0] * TILES for _ in range(SLOTS)]
    for t in range(TILES):
        in_addr = [rng.sample(range(SLOTS), SLOTS) for _ in range(4)]
        out_addr = [rng.sample(range(SLOTS), SLOTS) for _ in range(SELECTS)]
        for y in range(SLOTS):
            code = [SLOTS * ((s + turn) % 4) + (y + t) % SLOTS for s in range(SELECTS)]
            rows[y][t] = settings_word([in_addr[i][y] for i in range(4)], code,
                                       [out_addr[s][y] for s in range(SELECTS)],
                                       [int(s < selects) for s in range(SELECTS)])
    return rows


def row_to_words(tiles):
    row = 0
    for t, word in enumerate(tiles):
        row |= word << (SETTINGS_BITS * t)
    return [field(row, 32 * w, 32) for w in range(ROW_WORDS)]


def words_to_row(words):
    row = 0
    for w, word in enumerate(words):
        row |= word << (32 * w)
    return [field(row, SETTINGS_BITS * t, SETTINGS_BITS) for t in range(TILES)]


def route_frame(samples, rows):
    """Sums of one frame: samples[slot][lane], rows[slot][tile] settings."""
    ingress = [[0] * SLOTS for _ in range(LANES)]
    for y in range(SLOTS):
        for lane in range(LANES):
            word = rows[y][lane // 4]
            ingress[lane][y] = samples[field(word, 4 * (lane % 4), 4)][lane]

    sums = [[0] * 4 for _ in range(TILES)]
    for t in range(TILES):
        middle = [[ingress[field(rows[y][t], 16 + 6 * s, 6)][y] for y in range(SLOTS)]
                  for s in range(SELECTS)]
        for y in range(SLOTS):
            word = rows[y][t]
            for s in range(SELECTS):
                if (word >> (56 + s)) & 1:
                    sums[t][y // 4] += middle[s][field(word, 40 + 4 * s, 4)]
    return sums


def sum_lanes(sums, c):
    """The 56-bit sum_data word of output cycle c of a frame."""
    word = 0
    for k in range(SUM_LANES):
        value = sums[4 * k + c % 4][c // 4]
        assert -(1 << (SUM_BITS - 1)) <= value < (1 << (SUM_BITS - 1))
        word |= (value & ((1 << SUM_BITS) - 1)) << (SUM_BITS * k)
    return word


class Timing:
    """One bound of the timing that the specification leaves open. A case is
    accepted only when the early and the late bound give the same sums and
    answers."""

    def __init__(self, name, early):
        self.name = name
        self.early = early
        self.load_cycles = 256 if early else 272
        self.load_delay = 0 if early else 2
        self.egress_valid = 36 if early else 40


EARLY = Timing("early", True)
LATE = Timing("late", False)


class Bank:
    def __init__(self):
        self.rows = None
        self.event = 0
        self.loaded = False


class Frame:
    def __init__(self, first, bank):
        self.first = first
        self.samples = []
        self.rows = bank.rows
        self.loaded = bank.loaded
        self.event = bank.event
        self.sums = None


class Block:
    """The clk domain of saf_top, one input cycle at a time."""

    def __init__(self, timing):
        self.timing = timing
        self.memory = [[None] * ROW_WORDS for _ in range(ROWS)]
        self.now = 0
        self.valid_count = 0
        self.epoch_frames = []
        self.history = []
        self.clk_reset()

    # clk domain reset
    def clk_reset(self):
        self.event_count = 16
        self.start = 0
        self.ready = False
        self.overrun = False
        self.unaligned = False
        self.refused = 0
        self.frame_error = False
        self.locked = False
        self.slot = 0
        self.banks = [Bank(), Bank()]
        self.active = 0
        self.load = None
        self.swap_from = None
        self.swap_pass = None
        self.pending = None
        self.trig_q = False
        self.frame = None
        self.epoch = len(self.epoch_frames)
        self.frames = []
        self.epoch_frames.append(self.frames)

    # one input cycle
    def cycle(self, valid, frame, trig, samples):
        if self.trig_q:
            self.decide_trigger()
        self.trig_q = trig
        if valid:
            self.advance(frame, samples)
        self.step_load()
        self.now += 1

    def decide_trigger(self):
        # LOCKED as its register holds it in this cycle, before this cycle's lane_frame
        if self.ready and self.locked:
            self.ready = False
            self.swap_from = self.now + 1
        else:
            self.overrun = True
            self.refused = min(self.refused + 1, REFUSED_LIMIT)
            if not self.locked:
                self.unaligned = True

    def advance(self, frame, samples):
        index = self.valid_count
        self.valid_count += 1

        if not self.locked:
            if frame:
                self.locked = True
                self.slot = 0
            else:
                self.history.append((index, self.epoch, None, 0))
                return
        else:
            self.slot = (self.slot + 1) % SLOTS
            if bool(frame) != (self.slot == 0):
                self.frame_error = True

        if self.slot == 0:
            self.start_frame(index)
        self.frame.samples.append(list(samples))
        self.history.append((index, self.epoch, self.frame, self.slot))

        if self.swap_pass is not None and index >= self.swap_pass:
            self.pass_swap()

    def start_frame(self, index):
        if self.swap_from is not None and self.now >= self.swap_from:
            self.active = 1 - self.active
            self.swap_from = None
            self.swap_pass = index + self.timing.egress_valid - 1
        self.frame = Frame(index, self.banks[self.active])
        self.frames.append(self.frame)

    def pass_swap(self):
        self.swap_pass = None
        if self.pending is not None:
            event = self.pending
            self.pending = None
        else:
            event = self.banks[self.active].event + 1
            if event >= self.event_count:
                event = 0
        self.begin_load(event)

    def begin_load(self, event):
        self.ready = False
        self.load = {"event": event, "delay": self.timing.load_delay,
                     "remaining": self.timing.load_cycles, "started": False}

    def step_load(self):
        load = self.load
        if load is None:
            return
        if load["delay"] > 0:
            load["delay"] -= 1
            return
        if not load["started"]:
            load["started"] = True
            shadow = self.banks[1 - self.active]
            shadow.loaded = False
            shadow.event = load["event"]
            load["rows"] = self.event_rows(load["event"])
        load["remaining"] -= 1
        if load["remaining"] > 0:
            return
        shadow = self.banks[1 - self.active]
        shadow.rows = load["rows"]
        shadow.loaded = True
        self.load = None
        if self.pending is not None:
            event = self.pending
            self.pending = None
            self.begin_load(event)
        else:
            self.ready = True

    def event_rows(self, event):
        rows = []
        for y in range(SLOTS):
            words = self.memory[16 * event + y]
            if any(word is None for word in words):
                return None
            rows.append(words_to_row(words))
        return rows

    # APB access, taken in this cycle
    def memory_busy(self):
        return self.load is not None

    def status(self):
        value = 0
        value |= READY if self.ready else 0
        value |= OVERRUN if self.overrun else 0
        value |= FRAME_ERROR if self.frame_error else 0
        value |= LOCKED if self.locked else 0
        value |= SWAPPING if self.swapping() else 0
        value |= LOADING if self.load is not None else 0
        value |= PENDING if self.pending is not None else 0
        value |= UNALIGNED if self.unaligned else 0
        return value

    def event_register(self):
        active = self.banks[self.active]
        shadow = self.banks[1 - self.active]
        return active.event | (shadow.event << 4) | (int(active.loaded) << 8)

    def settled(self):
        """A copy of the sequencer after every load that can end without a
        valid cycle has ended, as happens while an access waits."""
        other = copy.copy(self)
        other.banks = [copy.copy(bank) for bank in self.banks]
        other.load = dict(self.load) if self.load is not None else None
        guard = 0
        while other.load is not None and guard < 4 * 272:
            other.trig_q = False
            other.step_load()
            guard += 1
        return other

    def swapping(self):
        return self.swap_from is not None or self.swap_pass is not None

    def access(self, write, address, data, strobe):
        """Return (pslverr, read data, read mask)."""
        address &= 0xFFFC
        if address < 0x8000:
            row = address >> 7
            word = (address >> 2) & 31
            if word >= ROW_WORDS:
                return 1, 0, 0
            old = self.memory[row][word]
            if not write:
                return (0, 0, 0) if old is None else (0, old, 0xFFFFFFFF)
            if strobe == 0xF:
                self.memory[row][word] = data
            elif old is not None:
                mask = sum(0xFF << (8 * b) for b in range(4) if (strobe >> b) & 1)
                self.memory[row][word] = (old & ~mask) | (data & mask)
            return 0, 0, 0

        if address == EVENT_COUNT_ADDRESS:
            if not write:
                return 0, self.event_count, 0xFFFFFFFF
            if strobe & 1:
                value = data & 0x1F
                if not 1 <= value <= EVENTS:
                    return 1, 0, 0
                self.event_count = value
            return 0, 0, 0

        if address == START_ADDRESS:
            if not write:
                return 0, self.start, 0xFFFFFFFF
            if strobe & 1:
                value = data & 0xF
                if value >= self.event_count:
                    return 1, 0, 0
                self.start = value
                self.write_start(value)
            return 0, 0, 0

        if address == STATUS_ADDRESS:
            if not write:
                return 0, self.status(), 0xFFFFFFFF
            if strobe & 1:
                if data & OVERRUN:
                    self.overrun = False
                if data & FRAME_ERROR:
                    self.frame_error = False
                if data & UNALIGNED:
                    self.unaligned = False
            return 0, 0, 0

        if address == EVENT_ADDRESS:
            if not write:
                return 0, self.event_register(), 0xFFFFFFFF
            return 0, 0, 0

        if address == REFUSED_ADDRESS:
            if not write:
                return 0, self.refused, 0xFFFFFFFF
            # A trigger refused in the cycle of the clearing write counts after it
            if strobe & 1:
                self.refused = 0
            return 0, 0, 0

        return 1, 0, 0

    def write_start(self, value):
        if self.load is not None or self.swapping():
            self.pending = value
        else:
            self.begin_load(value)

    # expected output of every valid input cycle
    def expected(self):
        entries = {entry[0]: entry for entry in self.history}
        return [self.output_for(entry, entries) for entry in self.history]

    def output_for(self, entry, entries):
        index, epoch, _, _ = entry
        source = entries.get(index - 41)
        if source is None or source[1] != epoch or source[2] is None:
            return (0, 0, 0, 0)
        frame = source[2]
        c = source[0] - frame.first
        if not frame.loaded:
            return (0, 0, 0, 0)
        if frame.rows is None:
            raise TimingAmbiguity("frame at valid cycle %d is routed by an unwritten event" % frame.first)
        if frame.sums is None:
            frame.sums = route_frame(frame.samples, frame.rows)
        return (1, 1 if c == 0 else 0, frame.first, sum_lanes(frame.sums, c))
