import math
from collections import Counter, namedtuple
from dataclasses import dataclass, field

SUBBANDS = 64
GROUPS = 4
OVERLAP = 4
TWIDDLE_BITS = 14
WEIGHT_BITS = 14
COEFFICIENT_BITS = 15
PASS_WEIGHTS = (16384, 0)

OKAY = 0
SLVERR = 2

# Frequency samples of the PHYDYAS prototype for K = 4, whose response is zero at multiples of the
# subchannel spacing (PHYDYAS deliverable D7.1 on OFDM and FBMC compatibility, section 4.1, The memory
# preloading technique).
PHYDYAS_H = (1.0, 0.971960, math.sqrt(2) / 2, 0.235147)


# ARITHMETIC

def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def bitrev6(index):
    return int(f"{index:06b}"[::-1], 2)


def prototype_scaled():
    length = len(PHYDYAS_H) * SUBBANDS
    gains = []
    for n in range(length):
        value = PHYDYAS_H[0]
        for k in range(1, len(PHYDYAS_H)):
            value += 2 * (-1) ** k * PHYDYAS_H[k] * math.cos(2 * math.pi * k * (n + 1) / length)
        gains.append(value)
    peak = max(gains)
    return [32767 * value / peak for value in gains]


def prototype():
    return [math.floor(value + 0.5) for value in prototype_scaled()]


def twiddle(length, exponent):
    angle = 2 * math.pi * exponent / length
    cosine = math.floor(math.cos(angle) * (1 << TWIDDLE_BITS) + 0.5)
    sine = math.floor(math.sin(angle) * (1 << TWIDDLE_BITS) + 0.5)
    return cosine, sine


def cmul(sample, factor):
    a, b = sample
    c, s = factor
    return rnd(a * c - b * s, TWIDDLE_BITS), rnd(a * s + b * c, TWIDDLE_BITS)


# SETTINGS

@dataclass(frozen=True)
class Group:
    enable: bool = False
    first: int = 0
    last: int = 0

    def active(self):
        return self.enable and self.first <= self.last


@dataclass(frozen=True)
class Settings:
    groups: tuple = tuple(Group() for _ in range(GROUPS))
    inner: tuple = tuple((0, 0) for _ in range(GROUPS))   # (self, neighbour) Q2.14
    outer: tuple = tuple((0, 0) for _ in range(GROUPS))
    shift: int = 0


# The mute bit is the one that the block takes before its first output sample.
BlockEvent = namedtuple("BlockEvent", "stream samples settings coefficient_set clear mute", defaults=(False,))


# INGRESS MAPPING

def mapped_subbands(settings):
    mask = [False] * SUBBANDS
    for group in settings.groups:
        if group.active():
            for k in range(group.first, group.last + 1):
                mask[k] = True
    return mask


def map_block(samples, settings):
    mask = mapped_subbands(settings)
    block = []
    for k in range(SUBBANDS):
        sample = samples[k] if samples[k] is not None else (0, 0)
        block.append(sample if mask[k] else (0, 0))
    return block


# EDGE SHARPENING

def sharpen_weights(settings):
    groups = [(g, group) for g, group in enumerate(settings.groups) if group.active()]
    weights = []
    for k in range(SUBBANDS):
        edge = [g for g, group in groups if k in (group.first, group.last)]
        inside = [g for g, group in groups if group.first <= k <= group.last]
        outside = [g for g, group in groups if k in (group.first - 1, group.last + 1)]
        if edge:
            weights.append(settings.inner[min(edge)])
        elif inside:
            weights.append(PASS_WEIGHTS)
        elif outside:
            weights.append(settings.outer[min(outside)])
        else:
            weights.append(PASS_WEIGHTS)
    return weights


