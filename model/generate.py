#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
import time
from collections import namedtuple
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import duxbury_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")
REGION_SPACE = 4096
OFFSETS = (1, 13, 31)

ADDRESS_LINE_ENABLE = 0x0010
ADDRESS_LINE_BASE = 0x0100
ADDRESS_BIT_TABLE = 0x4000


@dataclass
class LineSpec:
    config: model.LineConfig
    table: list
    target: int = 1
    errors: list = field(default_factory=list)
    swap_table: list = None
    swap_symbol: int = 0
    region: int = 0
    payload: list = None


@dataclass
class CaseSpec:
    name: str
    seed: int
    lines: list
    schedule: str = "round"
    noise: tuple = ("gauss", 4.0)
    impulses: float = 0.0
    alignment_dependent: bool = False
    pattern: list = None
    typed: dict = None


# transmitter of one line

class LineTransmitter:
    def __init__(self, spec, seed):
        self.spec = spec
        self.config = spec.config
        self.payload_random = random.Random(seed)
        self.error_random = random.Random(seed + 1)
        self.coded = []
        self.payload = []
        self.injected = []
        self.bit_position = 0

    def _extend(self):
        config = self.config
        index = len(self.payload)
        data_bytes = config.length - config.check
        data = []
        if self.spec.payload is not None:
            data = list(self.spec.payload[index * data_bytes:(index + 1) * data_bytes])
        data += [self.payload_random.randrange(256) for _ in range(data_bytes - len(data))]
        word = model.rs_encode(data, config.check)
        count = self.spec.errors[index] if index < len(self.spec.errors) else 0
        for position in self.error_random.sample(range(config.length), count):
            word[position] ^= self.error_random.randrange(1, 256)
        self.payload.append(data)
        self.injected.append(count)
        self.coded.extend(word)

    def stream_byte(self, position):
        k = model.interleave_source(position, self.config.block, self.config.depth)
        if k is None:
            return 0
        while k >= len(self.coded):
            self._extend()
        return self.coded[k]

    def take_bits(self, count):
        bits = []
        for _ in range(count):
            byte = self.stream_byte(self.bit_position >> 3)
            bits.append((byte >> (self.bit_position & 7)) & 1)
            self.bit_position += 1
        return bits

    def sent_bytes(self):
        return self.bit_position >> 3

    def ready_codewords(self):
        config = self.config
        count = 0
        while model.codeword_ready_bytes(count, config.length, config.block, config.depth) <= self.sent_bytes():
            count += 1
        return count


def symbol_bits(table):
    return sum(model.pair_bits(sizes, model.termination_of(pair, len(table))) for pair, sizes in enumerate(table))


def table_for(spec, symbol):
    if spec.swap_table is not None and symbol >= spec.swap_symbol:
        return spec.swap_table
    return spec.table


# schedule of symbols

def make_schedule(case, rng):
    order = []
    sent = {spec.config.line: 0 for spec in case.lines}
    bits = {spec.config.line: 0 for spec in case.lines}

    def ready(spec):
        config = spec.config
        needed = model.codeword_ready_bytes(spec.target - 1, config.length, config.block, config.depth)
        return bits[config.line] >> 3 >= needed

    def send(spec):
        line = spec.config.line
        order.append((line, sent[line]))
        bits[line] += symbol_bits(table_for(spec, sent[line]))
        sent[line] += 1

    by_line = {spec.config.line: spec for spec in case.lines}
    if case.schedule == "pattern":
        for line in case.pattern:
            send(by_line[line])
    elif case.schedule == "round":
        while not all(ready(spec) for spec in case.lines):
            for spec in case.lines:
                send(spec)
    else:
        while True:
            waiting = [spec for spec in case.lines if not ready(spec)]
            if not waiting:
                break
            send(rng.choice(waiting))
    return order


# channel

def noise_sample(kind, rng):
    name, level = kind
    if name == "gauss":
        return rng.gauss(0.0, level)
    if name == "uniform":
        return rng.uniform(-level, level)
    return 0.0


