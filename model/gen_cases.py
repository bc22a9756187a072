#!/usr/bin/env python3
import math
import sys
from pathlib import Path

import numpy as np

from sfb_model import (GROUPS, OKAY, REVISION_IDS, SLVERR, STAGE_LIMITS, STREAM_MUTE, SUBBANDS, BlockEvent,
                       CoefficientMemory, Group, InputWord, Registers, Settings, SynthesisFilterBank, bitrev6,
                       frame, idft, map_block, prototype, prototype_scaled, reorder_conflicts, reorder_delay,
                       sharpen_weights, twiddle)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
HEADER = "// model/gen_cases.py"
STREAMS = 8
PASS = (16384, 0)


# CHECKS

class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


# CONFIGURATION

def coefficient_writes(coefficient_set, coefficients):
    writes = []
    for p in range(SUBBANDS):
        taps = [coefficients[p + SUBBANDS * l] & 0xFFFF for l in range(4)]
        address = 0x800 | coefficient_set << 9 | p << 3
        writes.append((address, taps[1] << 16 | taps[0]))
        writes.append((address | 4, taps[3] << 16 | taps[2]))
    return writes


def configuration(groups, inner, outer, shift, set_one, set_zero=None):
    writes = coefficient_writes(1, set_one)
    writes.append((0x004, 0x100))
    if set_zero is not None:
        writes += coefficient_writes(0, set_zero)
    writes.append((0x00C, shift))
    for g in range(4):
        enable, first, last = groups[g]
        writes.append((0x010 + 4 * g, last << 16 | first << 8 | int(enable)))
    for g in range(4):
        for offset, (weight_self, weight_neighbour) in ((0x020, inner[g]), (0x024, outer[g])):
            writes.append((offset + 8 * g, (weight_neighbour & 0xFFFF) << 16 | weight_self & 0xFFFF))
    writes.append((0x004, 0x101))
    return writes


def apply(writes, revision="base"):
    memory = CoefficientMemory()
    registers = Registers(memory, revision)
    for address, data in writes:
        check(registers.write(address, data) == OKAY, f"write to {address:03x} refused")
    check(registers.set_select == 1, "set 1 is not selected after the configuration")
    return memory, registers


# STIMULUS

class Stimulus:
    def __init__(self):
        self.words = []

    def block(self, stream, samples):
        for k, (i, q) in enumerate(samples):
            self.words.append(InputWord(1, int(k == 0), stream, i, q))

    def idle(self, cycles):
        self.words += [InputWord(0, 0, 0, 0, 0)] * cycles


def qpsk(rng, count):
    level = 23170
    return [(int(rng.choice((-level, level))), int(rng.choice((-level, level)))) for _ in range(count)]


def qam16(rng, count):
    levels = (-29490, -9830, 9830, 29490)
    return [(int(rng.choice(levels)), int(rng.choice(levels))) for _ in range(count)]