def sharpen(mapped, weights, counts=None):
    padded = [(0, 0)] + list(mapped) + [(0, 0)]
    result = []
    for k in range(SUBBANDS):
        weight_self, weight_neighbour = weights[k]
        sample = []
        for part in range(2):
            total = weight_self * padded[k + 1][part]
            total += weight_neighbour * (padded[k][part] + padded[k + 2][part])
            value = rnd(total, WEIGHT_BITS)
            if counts is not None and value != sat16(value):
                counts["sharpen"] += 1
            sample.append(sat16(value))
        result.append(tuple(sample))
    return result


# IDFT

# Stage outputs stay in [-limit, limit), which is 18, 19, 21, 21 and 23 bits.
STAGE_LIMITS = ((1 << 17), (1 << 18), (1 << 20), (1 << 20), (1 << 22))


def _check_width(values, limit, stage):
    for re, im in values:
        if not (-limit <= re < limit and -limit <= im < limit):
            raise OverflowError(f"IDFT stage {stage} exceeds {limit.bit_length()} bits: {re}, {im}")


def idft(block, trace=None):
    work = [tuple(sample) for sample in block]
    stage = 0
    for length, rotate in ((64, True), (16, True), (4, False)):
        quarter = length // 4
        for base in range(0, SUBBANDS, length):
            for n in range(quarter):
                x0, x1, x2, x3 = (work[base + n + m * quarter] for m in range(4))
                s0 = (x0[0] + x2[0], x0[1] + x2[1])
                s1 = (x1[0] + x3[0], x1[1] + x3[1])
                d0 = (x0[0] - x2[0], x0[1] - x2[1])
                d1 = (x1[0] - x3[0], x1[1] - x3[1])
                outputs = (
                    (s0[0] + s1[0], s0[1] + s1[1]),
                    (s0[0] - s1[0], s0[1] - s1[1]),
                    (d0[0] - d1[1], d0[1] + d1[0]),
                    (d0[0] + d1[1], d0[1] - d1[0]),
                )
                for m, value in enumerate(outputs):
                    work[base + n + m * quarter] = value
        _check_width(work, STAGE_LIMITS[stage], stage)
        if trace is not None:
            trace.append(list(work))
        stage += 1
        if rotate:
            for base in range(0, SUBBANDS, length):
                for n in range(quarter):
                    for m, exponent in enumerate((0, 2, 1, 3)):   # exponents of r0, r1, r2, r3
                        index = base + n + m * quarter
                        work[index] = cmul(work[index], twiddle(length, n * exponent))
            _check_width(work, STAGE_LIMITS[stage], stage)
            if trace is not None:
                trace.append(list(work))
            stage += 1
    return work


def shift_saturate(values, shift, counts=None):
    result = []
    for re, im in values:
        sample = []
        for part in (re, im):
            value = rnd(part, shift)
            if counts is not None and value != sat16(value):
                counts["shift"] += 1
            sample.append(sat16(value))
        result.append(tuple(sample))
    return result


# COEFFICIENT MEMORY

class CoefficientMemory:
    def __init__(self, overlap=OVERLAP):
        self.overlap = overlap
        self.words = [[None] * SUBBANDS for _ in range(2)]

    def write(self, coefficient_set, p, taps):
        self.words[coefficient_set][p] = tuple(taps)

    def read(self, coefficient_set, p):
        return self.words[coefficient_set][p]

    def load(self, coefficient_set, coefficients):
        for p in range(SUBBANDS):
            self.write(coefficient_set, p, [coefficients[p + SUBBANDS * l] for l in range(self.overlap)])

    def taps(self, coefficient_set, p):
        word = self.words[coefficient_set][p]
        if word is None:
            raise ValueError(f"coefficient set {coefficient_set} word {p} was never written")
        return word


# POLYPHASE NETWORK

