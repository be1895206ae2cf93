#!/usr/bin/env python3

import argparse
import random
import sys

LINES = 16


def simulate(lengths, arrivals, cycles, stalled=None, pointer_moves=True):
    complete = [0] * LINES
    base = [0] * LINES
    readable = [False] * LINES
    pick_valid = False
    pick_line = 0
    pointer = 0
    started_last = -1
    active = False
    index = 0
    length = 0
    starts = []

    for cycle in range(cycles):
        for line in arrivals.get(cycle, []):
            complete[line] += 1

        # start: engine free, or issuing the last byte of its codeword
        issue = active and not (stalled and stalled(cycle))
        last = index == length - 1
        start = pick_valid and (not active or (issue and last))
        started_now = pick_line if start else -1

        # registered choice, leaving out the lines started now and one cycle ago
        candidates = [readable[line] and line != started_now and line != started_last for line in range(LINES)]
        next_valid = any(candidates)
        next_pick = pointer
        for offset in range(LINES):
            if candidates[(pointer + offset) % LINES]:
                next_pick = (pointer + offset) % LINES
                break
        next_readable = [complete[line] - base[line] > 0 for line in range(LINES)]

        if start:
            starts.append((cycle, pick_line))
            base[pick_line] += 1
            active, index, length = True, 0, lengths[pick_line]
            next_pointer = (pick_line + 1) % LINES if pointer_moves else pointer
        else:
            next_pointer = pointer
            if issue:
                if last:
                    active = False
                else:
                    index += 1

        pick_valid, pick_line, pointer, started_last = next_valid, next_pick, next_pointer, started_now
        readable = next_readable
    return starts


def longest_wait(starts, arrivals):
    # other lines' starts chosen while a line's codeword was readable and the line not yet started
    flag = {}
    for cycle in sorted(arrivals):
        for line in arrivals[cycle]:
            flag.setdefault(line, []).append(cycle + 1)
    taken = {}
    previous = {}
    worst = 0
    for position, (cycle, line) in enumerate(starts):
        count = taken.get(line, 0)
        taken[line] = count + 1
        ready = max(flag[line][count], previous.get(line, -10) + 2)
        previous[line] = cycle
        others = sum(1 for other_cycle, other in starts[:position] if other_cycle - 1 >= ready and other != line)
        worst = max(worst, others)
    return worst


def random_case(rng, one_byte):
    lengths = [rng.choice([1, 1, 1, 2, 3]) if one_byte else rng.choice([2, 3, 5]) for _ in range(LINES)]
    arrivals = {}
    for line in rng.sample(range(LINES), rng.choice([2, 4, 8, 16])):
        for _ in range(rng.randint(1, 8)):
            arrivals.setdefault(rng.randint(0, 40), []).append(line)
    stall_share = rng.choice([0.0, 0.0, 0.2, 0.5])
    stalls = [rng.random() < stall_share for _ in range(600)]
    return lengths, arrivals, stalls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--planted", action="store_true")
    parser.add_argument("--cases", type=int, default=5000)
    args = parser.parse_args()
    moves = not args.planted
    failed = False

    # lines 0 to 3 at N = 1, four readable codewords each, pointer at 0
    starts = simulate([1] * LINES, {0: [0, 1, 2, 3] * 4}, 40, pointer_moves=moves)
    order = [line for _, line in starts]
    print("one-byte lines 0 to 3:", " ".join(map(str, order)))
    if order != [0, 1, 2, 3] * 4:
        print("FAIL: not round robin")
        failed = True

    # a flag that rises between two choices: line 8 is read ahead of the waiting line 13
    lengths = [1] * LINES
    lengths[8] = 3
    starts = simulate(lengths, {32: [0], 37: [12, 13], 38: [8], 40: [12]}, 60, pointer_moves=moves)
    print("departure:", " ".join(f"{line}@{cycle}" for cycle, line in starts))
    if [line for _, line in starts] != [0, 12, 8, 12, 13]:
        print("FAIL: not the departure of the deinterleaver document")
        failed = True

    # bounds: 15 other codewords with fresh choices, 30 with one-byte codewords
    rng = random.Random(1)
    for one_byte, bound in ((False, 15), (True, 30)):
        worst = 0
        for _ in range(args.cases):
            lengths, arrivals, stalls = random_case(rng, one_byte)
            starts = simulate(lengths, arrivals, 600, lambda cycle: stalls[cycle], moves)
            worst = max(worst, longest_wait(starts, arrivals))
        print(f"{'with' if one_byte else 'without'} one-byte codewords: at most {worst} others (bound {bound})")
        if worst > bound:
            print("FAIL: bound exceeded")
            failed = True

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
