#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import duxbury_model as model
import generate

REGISTER_NAMES = {0x0: "base", 0x4: "size", 0x8: "interleave", 0xC: "codeword"}


class CheckFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailure(message)


def read_words(path, digits):
    words = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            require(len(text) == digits and all(c in "0123456789abcdefABCDEF" for c in text),
                    "%s line %d: expected %d hex digits, found %r" % (os.path.basename(path), number, digits, text))
            words.append(text)
    return words


# model self-tests, each with a planted fault that it must catch

def check_subset_table(planted=False):
    table = list(model.SUBSET_TABLE)
    if planted:
        table[6], table[7] = table[7], table[6]
    for subset in range(8):
        for u3 in (0, 1):
            require(model.coset_pair(subset, u3) == table[subset][u3],
                    "coset pair of subset %d, u3 = %d" % (subset, u3))


def check_predecessor(planted=False):
    for state in range(model.STATES):
        for u2 in (0, 1):
            for u1 in (0, 1):
                after = model.next_state(state, u1, u2)
                found = model.predecessor(after, u1, u2) if planted else model.predecessor(after, u2, u1)
                require(found == state, "predecessor of state %d" % after)


def check_termination(planted=False):
    # from each of the 16 states, the two termination pairs end in state zero,
    # both through the transmitter and by the machine alone; the planted fault
    # exchanges the rule's u1 and u2
    rng = random.Random(5)
    for state in range(model.STATES):
        for sizes in ((2, 2), (15, 15), (3, 8), (0, 4)):
            point, middle = model.encode_pair(state, sizes, 1, lambda count: [rng.randrange(2) for _ in range(count)])
            point, final = model.encode_pair(middle, sizes, 2, lambda count: [rng.randrange(2) for _ in range(count)])
            require(final == 0, "termination from state %d ends in state %d" % (state, final))
        current = state
        for _ in range(2):
            u1, u2 = model.termination_inputs(current)
            if planted:
                u1, u2 = u2, u1
            current = model.next_state(current, u1, u2)
        require(current == 0, "termination rule from state %d ends in state %d" % (state, current))


# The sequence of the Trellis code section of the specification, typed from
# the recommendation's drawing: inputs (u1, u2) from state zero and the u0
# that each pair must carry, then the two termination pairs.
RECOMMENDATION_INPUTS = ((1, 0), (0, 1), (1, 1), (0, 0), (1, 0), (1, 1))
RECOMMENDATION_U0 = (0, 1, 0, 0, 1, 1)
RECOMMENDATION_TERMINATION = ((0, 1, 1), (0, 1, 0))   # (u1, u2, u0) of the two pairs


def check_recommendation_sequence(planted=False):
    # the planted fault feeds the machine with u1 and u2 exchanged
    state = 0
    for (u1, u2), u0 in zip(RECOMMENDATION_INPUTS, RECOMMENDATION_U0):
        require(model.branch_u0(state) == u0, "u0 from state %d is %d, typed %d" % (state, model.branch_u0(state), u0))
        state = model.next_state(state, u2, u1) if planted else model.next_state(state, u1, u2)
    for u1, u2, u0 in RECOMMENDATION_TERMINATION:
        require(model.termination_inputs(state) == (u1, u2),
                "termination inputs from state %d are %s, typed %s" % (state, model.termination_inputs(state), (u1, u2)))
        require(model.branch_u0(state) == u0, "termination u0 from state %d is %d, typed %d" % (state, model.branch_u0(state), u0))
        state = model.next_state(state, u1, u2)
    require(state == 0, "the typed sequence ends in state %d" % state)


def geometric_cross(b):
    c = (b + 1) // 2
    outer = 3 * (1 << (c - 2)) - 1
    inner = (1 << (c - 1)) - 1
    return {(x, y) for x in range(-outer, outer + 1, 2) for y in range(-outer, outer + 1, 2)
            if abs(x) <= inner or abs(y) <= inner}