class PolyphaseNetwork:
    def __init__(self, memory, overlap=OVERLAP, streams=8):
        self.memory = memory
        self.overlap = overlap
        self.streams = streams
        self.reset()

    def reset(self):
        self.history = [0] * self.streams
        self.write_bank = [0] * self.streams
        self.banks = [[[None] * SUBBANDS for _ in range(self.streams)] for _ in range(self.overlap)]

    def block(self, stream, samples, coefficient_set, clear=False, counts=None):
        if clear:
            self.history[stream] = 0
        bank_now = self.write_bank[stream]
        self.banks[bank_now][stream] = list(samples)

        outputs = []
        for p in range(SUBBANDS):
            taps = self.memory.taps(coefficient_set, p)
            sums = [0, 0]
            for bank in range(self.overlap):
                tap = (bank_now - bank) % self.overlap
                if tap > self.history[stream]:
                    continue
                value = self.banks[bank][stream][p]
                for part in range(2):
                    sums[part] += taps[tap] * value[part]
            sample = []
            for part in range(2):
                value = rnd(sums[part], COEFFICIENT_BITS)
                if counts is not None and value != sat16(value):
                    counts["ppn"] += 1
                sample.append(sat16(value))
            outputs.append(tuple(sample))

        self.history[stream] = min(self.history[stream] + 1, self.overlap - 1)
        self.write_bank[stream] = (bank_now + 1) % self.overlap
        return outputs


# FILTER BANK

class SynthesisFilterBank:
    def __init__(self, memory, overlap=OVERLAP):
        self.ppn = PolyphaseNetwork(memory, overlap)
        self.counts = Counter()

    def reset_core(self):
        self.ppn.reset()

    def stages(self, event):
        mapped = map_block(event.samples, event.settings)
        sharpened = sharpen(mapped, sharpen_weights(event.settings), self.counts)
        transformed = idft(sharpened)
        shifted = shift_saturate(transformed, event.settings.shift, self.counts)
        return mapped, sharpened, transformed, shifted

    def block(self, event):
        shifted = self.stages(event)[3]
        natural = [shifted[bitrev6(p)] for p in range(SUBBANDS)]
        self.counts["parts"] += 2 * SUBBANDS
        outputs = self.ppn.block(event.stream, natural, event.coefficient_set, event.clear, self.counts)

        # Muting zeroes the output after the PPN has taken the block into its history.
        if event.mute:
            self.counts["muted"] += 1
            return [(0, 0)] * SUBBANDS
        return outputs

    def run(self, events):
        return [(event.stream, self.block(event)) for event in events]


# BLOCK FRAMING

InputWord = namedtuple("InputWord", "valid start stream i q")


def frame(words):
    blocks = []
    errors = {"missing": False, "start": False}
    current = None
    for cycle, word in enumerate(words):
        if current is None:
            if word.valid and word.start:
                current = {"cycle": cycle, "stream": word.stream, "samples": [(word.i, word.q)]}
            continue
        if not word.valid:
            errors["missing"] = True
            current["samples"].append(None)
        else:
            if word.start:
                errors["start"] = True
            current["samples"].append((word.i, word.q))
        if len(current["samples"]) == SUBBANDS:
            blocks.append(current)
            current = None
    return blocks, errors


# REGISTER BLOCK

REVISION_IDS = {"base": 0x53464201, "eco": 0x53464201, "compact": 0x53464201, "mute": 0x53464202,
                "compact_metal": 0x53464205}
WEIGHT_RESETS = {"compact_metal": 0x00004000}   # self weight 1.0, neighbour weight 0
COEFFICIENT_BASE = 0x800
STREAM_MUTE = 0x040


@dataclass
class Shadow:
    shift: int = 0
    groups: list = field(default_factory=lambda: [0] * GROUPS)
    inner: list = field(default_factory=lambda: [0] * GROUPS)
    outer: list = field(default_factory=lambda: [0] * GROUPS)


