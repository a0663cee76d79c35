import math

READERS = 3
MAX_BEATS = 64
LOG_DEPTH = 256


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


SIN8 = [round_away(127 * math.sin(2 * math.pi * i / 256)) for i in range(256)]


def sin8(index):
    return SIN8[index & 0xFF]


def cos8(index):
    return SIN8[(index + 64) & 0xFF]


# capture

def beat_samples(beats):
    samples = []
    for beat in beats:
        samples.append(signed(beat, 8))
        samples.append(signed(beat >> 8, 8))
    return samples


def pack_field(beats):
    """Buffer words of one field, as the capture unit writes them."""
    beats = beats[:MAX_BEATS]
    words = [0] * ((len(beats) + 3) // 4)
    for k, beat in enumerate(beats):
        words[k // 4] |= (beat & 0xFFFF) << (16 * (k % 4))
    return words


def unpack_field(words, beat_count):
    samples = []
    for k in range(2 * beat_count):
        samples.append(signed(words[k // 8] >> (8 * (k % 8)), 8))
    return samples


class WedgeCounter:
    """Wedge numbering of the sample domain, one call of cycle() for each sample clock."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.wedge = 0
        self.quiet_count = 255
        self.quiet = 32
        self.previous = 0
        self.idle_unknown = False

    def idle(self):
        """Marks a stretch of low gates whose length is not known."""
        assert self.previous == 0, "a gate stays high for an unknown time"
        self.idle_unknown = True

    def cycle(self, gates):
        """Wedge number taken by a field whose first beat is in this cycle."""
        rising = gates & ~self.previous
        if rising:
            reached = self.quiet_count >= self.quiet
            assert reached or not self.idle_unknown, "the wedge number depends on an idle time of unknown length"
            if reached:
                self.wedge = (self.wedge + 1) & 0xFF
        if gates:
            self.quiet_count = 0
            self.idle_unknown = False
        elif self.quiet_count != 255:
            self.quiet_count += 1
        self.previous = gates
        return self.wedge


class CaptureUnit:
    """Hand-over and drop rules of one capture unit's sample side."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.open = None
        self.outstanding = False
        self.held = set()
        self.drops = 0

    def start(self, burst, wedge):
        """A field whose slot is still held by a handed-over field is dropped from its first beat."""
        self.open = (burst, wedge, (burst, wedge & 3) in self.held)

    def end(self, outstanding=False):
        """Hand-over record of the field, or None when it is dropped."""
        burst, wedge, dropped = self.open
        self.open = None
        if dropped or self.outstanding or outstanding:
            self.drops += 1
            return None
        self.outstanding = True
        self.held.add((burst, wedge & 3))
        record = {"burst": burst, "wedge": wedge, "drops": min(self.drops, 15)}
        self.drops = 0
        return record

    def take(self):
        self.outstanding = False

    def read_done(self, burst, wedge):
        self.held.discard((burst, wedge & 3))


# correlator

def correlate(samples, freq):
    i_sum = 0
    q_sum = 0
    for k, sample in enumerate(samples):
        index = ((k * freq) & 0xFFFF) >> 8
        i_sum += sample * cos8(index)
        q_sum += sample * sin8(index)
    assert abs(i_sum) < 1 << 21 and abs(q_sum) < 1 << 21
    return i_sum, q_sum


def correlate_beats(beats, freq):
    return correlate(beat_samples(beats[:MAX_BEATS]), freq)


class Pairing:
    def __init__(self):
        self.held = None
        self.unpaired = 0

    def reset(self):
        self.held = None

    def field(self, burst, wedge, i_sum, q_sum, context):
        if burst == 0:
            if self.held is not None:
                self.unpaired += 1
            self.held = (wedge, i_sum, q_sum, context)
            return None
        if self.held is None:
            self.unpaired += 1
            return None
        held_wedge, n_i, n_q, n_context = self.held
        self.held = None
        if held_wedge != wedge:
            self.unpaired += 2
            return None
        return {"wedge": wedge, "context": n_context, "n_i": n_i, "n_q": n_q, "q_i": i_sum, "q_q": q_sum}


# metric

def divide_restoring(numerator, denominator, bits):
    remainder = 0
    quotient = 0
    for bit in reversed(range(bits)):
        remainder = (remainder << 1) | ((numerator >> bit) & 1)
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return quotient


def amplitude(i_sum, q_sum):
    high = max(abs(i_sum), abs(q_sum))
    low = min(abs(i_sum), abs(q_sum))
    return high + (low >> 2)


def metric(n_i, n_q, q_i, q_q):
    amp_n = min(amplitude(n_i, n_q) >> 6, 65535)
    amp_q = min(amplitude(q_i, q_q) >> 6, 65535)
    den = abs(n_i) + abs(q_i)
    quality = min(den >> 6, 65535)
    if den == 0:
        position = 0
    else:
        quotient = min(abs(n_i) * 32768 // den, 32767)
        position = quotient if n_i >= 0 else -quotient
    return {"position": position, "amp_n": amp_n, "amp_q": amp_q, "quality": quality}


# tables

def table_address(reader, zone, bin_index):
    return 0x4000 + 0x2000 * reader + 4 * (64 * zone + bin_index)


def table_location(zone, bin_index):
    return zone >> 3, ((zone & 7) << 5) | (bin_index >> 1), bin_index & 1


def offset_address(zone, word, half=0):
    return 0x1000 + 8 * (4 * zone + word) + 4 * half


def merge_strobe(old, data, strobe):
    for byte in range(4):
        if strobe >> byte & 1:
            mask = 0xFF << (8 * byte)
            old = (old & ~mask) | (data & mask)
    return old & 0xFFFFFFFF


class Tables:
    """Offset and correction tables seen as 32-bit firmware words."""

    def __init__(self):
        self.words = {}

    def write(self, address, data, strobe=0xF):
        self.words[address] = merge_strobe(self.words.get(address, 0), data, strobe)

    def read(self, address):
        return self.words[address]

    def known(self, address):
        return address in self.words

    def set_zone(self, zone, offsets, gains, floors, bias):
        for k, values in enumerate((offsets, gains, floors)):
            self.write(offset_address(zone, k, 0), (values[0] & 0xFFFF) | (values[1] & 0xFFFF) << 16)
            self.write(offset_address(zone, k, 1), values[2] & 0xFFFF)
        self.write(offset_address(zone, 3, 0), bias & 0xFFFF)
        self.write(offset_address(zone, 3, 1), 0)

    def zone_setup(self, zone):
        def half(word, reader):
            low = self.read(offset_address(zone, word, 0))
            high = self.read(offset_address(zone, word, 1))
            return (low if reader < 2 else high) >> (16 * (reader % 2)) & 0xFFFF

        offsets = [signed(half(0, r), 16) for r in range(READERS)]
        gains = [half(1, r) for r in range(READERS)]
        floors = [half(2, r) for r in range(READERS)]
        bias = signed(self.read(offset_address(zone, 3, 0)), 16)
        return offsets, gains, floors, bias

    def set_entry(self, reader, zone, bin_index, value, slope):
        self.write(table_address(reader, zone, bin_index), (value & 0xFFFF) | (slope & 0xFFFF) << 16)

    def entry(self, reader, zone, bin_index):
        word = self.read(table_address(reader, zone, bin_index))
        return signed(word, 16), signed(word >> 16, 16)


# solver

def solve(wedge, zone, results, tables, iterations, threshold, touched=None):
    offsets, gains, floors, bias = tables.zone_setup(zone)
    positions = [results[r]["position"] if r in results else 0 for r in range(READERS)]
    present = [r in results for r in range(READERS)]

    used = []
    weights = []
    for r in range(READERS):
        result = results.get(r)
        is_used = result is not None and min(result["amp_n"], result["amp_q"]) >= floors[r]
        used.append(is_used)
        weights.append(min((result["quality"] * gains[r]) >> 15, 65535) if is_used else 0)
    total = sum(weights)

    if total:
        reciprocal = min(divide_restoring(1 << 24, total, 25), (1 << 24) - 1)
    else:
        reciprocal = 0
    normalised = [min((w * reciprocal) >> 8, 65535) for w in weights]
    estimate = wrap16(sum(normalised[r] * wrap16(positions[r] - offsets[r]) for r in range(READERS)) >> 16)
    first_estimate = estimate

    converged = False
    iterations_run = 0
    if total:
        for step in range(1, iterations + 2):
            corrected = []
            for r in range(READERS):
                u = wrap16(estimate + offsets[r]) & 0xFFFF
                bin_index = u >> 10
                fraction = u & 0x3FF
                if touched is not None:
                    touched.add((r, zone, bin_index))
                value, slope = tables.entry(r, zone, bin_index)
                error = value + ((slope * fraction) >> 10)
                corrected.append(wrap16(positions[r] - error - offsets[r]))
            new_estimate = wrap16(sum(normalised[r] * corrected[r] for r in range(READERS)) >> 16)
            iterations_run = step
            difference = abs(wrap16(new_estimate - estimate))
            estimate = new_estimate
            if difference < threshold:
                converged = True
                break
        position = wrap16(estimate + bias)
    else:
        position = bias

    amp_total = sum(results[r]["amp_n"] + results[r]["amp_q"] for r in results)
    present_bits = sum(1 << r for r in range(READERS) if present[r])
    used_bits = sum(1 << r for r in range(READERS) if used[r])
    res_data = (
        (position & 0xFFFF)
        | min(total >> 8, 255) << 16
        | min(amp_total >> 10, 255) << 24
        | (wedge & 0xFF) << 32
        | present_bits << 40
        | used_bits << 43
        | int(converged) << 46
        | int(total != 0) << 47
    )
    record = (
        res_data
        | (zone & 0x1F) << 48
        | iterations_run << 53
        | (positions[0] & 0xFFFF) << 64
        | (positions[1] & 0xFFFF) << 80
        | (positions[2] & 0xFFFF) << 96
        | (first_estimate & 0xFFFF) << 112
    )
    return {"res_data": res_data, "record": record, "iterations": iterations_run, "present": present_bits}


def record_mask(present_bits):
    """Log record bits that are defined; positions of absent readers are not."""
    mask = (1 << 128) - 1
    for r in range(READERS):
        if not present_bits >> r & 1:
            mask &= ~(0xFFFF << (64 + 16 * r))
    return mask


class WedgeCollector:
    """Wedge collection of the solver, in arrival order of metric results."""

    def __init__(self):
        self.last = 0
        self.forgotten = False
        self.stale = 0
        self.timeouts = 0
        self.open = None
        self.slots = {}

    def reset(self):
        self.__init__()

    def is_new(self, wedge):
        return self.forgotten or 1 <= (wedge - self.last) % 256 <= 127

    def forget(self):
        """A capture reset forgets the last wedge, so every result is new until a solve or a discard sets it."""
        self.forgotten = True

    def discard(self, wedge):
        """A result taken while the solver is disabled moves the last wedge on when it is new."""
        if self.is_new(wedge):
            self.last = wedge
            self.forgotten = False

    def add(self, reader, wedge, result, settings=None):
        """Returns the list of wedges closed by this result, each as (wedge, zone, results, settings).

        A wedge is solved with the iteration count and threshold in force when it closes."""
        closed = []
        if self.open is not None and wedge != self.open[0] and self.is_new(wedge):
            closed.append(self.close(settings))
        if not self.is_new(wedge) or (self.open is not None and reader in self.slots):
            self.stale += 1
            return closed
        if self.open is None:
            self.open = (wedge, result["zone"])
            self.slots = {}
        self.slots[reader] = result
        if len(self.slots) == READERS:
            closed.append(self.close(settings))
        return closed

    def close(self, settings=None):
        wedge, zone = self.open
        slots = self.slots
        self.last = wedge
        self.forgotten = False
        self.open = None
        self.slots = {}
        return wedge, zone, slots, settings

    def expire(self, settings=None):
        if self.open is None:
            return []
        self.timeouts += 1
        return [self.close(settings)]


RECORD_FIELDS = (
    ("position", 0, 16),
    ("quality", 16, 8),
    ("amplitude", 24, 8),
    ("wedge", 32, 8),
    ("present", 40, 3),
    ("used", 43, 3),
    ("converged", 46, 1),
    ("valid", 47, 1),
    ("zone", 48, 5),
    ("iterations", 53, 3),
    ("zero", 56, 8),
    ("p0", 64, 16),
    ("p1", 80, 16),
    ("p2", 96, 16),
    ("est0", 112, 16),
)


def compare_records(expected, actual, mask=(1 << 128) - 1):
    """Names of the log record fields that differ under mask."""
    differing = []
    for name, low, width in RECORD_FIELDS:
        field_mask = ((1 << width) - 1) << low & mask
        if (expected ^ actual) & field_mask:
            differing.append(name)
    return differing