def check_cross(planted=False):
    table = list(model.TOP_BITS_TABLE)
    if planted:
        table[3] = (table[3][0], "11", table[3][2])
    for b in range(5, 16, 2):
        c = (b + 1) // 2
        points = {}
        for value in range(1 << b):
            word = [(value >> n) & 1 for n in range(b)]
            x, y = model.map_point(word, b, table)
            require((x, y) not in points, "b = %d: labels %d and %d share point (%d, %d)" % (b, points.get((x, y), -1), value, x, y))
            points[(x, y)] = value
            require(x % 4 == 1 + 2 * word[1] and y % 4 == 1 + 2 * word[0], "b = %d: coset bits of label %d" % (b, value))
            inner = max(abs(x), abs(y)) <= (1 << (c - 1)) - 1
            require(inner == (word[b - 1] == 0), "b = %d: label %d and the inner square" % (b, value))
            require(model.demap_point(x, y, b) == word, "b = %d: label %d does not map back" % (b, value))
        require(set(points) == geometric_cross(b), "b = %d: points differ from the cross" % b)


def check_small_constellations(planted=False):
    corners = model.SIZE3_CORNERS
    if planted:
        model.SIZE3_CORNERS = (corners[1], corners[0]) + corners[2:]
    try:
        for b in [3] + list(range(2, 16, 2)):
            inner_limit, outer_limit = model.range_limits(b)
            points = set()
            for value in range(1 << b):
                word = [(value >> n) & 1 for n in range(b)]
                x, y = model.map_point(word, b)
                points.add((x, y))
                require(x % 4 == 1 + 2 * word[1] and y % 4 == 1 + 2 * word[0], "b = %d: coset bits of label %d" % (b, value))
                require(model.demap_point(x, y, b) == word, "b = %d: label %d does not map back" % (b, value))
            require(len(points) == 1 << b, "b = %d: labels share points" % b)
            if b == 3:
                expected = {(x, y) for x in (-1, 1) for y in (-1, 1)} | {(x, y) for x in (-3, 3) for y in (-3, 3)}
            else:
                expected = {(x, y) for x in range(-inner_limit, inner_limit + 1, 2) for y in range(-inner_limit, inner_limit + 1, 2)}
            require(points == expected, "b = %d: points differ from the constellation" % b)
    finally:
        model.SIZE3_CORNERS = corners


def brute_force_slices(rx, ry, b, cosets):
    result = []
    for c in range(4):
        best = min(model.axis_metric(abs(rx - model.UNIT * x)) + model.axis_metric(abs(ry - model.UNIT * y))
                   for x, y in cosets[c])
        result.append(best)
    return result


def check_slicer(planted=False):
    limits = model.range_limits
    if planted:
        def limits(b):
            inner, outer = model.range_limits(b)
            return (inner, outer + 4) if b == 7 else (inner, outer)
    rng = random.Random(11)
    for b in [3] + list(range(2, 16)):
        cosets = [[] for _ in range(4)]
        for x, y in model.constellation_points(b):
            cosets[2 * (x % 4 == 3) + (y % 4 == 3)].append((x, y))
        members = [set(points) for points in cosets]
        reach = model.UNIT * (model.range_limits(b)[1] or model.range_limits(b)[0]) + 160
        trials = 400 if b <= 11 else 60
        for trial in range(trials):
            if trial % 10 == 0:
                rx, ry = rng.randint(-8191, 8191), rng.randint(-8191, 8191)
            else:
                rx, ry = rng.randint(-reach, reach), rng.randint(-reach, reach)
            slices = model.tone_slices(rx, ry, b, limits)
            expected = brute_force_slices(rx, ry, b, cosets)
            for c in range(4):
                metric, x, y = slices[c]
                require(metric == expected[c], "b = %d at (%d, %d), coset %d: metric %d, nearest point %d"
                        % (b, rx, ry, c, metric, expected[c]))
                require((x, y) in members[c], "b = %d at (%d, %d), coset %d: (%s, %s) is not a point of the coset"
                        % (b, rx, ry, c, x, y))
                own = model.axis_metric(abs(rx - model.UNIT * x)) + model.axis_metric(abs(ry - model.UNIT * y))
                require(own == metric, "b = %d at (%d, %d): the chosen point has metric %d, not %d" % (b, rx, ry, own, metric))