def _merge(old, new, strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return (old & ~mask) | (new & mask)


def _weights(word):
    return signed16(word), signed16(word >> 16)


class Registers:
    def __init__(self, memory, revision="base"):
        self.memory = memory
        self.identity = REVISION_IDS[revision]
        self.has_mute = revision == "mute"
        self.weight_reset = WEIGHT_RESETS.get(revision, 0)
        self.reset()

    def defaults(self):
        return Shadow(inner=[self.weight_reset] * GROUPS, outer=[self.weight_reset] * GROUPS)

    def reset(self):
        self.shadow = self.defaults()
        self.active = self.defaults()
        self.set_select = 0
        self.low_buffer = 0
        self.mute = 0

    def muted(self, stream):
        return bool(self.mute >> stream & 1)

    def settings(self):
        active = self.active
        groups = tuple(Group(bool(word & 1), word >> 8 & 0x3F, word >> 16 & 0x3F) for word in active.groups)
        return Settings(groups, tuple(map(_weights, active.inner)), tuple(map(_weights, active.outer)),
                        active.shift & 7)

    # SET_IN_USE equals SET_SELECT while no block is at the PPN, which holds for every access here.
    def _blocked(self, coefficient_set):
        return coefficient_set == self.set_select

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address & 0xC00 == COEFFICIENT_BASE:
            coefficient_set = address >> 9 & 1
            p = address >> 3 & 0x3F
            if strobe != 0xF or self._blocked(coefficient_set):
                return SLVERR
            if address & 4 == 0:
                self.low_buffer = data
            else:
                low = self.low_buffer
                self.memory.write(coefficient_set, p, (signed16(low), signed16(low >> 16),
                                                       signed16(data), signed16(data >> 16)))
            return OKAY

        word = address >> 2
        if word == 1:
            if strobe & 2:
                self.set_select = data >> 8 & 1
            if strobe & 1 and data & 1:
                self.active = Shadow(self.shadow.shift, list(self.shadow.groups),
                                     list(self.shadow.inner), list(self.shadow.outer))
        elif word == 3:
            self.shadow.shift = _merge(self.shadow.shift, data, strobe) & 7
        elif 4 <= word < 8:
            g = word - 4
            self.shadow.groups[g] = _merge(self.shadow.groups[g], data, strobe) & 0x3F3F01
        elif 8 <= word < 16:
            g = (word - 8) // 2
            table = self.shadow.outer if word & 1 else self.shadow.inner
            table[g] = _merge(table[g], data, strobe)
        elif address == STREAM_MUTE and self.has_mute:
            self.mute = _merge(self.mute, data, strobe) & 0xFF
        return OKAY

    def read(self, address):
        address &= 0xFFC
        if address & 0xC00 == COEFFICIENT_BASE:
            word = self.memory.read(address >> 9 & 1, address >> 3 & 0x3F)
            if word is None:
                return None, OKAY
            pair = word[2:4] if address & 4 else word[0:2]
            return (pair[1] & 0xFFFF) << 16 | (pair[0] & 0xFFFF), OKAY
        word = address >> 2
        shadow = self.shadow
        values = {0: self.identity, 1: self.set_select << 8, 2: self.set_select, 3: shadow.shift}
        if word in values:
            return values[word], OKAY
        if address == STREAM_MUTE and self.has_mute:
            return self.mute, OKAY
        if 4 <= word < 8:
            return shadow.groups[word - 4], OKAY
        if 8 <= word < 16:
            table = shadow.outer if word & 1 else shadow.inner
            return table[(word - 8) // 2], OKAY
        return 0, OKAY


# COMMUTATOR

def reorder_conflicts(delay):
    # Write of sample bitrev(i) in cycle i, read of sample n in cycle delay + n, both counted from the
    # block's first write. A word holds samples w and w + 32. The next block of the same parity starts
    # its writes 128 cycles later.
    half = SUBBANDS // 2
    write_cycle = {bitrev6(i): i for i in range(SUBBANDS)}
    conflicts = []
    for n in range(SUBBANDS):
        read = delay + n
        word = n % half
        if read <= write_cycle[n]:
            conflicts.append((n, read, "read before write"))
        for sample in (word, word + half):
            if read == write_cycle[sample]:
                conflicts.append((n, read, f"other half {sample} written"))
            if read >= write_cycle[sample] + 2 * SUBBANDS:
                conflicts.append((n, read, "overwritten by the next block"))
    return conflicts


def reorder_delay():
    delay = 0
    while reorder_conflicts(delay):
        delay += 1
    return delay