def transmit(case):
    rng = random.Random(case.seed)
    transmitters = {spec.config.line: LineTransmitter(spec, case.seed * 1000 + spec.config.line * 7)
                    for spec in case.lines}
    by_line = {spec.config.line: spec for spec in case.lines}
    order = make_schedule(case, rng)
    tones = []
    steps = []
    impulses = 0
    for line, symbol in order:
        table = table_for(by_line[line], symbol)
        points = model.encode_symbol(table, transmitters[line].take_bits)
        for pair, (point, sizes) in enumerate(zip(points, table)):
            coords = [model.channel_value(value, noise_sample(case.noise, rng)) for value in point]
            if case.typed is not None:
                for tone in (0, 1):
                    typed = case.typed.get((line, symbol, pair, tone))
                    if typed is not None:
                        coords[2 * tone:2 * tone + 2] = [model.UNIT * typed[0], model.UNIT * typed[1]]

            # the zero entry's coordinates are ignored, so they carry any value
            if sizes[0] == 0:
                coords[0:2] = [rng.randint(-32768, 32767), rng.randint(-32768, 32767)]

            # push outermost Y points of 14-bit tones outward, through both saturations.
            # only even sizes take this, because on an odd size the saturated
            # distance ties the inner and outer ranges and the inner point is taken
            for tone in (0, 1):
                if sizes[tone] == 14 and abs(point[2 * tone + 1]) == 127 and rng.random() < case.impulses:
                    sign = 1 if point[2 * tone + 1] > 0 else -1
                    coords[2 * tone + 1] = max(-32768, min(32767, sign * rng.randrange(8200, 40000)))
                    impulses += 1
            last = pair == len(table) - 1
            tones.append(model.format_tone(line, pair, last, coords))
            steps.append(model.Step(line=line, pair=pair, last=last, coords=tuple(coords),
                                    sizes=sizes, flush=False))
    model.mark_steps(steps)
    return order, tones, steps, transmitters, impulses


# configuration writes

