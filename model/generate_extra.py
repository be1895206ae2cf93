#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import duxbury_model as model
import generate

DEFAULT_OUTPUT = os.path.join(generate.REPOSITORY, "tests", "extra")

# Each symbol is received so that two of its paths into state zero end within
# two metric units of each other, and on the chosen path one step has a
# subset whose two coset-pair sums differ by at most two. Symbol k covers
# subset k in that compare. The coordinates are in input units.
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


def write_files(folder, writes, tones, codewords, symbols):
    os.makedirs(folder, exist_ok=True)
    beats = [beat for codeword in codewords for beat in model.output_beats(codeword)]
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        handle.writelines(generate.format_write(write) + "\n" for write in writes)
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


# close path metrics: one line per symbol above, R = 0 so that every decoded
# bit reaches the output, and clean symbols after it to fill the codeword
def close_metrics(output):
    rng = random.Random(21)
    specs = []
    for line, (table, _) in enumerate(CLOSE_SYMBOLS):
        config = model.LineConfig(line, length=CLOSE_LENGTH, check=0)
        specs.append(generate.LineSpec(config, list(table)))
    case = generate.CaseSpec("close_metrics", 21, specs)
    writes = generate.config_writes(case)

    rounds = max(-(-8 * CLOSE_LENGTH // generate.symbol_bits(table)) for table, _ in CLOSE_SYMBOLS) + 1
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
    return write_files(os.path.join(output, case.name), writes, tones, codewords, rounds * len(CLOSE_SYMBOLS))


# one data byte per codeword (N - R = 1), with errors up to T, beside N = 1
def one_data_byte(output):
    lines = [
        generate.LineSpec(model.LineConfig(0, length=3, check=2), generate.random_table(random.Random(22), 9, (4, 5, 6)),
                          target=24, errors=[0, 1, 0, 1, 1, 0, 0, 1] * 3),
        generate.LineSpec(model.LineConfig(1, length=17, check=16, block=17, depth=2),
                          generate.random_table(random.Random(23), 20, (6, 8, 10)),
                          target=9, errors=[0, 8, 1, 7, 2, 6, 3, 5, 4]),
        generate.LineSpec(model.LineConfig(2, length=1, check=0), generate.random_table(random.Random(24), 5, (2, 3)),
                          target=12),
    ]
    case = generate.CaseSpec("one_data_byte", 22, lines, noise=("gauss", 4.0))
    result = generate.generate_case(case, output)
    return [result["pairs"], result["codewords"], result["corrected"], result["uncorrectable"]]


CASES = {"close_metrics": close_metrics, "one_data_byte": one_data_byte}


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of the extra testbench into tests/extra.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="folder of the case folders")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    for name in names:
        print(name, CASES[name](arguments.output))


if __name__ == "__main__":
    main()
