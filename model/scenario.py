"""Test scenario builder"""

import math
import random

from rrg_model import Model, Undecided, pack_sample, saturate, LINK_FIELDS, STATUS_CLIPPED

# instruction codes of the testbench player
SAMPLE = 1
SYMBOL = 2
APB = 3
SYNC = 4
CORE_RESET = 5
APB_RESET = 6
IRQ = 7
MARK = 8
WAIT = 9
ALIGN = 10
TALLY = 11
END = 15

# APB kinds and expected responses
WRITE = 0
READ = 1
ACC_SUM = 2
ACC_FINAL = 3
OKAY = 0
ERROR = 1
EITHER = 2

# marks
TRAFFIC_START = 1
TRAFFIC_END = 2

# Allow this many core cycles between the issue of an APB access and its
# effect in the core, which covers the pclk phase and both synchronizers.
APB_WINDOW = 200

# upper estimate of the core cycles that one access holds the APB port
APB_ACCESS = 150

# clk cycles in a pclk period of the testbench
PCLK_CYCLES = 12

# model cycles that stand for the unknown length of a synchronization
SYNC_GAP = 5000

ORDER = {"symbol": 0, "apb_reset": 1, "apb": 2, "sample": 3, "mark": 4}


def constellation_points(select):
    """Points of the four test constellations, 6-bit signed I and Q."""
    points = []
    if select == 0:
        rings = [(4, 9, 0.785), (12, 20, 0.262), (16, 31, 0.0)]
        for count, radius, offset in rings:
            for k in range(count):
                angle = offset + 2 * math.pi * k / count
                points.append((round(radius * math.cos(angle)), round(radius * math.sin(angle))))
    elif select == 1:
        levels = [-25, -15, -5, 5, 15, 25]
        for q in levels:
            for i in levels:
                if abs(i) == 25 and abs(q) == 25:
                    continue
                points.append((i, q))
    elif select == 2:
        points = [(31 - 2 * k, -32 + 2 * k) for k in range(32)]
    else:
        points = [(16, 16), (-16, -16), (0, 0), (31, -32)]
        points += [((-1) ** k * (k + 1), (-1) ** (k // 2) * (31 - k)) for k in range(4, 32)]
    return [(max(-32, min(31, i)), max(-32, min(31, q))) for i, q in points]


def constellation_words(select):
    points = constellation_points(select)
    words = []
    for pair in range(16):
        (i0, q0), (i1, q1) = points[2 * pair], points[2 * pair + 1]
        low = (i0 & 0x3F) | ((q0 & 0x3F) << 6)
        high = (i1 & 0x3F) | ((q1 & 0x3F) << 6)
        words.append((0x400 + 4 * (select * 16 + pair), low | (high << 16)))
    return words


def link_word(enable=1, step=0, select=0, delay=0):
    return (enable & 1) | ((step & 7) << 4) | ((select & 3) << 8) | ((delay & 0xFF) << 16)


class Channel:
    """Fixed echo path of one link: 16 complex taps per phase, 1024 is one."""

    def __init__(self, rng, noise=3):
        self.taps = []
        for phase in range(2):
            taps = []
            for j in range(16):
                spread = 60 if abs(j - 8) <= 2 else 18
                taps.append((rng.randint(-spread, spread), rng.randint(-spread, spread)))
            main = (900, rng.randint(-120, 120))
            if phase == 0:
                taps[8] = main
            else:
                taps[8] = (main[0] // 2, main[1] // 2)
                taps[7] = (main[0] // 2 + 20, main[1] // 3)
            self.taps.append(taps)
        self.noise = noise
        self.rng = rng

    def composite(self, phase):
        def build(window):
            if window is None:
                return pack_sample(self.rng.randint(-700, 700), self.rng.randint(-700, 700))
            sum_i = sum_q = 0
            for (h_i, h_q), (s_i, s_q) in zip(self.taps[phase], window):
                sum_i += h_i * s_i - h_q * s_q
                sum_q += h_i * s_q + h_q * s_i
            i = round(sum_i / 32) + self.rng.randint(-self.noise, self.noise)
            q = round(sum_q / 32) + self.rng.randint(-self.noise, self.noise)
            return pack_sample(saturate(i, 12), saturate(q, 12))
        return build


class Scenario:
    def __init__(self, name, lanes, seed=1, slip=12):
        self.name = name
        self.lanes = lanes
        self.model = Model(lanes, slip)
        self.beats = self.model.beats
        self.rng = random.Random(seed * 1000 + lanes)
        self.events = []
        self.program = []
        self.residuals = []
        self.origin = 0
        self.cursor = 0
        self.discard_until = 0
        self.backlog = 0
        self.apb_free_at = 0
        self.last_sample = None
        self.counter = 0
        self.link_windows = []
        self.select_windows = []
        self.clear_windows = []
        self.channels = [Channel(self.rng) for _ in range(16)]

    # events within the current segment, at times relative to its origin

    def add(self, time, kind, payload):
        if time < 0:
            raise Undecided(f"{self.name}: event before the segment")
        self.counter += 1
        self.events.append((self.origin + time, ORDER[kind], self.counter, kind, payload))

    def sample(self, time, link, start, composite=None, phase=0):
        if composite is None:
            composite = self.channels[link].composite(phase)
        self.add(time, "sample", (link, start, composite))

    def symbol(self, time, link, index, exact=False):
        self.add(time, "symbol", (link, index, exact))

    def write(self, time, address, data, expect=OKAY, in_reset=False, service=None):
        """Queue a write. A STATUS write may name its service edge, when the testbench places it
        exactly, and then races the clipped residuals around that edge as the RTL does."""
        if service is not None:
            service += self.origin
        self.add(time, "apb", (WRITE, address, data, expect, in_reset, service))

    def read(self, time, address, expect=OKAY, mask=0xFFFFFFFF, alternate=None, wait=0):
        self.add(time, "apb", (READ, address, mask, expect, alternate, wait))

    def acc_sum(self, time, index, expect=OKAY, wait=0):
        self.add(time, "apb", (ACC_SUM, 0x800 + 4 * index, wait, expect, False))

    def acc_try(self, time, index, expect):
        """Accumulator read that may time out, whose outcome the testbench records.

        A read that completes without error must return the accumulator's value
        and counts toward the sum of the final read, as an accumulator sum read.
        """
        self.add(time, "apb", (ACC_SUM, 0x800 + 4 * index, 0, expect, True))

    def mark(self, time, code):
        self.add(time, "mark", code)

    # segment boundaries

    def flush(self):
        self.events.sort()
        for time, _, _, kind, payload in self.events:
            getattr(self, "run_" + kind)(time, payload)
        self.events = []

    def emit(self, time, words):
        delta = time - self.cursor
        if delta < 0:
            raise Undecided(f"{self.name}: instruction out of order at {time}")
        while delta > 0xFFFF:
            self.program.append([(WAIT << 60) | (0xFFFF << 44)])
            delta -= 0xFFFF
        words = list(words)
        words[0] |= delta << 44
        self.program.append(words)
        self.cursor = time

    def sync(self, align=0, lead=0):
        """Wait until the block is quiet, then start a new segment.

        With align = n, the segment starts where the testbench has aligned it
        to a pclk edge n periods ahead. An access queued at aligned_access(n)
        has its setup phase sampled at that edge, so that its request reaches
        the core at a fixed cycle of the segment. With a lead, the segment
        starts that many cycles before the first clk edge after the pclk edge
        instead, whatever the core period.
        """
        self.flush()
        self.emit(self.cursor, [SYNC << 60])
        self.cursor += SYNC_GAP
        self.origin = self.cursor
        self.apb_free_at = 0
        self.link_windows = []
        self.select_windows = []
        self.clear_windows = []
        if align:
            self.emit(self.cursor, [(ALIGN << 60) | (lead << 8) | align])

    @staticmethod
    def aligned_access(periods):
        return PCLK_CYCLES * (periods - 1)

    def core_reset(self, time, length, traffic=False, probe=0):
        """Pulse rst_n for length edges, with dummy samples meanwhile if asked.

        With a probe, the next APB access has its setup phase sampled exactly
        at that many pclk edges after the edge that first sees rst_n high.
        """
        self.flush()
        time += self.origin
        self.emit(time, [(CORE_RESET << 60) | (probe << 20) | (int(traffic) << 16) | length])
        self.model.core_reset()
        self.cursor = time + length + 1
        self.origin = self.cursor
        self.discard_until = self.cursor + 2
        self.link_windows = []
        self.select_windows = []
        self.clear_windows = []

    def apb_reset(self, time, length):
        """Pulse presetn for length pclk cycles; the next access starts at once after."""
        self.add(time, "apb_reset", length)

    def run_apb_reset(self, time, length):
        self.emit(time, [(APB_RESET << 60) | length])

    def require_bank(self, link, bank):
        """Refuse a segment that relies on a link owning a tap bank that it may not own."""
        self.flush()
        if any(option[bank].tag != link for option in self.model.banks):
            raise Undecided(f"{self.name}: link {link} does not surely own bank {bank}")

    def check_irq(self):
        self.flush()
        self.emit(self.cursor, [(IRQ << 60) | self.model.irq()])

    def finish(self):
        self.flush()
        self.emit(self.cursor, [END << 60])

    # event handlers

    def run_symbol(self, time, payload):
        link, index, exact = payload
        for number, begin, end in self.select_windows:
            if number == link and begin <= time <= end:
                raise Undecided(f"{self.name}: symbol of link {link} at {time} near a LINK write")
        self.model.symbol(time, link, index)
        self.emit(time, [(SYMBOL << 60) | (int(exact) << 9) | (link << 5) | index])

    def run_sample(self, time, payload):
        link, start, composite = payload
        if time == self.last_sample:
            raise Undecided(f"{self.name}: two samples at {time}")
        self.last_sample = time
        if start:
            for number, begin, end in self.link_windows:
                if number == link and begin <= time <= end:
                    raise Undecided(f"{self.name}: burst of link {link} at {time} near a LINK write")
        if time < self.discard_until:
            word = composite(None) if callable(composite) else composite
            self.residuals.append(1 << 31)
        else:
            clips = len(self.model.clip_edges)
            self.residuals.append(self.model.sample(time, link, start, composite))
            word = self.model.last_composite
            for edge in self.model.clip_edges[clips:]:
                self.refuse_clear_race(edge)
        self.emit(time, [(SAMPLE << 60) | (int(bool(start)) << 28) | (link << 24) | (word & 0xFFFFFF)])

    def run_apb(self, time, payload):
        kind = payload[0]
        address = payload[1] & 0xFFC
        begin = max(time, self.apb_free_at)
        self.apb_free_at = begin + APB_ACCESS
        if kind == WRITE and address == 0x004 and begin > time:
            raise Undecided(f"{self.name}: STATUS write at {time} waits behind other accesses")
        if kind == WRITE:
            _, _, data, expect, in_reset, service = payload
            if address == 0x004 and data & STATUS_CLIPPED and expect == OKAY and service is None:
                self.clear_windows.append((time, begin + APB_WINDOW))
                for edge in self.model.clip_edges:
                    self.refuse_clear_race(edge)
            if expect == OKAY:
                if 0x100 <= address < 0x140:
                    link = (address - 0x100) >> 2
                    before = self.model.links[link].register
                    if (before ^ data) & 0x300:
                        self.select_windows.append((link, time, begin + APB_WINDOW))
                    if (before ^ data) & LINK_FIELDS:
                        self.link_windows.append((link, time, begin + APB_WINDOW))
                if not self.model.apb_write(address, data):
                    raise Undecided(f"{self.name}: write to {address:#x} is refused")

                # A clipped residual whose set edge comes at or after the clear's service edge wins.
                if service is not None and any(edge >= service for edge in self.model.clip_edges):
                    self.model.status |= STATUS_CLIPPED
            elif expect == ERROR and not in_reset and self.model.apb_write(address, data):
                raise Undecided(f"{self.name}: write to {address:#x} is accepted")
            words = [(APB << 60) | (WRITE << 40) | (expect << 38) | address, data, 0]
        elif kind == READ:
            _, _, mask, expect, alternate, wait = payload
            value = self.model.apb_read(address) if expect != ERROR else 0
            if expect == OKAY and value is None:
                raise Undecided(f"{self.name}: read of {address:#x} is refused")
            if expect == ERROR and self.model.apb_read(address) is not None:
                raise Undecided(f"{self.name}: read of {address:#x} is accepted")
            value = value or 0
            other = (wait << 48) | (0 if alternate is None else (1 << 32) | alternate)
            words = [(APB << 60) | (READ << 40) | (expect << 38) | address, (mask << 32) | (value & mask), other]
        else:
            _, _, wait, expect, record = payload
            check = 0
            if record:
                check = (0xFFFFFFFF << 32) | self.model.accumulator_word((address - 0x800) >> 2)
            if expect == ERROR and self.model.apb_read(address, taken=False) is not None:
                raise Undecided(f"{self.name}: read of {address:#x} is accepted")
            words = [(APB << 60) | (ACC_SUM << 40) | (expect << 38) | address, check,
                     (wait << 48) | (int(record) << 33)]
        self.emit(time, words)

    def refuse_clear_race(self, edge):
        for begin, end in self.clear_windows:
            if begin <= edge <= end:
                raise Undecided(f"{self.name}: clipped residual at edge {edge} near a STATUS clear")

    def run_mark(self, time, code):
        self.emit(time, [(MARK << 60) | code])

    # final accumulator check, after a synchronization

    def acc_final(self, index):
        self.flush()
        value = self.model.apb_read(0x800 + 4 * index)
        self.emit(self.cursor, [(APB << 60) | (ACC_FINAL << 40) | (0x800 + 4 * index), value, 0])

    def register_check(self, address, mask=0xFFFFFFFF, recorded_timeout=False):
        """Read a register after a synchronization. With recorded_timeout, the
        testbench expects STATUS.acc_timeout as its record of timed-out reads."""
        self.flush()
        value = self.model.apb_read(address)
        self.emit(self.cursor, [(APB << 60) | (READ << 40) | address, (mask << 32) | (value & mask),
                                int(recorded_timeout) << 34])

    def tally(self, served, timed_out):
        """Ask for at least so many recorded reads of each outcome since the last tally."""
        self.flush()
        self.emit(self.cursor, [(TALLY << 60) | (served << 16) | timed_out])

    def register_write(self, address, data):
        self.flush()
        begin = max(self.cursor, self.backlog)
        self.backlog = begin + APB_WINDOW
        if 0x100 <= address < 0x140:
            link = (address - 0x100) >> 2
            before = self.model.links[link].register
            if (before ^ data) & 0x300:
                self.select_windows.append((link, begin, self.backlog))
            if (before ^ data) & LINK_FIELDS:
                self.link_windows.append((link, begin, self.backlog))
        if not self.model.apb_write(address, data):
            raise Undecided(f"{self.name}: write to {address:#x} is refused")
        self.emit(self.cursor, [(APB << 60) | (WRITE << 40) | address, data, 0])


class Traffic:
    """Schedules bursts and feeds each link the symbols its windows need."""

    def __init__(self, test, gap=3, margin=12):
        self.test = test
        self.gap = gap
        self.margin = margin
        self.next_symbol = 0
        self.primed = set()
        self.ready = set()
        self.last_start = {}
        self.indices = {}

    def reset(self):
        self.primed = set()
        self.last_start = {}
        self.next_symbol = 0

    def new_segment(self):
        self.next_symbol = 0
        self.last_start = {link: -10**6 for link in self.last_start}

    def index(self, link):
        chooser = self.indices.get(link)
        return chooser() if chooser else self.test.rng.randrange(32)

    def send(self, earliest, link, deadline, index=None):
        slot = max(earliest, self.next_symbol)
        if slot > deadline:
            raise Undecided(f"{self.test.name}: symbols for link {link} cannot be sent by {deadline}")
        self.next_symbol = slot + self.gap
        self.test.symbol(slot, link, self.index(link) if index is None else index)
        return slot

    def feed(self, link, start, count=16, preload=None):
        """Send a burst's symbols ahead of its start, or the preload of a new window."""
        delay = (self.test.model.links[link].register >> 16) & 0xFF
        if link in self.ready:
            self.ready.discard(link)
            self.last_start[link] = start
            return
        if link not in self.primed:
            count = min(delay, 200) + 20 if preload is None else preload
            earliest = 0
            self.primed.add(link)
        else:
            earliest = max(0, self.last_start.get(link, 0) + 1)
        for _ in range(count):
            self.send(earliest, link, start - self.margin)
        self.last_start[link] = start

    def prime(self, links, deadline, preload=None):
        """Preload the windows of links that start afresh."""
        for link in links:
            if link not in self.primed:
                self.feed(link, deadline, preload=preload)
                self.ready.add(link)

    def burst(self, start, link, spacing=None, count=32, feed=True, composite=None):
        if feed:
            self.feed(link, start)
        spacing = spacing or self.test.beats
        for position in range(count):
            made = composite(position) if composite else None
            self.test.sample(start + position * spacing, link, position == 0, made, phase=position % 2)
        return start + count * spacing