def table_writes(line, table):
    writes = []
    covered = min(1024, len(table) + 2)
    for tone in (0, 1):
        for word in range(-(-covered // 8)):
            value = 0
            for k in range(8):
                pair = 8 * word + k
                if pair < len(table):
                    value |= table[pair][tone] << (4 * k)
            writes.append((ADDRESS_BIT_TABLE + 4 * (256 * line + 128 * tone + word), value))
    return writes


def config_writes(case):
    writes = []
    base = 0
    for spec in case.lines:
        config = spec.config
        needed = model.region_words(config.length, config.block, config.depth)
        config.size = max(needed, spec.region)
        config.base = base
        base += config.size
        address = ADDRESS_LINE_BASE + 0x10 * config.line
        writes.append((address, config.base))
        writes.append((address + 4, config.size))
        writes.append((address + 8, config.block | (config.depth << 8)))
        writes.append((address + 12, config.length | (config.check << 8)))
        writes.extend(table_writes(config.line, spec.table))
    if base > REGION_SPACE:
        raise ValueError("%s: regions take %d words" % (case.name, base))
    enable = 0
    for spec in case.lines:
        enable |= 1 << spec.config.line
    writes.append((ADDRESS_LINE_ENABLE, enable))
    return writes


def format_write(write):
    address, value = write
    return "%04x%08x" % (address, value)


# decoding and checks

def with_offset(steps, offset):
    return [model.flush_step() for _ in range(offset)] + steps


def with_gaps(steps, rng):
    result = []
    for step in steps:
        result.append(step)
        if step.last and rng.random() < 0.3:
            result.extend(model.flush_step() for _ in range(rng.randrange(1, 41)))
    return result


def line_streams(steps, configs):
    bits = model.trellis_decode(steps)
    streams = {line: [] for line in configs}
    for index in sorted(bits):
        streams[steps[index].line].extend(bits[index])
    return streams


def sent_stream(transmitter):
    bits = []
    for position in range(transmitter.bit_position):
        byte = transmitter.stream_byte(position >> 3)
        bits.append((byte >> (position & 7)) & 1)
    return bits


def write_case_files(folder, writes, tones, codewords, symbols):
    """Write config.hex, tones.hex, expect.hex and summary.hex of one case and return the summary counts."""
    os.makedirs(folder, exist_ok=True)
    beats = [beat for codeword in codewords for beat in model.output_beats(codeword)]
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        handle.writelines(format_write(write) + "\n" for write in writes)
    with open(os.path.join(folder, "tones.hex"), "w") as handle:
        handle.writelines(tone + "\n" for tone in tones)
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.writelines(model.format_beat(beat) + "\n" for beat in beats)
    corrected = sum(1 for codeword in codewords if codeword.corrected)
    uncorrectable = sum(1 for codeword in codewords if codeword.uncorrectable)
    counts = [len(tones), len(beats), len(codewords), corrected, uncorrectable,
              sum(len(codeword.data) for codeword in codewords), symbols, len(writes)]
    with open(os.path.join(folder, "summary.hex"), "w") as handle:
        handle.writelines("%08x\n" % count for count in counts)
    return counts


def generate_case(case, output):
    started = time.time()
    order, tones, steps, transmitters, impulses = transmit(case)
    writes = config_writes(case)
    configs = {spec.config.line: spec.config for spec in case.lines}

    bits = model.trellis_decode(steps)
    codewords, streams = model.byte_path(steps, bits, configs)

    # decoded bits against the sent bits
    bit_errors = 0
    for line, transmitter in transmitters.items():
        sent = sent_stream(transmitter)
        if len(sent) != len(streams[line]):
            raise AssertionError("%s line %d: %d bits decoded, %d sent" % (case.name, line, len(streams[line]), len(sent)))
        bit_errors += sum(a != b for a, b in zip(sent, streams[line]))
    if bit_errors and not case.alignment_dependent:
        raise AssertionError("%s: %d decoded bits differ from the sent bits" % (case.name, bit_errors))

    # same bits with other block alignments and with flush steps between symbols
    variants = [with_offset(steps, offset) for offset in OFFSETS]
    variants.append(with_gaps(steps, random.Random(case.seed + 99)))
    alignment_differences = []
    for variant in variants:
        other = line_streams(variant, configs)
        alignment_differences.append(sum(sum(a != b for a, b in zip(streams[line], other[line])) for line in configs))
    if any(alignment_differences) and not case.alignment_dependent:
        raise AssertionError("%s: output depends on block alignment %s" % (case.name, alignment_differences))

    # RS outcome against the payload
    wrong = 0
    miscorrected = 0
    for codeword in codewords:
        transmitter = transmitters[codeword.line]
        payload = transmitter.payload[codeword.index]
        errors = transmitter.injected[codeword.index]
        correctable = errors <= configs[codeword.line].check // 2
        if correctable and not case.alignment_dependent:
            if codeword.data != payload or codeword.uncorrectable:
                wrong += 1
        elif not correctable and not codeword.uncorrectable and codeword.data != payload:
            miscorrected += 1
    if wrong:
        raise AssertionError("%s: %d correctable codewords came out wrong" % (case.name, wrong))

    # files
    folder = os.path.join(output, case.name)
    counts = write_case_files(folder, writes, tones, codewords, len(order))
    corrected, uncorrectable = counts[3], counts[4]

    swapped = [spec for spec in case.lines if spec.swap_table is not None]
    if swapped:
        spec = swapped[0]
        old = dict(table_writes(spec.config.line, spec.table))
        new = table_writes(spec.config.line, spec.swap_table)
        changes = [write for write in new if old.get(write[0]) != write[1]]
        first_pair = 0
        for line, symbol in order:
            if line == spec.config.line and symbol == spec.swap_symbol:
                break
            first_pair += len(table_for(next(s for s in case.lines if s.config.line == line), symbol))
        with open(os.path.join(folder, "swap.hex"), "w") as handle:
            handle.writelines(format_write(write) + "\n" for write in changes)
        with open(os.path.join(folder, "swap_point.hex"), "w") as handle:
            handle.write("%08x\n" % first_pair)

    return {
        "pairs": len(tones), "symbols": len(order), "codewords": len(codewords),
        "corrected": corrected, "uncorrectable": uncorrectable, "miscorrected": miscorrected,
        "bytes": counts[5], "writes": len(writes), "bit_errors": bit_errors,
        "alignment": alignment_differences, "impulses": impulses,
        "seconds": time.time() - started,
    }


# typed points

TypedPoint = namedtuple("TypedPoint", "pair tone size label x y")
POINTS_FILE = os.path.join(DEFAULT_OUTPUT, "recommendation_points", "points.rst")


def read_typed_points(path):
    points = []
    with open(path) as handle:
        for text in handle:
            match = re.fullmatch(r"\s*(\d+)\s+([01])\s+(\d+)\s+([01]+)\s+(-?\d+)\s+(-?\d+)\s*", text)
            if match:
                pair, tone, size, label, x, y = match.groups()
                points.append(TypedPoint(int(pair), int(tone), int(size), label, int(x), int(y)))
    return points


def typed_symbol(points, rng):
    # a symbol whose pairs carry the typed labels, with size-2 tones beside
    # them and two size-2 termination pairs at the end. returns the table
    # and the data bits that give those labels
    by_pair = {point.pair: point for point in points}
    length = max(by_pair) + 3
    table = []
    for pair in range(length):
        point = by_pair.get(pair)
        if point is None:
            table.append((2, 2))
        elif point.tone == 0:
            table.append((point.size, 2))
        else:
            table.append((2, point.size))

    bits = []
    state = 0
    for pair, (x, y) in enumerate(table):
        termination = model.termination_of(pair, length)
        u = [rng.randrange(2) for _ in range(x + y)]
        u[0] = model.branch_u0(state)
        point = by_pair.get(pair)
        if termination:
            u[1], u[2] = model.termination_inputs(state)
        elif point is not None:
            word = [int(bit) for bit in reversed(point.label)]
            if point.tone == 0:
                u[3] = word[0]
                u[1] = word[1] ^ word[0]
                u[4:x + 2] = word[2:]
            else:
                u[2] = word[0] ^ u[3]
                u[1] = word[1] ^ u[0] ^ u[2] ^ u[3]
                u[x + 2:x + y] = word[2:]
        bits.extend(u[3:] if termination else u[1:])
        state = model.next_state(state, u[1], u[2])
    return table, bits


def bits_to_bytes(bits):
    padded = bits + [0] * (-len(bits) % 8)
    return [sum(padded[start + offset] << offset for offset in range(8)) for start in range(0, len(padded), 8)]


def trellis_table(subcarriers):
    # tones in trellis order from subcarrier sizes already in that order:
    # 1-bit subcarriers join in twos into size-2 tones, 0-bit ones are left
    # out, and an odd count of tones starts with the zero entry
    tones = []
    ones = 0
    for bits in subcarriers:
        if bits == 1:
            ones += 1
            if ones % 2 == 0:
                tones.append(2)
        elif bits >= 2:
            tones.append(bits)
    if ones % 2:
        raise ValueError("odd number of 1-bit subcarriers")
    if len(tones) % 2:
        tones.insert(0, 0)
    return [(tones[index], tones[index + 1]) for index in range(0, len(tones), 2)]


def arm_payload(table, symbols, rng):
    # data bytes for R = 0 and no interleaving, which send the second tone of
    # every pair in the upper or lower arm of its cross, so its Y lies in the
    # outer range. the top bits (w(y-1), w(y-2), w(y-3)) are 1 0 1 or 1 1 0
    bits = []
    for _ in range(symbols):
        for pair, (x, y) in enumerate(table):
            termination = model.termination_of(pair, len(table))
            first = 3 if termination else 1
            u = [rng.randrange(2) for _ in range(model.pair_bits((x, y), termination))]
            top = rng.randrange(2)
            for index, value in ((x + y - 1, 1), (x + y - 2, top), (x + y - 3, 1 - top)):
                u[index - first] = value
            bits.extend(u)
    return bits_to_bytes(bits)


# cases

def random_table(rng, length, sizes):
    return [(rng.choice(sizes), rng.choice(sizes)) for _ in range(length)]


def alternating_table(length):
    return [((2, 3) if pair % 2 == 0 else (3, 2)) for pair in range(length)]


def build_cases():
    cases = []

    rng = random.Random(1)
    lines = []
    for line in range(16):
        config = model.LineConfig(line, length=255, check=16, block=255, depth=2)
        lines.append(LineSpec(config, random_table(rng, 126, (2, 3, 3, 4, 4)), target=2, region=256))
    cases.append(CaseSpec("workload", 1, lines, noise=("gauss", 4.0)))

    rng = random.Random(2)
    lines = []
    for line in range(4):
        config = model.LineConfig(line, length=255, check=16, block=255, depth=2)
        lines.append(LineSpec(config, random_table(rng, 254, (13, 14, 15)), target=5, region=1024))
    cases.append(CaseSpec("heavy_load", 2, lines, noise=("gauss", 3.0)))

    config = model.LineConfig(0, length=255, check=16, block=1, depth=1)
    lines = [LineSpec(config, [(15, 15)] * 1024, target=14, region=1024)]
    cases.append(CaseSpec("long_symbol", 3, lines, noise=("uniform", 10.0)))

    rng = random.Random(4)
    settings = [(3, 255, 16, 51, 5), (5, 100, 10, 20, 3), (6, 64, 0, 8, 3),
                (9, 200, 6, 1, 1), (12, 33, 4, 11, 4), (15, 128, 8, 16, 7)]
    lengths = {3: rng.randrange(150, 300), 5: rng.randrange(20, 80), 6: 3,
               9: rng.randrange(300, 400), 12: 1, 15: rng.randrange(80, 150)}
    lines = []
    for line, length, check, block, depth in settings:
        config = model.LineConfig(line, length=length, check=check, block=block, depth=depth)
        table = random_table(rng, lengths[line], tuple(range(2, 16)) + (15,) * 5)
        needed = model.region_words(length, block, depth)
        lines.append(LineSpec(config, table, target=rng.randrange(3, 6), region=needed + rng.randrange(0, 9)))
    cases.append(CaseSpec("random_symbols", 4, lines, schedule="random", noise=("gauss", 6.0), impulses=1.0))

    lines = [
        LineSpec(model.LineConfig(0, length=24, check=4), [(15, 15)]),
        LineSpec(model.LineConfig(1, length=20, check=2, block=4, depth=3), [(8, 9), (9, 8)]),
        LineSpec(model.LineConfig(2, length=15, check=2), alternating_table(31)),
        LineSpec(model.LineConfig(3, length=30, check=4), alternating_table(61)),
    ]
    pattern = []
    for round_index in range(15):
        pattern.extend([0, 1, 0, 1, 0, 1])
        pattern.append(2 if round_index % 2 == 0 else 3)
        pattern.extend([1, 0])
        pattern.append(3 if round_index % 2 == 0 else 2)
    cases.append(CaseSpec("short_symbols", 5, lines, schedule="pattern", pattern=pattern, noise=("gauss", 5.0)))

    rng = random.Random(6)
    settings = [
        (0, 6, 2, 3, 5, [0, 1, 2, 3, 6] * 5),
        (1, 255, 2, 255, 2, [0, 1, 2, 3] * 2),
        (2, 12, 8, 4, 3, [0, 1, 2, 3, 4, 5, 6, 8, 12] * 3),
        (3, 255, 8, 1, 1, [0, 2, 4, 5, 6, 8]),
        (4, 36, 16, 9, 2, [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16, 36] * 2),
        (5, 255, 16, 85, 2, [0, 4, 8, 9, 12, 16, 30]),
    ]
    lines = []
    for line, length, check, block, depth, errors in settings:
        config = model.LineConfig(line, length=length, check=check, block=block, depth=depth)
        table = random_table(rng, rng.randrange(100, 200), (12, 13, 14, 15))
        lines.append(LineSpec(config, table, target=len(errors), errors=errors))
    cases.append(CaseSpec("rs_errors", 6, lines, schedule="random", noise=("gauss", 4.0)))

    rng = random.Random(7)
    lines = []
    for line in range(4):
        config = model.LineConfig(line, length=255, check=16, block=255, depth=8)
        lines.append(LineSpec(config, random_table(rng, 254, (14, 15)), target=3, region=1024))
    cases.append(CaseSpec("interleave_depth_8", 7, lines, noise=("gauss", 4.0)))

    rng = random.Random(8)
    config = model.LineConfig(0, length=255, check=16, block=255, depth=64)
    lines = [LineSpec(config, random_table(rng, 510, (15, 15, 15, 14)), target=6, region=4096)]
    cases.append(CaseSpec("interleave_depth_64", 8, lines, noise=("gauss", 4.0)))

    rng = random.Random(9)
    lines = []
    for line in range(3):
        config = model.LineConfig(line, length=100, check=8, block=4, depth=5)
        lines.append(LineSpec(config, random_table(rng, 62, tuple(range(5, 11))), target=6))
    table = lines[0].table
    swapped = list(table)
    for source, target in ((10, 40), (21, 50)):
        swapped[source] = (swapped[source][0] - 1, swapped[source][1])
        swapped[target] = (swapped[target][0], swapped[target][1] + 1)
    lines[0].swap_table = swapped
    lines[0].swap_symbol = 4
    cases.append(CaseSpec("bit_swap", 9, lines, noise=("gauss", 4.0)))

    rng = random.Random(10)
    settings = [(0, 255, 255, 2, 3), (1, 255, 255, 8, 2), (2, 64, 16, 5, 12), (3, 120, 8, 3, 8)]
    lines = []
    for line, length, block, depth, target in settings:
        config = model.LineConfig(line, length=length, check=16, block=block, depth=depth)
        lines.append(LineSpec(config, random_table(rng, 126, tuple(range(4, 9))), target=target))
    cases.append(CaseSpec("noisy", 10, lines, noise=("gauss", 17.5), alignment_dependent=True))

    rng = random.Random(11)
    odd = list(range(3, 16, 2))
    combinations = [(x, y) for x in odd for y in odd]
    settings = [(0, 255, 16, 255, 2), (1, 200, 8, 8, 3), (2, 96, 4, 1, 1)]
    lines = []
    for line, length, check, block, depth in settings:
        config = model.LineConfig(line, length=length, check=check, block=block, depth=depth)
        table = rng.sample(combinations, len(combinations)) + rng.sample(combinations, 25)
        lines.append(LineSpec(config, table, target=6))
    cases.append(CaseSpec("odd_sizes", 11, lines, noise=("gauss", 9.0)))

    rng = random.Random(12)
    settings = [(0, 2, 255, 16, 5, 3), (1, 3, 120, 8, 8, 3), (2, 4, 64, 2, 16, 5), (3, 5, 180, 10, 1, 1),
                (4, 15, 255, 16, 51, 4)]
    lines = []
    for line, second, length, check, block, depth in settings:
        config = model.LineConfig(line, length=length, check=check, block=block, depth=depth)
        table = [(0, second)] + random_table(rng, rng.randrange(3, 120), tuple(range(2, 16)))
        lines.append(LineSpec(config, table, target=rng.randrange(3, 6)))
    cases.append(CaseSpec("odd_tone_count", 12, lines, schedule="random", noise=("gauss", 6.0)))

    rng = random.Random(13)
    subcarrier_lists = [
        [1] * 6 + [rng.randrange(2, 16) for _ in range(40)],
        [1] * 2 + [rng.randrange(2, 16) for _ in range(56)],
        [0, 1, 1, 0, 1, 1] + [rng.randrange(2, 16) for _ in range(70)],
        [1] * 16 + [0, 0] + [rng.randrange(2, 16) for _ in range(31)],
    ]
    lines = []
    for line, subcarriers in enumerate(subcarrier_lists):
        config = model.LineConfig(line, length=100, check=8, block=4, depth=3)
        lines.append(LineSpec(config, trellis_table(subcarriers), target=4))
    cases.append(CaseSpec("one_bit_pairs", 13, lines, noise=("gauss", 5.0)))

    # two 1-bit subcarriers become 2-bit ones under the update hold: the tone
    # count turns odd and the re-ordered table starts with the zero entry
    rng = random.Random(17)
    lines = []
    for line in range(2):
        config = model.LineConfig(line, length=100, check=8, block=4, depth=5)
        subcarriers = [1, 1] + [rng.randrange(5, 11) for _ in range(123)]
        lines.append(LineSpec(config, trellis_table(subcarriers), target=6))
    subcarriers = [1, 1] + [rng.randrange(5, 11) for _ in range(123)]
    lines[0].table = trellis_table(subcarriers)
    lines[0].swap_table = trellis_table([2, 2] + subcarriers[2:])
    lines[0].swap_symbol = 3
    cases.append(CaseSpec("one_bit_reorder", 17, lines, noise=("gauss", 4.0)))

    rng = random.Random(14)
    points = read_typed_points(POINTS_FILE)
    table, bits = typed_symbol(points, rng)
    config = model.LineConfig(0, length=len(bits) // 8, check=0, block=1, depth=1)
    lines = [LineSpec(config, table, target=1, payload=bits_to_bytes(bits))]
    typed = {(0, 0, point.pair, point.tone): (point.x, point.y) for point in points}
    cases.append(CaseSpec("recommendation_points", 14, lines, noise=("none", 0.0), typed=typed))

    lines = []
    for line in range(16):
        config = model.LineConfig(line, length=255, check=16, block=255, depth=2)
        lines.append(LineSpec(config, [(15, 15)] * 250))
    cases.append(CaseSpec("sustained_load", 15, lines, schedule="pattern", pattern=list(range(16)) * 10,
                          noise=("gauss", 4.0)))

    lines = []
    for line in range(16):
        config = model.LineConfig(line, length=36, check=16, block=9, depth=2)
        lines.append(LineSpec(config, [(15, 15)] * 100, errors=[8] * 100))
    cases.append(CaseSpec("hardest_rs", 16, lines, schedule="pattern", pattern=list(range(16)) * 4,
                          noise=("gauss", 4.0)))

    # path decisions are close under this noise, so a small change in the
    # second tone's outer Y metric reaches the decoded bits
    rng = random.Random(18)
    odd = tuple(range(5, 16, 2))
    lines = []
    for line in range(2):
        config = model.LineConfig(line, length=100, check=0)
        table = random_table(rng, 100, odd)
        lines.append(LineSpec(config, table, target=8))
    rounds = max(-(-8 * spec.target * spec.config.length // symbol_bits(spec.table)) for spec in lines)
    for spec in lines:
        spec.payload = arm_payload(spec.table, rounds, rng)
    cases.append(CaseSpec("noisy_cross", 18, lines, noise=("gauss", 17.5), alignment_dependent=True))

    # one data byte per codeword (N - R = 1), with errors up to T, beside N = 1
    lines = [
        LineSpec(model.LineConfig(0, length=3, check=2), random_table(random.Random(22), 9, (4, 5, 6)),
                 target=24, errors=[0, 1, 0, 1, 1, 0, 0, 1] * 3),
        LineSpec(model.LineConfig(1, length=17, check=16, block=17, depth=2),
                 random_table(random.Random(23), 20, (6, 8, 10)),
                 target=9, errors=[0, 8, 1, 7, 2, 6, 3, 5, 4]),
        LineSpec(model.LineConfig(2, length=1, check=0), random_table(random.Random(24), 5, (2, 3)), target=12),
    ]
    cases.append(CaseSpec("one_data_byte", 22, lines, noise=("gauss", 4.0)))

    return cases


CASES = {case.name: case for case in build_cases()}

# cases typed by hand, which the generator never writes
HAND_TYPED = ("recommendation_trellis",)


# close path metrics
#
# Each symbol below is received so that two of its paths into state zero end
# within two metric units of each other, and on the chosen path one step has a
# subset whose two coset-pair sums differ by at most two. Symbol k covers
# subset k in that compare. The coordinates are in input units. The points
# were found by a search against the model's metrics, and the symbols are sent
# as they stand, with no transmitter behind them.
CLOSE_SYMBOLS = (
    (((2, 5), (5, 3), (4, 6)),
     ((-72, -107, -34, -1), (-145, 11, 26, 1), (-93, 97, 139, 122))),
    (((4, 4), (6, 5), (5, 4)),
     ((0, 145, -93, 135), (-63, -94, 28, 131), (15, -141, 134, 131))),
    (((3, 2), (6, 5), (5, 6)),
     ((-17, -21, 149, 119), (-101, 119, 63, -69), (15, -111, 36, -102))),
    (((6, 4), (4, 6), (6, 6)),
     ((-66, -47, -61, -77), (90, 11, -58, -36), (-46, -92, -15, -148))),
    (((6, 2), (3, 5), (3, 3)),
     ((71, 84, -73, 114), (-11, -26, 109, -102), (-35, -60, 5, -100))),
    (((2, 6), (3, 2), (3, 5), (6, 5)),
     ((71, -44, 67, -116), (-117, -150, -17, -75), (7, -142, 95, -44), (-10, -42, -6, -62))),
    (((6, 5), (3, 3), (6, 6)),
     ((-95, -96, -133, -1), (52, -26, -52, -104), (-90, -34, 84, 59))),
    (((6, 5), (3, 2), (4, 4), (2, 3)),
     ((-76, -133, 87, 20), (-120, -58, 7, 50), (6, -61, -28, 41), (-48, -147, 0, -116))),
)

CLOSE_LENGTH = 6


def close_metrics(output):
    """One line per symbol above, R = 0 so that every decoded bit reaches the
    output, and clean symbols after it to fill the codeword. The expected
    output is the model's decoding of the received points, not sent data, so
    the transmitter check of generate_case does not apply."""
    rng = random.Random(21)
    specs = []
    for line, (table, _) in enumerate(CLOSE_SYMBOLS):
        config = model.LineConfig(line, length=CLOSE_LENGTH, check=0)
        specs.append(LineSpec(config, list(table)))
    case = CaseSpec("close_metrics", 21, specs)
    writes = config_writes(case)

    rounds = max(-(-8 * CLOSE_LENGTH // symbol_bits(table)) for table, _ in CLOSE_SYMBOLS) + 1
    tones = []
    steps = []
    for symbol in range(rounds):
        for line, (table, received) in enumerate(CLOSE_SYMBOLS):
            if symbol == 0:
                coords_list = received
            else:
                take = lambda count: [rng.randrange(2) for _ in range(count)]
                points = model.encode_symbol(table, take)
                coords_list = [tuple(model.UNIT * value for value in point) for point in points]
            for pair, (coords, sizes) in enumerate(zip(coords_list, table)):
                last = pair == len(table) - 1
                tones.append(model.format_tone(line, pair, last, coords))
                steps.append(model.Step(line=line, pair=pair, last=last, coords=tuple(coords),
                                        sizes=sizes, flush=False))
    model.mark_steps(steps)

    configs = {spec.config.line: spec.config for spec in specs}
    bits = model.trellis_decode(steps)
    codewords, _ = model.byte_path(steps, bits, configs)
    counts = write_case_files(os.path.join(output, case.name), writes, tones, codewords, rounds * len(CLOSE_SYMBOLS))
    return {
        "pairs": counts[0], "symbols": counts[6], "codewords": counts[2], "corrected": counts[3],
        "uncorrectable": counts[4], "miscorrected": 0, "bytes": counts[5], "writes": counts[7],
        "bit_errors": None, "alignment": None, "impulses": 0, "seconds": 0.0,
    }


# cases whose received points are fixed, written by a function of their own
RECEIVED_CASES = {"close_metrics": close_metrics}
CASE_NAMES = list(CASES) + list(RECEIVED_CASES)


def write_case(name, output):
    """Write one generated case into output and return its counts."""
    if name in RECEIVED_CASES:
        return RECEIVED_CASES[name](output)
    return generate_case(build_cases_by_name(name), output)


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="folder of the case folders")
    arguments = parser.parse_args()
    names = arguments.names or CASE_NAMES
    typed = [name for name in names if name in HAND_TYPED]
    if typed:
        parser.error("%s is typed by hand and is not written by the generator" % ", ".join(typed))
    unknown = [name for name in names if name not in CASE_NAMES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    started = time.time()
    for name in names:
        result = write_case(name, arguments.output)
        print("%-20s pairs %6d symbols %4d codewords %3d corrected %3d uncorrectable %3d miscorrected %2d "
              "bytes %6d writes %4d impulses %3d bit errors %4s alignment %s %.1f s"
              % (name, result["pairs"], result["symbols"], result["codewords"], result["corrected"],
                 result["uncorrectable"], result["miscorrected"], result["bytes"], result["writes"],
                 result["impulses"], result["bit_errors"], result["alignment"], result["seconds"]))
    print("done in %.1f s" % (time.time() - started))


def build_cases_by_name(name):
    return {case.name: case for case in build_cases()}[name]


if __name__ == "__main__":
    main()
