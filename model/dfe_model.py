# Lyndhurst-DFE reference model

import math
from dataclasses import dataclass, field

import numpy as np

MASK32 = (1 << 32) - 1
PACKET_SAMPLES = 64
WINDOWS_PER_PATH = 4
PATHS = 2

# Keep a window in the table for this many samples after its end, so that
# late samples are still checked against it. A window counts towards
# TABLE_FULL until then.
WINDOW_RETIRE = 65536


# arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value):
    return max(-32768, min(32767, value))


def rnd_array(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def sat_array(values):
    return np.clip(values, -32768, 32767)


def rate_allowed(cic_factor, fir_decimation, ratio, multipliers=1):
    return cic_factor * fir_decimation * ratio >= (8 // multipliers) << 16


# NCO and mixer

SINE_TABLE = np.array([math.floor(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)
                       for i in range(256)], dtype=np.int64)


def table_sine(address):
    quadrant = address >> 8
    index = address & 255
    value = np.where(quadrant & 1, SINE_TABLE[255 - index], SINE_TABLE[index])
    return np.where(quadrant >= 2, -value, value)


def nco_phase(words):
    words = np.asarray(words, dtype=np.uint64).copy()
    words[0] = 0
    return np.cumsum(words) & np.uint64(MASK32)


def mix(samples, words):
    address = (nco_phase(words) >> np.uint64(22)).astype(np.int64)
    sine = table_sine(address)
    cosine = table_sine((address + 256) & 1023)
    samples = np.asarray(samples, dtype=np.int64)
    in_phase = sat_array(rnd_array(samples * cosine, 11))
    quadrature = sat_array(rnd_array(-samples * sine, 11))
    return in_phase, quadrature


# halfbands

H1 = [153, 0, -2890, 0, 19121, 32768, 19121, 0, -2890, 0, 153]
H2 = [34, 0, -412, 0, 1674, 0, -5091, 0, 20179, 32768,
      20179, 0, -5091, 0, 1674, 0, -412, 0, 34]


def halfband(rail, taps):
    rail = np.asarray(rail, dtype=np.int64)
    full = np.convolve(rail, np.asarray(taps, dtype=np.int64))
    count = len(rail) // 2
    return sat_array(rnd_array(full[1:2 * count:2], 16))


# CIC

CIC_SHIFT = {1: 0, 2: 5, 3: 8, 4: 10, 5: 12, 6: 13, 7: 15, 8: 15}


def cic(rail, factor):
    value = np.asarray(rail, dtype=np.int64) & MASK32
    for _ in range(5):
        value = np.cumsum(value) & MASK32
    count = len(value) // factor
    value = value[factor - 1:count * factor:factor]
    for _ in range(5):
        value = np.diff(value, prepend=0) & MASK32
    value = np.where(value >= 1 << 31, value - (1 << 32), value)
    return sat_array(rnd_array(value, CIC_SHIFT[factor]))


# Farrow

def farrow_delta(ratio):
    return (1 << 32) // ratio


class Farrow:
    def __init__(self, ratio, stamp_step):
        self.mu = 0
        self.accumulators = [[0, 0, 0], [0, 0, 0]]
        self.stamp_step = stamp_step
        self.set_ratio(ratio)

    def set_ratio(self, ratio):
        self.ratio = ratio
        self.delta = farrow_delta(ratio)

    def push(self, index, rails):
        mu = self.mu
        m2 = (mu * mu) >> 16
        weights = (m2 >> 1, 32768 + mu - m2, 32768 - mu + (m2 >> 1))
        for accumulator, value in zip(self.accumulators, rails):
            for slot in range(3):
                accumulator[slot] += value * weights[slot]

        t = mu - self.delta
        if t >= 0:
            self.mu = t
            return None

        outputs = []
        for accumulator in self.accumulators:
            outputs.append(sat(rnd(rnd(accumulator[0], 16) * self.delta, 16)))
            accumulator[0], accumulator[1], accumulator[2] = accumulator[1], accumulator[2], 0
        nominal = self.stamp_step * (index + 1) - 1
        stamp = (nominal << 16) + ((mu * self.ratio) >> 16) * self.stamp_step
        self.mu = t + 65536
        return outputs, stamp


def switch_ratio(farrow, ratio):
    # Load the new ratio after the output that starts the packet and keep
    # mu as it is. The first Farrow step of the packet therefore still
    # covers the old input spacing.
    farrow.set_ratio(ratio)


def farrow_run(values, ratio, stamp_step=4):
    farrow = Farrow(ratio, stamp_step)
    outputs = []
    stamps = []
    for index, value in enumerate(values):
        result = farrow.push(index, (int(value), 0))
        if result is not None:
            outputs.append(result[0][0])
            stamps.append(result[1])
    return outputs, stamps


# FIR and gain

def coefficient_row(coefficients, taps):
    row = list(coefficients)
    for index in range(16 - taps // 2):
        row[index] = 0
    return row


def fir(rail, decimation, rows):
    rail = np.concatenate([np.zeros(32, dtype=np.int64), np.asarray(rail, dtype=np.int64)])
    count = len(rows)
    base = np.arange(count)[:, None] * decimation + 32
    index = np.arange(16)[None, :]
    newer = rail[base + decimation - 1 - index]
    older = rail[base + decimation - 32 + index]
    total = np.sum(np.asarray(rows, dtype=np.int64) * (newer + older), axis=1)
    return sat_array(rnd_array(total, 15))


def gain(rail, gains):
    return sat_array(rnd_array(np.asarray(rail, dtype=np.int64) * np.asarray(gains, dtype=np.int64), 12))


# path settings and events

@dataclass
class PathSettings:
    nco_freq: int = 0
    cic_factor: int = 4
    fir_decimation: int = 2
    fir_taps: int = 32
    coef_set: int = 0
    farrow_ratio: int = 65536
    gain: int = 4096
    erase_guard: int = 256


@dataclass
class Retune:
    start: int
    freq: int
    coef_set: int


@dataclass
class Packet:
    first: int
    count: int
    stamp: int
    ratio: int
    erase_first: int = -1
    erase_last: int = -1

    @property
    def erased(self):
        return self.erase_first >= 0


@dataclass
class PathResult:
    settings: PathSettings
    samples: list
    packets: list
    coef_sets: list = field(default_factory=list)


def sample_stamp(settings, packet, position):
    # Take a sample's timestamp as the interface defines it, the packet
    # timestamp plus its position times the packet's spacing. The erasure
    # check uses this, not the Farrow's own timestamp of the sample.
    spacing = 4 * settings.cic_factor * settings.fir_decimation * packet.ratio
    return packet.stamp + position * spacing


def front_end(settings, retunes, adc, count):
    words = np.full(count, settings.nco_freq, dtype=np.uint64)
    for retune in sorted(retunes, key=lambda item: item.start):
        words[max(retune.start, 0):] = retune.freq
    samples = np.asarray(adc, dtype=np.int64)[np.arange(count) % len(adc)]
    rails = mix(samples, words)
    rails = [halfband(halfband(rail, H1), H2) for rail in rails]
    return [cic(rail, settings.cic_factor) for rail in rails]


def run_path(settings, adc, coefficient_sets, packets, retunes=(), flushes=(),
             ratio_writes=(), gain_writes=(), windows=()):
    """Run one path from its start sample S. Times are relative to S.

    flushes: FIR output indexes that a FLUSH makes start a packet.
    ratio_writes, gain_writes: (FIR output index, value), in force from the
    packet start (ratio) or the gain output (gain) at or after the index.
    windows: [low, high) ranges of integer sample timestamps to erase.
    """
    cic_factor = settings.cic_factor
    decimation = settings.fir_decimation
    largest_ratio = max([settings.farrow_ratio] + [value for _, value in ratio_writes])
    cic_outputs = (packets + 1) * PACKET_SAMPLES * decimation * largest_ratio // 65536 + 64
    rails = front_end(settings, retunes, adc, 4 * cic_factor * cic_outputs)

    # Farrow and packet starts
    farrow = Farrow(settings.farrow_ratio, 4 * cic_factor)
    pending_retunes = sorted(retunes, key=lambda item: item.start)
    pending_ratios = sorted(ratio_writes)
    flush_set = set(flushes)
    farrow_out = ([], [])
    starts = []
    sets = []
    current_set = settings.coef_set
    count = 0
    for index in range(len(rails[0])):
        result = farrow.push(index, (int(rails[0][index]), int(rails[1][index])))
        if result is None:
            continue
        outputs, stamp = result
        produced = len(farrow_out[0])
        farrow_out[0].append(outputs[0])
        farrow_out[1].append(outputs[1])
        if produced % decimation:
            continue

        output = produced // decimation
        split = output == 0 or count == PACKET_SAMPLES or output in flush_set
        while pending_retunes and stamp >= pending_retunes[0].start << 16:
            current_set = pending_retunes.pop(0).coef_set
            split = True
        if split:
            if len(starts) == packets:
                break
            ratio = farrow.ratio
            while pending_ratios and pending_ratios[0][0] <= output:
                ratio = pending_ratios.pop(0)[1]
            if ratio != farrow.ratio:
                switch_ratio(farrow, ratio)
            starts.append(Packet(output, 0, stamp, ratio))
            count = 0
        sets.append(current_set)
        count += 1
    else:
        raise RuntimeError("path ran out of input before %d packets" % packets)

    # FIR and gain
    total = len(sets)
    rows = [coefficient_row(coefficient_sets[number], settings.fir_taps) for number in sets]
    gains = []
    current_gain = settings.gain
    pending_gains = sorted(gain_writes)
    for output in range(total):
        while pending_gains and pending_gains[0][0] <= output:
            current_gain = pending_gains.pop(0)[1]
        gains.append(current_gain)
    samples = [gain(fir(rail, decimation, rows), gains) for rail in farrow_out]
    samples = list(zip(samples[0].tolist(), samples[1].tolist()))

    # packet lengths and erasure runs
    for number, packet in enumerate(starts):
        end = starts[number + 1].first if number + 1 < len(starts) else total
        packet.count = end - packet.first
        for position in range(packet.count):
            stamp = sample_stamp(settings, packet, position) >> 16
            if any(low <= stamp < high for low, high in windows):
                if packet.erase_first < 0:
                    packet.erase_first = position
                packet.erase_last = position

    return PathResult(settings, samples, starts, sets)


# RF windows

@dataclass
class Window:
    path: int
    kind: int
    start: int
    duration: int
    priority: int
    deadline: int
    tag: int
    freq: int = 0
    coef_set: int = 0
    requested: int = -1
    state: str = "new"
    sent: bool = False

    def __post_init__(self):
        if self.requested < 0:
            self.requested = self.start

    @property
    def end(self):
        return self.start + self.duration

    def overlaps(self, other):
        return self.start < other.end and other.start < self.end


STATUS_LATE = 0x03
STATUS_REFUSED = 0x04
STATUS_MOVED = 0x05
STATUS_TABLE_FULL = 0x09

STATUS_NAMES = {STATUS_LATE: "LATE", STATUS_REFUSED: "REFUSED",
                STATUS_MOVED: "MOVED", STATUS_TABLE_FULL: "TABLE_FULL"}


@dataclass
class Status:
    time: int
    code: int
    path: int
    tag: int
    value: int


@dataclass
class RfRequest:
    time: int
    window: Window


class WindowTable:
    def __init__(self, min_lead=16384, rf_lead=8192, guards=(256, 256)):
        self.min_lead = min_lead
        self.rf_lead = rf_lead
        self.guards = guards
        self.slots = [None] * (PATHS * WINDOWS_PER_PATH)
        self.requests = []
        self.sent = []
        self.log = []

    def advance(self, now):
        due = [(window.start - self.rf_lead, slot) for slot, window in enumerate(self.slots)
               if window is not None and not window.sent and window.start - self.rf_lead <= now]
        for time, slot in sorted(due):
            window = self.slots[slot]
            window.sent = True
            self.log.append(RfRequest(time, window))
        for slot, window in enumerate(self.slots):
            if window is None:
                continue

            # keep a window until the other path's samples in its guard have been checked
            other_guard = self.guards[1 - window.path]
            if window.sent and window.end + other_guard + WINDOW_RETIRE <= now:
                self.slots[slot] = None

    def held(self, path):
        return [window for window in self.slots[path * WINDOWS_PER_PATH:(path + 1) * WINDOWS_PER_PATH]
                if window is not None]

    def request(self, now, window):
        self.advance(now)
        self.requests.append(window)
        if window.start < now + self.min_lead:
            window.state = "late"
            self.log.append(Status(now, STATUS_LATE, window.path, window.tag, window.requested))
            return
        if len(self.held(window.path)) == WINDOWS_PER_PATH:
            window.state = "table_full"
            self.log.append(Status(now, STATUS_TABLE_FULL, window.path, window.tag, window.requested))
            return

        # place the new window, then every window it evicted
        original = {id(window): window.requested}
        order = [window]
        queue = [window]
        while queue:
            current = queue.pop(0)
            for held in self.place(current):
                if id(held) not in original:
                    original[id(held)] = held.start
                    order.append(held)
                queue.append(held)

        # report each window once, in the order it was first checked
        for current in order:
            if current.state == "refused":
                self.log.append(Status(now, STATUS_REFUSED, current.path, current.tag, current.requested))
            elif current.start != original[id(current)]:
                self.log.append(Status(now, STATUS_MOVED, current.path, current.tag, current.start))

    @staticmethod
    def wins(held, checked):
        # A sent window always wins. Otherwise the higher priority, then the
        # earlier deadline, then path 0, and a full tie goes to the held one.
        if held.sent:
            return True
        if held.priority != checked.priority:
            return held.priority > checked.priority
        if held.deadline != checked.deadline:
            return held.deadline < checked.deadline
        if held.path != checked.path:
            return held.path == 0
        return True

    def place(self, window):
        evicted = []
        while True:
            for slot, held in enumerate(self.slots):
                if held is None or not window.overlaps(held):
                    continue
                if self.wins(held, window):
                    window.start = held.end
                    if window.start > window.deadline:
                        window.state = "refused"
                        return evicted
                else:
                    # An evicted window keeps its start until it is checked again.
                    self.slots[slot] = None
                    held.state = "evicted"
                    evicted.append(held)
                break
            else:
                break

        first = window.path * WINDOWS_PER_PATH
        slot = self.slots.index(None, first, first + WINDOWS_PER_PATH)
        self.slots[slot] = window
        window.state = "held"
        return evicted

    def finish(self, now):
        self.advance(now)

    def granted(self):
        return [window for window in self.requests if window.state == "held"]

    def outcome(self, window):
        if window.state == "held":
            return "granted" if window.start == window.requested else "moved"
        return window.state


def erase_ranges(windows, path, guard):
    ranges = []
    for window in windows:
        if window.path == path:
            ranges.append((window.start, window.end))
        else:
            ranges.append((window.start - guard, window.end + guard))
    return ranges
