"""Regnitz-RRG reference model"""

from dataclasses import dataclass, field

ID_VALUE = 0x52524703
RING_CHECK = 224
BURST_LENGTH = 32

# accumulator read timeout, and the cycles that a term written alone holds all four SRAMs
ACC_TIMEOUT = 4096
LONE_WRITE = 2

STATUS_DISABLED = 1 << 0
STATUS_FRAMING = 1 << 1
STATUS_RATE = 1 << 2
STATUS_NO_BANK = 1 << 3
STATUS_UNDERRUN = 1 << 4
STATUS_OVERRUN = 1 << 5
STATUS_ACC_TIMEOUT = 1 << 6
STATUS_CLIPPED = 1 << 7
STATUS_BITS = 0xFF

LINK_FIELDS = 0x00FF0371


class Undecided(Exception):
    """The scenario leaves an outcome to timing the specification does not fix."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def beats_for(lanes):
    return -(-16 // lanes)


def pack_sample(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def unpack_sample(word):
    return signed(word, 12), signed(word >> 12, 12)


def start_taps():
    taps = [[[0, 0] for _ in range(16)] for _ in range(2)]
    taps[0][8][0] = 16384
    return taps


@dataclass
class Link:
    register: int = 0
    fresh: bool = True
    count: int = 0
    base: int = 0
    ring: dict = field(default_factory=dict)
    taps: list = field(default_factory=start_taps)
    pending: list = field(default_factory=lambda: [[], []])
    symbol_times: list = field(default_factory=list)

    @property
    def enable(self):
        return self.register & 1

    @property
    def step(self):
        return (self.register >> 4) & 7

    @property
    def select(self):
        return (self.register >> 8) & 3

    @property
    def delay(self):
        return (self.register >> 16) & 0xFF


@dataclass
class Burst:
    link: int
    start: int
    enabled: bool
    step: int
    banked: bool
    positions: int = 0
    last: int = 0


@dataclass(frozen=True)
class Bank:
    tag: object = None
    open: bool = False
    start: int = -10**9
    last: int = -10**9


class Model:
    """Cycle-timed model of the block as seen at its ports."""

    def __init__(self, lanes=8, slip=12):
        self.lanes = lanes
        self.beats = beats_for(lanes)
        self.visible = self.beats + 9
        self.latency = 24 + self.beats
        self.slip = slip
        self.constellation = [None] * 64
        self.clipped = 0
        self.core_reset()

    # core reset

    def core_reset(self):
        self.links = [Link() for _ in range(16)]
        self.status = 0
        self.irq_mask = 0
        self.accumulators = [[0, 0] for _ in range(512)]
        self.running = [[0, 0] for _ in range(512)]
        self.peak = 0
        self.open = None
        self.last_accept = None
        self.last_burst_start = None
        self.last_banked_start = None
        self.last_load_start = None
        self.banks = {(Bank(), Bank())}
        self.residuals = []
        self.reference = (0, 0)
        self.clip_edges = []

    # registers

    def apb_write(self, address, data):
        """Return True when the write is accepted (no pslverr)."""
        address &= 0xFFC
        if address == 0x004:
            self.status &= ~data & STATUS_BITS
            return True
        if address == 0x008:
            self.irq_mask = data & STATUS_BITS
            return True
        if 0x100 <= address < 0x140:
            number = (address - 0x100) >> 2
            link = self.links[number]
            value = data & LINK_FIELDS
            if (value ^ link.register) & 1:
                link.fresh = True
                self.banks = {tuple(Bank(None if b.tag == number else b.tag, b.open, b.start, b.last)
                                    for b in option) for option in self.banks}
            link.register = value
            return True
        if 0x400 <= address < 0x500:
            self.constellation[(address - 0x400) >> 2] = data & 0x0FFF0FFF
            return True
        return False

    def apb_read(self, address, taken=True):
        """Return the read data, or None for pslverr.

        An accumulator read that the correlator has not taken when its count
        expires (taken False) sets STATUS.acc_timeout and changes nothing.
        """
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE
        if address == 0x004:
            return self.status
        if address == 0x008:
            return self.irq_mask
        if address == 0x00C:
            return self.lanes | (self.beats << 4)
        if 0x100 <= address < 0x140:
            return self.links[(address - 0x100) >> 2].register
        if 0x400 <= address < 0x500:
            word = self.constellation[(address - 0x400) >> 2]
            if word is None:
                raise Undecided("read of an unwritten constellation word")
            return word
        if 0x800 <= address < 0x1000:
            if not taken:
                self.status |= STATUS_ACC_TIMEOUT
                return None
            index = (address - 0x800) >> 2
            value = self.accumulator_word(index)
            self.accumulators[index] = [0, 0]
            return value
        return None

    def accumulator_word(self, index):
        value = self.accumulators[index]
        return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)

    def irq(self):
        return int(bool(self.status & self.irq_mask))

    def read_taken(self, reach, busy, free):
        """Whether an accumulator read is taken before its count expires.

        Each argument is the (earliest, latest) cycle of an event whose timing
        the specification leaves free: the read reaching the core, the first
        cycle of a stretch in which the SRAMs are busy in every cycle, and the
        first free cycle after it. Returns None when the outcome depends on
        where in these ranges the events fall. The correlator takes the read
        in the first free cycle, and a read taken up to the expiring cycle
        completes with its value.
        """
        if busy[0] > reach[1] or free[1] <= reach[0]:
            return True
        if free[1] <= reach[0] + ACC_TIMEOUT:
            return True
        if busy[1] <= reach[0] and free[0] > reach[1] + ACC_TIMEOUT:
            return False
        return None

    def stream_saturates(self, spacing):
        """Whether samples that each leave a lone term keep the SRAMs busy in every cycle."""
        return spacing <= LONE_WRITE

    # symbols

    def point(self, select, index):
        word = self.constellation[select * 16 + index // 2]
        if word is None:
            raise Undecided(f"constellation {select} point {index} not written")
        if index & 1:
            word >>= 16
        return signed(word, 6), signed(word >> 6, 6)

    def symbol(self, time, number, index):
        link = self.links[number]
        link.ring[link.count & 0xFF] = self.point(link.select, index)
        link.count += 1
        link.symbol_times.append(time)

    # window check

    def counts(self, link, time):
        """Symbol count at an edge, as sent and as after the allowed slip."""
        total = len(link.symbol_times)
        late = total
        while late and link.symbol_times[late - 1] > time - self.slip:
            late -= 1
        return total, late

    def classify(self, link, newest, count):
        filled = min(count, RING_CHECK)
        distance = signed(count - 1 - newest, 16)
        if distance < 0:
            return STATUS_UNDERRUN
        if distance + 16 > filled:
            return STATUS_UNDERRUN if filled < RING_CHECK else STATUS_OVERRUN
        return 0

    def window_state(self, link, newest, time):
        total, late = self.counts(link, time)
        result = self.classify(link, newest, total)
        if self.classify(link, newest, late) != result:
            raise Undecided(f"window check at {time} depends on symbol timing")
        return result

    # tap banks

    def bank_state(self, bank, time):
        # Treat a bank as busy for 30 cycles after its burst's last sample,
        # because its last update and write-back come later still, and as free
        # 200 cycles after it. In between only the spacing rule decides.
        if bank.open:
            return "busy"
        if time < bank.last + 30 or time < bank.start + 32:
            return "busy"
        if time >= bank.last + 200:
            return "free"
        return "unknown"

    def load_blocked(self, number, time):
        # The tap SRAM has one port, so a start that needs a load while an
        # earlier load of 16 words still runs gets no bank. The exact end of
        # that load is left free, so a start near it is undecided.
        if self.links[number].fresh or self.last_load_start is None:
            return False
        distance = time - self.last_load_start[0]
        if distance < 16 and not self.last_load_start[1]:
            return True
        if distance < 24:
            raise Undecided(f"bank at {time} depends on the end of the load at {self.last_load_start[0]}")
        return False

    def choose_bank(self, number, time):
        spacing = BURST_LENGTH * self.beats
        spaced = (self.last_burst_start is None or time - self.last_burst_start >= spacing) and \
            (self.last_banked_start is None or time - self.last_banked_start >= spacing)
        outcomes = set()
        following = set()
        loaded = set()
        for option in self.banks:
            choices = [k for k in range(2) if option[k].tag == number]
            if not choices:
                states = [self.bank_state(option[k], time) for k in range(2)]

                # Trust the spacing rule for the bank that the latest banked burst did not take.
                if spaced:
                    for k in range(2):
                        if states[k] == "unknown" and option[k].start != self.last_banked_start:
                            states[k] = "free"
                # The lower-numbered free bank is taken.
                if states[0] == "free":
                    choices = [0]
                elif states[1] == "free":
                    choices = [0, 1] if states[0] == "unknown" else [1]
                elif "unknown" in states:
                    raise Undecided(f"bank availability at {time} depends on write-back timing")
                else:
                    choices = []
            loads = bool(choices) and option[choices[0]].tag != number
            if loads and self.load_blocked(number, time):
                choices = []
            if not choices:
                outcomes.add(False)
                following.add(option)
                continue
            outcomes.add(True)
            loaded.add(loads)
            for k in choices:
                banks = list(option)
                banks[k] = Bank(number, True, time, time)
                following.add(tuple(banks))
        if len(outcomes) != 1:
            raise Undecided(f"bank outcome at {time} depends on an earlier bank choice")
        self.banks = following
        banked = outcomes.pop()
        if banked:
            self.last_banked_start = time
            # A load whose need is unsure is kept as one that may not block.
            if True in loaded:
                self.last_load_start = (time, self.links[number].fresh or len(loaded) != 1)
        return banked

    def close_burst(self):
        burst = self.open
        if burst is None or not burst.banked:
            return
        self.banks = {tuple(Bank(b.tag, False, b.start, burst.last) if b.open and b.start == burst.start else b
                            for b in option) for option in self.banks}

    def touch_bank(self, burst, time):
        self.banks = {tuple(Bank(b.tag, b.open, b.start, time) if b.open and b.start == burst.start else b
                            for b in option) for option in self.banks}

    # composite samples

    def begin_burst(self, number, time):
        link = self.links[number]
        enabled = bool(link.enable)
        banked = False
        if enabled:
            banked = self.choose_bank(number, time)
        self.last_burst_start = time
        burst = Burst(number, time, enabled, link.step, banked, last=time)
        if not enabled:
            return burst

        # Set the base at every enabled start, banked or not.
        if link.fresh:
            self.realign(link, time)
        else:
            following = (link.base + 16) & 0xFFFF
            if self.window_state(link, following, time):
                self.realign(link, time)
            else:
                link.base = following

        # Load the start values into a fresh link's new bank.
        if banked and link.fresh:
            link.fresh = False
            link.taps = start_taps()
            link.pending = [[], []]
        return burst

    def realign(self, link, time):
        total, late = self.counts(link, time)
        if total != late:
            raise Undecided(f"realignment at {time} depends on symbol timing")
        link.base = (total - 1 - link.delay) & 0xFFFF

    def sample(self, time, number, start, composite):
        """Process one accepted composite sample and return its residual word.

        The composite is a sample word, or a function of the window that the
        sample is cancelled against (None for a pass-through sample), so that a
        scenario can build the composite from the symbols the block holds. The
        function can also read the sample's reference sums in self.reference.
        """
        word = None if callable(composite) else composite

        def passing():
            self.last_composite = composite(None) if word is None else word
            return self.last_composite

        rate = self.last_accept is not None and time - self.last_accept < self.beats
        self.last_accept = time
        if rate:
            self.status |= STATUS_RATE
            return self.emit(number, start, passing())

        if start:
            if self.open is not None and self.open.positions < BURST_LENGTH:
                self.status |= STATUS_FRAMING
            self.close_burst()
            self.open = self.begin_burst(number, time)
        elif self.open is None or self.open.positions >= BURST_LENGTH or self.open.link != number:
            self.status |= STATUS_FRAMING
            return self.emit(number, start, passing())

        burst = self.open
        position = burst.positions
        burst.positions += 1
        burst.last = time
        if burst.banked:
            self.touch_bank(burst, time)
        if burst.positions == BURST_LENGTH:
            self.close_burst()
        if not burst.enabled:
            self.status |= STATUS_DISABLED
            return self.emit(number, start, passing())
        if not burst.banked:
            self.status |= STATUS_NO_BANK
            return self.emit(number, start, passing())

        link = self.links[number]
        newest = (link.base + position // 2) & 0xFFFF
        state = self.window_state(link, newest, time)
        if state:
            self.status |= state
            return self.emit(number, start, passing())

        phase = position % 2
        window = [link.ring[(newest - j) & 0xFF] for j in range(16)]
        taps = self.visible_taps(link, phase, time)
        sum_i = sum_q = 0
        for j in range(16):
            tap_i, tap_q = taps[j][0] >> 4, taps[j][1] >> 4
            s_i, s_q = window[j]
            sum_i += tap_i * s_i - tap_q * s_q
            sum_q += tap_i * s_q + tap_q * s_i

        # A composite built from the window can also aim at a residual, through the reference.
        self.reference = (sum_i, sum_q)
        if word is None:
            word = composite(window)
        self.last_composite = word
        c_i, c_q = unpack_sample(word)
        rounded_i = (32 * c_i - sum_i + 16) >> 5
        rounded_q = (32 * c_q - sum_q + 16) >> 5
        e_i = saturate(rounded_i, 12)
        e_q = saturate(rounded_q, 12)

        # A residual that saturates in I or Q sets clipped at the edge after its residual register.
        if (e_i, e_q) != (rounded_i, rounded_q):
            self.status |= STATUS_CLIPPED
            self.clip_edges.append(time + self.latency + 1)
            self.clipped += 1

        shift = 8 + burst.step
        terms = []
        for j in range(16):
            s_i, s_q = window[j]
            terms.append(((e_i * s_i + e_q * s_q) >> shift, (e_q * s_i - e_i * s_q) >> shift))
        link.pending[phase].append((time, terms))
        for j, term in enumerate(terms):
            self.accumulate(number * 32 + phase * 16 + j, term)
        return self.emit(number, start, pack_sample(e_i, e_q))

    def visible_taps(self, link, phase, time):
        queue = link.pending[phase]
        while queue and time - queue[0][0] >= self.visible:
            _, terms = queue.pop(0)
            for j, (u_i, u_q) in enumerate(terms):
                tap = link.taps[phase][j]
                tap[0] = saturate(tap[0] + u_i, 16)
                tap[1] = saturate(tap[1] + u_q, 16)
        return link.taps[phase]

    def accumulate(self, index, term):
        value = self.accumulators[index]
        total = self.running[index]
        for part in range(2):
            value[part] = saturate(value[part] + term[part], 16)
            total[part] += term[part]
            self.peak = max(self.peak, abs(total[part]))

    def emit(self, number, start, word):
        result = (int(bool(start)) << 28) | (number << 24) | (word & 0xFFFFFF)
        self.residuals.append(result)
        return result