def zero_entry_point(bits, y, planted):
    # the second tone of pair 0 from u1 to u(y-1), written out from the conversion
    u = [0] * (y + 4)
    u[1:y] = bits
    if planted:
        rest = u[4:y + 2]
    else:
        rest = u[2:y]
    w = [u[2] ^ u[3], u[1] ^ u[2] ^ u[3]] + rest
    return model.map_point(w, y)


def check_zero_entry(planted=False):
    rng = random.Random(12)
    for y in range(2, 16):
        for _ in range(6):
            table = [(0, y)] + [(rng.randrange(2, 16), rng.randrange(2, 16)) for _ in range(rng.randrange(2, 5))]
            sent = []

            def take_bits(count):
                taken = [rng.randrange(2) for _ in range(count)]
                sent.extend(taken)
                return taken

            points = model.encode_symbol(table, take_bits)
            points[0] = (0, 0) + zero_entry_point(sent[:y - 1], y, planted)
            steps = []
            for pair, (point, sizes) in enumerate(zip(points, table)):
                coords = [model.channel_value(value, 0.0) for value in point]
                if pair == 0:
                    coords[0:2] = [rng.randint(-32768, 32767), rng.randint(-32768, 32767)]
                coords = tuple(coords)
                steps.append(model.Step(line=0, pair=pair, last=pair == len(table) - 1, coords=coords, sizes=sizes, flush=False))
            bits = model.trellis_decode(model.mark_steps(steps))
            decoded = [bit for index in sorted(bits) for bit in bits[index]]
            require(decoded == sent, "zero entry with y = %d, table %s: decoded bits differ" % (y, table))


def check_interleaver(planted=False):
    for block, depth in ((255, 2), (255, 64), (4, 3), (1, 1), (9, 2)):
        seen = set()
        for k in range(4 * 255):
            position = model.interleave_position(k, block, depth + (1 if planted and block == 4 else 0))
            require(position not in seen, "interleaver collision at I = %d, D = %d" % (block, depth))
            require(model.interleave_source(position, block, depth) == k, "interleaver inverse")
            seen.add(position)