def noise(rng, count):
    return [(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for _ in range(count)]


def impulse(subband, value=(32767, -32768)):
    return [value if k == subband else (0, 0) for k in range(SUBBANDS)]


# FILES

def write_hex(path, words, digits):
    lines = [HEADER, f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def input_word(word):
    return (word.valid << 36 | word.start << 35 | word.stream << 32 | (word.i & 0xFFFF) << 16
            | word.q & 0xFFFF)


def output_word(start, stream, sample):
    return start << 35 | stream << 32 | (sample[0] & 0xFFFF) << 16 | sample[1] & 0xFFFF


def idft_error(sharpened, transformed):
    # Twiddles are exact to half a step of 2^-14 in each part, and every rotation rounds by at most
    # half a step in each part, so the error of the last pass is bounded by the growth of the two rotations.
    values = np.array([complex(*sample) for sample in sharpened])
    reference = np.fft.ifft(values) * SUBBANDS
    peak = max(abs(values))
    step = math.sqrt(0.5)
    error_coefficient = step / 16384
    first = step + error_coefficient * 4 * peak
    second = 4 * first + step + error_coefficient * 16 * peak
    bound = 4 * second
    error = max(abs(complex(*transformed[i]) - reference[bitrev6(i)]) for i in range(SUBBANDS))
    return error, bound


def check_sharpen_zero(settings, sharpened):
    mask = map_block([(1, 1)] * SUBBANDS, settings)
    for k in range(SUBBANDS):
        near = [mask[j] != (0, 0) for j in (k - 1, k, k + 1) if 0 <= j < SUBBANDS]
        if not any(near):
            check(sharpened[k] == (0, 0), f"subband {k} outside every group is not zero")


def check_weights(settings, expected):
    weights = sharpen_weights(settings)
    for k in range(SUBBANDS):
        want = expected.get(k, PASS)
        check(weights[k] == want, f"subband {k} takes {weights[k]}, expected {want}")


# CASE RUNNER

def simulate(name, writes, stimulus, expect_weights=None, revision="base"):
    memory, registers = apply(writes, revision)
    settings = registers.settings()
    check_weights(settings, expect_weights or {})

    blocks, errors = frame(stimulus.words)
    check(not errors["missing"] and not errors["start"], f"{name}: framing error in the stimulus")

    bank = SynthesisFilterBank(memory)
    seen = set()
    outputs = []
    worst_error = 0.0
    per_block_saturation = []
    for block in blocks:
        event = BlockEvent(block["stream"], block["samples"], settings, registers.set_select,
                           block["stream"] not in seen, registers.muted(block["stream"]))
        seen.add(block["stream"])

        _, sharpened, transformed, _ = bank.stages(event)
        error, bound = idft_error(sharpened, transformed)
        check(error <= bound, f"{name}: IDFT error {error:.2f} above the bound {bound:.2f}")
        worst_error = max(worst_error, error)
        check_sharpen_zero(settings, sharpened)

        before = bank.counts["ppn"]
        outputs.append((block, bank.block(event), sharpened))
        per_block_saturation.append(bank.counts["ppn"] - before)

    summary = {
        "writes": len(writes),
        "cycles": len(stimulus.words),
        "blocks": len(blocks),
        "outputs": SUBBANDS * len(blocks),
        "idft_error": round(float(worst_error), 2),
        "sharpen_saturated": bank.counts["sharpen"],
        "shift_saturated": bank.counts["shift"],
        "ppn_saturated": bank.counts["ppn"],
        "parts": bank.counts["parts"],
    }
    if bank.counts["muted"]:
        summary["muted_blocks"] = bank.counts["muted"]
    return summary, outputs, per_block_saturation


def run_case(name, writes, stimulus, expect_weights=None, revision="base"):
    summary, outputs, per_block_saturation = simulate(name, writes, stimulus, expect_weights, revision)

    out_words = []
    for block, samples, _ in outputs:
        for p, sample in enumerate(samples):
            out_words.append(output_word(int(p == 0), block["stream"], sample))

    write_hex(CASES / f"{name}.cfg.hex", [address << 32 | data for address, data in writes], 11)
    write_hex(CASES / f"{name}.in.hex", [input_word(word) for word in stimulus.words], 10)
    write_hex(CASES / f"{name}.out.hex", out_words, 9)
    return summary, outputs, per_block_saturation


# WORKLOAD

WORKLOAD_GROUPS = ((True, 4, 27), (True, 30, 59), (True, 61, 63), (False, 0, 2))
WORKLOAD_INNER = ((15360, -768), (16896, -1024), (15872, 512), (24576, 12288))
WORKLOAD_OUTER = ((4096, 3072), (8192, -3584), (12288, 2048), (24576, 12288))


def workload_weights():
    inner, outer = WORKLOAD_INNER, WORKLOAD_OUTER
    return {3: outer[0], 4: inner[0], 27: inner[0], 28: outer[0], 29: outer[1], 30: inner[1], 59: inner[1],
            60: outer[1], 61: inner[2], 63: inner[2]}


def workload_block(rng):
    samples = noise(rng, SUBBANDS)
    samples[4:28] = qpsk(rng, 24)
    samples[30:60] = qam16(rng, 30)
    samples[61:64] = qpsk(rng, 3)
    return samples


def full_load(rng, full_rounds, loaded_rounds):
    stimulus = Stimulus()
    for _ in range(full_rounds):
        for stream in range(STREAMS):
            stimulus.block(stream, workload_block(rng))

    # Eight blocks in every ten slots, the two idle slots split into gaps of uneven length.
    for _ in range(loaded_rounds):
        first_gap = int(rng.integers(0, 2 * SUBBANDS + 1))
        positions = sorted(int(value) for value in rng.choice(STREAMS + 1, 2, replace=False))
        gaps = {positions[0]: first_gap, positions[1]: 2 * SUBBANDS - first_gap}
        for stream in range(STREAMS + 1):
            stimulus.idle(gaps.get(stream, 0))
            if stream < STREAMS:
                stimulus.block(stream, workload_block(rng))
    return stimulus


def workload(proto, rng):
    set_zero = [int(value) for value in rng.integers(-32768, 32768, 4 * SUBBANDS)]
    writes = configuration(WORKLOAD_GROUPS, WORKLOAD_INNER, WORKLOAD_OUTER, 5, proto, set_zero)
    stimulus = full_load(rng, 5, 5)
    return writes, stimulus, workload_weights()


# STREAM MUTING

MUTED_STREAMS = 0xA5


def stream_mute(proto, rng):
    writes = configuration(WORKLOAD_GROUPS, WORKLOAD_INNER, WORKLOAD_OUTER, 5, proto)
    writes.append((STREAM_MUTE, MUTED_STREAMS))
    stimulus = full_load(rng, 4, 3)
    return writes, stimulus, workload_weights()


def check_stream_mute(writes, stimulus, expected, outputs):
    _, registers = apply(writes, "mute")
    check(registers.read(0x000) == (REVISION_IDS["mute"], OKAY), "stream_mute: ID is not the mute revision's")
    check(registers.read(STREAM_MUTE) == (MUTED_STREAMS, OKAY), "stream_mute: STREAM_MUTE does not read back")

    # The same traffic with MUTE at 0, and with the write ignored as in the released revisions.
    unmuted = [(address, data) for address, data in writes if address != STREAM_MUTE]
    _, reference, _ = simulate("stream_mute", unmuted, stimulus, expected, "mute")
    _, released, _ = simulate("stream_mute", writes, stimulus, expected, "base")
    check(len(outputs) == len(reference) == len(released), "stream_mute: block counts differ")

    for index, (block, samples, _) in enumerate(outputs):
        stream = block["stream"]
        reference_samples = reference[index][1]
        check(released[index][1] == reference_samples, "stream_mute: the base revision acts on STREAM_MUTE")
        check(any(sample != (0, 0) for sample in reference_samples), f"stream_mute: stream {stream} is silent")
        if MUTED_STREAMS >> stream & 1:
            check(all(sample == (0, 0) for sample in samples), f"stream_mute: muted stream {stream} transmits")
        else:
            check(samples == reference_samples, f"stream_mute: stream {stream} differs from MUTE 0")

    order = [block["stream"] for block, _, _ in outputs]
    pairs = {(MUTED_STREAMS >> a & 1, MUTED_STREAMS >> b & 1) for a, b in zip(order, order[1:])}
    check(len(pairs) == 4, "stream_mute: not every pair of muted and unmuted blocks is back to back")


# WEIGHTS NEVER WRITTEN

DEFAULT_GROUPS = ((True, 0, 12), (True, 14, 14), (True, 15, 40), (True, 45, 63))
DEFAULT_EDGES = (0, 12, 14, 15, 40, 45, 63)
DEFAULT_GUARDS = (13, 41, 44)
WEIGHT_ADDRESSES = tuple(0x020 + 4 * n for n in range(2 * GROUPS))


def default_weights(proto, rng):
    # The usual configuration without its eight weight writes, so every pair keeps its reset value.
    written = configuration(DEFAULT_GROUPS, (PASS,) * 4, (PASS,) * 4, 5, proto)
    writes = [(address, data) for address, data in written if address not in WEIGHT_ADDRESSES]
    stimulus = Stimulus()
    stream = 0
    for subband in (20,) + DEFAULT_EDGES:
        stimulus.block(stream % STREAMS, impulse(subband))
        stimulus.idle(int(rng.integers(1, 40)) if rng.random() < 0.5 else 0)
        stream += 1
    for make in (qpsk, qpsk, qam16, qam16, noise, noise):
        stimulus.block(stream % STREAMS, make(rng, SUBBANDS))
        stimulus.idle(int(rng.integers(1, 70)) if rng.random() < 0.5 else 0)
        stream += 1
    return writes, written, stimulus


def check_default_weights(writes, written, stimulus, outputs):
    # Reset weights must equal pass weights written out, and the released reset of 0 must show.
    _, reference, _ = simulate("default_weights", written, stimulus, None, "base")
    zero_table = {k: (0, 0) for k in DEFAULT_EDGES + DEFAULT_GUARDS}
    _, released, _ = simulate("default_weights", writes, stimulus, zero_table, "base")
    check(len(outputs) == len(reference) == len(released), "default_weights: block counts differ")

    settings = apply(writes, "compact_metal")[1].settings()
    differing = 0
    for index, (block, samples, sharpened) in enumerate(outputs):
        check(sharpened == map_block(block["samples"], settings), "default_weights: an edge does not pass unchanged")
        check(samples == reference[index][1], "default_weights: output differs from pass weights written out")
        edge_data = any(block["samples"][k] != (0, 0) for k in DEFAULT_EDGES)
        if edge_data:
            check(released[index][1] != samples, "default_weights: the released reset gives the same output")
            check(all(released[index][2][k] == (0, 0) for k in DEFAULT_EDGES),
                  "default_weights: a released edge is not zero")
            differing += 1
        else:
            check(released[index][1] == samples, "default_weights: a block without edge data differs")
    return differing


# SHARPENING

INNER = ((14336, -1024), (18432, 3072), (12288, -2048), (20480, 4096))
OUTER = ((8192, 5120), (-4096, 7168), (10240, -5120), (6144, 2560))


def sharpen_case(proto, rng, groups, impulses, inner=INNER, outer=OUTER):
    writes = configuration(groups, inner, outer, 5, proto)
    stimulus = Stimulus()
    stream = 0
    for subband in impulses:
        stimulus.block(stream % STREAMS, impulse(subband))
        stimulus.idle(int(rng.integers(1, 40)) if rng.random() < 0.5 else 0)
        stream += 1
    for _ in range(6):
        stimulus.block(stream % STREAMS, qpsk(rng, SUBBANDS))
        stimulus.idle(int(rng.integers(1, 70)) if rng.random() < 0.5 else 0)
        stream += 1
    return writes, stimulus


def sharpen_cases(proto, rng):
    cases = {}
    i, o = INNER, OUTER

    groups = ((True, 4, 27), (True, 30, 59), (False, 0, 0), (False, 0, 0))
    expected = {3: o[0], 4: i[0], 27: i[0], 28: o[0], 29: o[1], 30: i[1], 59: i[1], 60: o[1]}
    cases["sharpen_groups"] = (sharpen_case(proto, rng, groups, (15, 4, 27, 30, 59, 28)), expected, 15)

    groups = ((False, 30, 40), (True, 50, 45), (True, 10, 20), (False, 0, 63))
    expected = {9: o[2], 10: i[2], 20: i[2], 21: o[2]}
    cases["sharpen_one_group"] = (sharpen_case(proto, rng, groups, (15, 10, 20, 35, 47)), expected, 15)

    # Group 1 has large inner weights, so its edges saturate on full-scale data.
    groups = ((True, 30, 40), (True, 10, 29), (True, 41, 41), (True, 41, 45))
    inner = (i[0], (28672, 9830), i[2], i[3])
    expected = {9: o[1], 10: inner[1], 29: inner[1], 30: i[0], 40: i[0], 41: i[2], 45: i[3], 46: o[3]}
    cases["sharpen_touching"] = (sharpen_case(proto, rng, groups, (20, 29, 30, 41, 42, 45), inner),
                                 expected, 20)

    groups = ((True, 43, 63), (True, 0, 20), (False, 0, 0), (False, 0, 0))
    expected = {0: i[1], 20: i[1], 21: o[1], 42: o[0], 43: i[0], 63: i[0]}
    cases["sharpen_band_edges"] = (sharpen_case(proto, rng, groups, (10, 0, 63, 20, 43)), expected, 10)

    groups = ((True, 40, 50), (True, 20, 38), (True, 2, 18), (True, 52, 60))
    expected = {1: o[2], 2: i[2], 18: i[2], 19: o[1], 20: i[1], 38: i[1], 39: o[0], 40: i[0], 50: i[0],
                51: o[0], 52: i[3], 60: i[3], 61: o[3]}
    cases["sharpen_single_guard"] = (sharpen_case(proto, rng, groups, (45, 18, 20, 38, 40, 50, 52)),
                                     expected, 45)
    return cases


# SATURATION

def saturate(proto):
    groups = ((True, 0, 63), (False, 0, 0), (False, 0, 0), (False, 0, 0))
    inner = (PASS, (0, 0), (0, 0), (0, 0))
    writes = configuration(groups, inner, ((0, 0),) * 4, 0, proto)

    # Streams 0 and 1 alternate the sign of every block, which matches the signs of the taps at the
    # quarter points (p near 63), where the sum of magnitudes is 38,389. Stream 2 keeps one sign.
    stimulus = Stimulus()
    for m in range(6):
        even = m % 2 == 0
        stimulus.block(0, impulse(0, (32767, -32768) if even else (-32768, 32767)))
        stimulus.block(1, impulse(1, (32767, 0) if even else (-32768, 0)))
        stimulus.block(2, impulse(0, (32767, -32768)))
    return writes, stimulus


# MODEL INVARIANTS

def check_model(proto):
    check(reorder_delay() == 51, f"reorder read delay is {reorder_delay()}, expected 51")
    check((7, 57, "other half 39 written") in reorder_conflicts(50), "no other-half conflict at 50")

    ties = []
    for length in (64, 16):
        for t in range(length):
            for value in (math.cos(2 * math.pi * t / length), math.sin(2 * math.pi * t / length)):
                scaled = value * 16384 + 0.5
                ties.append(abs(scaled - round(scaled)))
    check(min(ties) > 1e-6, "a twiddle lies on a rounding tie")
    margins = [abs(value + 0.5 - round(value + 0.5)) for value in prototype_scaled()]
    check(min(margins) > 1e-6, "a prototype coefficient lies on a rounding tie")
    check(twiddle(64, 16) == (0, 16384) and twiddle(64, 0) == (16384, 0), "twiddle table broken")
    check(proto[127] == 32767 and len(proto) == 256, "prototype peak is not 32767 at n = 127")

    for stage, (lowest, highest) in enumerate(idft_worst_case()):
        half = STAGE_LIMITS[stage] // 2
        check(lowest < -half or highest >= half, f"IDFT stage {stage} is one bit wider than it needs")

    memory = CoefficientMemory()
    memory.load(1, proto)
    bank = SynthesisFilterBank(memory)
    rng = np.random.default_rng(7)
    for _ in range(5):
        output = bank.block(BlockEvent(0, noise(rng, SUBBANDS), Settings(), 1, False))
        check(all(sample == (0, 0) for sample in output), "output is not zero with every group disabled")

    registers = Registers(CoefficientMemory())
    check(registers.write(0x800, 0x12345678) == SLVERR, "write to the selected set accepted")
    check(registers.write(0xA00, 0x12345678, 0x3) == SLVERR, "partial coefficient write accepted")
    check(registers.write(0xA00, 0x12345678) == OKAY, "write to the other set refused")

    check_mute_registers()
    check_mute_history(proto)
    check_weight_resets()


def check_mute_registers():
    released = Registers(CoefficientMemory())
    check(released.read(0x000) == (0x53464201, OKAY), "the released ID has changed")
    check(released.write(STREAM_MUTE, 0xFF) == OKAY, "STREAM_MUTE write refused in the released revision")
    check(released.read(STREAM_MUTE) == (0, OKAY), "STREAM_MUTE is mapped in the released revision")
    check(not any(released.muted(stream) for stream in range(STREAMS)), "the released revision mutes")

    registers = Registers(CoefficientMemory(), "mute")
    check(registers.read(0x000) == (0x53464202, OKAY), "the mute revision's ID is not 0x53464202")
    check(registers.read(STREAM_MUTE) == (0, OKAY), "STREAM_MUTE does not reset to 0")
    check(registers.write(STREAM_MUTE, 0x123456A5, 0xE) == OKAY, "STREAM_MUTE write refused")
    check(registers.read(STREAM_MUTE) == (0, OKAY), "STREAM_MUTE written without byte lane 0")
    check(registers.write(STREAM_MUTE | 3, 0x123456A5, 0x1) == OKAY, "STREAM_MUTE write refused")
    check(registers.read(STREAM_MUTE) == (0xA5, OKAY), "STREAM_MUTE does not take byte lane 0 alone")
    muted = [registers.muted(stream) for stream in range(STREAMS)]
    check(muted == [bool(0xA5 >> stream & 1) for stream in range(STREAMS)], "MUTE bits are not one per stream")
    registers.reset()
    check(registers.read(STREAM_MUTE) == (0, OKAY), "an AXI reset does not clear STREAM_MUTE")


def check_mute_history(proto):
    # Blocks after a muted one must equal an unmuted run, which they do not if muting skips the
    # PPN history.
    memory = CoefficientMemory()
    memory.load(1, proto)
    groups = (Group(True, 0, 63),) + (Group(),) * 3
    settings = Settings(groups, (PASS,) * 4, (PASS,) * 4, 5)
    rng = np.random.default_rng(3)
    blocks = [qpsk(rng, SUBBANDS) for _ in range(8)]
    pattern = (False, True, False, True, True, False, False, True)
    unmuted = SynthesisFilterBank(memory).run([BlockEvent(0, samples, settings, 1, m == 0)
                                               for m, samples in enumerate(blocks)])
    muted = SynthesisFilterBank(memory).run([BlockEvent(0, samples, settings, 1, m == 0, pattern[m])
                                             for m, samples in enumerate(blocks)])
    for m, ((_, plain), (_, gated)) in enumerate(zip(unmuted, muted)):
        check(any(sample != (0, 0) for sample in plain), f"block {m} of the mute history run is silent")
        want = [(0, 0)] * SUBBANDS if pattern[m] else plain
        check(gated == want, f"block {m} after muting differs from the unmuted output")


def check_weight_resets():
    # A driver that tests the bit that STREAM_MUTE added would take another revision for mute.
    mute_bits = REVISION_IDS["mute"] & ~REVISION_IDS["base"]
    for revision, identity in REVISION_IDS.items():
        if revision != "mute":
            check(identity & mute_bits == 0, f"the {revision} ID has a bit of the mute ID")
    check(REVISION_IDS["compact_metal"] not in (REVISION_IDS["base"], REVISION_IDS["mute"]),
          "the compact_metal ID is not its own")

    for revision in REVISION_IDS:
        if revision != "compact_metal":
            other = Registers(CoefficientMemory(), revision)
            check(all(other.read(address) == (0, OKAY) for address in WEIGHT_ADDRESSES),
                  f"the {revision} weights do not reset to 0")

    registers = Registers(CoefficientMemory(), "compact_metal")
    check(registers.read(0x000) == (0x53464205, OKAY), "the compact_metal ID is not 0x53464205")
    check(all(registers.read(address) == (0x4000, OKAY) for address in WEIGHT_ADDRESSES),
          "compact_metal weights do not reset to 0x00004000")
    check(registers.read(0x00C) == (0, OKAY) and registers.read(0x010) == (0, OKAY), "other settings changed reset")
    check(registers.write(STREAM_MUTE, 0xFF) == OKAY and registers.read(STREAM_MUTE) == (0, OKAY),
          "STREAM_MUTE is mapped in compact_metal")

    # bit 14 of a self weight under each byte lane, from its reset value
    steps = ((0x020, 0xFFFFBF5A, 0x1, 0x0000405A), (0x020, 0x00003F00, 0x2, 0x00003F5A),
             (0x024, 0x12340000, 0xC, 0x12344000), (0x024, 0x0000C000, 0x3, 0x1234C000),
             (0x03C, 0xFFFF00FF, 0x2, 0x00000000))
    for address, data, strobe, want in steps:
        registers.write(address, data, strobe)
        check(registers.read(address) == (want, OKAY), f"strobe {strobe:x} at {address:03x} reads wrong")

    # A commit that enables groups without weight writes gives pass weights, and an AXI reset restores them.
    registers.reset()
    registers.write(0x010, 1 << 16 | 1)
    registers.write(0x004, 1)
    settings = registers.settings()
    check(settings.inner == (PASS,) * GROUPS and settings.outer == (PASS,) * GROUPS, "active weights are not 1.0")
    registers.write(0x020, 0x12345678)
    registers.write(0x004, 1)
    registers.reset()
    check(registers.settings().inner[0] == PASS and registers.read(0x020) == (0x4000, OKAY),
          "an AXI reset does not restore the weights in both copies")


def idft_worst_case():
    # Each stage is linear up to rounding, so the response to full-scale impulses gives the sign pattern
    # that drives one part of one stage output to its largest value. The model raises if that value
    # leaves the stated width.
    responses = []
    for k in range(SUBBANDS):
        for value in ((32767, 0), (0, 32767)):
            trace = []
            idft([value if j == k else (0, 0) for j in range(SUBBANDS)], trace)
            responses.append(trace)

    peaks = []
    for stage in range(len(STAGE_LIMITS)):
        best = None
        for index in range(SUBBANDS):
            for part in range(2):
                weights = [response[stage][index][part] for response in responses]
                total = sum(abs(weight) for weight in weights)
                if best is None or total > best[0]:
                    best = (total, index, part, weights)
        _, index, part, weights = best
        reached = []
        for high, low in ((32767, -32768), (-32768, 32767)):
            block = [tuple(high if weights[2 * k + j] >= 0 else low for j in range(2)) for k in range(SUBBANDS)]
            trace = []
            idft(block, trace)
            reached.append(trace[stage][index][part])
        peaks.append((min(reached), max(reached)))
    return peaks


def main():
    # another folder on the command line, to compare a fresh set with the committed one
    global CASES
    if len(sys.argv) > 1:
        CASES = Path(sys.argv[1])
    CASES.mkdir(parents=True, exist_ok=True)
    proto = prototype()
    check_model(proto)
    print("model invariants: reorder delay 51, twiddles clear of ties, IDFT widths tight, zero when disabled,"
          " muting gates the output only, IDs and weight resets per revision")

    rng = np.random.default_rng(20240612)
    writes, stimulus, expected = workload(proto, rng)
    summary, outputs, _ = run_case("workload", writes, stimulus, expected)
    check(summary["shift_saturated"] <= 0.001 * summary["parts"], "workload saturates too often")
    check(summary["cycles"] <= 8000, "workload stimulus too long")
    print("workload", summary)

    for name, ((writes, stimulus), expected, interior) in sharpen_cases(proto, rng).items():
        summary, outputs, _ = run_case(name, writes, stimulus, expected)
        first_block, _, sharpened = outputs[0]
        check(first_block["samples"][interior] != (0, 0), f"{name}: first block is not the interior impulse")
        for k in range(SUBBANDS):
            want = first_block["samples"][interior] if k == interior else (0, 0)
            check(sharpened[k] == want, f"{name}: interior impulse on {interior} leaks into {k}")
        if name == "sharpen_touching":
            check(summary["sharpen_saturated"] > 0, "sharpen_touching does not saturate the edge sum")
        print(name, summary)

    writes, stimulus = saturate(proto)
    summary, outputs, per_block = run_case("saturate", writes, stimulus)
    rails = {part for block, samples, _ in outputs for sample in samples for part in sample
             if part in (32767, -32768) and block["stream"] in (0, 1)}
    check(rails == {32767, -32768}, "saturate does not reach both rails")
    for (block, _, _), count in zip(outputs, per_block):
        if block["stream"] == 2:
            check(count == 0, "saturate: same-sign blocks saturate")
    check(sum(count for (block, _, _), count in zip(outputs, per_block) if block["stream"] != 2) > 0,
          "saturate: the PPN sum never exceeds full scale")
    print("saturate", summary)

    writes, stimulus, expected = stream_mute(proto, np.random.default_rng(11))
    summary, outputs, _ = run_case("stream_mute", writes, stimulus, expected, "mute")
    check_stream_mute(writes, stimulus, expected, outputs)
    check(summary["muted_blocks"] == summary["blocks"] // 2, "stream_mute: half the blocks are not muted")
    print("stream_mute", summary)

    writes, written, stimulus = default_weights(proto, np.random.default_rng(13))
    summary, outputs, _ = run_case("default_weights", writes, stimulus, None, "compact_metal")
    differing = check_default_weights(writes, written, stimulus, outputs)
    check(differing >= len(DEFAULT_EDGES) + 6, "default_weights: too few blocks tell the reset values apart")
    print("default_weights", summary, "blocks that differ with weights at 0:", differing)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"gen_cases: {failure}")