def check_reed_solomon(planted=False):
    rng = random.Random(13)
    for check in (2, 8, 16):
        for length in (check + 1, 36, 255):
            for errors in range(check // 2 + 1):
                data = [rng.randrange(256) for _ in range(length - check)]
                word = model.rs_encode(data, check)
                require(not any(model.rs_syndromes(word, check)), "encoded word has syndromes")
                received = list(word)
                count = errors + 1 if planted and errors == check // 2 else errors
                for position in rng.sample(range(length), min(count, length)):
                    received[position] ^= rng.randrange(1, 256)
                result = model.rs_decode(received, check)
                require(result.word == word and result.corrected == errors and not result.uncorrectable,
                        "RS(%d) N = %d with %d errors not corrected" % (check, length, count))


POINTS_FILE = os.path.join(generate.DEFAULT_OUTPUT, "recommendation_points", "points.rst")


def check_typed_points(planted=False):
    typed = generate.read_typed_points(POINTS_FILE)
    require(len(typed) == 20, "points.rst holds %d points, not 20" % len(typed))
    if planted:
        first = typed[0]
        typed[0] = first._replace(label=first.label[:-1] + ("1" if first.label[-1] == "0" else "0"))
    for point in typed:
        word = [int(bit) for bit in reversed(point.label)]
        require(len(word) == point.size, "pair %d: label %s is not %d bits" % (point.pair, point.label, point.size))
        require(model.map_point(word, point.size) == (point.x, point.y),
                "pair %d: label %s maps to %s, typed (%d, %d)" % (point.pair, point.label, model.map_point(word, point.size), point.x, point.y))
        require(model.demap_point(point.x, point.y, point.size) == word,
                "pair %d: (%d, %d) demaps to another label than %s" % (point.pair, point.x, point.y, point.label))
    return typed


SELF_CHECKS = (
    ("subset table", check_subset_table),
    ("predecessor", check_predecessor),
    ("termination", check_termination),
    ("recommendation sequence", check_recommendation_sequence),
    ("cross constellations", check_cross),
    ("even and size-3 constellations", check_small_constellations),
    ("slicer against brute force", check_slicer),
    ("zero entry round trip", check_zero_entry),
    ("interleaver", check_interleaver),
    ("Reed-Solomon correction", check_reed_solomon),
    ("typed points", check_typed_points),
)


# one case

def parse_config(words):
    lines = {}
    table = {}
    enable = None
    for number, text in enumerate(words, 1):
        address = int(text[:4], 16)
        value = int(text[4:], 16)
        require(enable is None, "config.hex line %d follows the LINE_ENABLE write" % number)
        if address == generate.ADDRESS_LINE_ENABLE:
            enable = value & 0xFFFF
        elif generate.ADDRESS_LINE_BASE <= address < generate.ADDRESS_LINE_BASE + 0x100:
            line = (address - generate.ADDRESS_LINE_BASE) >> 4
            register = address & 0xF
            require(register in REGISTER_NAMES, "config.hex line %d: no register at %04x" % (number, address))
            lines.setdefault(line, {})[REGISTER_NAMES[register]] = value
        elif generate.ADDRESS_BIT_TABLE <= address < 0x8000:
            table[(address - generate.ADDRESS_BIT_TABLE) >> 2] = value
        else:
            raise CheckFailure("config.hex line %d: address %04x is not written by the vectors" % (number, address))
    require(enable is not None, "config.hex does not end with LINE_ENABLE")

    configs = {}
    for line in range(16):
        if not enable >> line & 1:
            continue
        registers = lines.get(line, {})
        require(len(registers) == 4, "line %d is enabled without its four registers" % line)
        config = model.LineConfig(line, length=registers["codeword"] & 0xFF, check=(registers["codeword"] >> 8) & 0x1F,
                                  block=registers["interleave"] & 0xFF, depth=(registers["interleave"] >> 8) & 0xFF,
                                  base=registers["base"] & 0xFFF, size=registers["size"] & 0x1FFF)
        require(config.check % 2 == 0 and config.check <= 16 and config.length > config.check,
                "line %d: N = %d, R = %d" % (line, config.length, config.check))
        require(config.block >= 1 and config.depth >= 1 and config.length % config.block == 0
                and math.gcd(config.block, config.depth) == 1,
                "line %d: I = %d, D = %d, N = %d" % (line, config.block, config.depth, config.length))
        require(config.size >= model.region_words(config.length, config.block, config.depth),
                "line %d: region of %d words is too small" % (line, config.size))
        require(config.base + config.size <= generate.REGION_SPACE, "line %d: region leaves the space" % line)
        configs[line] = config
    ordered = sorted(configs.values(), key=lambda config: config.base)
    for first, second in zip(ordered, ordered[1:]):
        require(first.base + first.size <= second.base, "regions of lines %d and %d overlap" % (first.line, second.line))
    return configs, table


def apply_table_writes(table, words):
    for text in words:
        address = int(text[:4], 16)
        require(generate.ADDRESS_BIT_TABLE <= address < 0x8000, "swap.hex writes %04x" % address)
        table[(address - generate.ADDRESS_BIT_TABLE) >> 2] = int(text[4:], 16)


def table_entry(table, line, tone, pair):
    word = table.get(256 * line + 128 * tone + (pair >> 3))
    require(word is not None, "line %d tone %d pair %d has no bit-table entry" % (line, tone, pair))
    return (word >> (4 * (pair & 7))) & 0xF


def build_steps(configs, table, tone_words, swap_words, swap_point):
    steps = []
    expected_pair = {}
    symbols = 0
    for index, text in enumerate(tone_words):
        if swap_words is not None and index == swap_point:
            apply_table_writes(table, swap_words)
        line, pair, last, coords = model.parse_tone(text)
        require(line in configs, "tones.hex line %d: line %d is not enabled" % (index + 1, line))
        require(pair == expected_pair.get(line, 0), "tones.hex line %d: pair %d out of order" % (index + 1, pair))
        if steps and not steps[-1].last:
            require(steps[-1].line == line, "tones.hex line %d: symbol of line %d cut" % (index + 1, steps[-1].line))
        sizes = (table_entry(table, line, 0, pair), table_entry(table, line, 1, pair))
        zero_entry = pair == 0 and sizes[0] == 0
        require(2 <= sizes[1] <= 15 and (2 <= sizes[0] <= 15 or zero_entry),
                "tones.hex line %d: sizes %s" % (index + 1, sizes))
        if last:
            for after in (pair + 1, pair + 2):
                if after < 1024:
                    require(table_entry(table, line, 0, after) == 0 and table_entry(table, line, 1, after) == 0,
                            "line %d: table entry after the symbol end is not zero" % line)
            symbols += 1
        expected_pair[line] = 0 if last else pair + 1
        steps.append(model.Step(line=line, pair=pair, last=last, coords=coords, sizes=sizes, flush=False))
    require(not steps or steps[-1].last, "tones.hex ends inside a symbol")
    return model.mark_steps(steps), symbols


def check_case(folder, alignment):
    name = os.path.basename(folder.rstrip("/"))
    config_words = read_words(os.path.join(folder, "config.hex"), 12)
    tone_words = read_words(os.path.join(folder, "tones.hex"), 20)
    expect_words = read_words(os.path.join(folder, "expect.hex"), 12)
    summary = [int(text, 16) for text in read_words(os.path.join(folder, "summary.hex"), 8)]
    configs, table = parse_config(config_words)

    swap_words = None
    swap_point = None
    if os.path.exists(os.path.join(folder, "swap.hex")):
        swap_words = read_words(os.path.join(folder, "swap.hex"), 12)
        swap_point = int(read_words(os.path.join(folder, "swap_point.hex"), 8)[0], 16)
        require(0 < swap_point < len(tone_words), "swap point %d outside tones.hex" % swap_point)

    steps, symbols = build_steps(configs, table, tone_words, swap_words, swap_point)
    bits = model.trellis_decode(steps)
    codewords, streams = model.byte_path(steps, bits, configs)
    beats = [model.format_beat(beat) for codeword in codewords for beat in model.output_beats(codeword)]

    # beats of each line in order
    for line in configs:
        mine = [beat for beat in beats if model.parse_beat(beat)[0] & 0xF == line]
        theirs = [beat for beat in expect_words if model.parse_beat(beat)[0] & 0xF == line]
        for number, (a, b) in enumerate(zip(mine, theirs)):
            require(a == b.lower(), "line %d beat %d: model %s, expect.hex %s" % (line, number, a, b))
        require(len(mine) == len(theirs), "line %d: model gives %d beats, expect.hex has %d" % (line, len(mine), len(theirs)))
    require(len(beats) == len(expect_words), "expect.hex holds beats of lines that are not enabled")

    counts = [len(tone_words), len(beats), len(codewords),
              sum(1 for codeword in codewords if codeword.corrected),
              sum(1 for codeword in codewords if codeword.uncorrectable),
              sum(len(codeword.data) for codeword in codewords), symbols, len(config_words)]
    require(summary == counts, "summary.hex %s, model %s" % (summary, counts))

    if os.path.exists(os.path.join(folder, "points.rst")):
        check_decoded_labels(steps, bits, generate.read_typed_points(os.path.join(folder, "points.rst")))

    # other block alignments
    if alignment:
        case = generate.CASES.get(name)
        require(name in generate.CASE_NAMES or name in generate.HAND_TYPED, "%s is not a case of the generator" % name)
        if case is None or not case.alignment_dependent:
            for offset in generate.OFFSETS:
                other = generate.line_streams(generate.with_offset(steps, offset), configs)
                require(other == streams, "%s: output changes with %d flush steps in front" % (name, offset))
    return counts


def pair_labels(step, state, bits):
    # the words v and w of one decoded pair, from its data bits and the encoder state
    x, y = step.sizes
    u = [0] * max(x + y, 4)
    if step.term:
        u[1], u[2] = model.termination_inputs(state)
        u[3:3 + len(bits)] = bits
    else:
        u[1:1 + len(bits)] = bits
    u[0] = model.branch_u0(state)
    v = [u[3], u[1] ^ u[3]] + u[4:x + 2] if x else []
    w = [u[2] ^ u[3], u[0] ^ u[1] ^ u[2] ^ u[3]] + u[x + 2:x + y]
    return (v, w), model.next_state(state, u[1], u[2])


def check_decoded_labels(steps, bits, typed):
    # the typed points sit in the first symbol of line 0
    labels = {}
    state = 0
    for index, step in enumerate(steps):
        if step.line != 0:
            continue
        (v, w), state = pair_labels(step, state, bits[index])
        labels[step.pair] = (v, w)
        if step.last:
            break
    for point in typed:
        step = steps[point.pair]
        require(step.line == 0 and step.pair == point.pair and step.sizes[point.tone] == point.size,
                "typed pair %d is not pair %d of line 0 with size %d" % (point.pair, point.pair, point.size))
        received = step.coords[2 * point.tone:2 * point.tone + 2]
        require(received == (model.UNIT * point.x, model.UNIT * point.y),
                "pair %d tone %d: tones.hex holds %s, typed (%d, %d)" % (point.pair, point.tone, received, point.x, point.y))
        decoded = "".join(str(bit) for bit in reversed(labels[point.pair][point.tone]))
        require(decoded == point.label, "pair %d tone %d: decoded label %s, typed %s"
                % (point.pair, point.tone, decoded, point.label))


def check_fresh(folder_names, cases_folder):
    with tempfile.TemporaryDirectory() as scratch:
        for name in folder_names:
            if name in generate.HAND_TYPED:
                continue
            require(name in generate.CASE_NAMES, "%s is not a case of the generator" % name)
            generate.write_case(name, scratch)
            for file_name in sorted(os.listdir(os.path.join(scratch, name))):
                stored = os.path.join(cases_folder, name, file_name)
                require(os.path.exists(stored) and filecmp.cmp(stored, os.path.join(scratch, name, file_name), shallow=False),
                        "%s/%s differs from a fresh run of the generator" % (name, file_name))


def run_self_checks(planted):
    failures = 0
    for name, check in SELF_CHECKS:
        try:
            check(planted)
            caught = False
            message = "passed"
        except CheckFailure as failure:
            caught = True
            message = str(failure)
        if planted:
            print("planted %-32s %s" % (name, ("caught: " + message) if caught else "NOT CAUGHT"))
            failures += not caught
        else:
            print("self-check %-29s %s" % (name, ("FAILED: " + message) if caught else "passed"))
            failures += caught
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the model and the vectors of tests/cases.")
    parser.add_argument("names", nargs="*", help="case folders to check (default: every folder)")
    parser.add_argument("--cases", default=generate.DEFAULT_OUTPUT, help="folder of the case folders")
    parser.add_argument("--alignment", action="store_true", help="also decode with other block alignments")
    parser.add_argument("--fresh", action="store_true", help="also regenerate and compare the files")
    parser.add_argument("--self-only", action="store_true", help="run the model self-checks only")
    parser.add_argument("--planted", action="store_true",
                        help="run every self-check on its planted fault, which each must catch")
    arguments = parser.parse_args()

    if arguments.planted:
        failures = run_self_checks(True)
        print("CHECK FAIL" if failures else "CHECK PASS")
        return 1 if failures else 0

    failures = run_self_checks(False)
    if arguments.self_only:
        print("CHECK FAIL" if failures else "CHECK PASS")
        return 1 if failures else 0

    names = arguments.names or sorted(entry for entry in os.listdir(arguments.cases)
                                      if os.path.isdir(os.path.join(arguments.cases, entry)))
    if not names:
        print("no case folders in %s" % arguments.cases)
        failures += 1
    for name in names:
        try:
            counts = check_case(os.path.join(arguments.cases, name), arguments.alignment)
            print("%-22s passed: %d pairs, %d beats, %d codewords" % (name, counts[0], counts[1], counts[2]))
        except (CheckFailure, OSError, ValueError) as failure:
            print("%-22s FAILED: %s" % (name, failure))
            failures += 1
    if arguments.fresh:
        try:
            check_fresh(names, arguments.cases)
            print("files equal a fresh run of the generator")
        except CheckFailure as failure:
            print("fresh run FAILED: %s" % failure)
            failures += 1

    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
