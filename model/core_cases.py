#!/usr/bin/env python3
"""Cases of the decode core's unit testbench from the reference model, and the check of its results."""
import argparse
import json
import os
import random
import sys
from collections import Counter

import decoder
import gen_cases
from decoder import Config, CutPoint, decode
from product_code import SIZE
from status import MAX_FLIPS, Status

WORDS_SEED = 4101
DENSE_SEED = 4102
DENSE_RATES = [6e-3, 8e-3, 1e-2]

# The sequencer starts decoding 1,027 cycles after a block's first beat and closes the window
# at ISSUE_STOP (1,968), so the testbench holds it open for 941 cycles from the decode start
ISSUE_WINDOW = 941

# Long enough that only the rules end decoding
OPEN_WINDOW = 15000

SYNDROME_MASK = (1 << 17) - 1

# After issue stops the engines are empty within 16 cycles and a full flip queue within 64 more,
# and every flip and update is written by cycle 2,048
ENGINE_DRAIN = 16
WRITE_DRAIN = 2048 - 1968

# Column half-iterations whose cross updates all go to syndrome macro 0 (rows 20 and 36, words
# 34 and 36) or to macros 0 and 1 (rows 20 and 37). Each column decode puts one flip into each
# flip queue in both, so both must issue at the flip queues' pace. A queue applies a flip every
# two cycles and is busy from ENGINE_DRAIN cycles after the first column decode until its last
# flip, which gives at least PACE_FLOOR decodes in the first PACE_WINDOW cycles and the last
# decode within PACE_SPAN cycles of the first, one cycle added for the phase.
PACE_ROWS = {"updates_one_macro": (20, 36), "updates_two_macros": (20, 37)}
PACE_WINDOW = 300
PACE_FLOOR = (PACE_WINDOW - ENGINE_DRAIN) // 2 - 1
PACE_SPAN = ENGINE_DRAIN + 2 * (SIZE - 1) + 1

# The same blocks with their last beat in a later cycle, which shortens the window by as much
LAST_BEAT = 1023
LATE_LAST_BEAT = {"updates_one_macro": 1208, "updates_two_macros": 1328}

# Blocks that fail for a listed miss of the design (signoff/pending). Their differences are
# printed, and the run fails if one of them passes, so the list follows the design.
LISTED_MISSES = {
    "updates_one_macro": "update_merging",
    "updates_one_macro_late": "update_merging",
}

# Cut points that this testbench reported for each window (half-iterations started, cut index,
# stall steps). The loaded blocks are cut as in gen_cases, the heavy ones a few decodes later,
# since the testbench's flip queues are a simpler model of the output unit's.
HEAVY_CUT = CutPoint(6, 38, 0)
CUTS = {
    ("heavy", ISSUE_WINDOW - 800): CutPoint(1, 160, 0),
    ("loaded", ISSUE_WINDOW - 523): CutPoint(5, 256, 0),
    ("loaded", ISSUE_WINDOW - 550): CutPoint(5, 230, 0),
    ("workload_0", 0): CutPoint(0, 0, 0),
}


class RecordingBlock(decoder._Block):
    """The model's block state, keeping every flip as (row, column) in the order made."""

    def __init__(self, received):
        super().__init__(received)
        self.flips = []

    def flip(self, dimension, index, position):
        super().flip(dimension, index, position)
        if dimension == decoder.ROWS:
            self.flips.append((index, position))
        else:
            self.flips.append((position, index))

    def stall_step(self, rows, columns):
        super().stall_step(rows, columns)
        self.flips += [(row, column) for row in rows for column in columns]


def decode_recorded(received, config, cut):
    """The model's decode, with the flips and the final syndromes of both dimensions."""
    blocks = []

    def make_block(bits):
        block = RecordingBlock(bits)
        blocks.append(block)
        return block

    saved = decoder._Block
    decoder._Block = make_block
    try:
        result = decode(received, config, cut)
    finally:
        decoder._Block = saved
    return result, blocks[0].flips, blocks[0].syndromes


def case_blocks(engines):
    """Name, received block, stall limits, window and expected cut point of every case."""
    cases = []
    directed = gen_cases.directed_blocks()
    for index, block in enumerate(gen_cases.workload_blocks()):
        cases.append((f"workload_{index}", block, 3, 3, ISSUE_WINDOW, None))
    for name, block in directed.items():
        cases.append((name, block, 3, 3, ISSUE_WINDOW, None))
    cases.append(("stall_off", directed["stall"], 0, 3, ISSUE_WINDOW, None))

    stall = gen_cases.stall_blocks()
    for index, (name, rows, columns) in enumerate(gen_cases.STALL_BLOCKS):
        cases.append((f"stall_{index}_{name}", stall[name], rows, columns, ISSUE_WINDOW, None))

    # Cross updates in one syndrome macro and in two, without the stall step
    for name, rows in PACE_ROWS.items():
        block = gen_cases.error_block([(row, column) for row in rows for column in range(SIZE - 1)])
        late_window = ISSUE_WINDOW - (LATE_LAST_BEAT[name] - LAST_BEAT)
        cases.append((name, block, 0, 0, ISSUE_WINDOW, None))
        cases.append((f"{name}_late", block, 0, 0, late_window, None))

    # Heavy errors, to the half-iteration limit and cut by the window
    cases.append(("heavy_open", gen_cases.heavy_block(), 3, 3, OPEN_WINDOW, None))
    cases.append(("heavy", gen_cases.heavy_block(), 3, 3, ISSUE_WINDOW, HEAVY_CUT))
    generator = random.Random(DENSE_SEED)
    for rate in DENSE_RATES:
        block = gen_cases.random_codeword(generator) ^ gen_cases.random_errors(generator, rate)
        cases.append((f"dense_{rate:g}", block, 4, 4, OPEN_WINDOW, None))

    sources = gen_cases.cut_sources()
    sources["workload_0"] = sources.pop("workload")
    for (name, window), cut in CUTS.items():
        cases.append((f"cut_{name}_{window}", sources[name], 3, 3, window, cut))
    cases.append(("cut_no_errors_0", sources["no_errors"], 3, 3, 0, None))

    if engines != Config().engines:
        # Cut points hold for the planned engine count only
        cases = [case for case in cases if case[5] is None]
    return cases


def memory_image(syndromes, generator):
    """The four syndrome macros of a set. Halves of zero syndromes and the unused bits hold
    random values, since a clear flag stands for zero whatever the word holds."""
    memory = [[generator.getrandbits(64) for _ in range(64)] for _ in range(4)]
    for dimension in (decoder.ROWS, decoder.COLUMNS):
        for index, value in enumerate(syndromes[dimension]):
            if value == 0:
                continue
            macro, word, shift = syndrome_place(dimension, index)
            memory[macro][word] &= ~(SYNDROME_MASK << shift)
            memory[macro][word] |= value << shift
    return memory


def syndrome_place(dimension, index):
    """Macro, word and bit offset of a codeword's syndrome."""
    word = index // 8 + (32 if dimension == decoder.ROWS else 0)
    shift = 32 if index % 8 >= 4 else 0
    return index % 4, word, shift


def flag_vector(values):
    return sum(1 << index for index, value in enumerate(values) if value)


def write_cases(directory, engines, show=True):
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(WORDS_SEED)
    cases = case_blocks(engines)
    expected = []
    lines = [f"{len(cases)}"]
    for name, block, rows, columns, window, cut in cases:
        config = Config(stall_rows=rows, stall_columns=columns, engines=engines)
        start = decoder._Block(block).syndromes
        memory = memory_image(start, generator)
        result, flips, final = decode_recorded(block, config, cut)
        records = result.half_iterations

        lines.append(f"{rows} {columns} {window}")
        lines.append(f"{flag_vector(start[decoder.ROWS]):064x}")
        lines.append(f"{flag_vector(start[decoder.COLUMNS]):064x}")
        lines += [f"{word:016x}" for macro in memory for word in macro]
        expected.append({
            "name": name,
            "status": result.status.word(),
            "flips": sorted(flips),
            "row_syndromes": final[decoder.ROWS],
            "col_syndromes": final[decoder.COLUMNS],
            "memory": memory,
            "first_half_decodes": records[0].issued if records else 0,
            "paced": name.removesuffix("_late") in PACE_ROWS,
        })
        if show:
            print(f"{name:28s} {result.status.word():08x} flips {len(flips):4d} {result.status}")

    with open(os.path.join(directory, "cases.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(directory, "expected.json"), "w") as handle:
        json.dump({"engines": engines, "blocks": expected}, handle)
    print(f"{len(cases)} blocks written to {directory}")


def read_results(path):
    """Blocks of the testbench's result file, each with its flips, status, flags, words and figures."""
    blocks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "block":
                blocks.append({"index": int(words[1]), "flips": [], "words": [], "figures": {}})
                continue
            if not blocks:
                raise ValueError(f"{path}:{number}: {line.strip()} before the first block")
            block = blocks[-1]
            if words[0] == "flip":
                block["flips"].append((int(words[1]), int(words[2])))
            elif words[0] == "status":
                block["status"] = int(words[1], 16)
            elif words[0] in ("row_flags", "col_flags"):
                block[words[0]] = int(words[1], 16)
            elif words[0] == "word":
                block["words"].append(int(words[1], 16))
            elif words[0] == "figure":
                block["figures"][words[1]] = int(words[2])
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
    return blocks


def compare_block(expected, found):
    """Differences between one block's result and the model, as lines of text."""
    faults = []
    missing = [key for key in ("status", "row_flags", "col_flags") if key not in found]
    if missing or len(found["words"]) != 256:
        return [f"result incomplete: {', '.join(missing) or 'words'} "
                f"({len(found['words'])} of 256 words)"]

    # Status word
    if found["status"] != expected["status"]:
        faults.append(f"status {found['status']:08x}, model {expected['status']:08x}: "
                      f"{Status.from_word(found['status'])} against {Status.from_word(expected['status'])}")

    # Flips, as a multiset, since their order inside a half-iteration is free
    extra = Counter(found["flips"]) - Counter(map(tuple, expected["flips"]))
    lost = Counter(map(tuple, expected["flips"])) - Counter(found["flips"])
    if extra or lost:
        faults.append(f"flips: {len(found['flips'])} made, model {len(expected['flips'])}; "
                      f"not in the model {sorted(extra.elements())[:8]}, "
                      f"missing {sorted(lost.elements())[:8]}")
    if len(found["flips"]) < MAX_FLIPS and Status.from_word(found["status"]).flips != len(found["flips"]):
        faults.append(f"status counts {Status.from_word(found['status']).flips} flips, "
                      f"{len(found['flips'])} were made")

    # Flags and syndromes; a word half behind a clear flag may hold anything
    for dimension, flags_key, syndromes_key in ((decoder.ROWS, "row_flags", "row_syndromes"),
                                                (decoder.COLUMNS, "col_flags", "col_syndromes")):
        label = "row" if dimension == decoder.ROWS else "column"
        for index in range(SIZE):
            value = expected[syndromes_key][index]
            flag = found[flags_key] >> index & 1
            if flag != (value != 0):
                faults.append(f"{label} {index}: flag {flag}, model syndrome {value:05x}")
                continue
            macro, word, shift = syndrome_place(dimension, index)
            held = found["words"][64 * macro + word] >> shift & SYNDROME_MASK
            if flag and held != value:
                faults.append(f"{label} {index}: syndrome {held:05x}, model {value:05x}")

    # Bits outside both halves are never written
    unused = ~((SYNDROME_MASK << 32) | SYNDROME_MASK) & ((1 << 64) - 1)
    for position, (before, after) in enumerate(zip((w for m in expected["memory"] for w in m),
                                                   found["words"])):
        if (before ^ after) & unused:
            faults.append(f"macro {position // 64} word {position % 64}: unused bits written "
                          f"({before:016x} to {after:016x})")

    # Issue of half-iteration 0 and the drain after the window
    figures = found["figures"]
    if figures.get("first_half_decodes") != expected["first_half_decodes"]:
        faults.append(f"half-iteration 0 issued {figures.get('first_half_decodes')} decodes, "
                      f"model {expected['first_half_decodes']}")
    if expected["paced"]:
        decodes = figures.get("second_half_window_decodes")
        if decodes is None or decodes < PACE_FLOOR:
            faults.append(f"half-iteration 1 issued {decodes} decodes in its first {PACE_WINDOW} cycles, "
                          f"the flip queues' pace gives at least {PACE_FLOOR}")
        span = figures.get("second_half_issue_span")
        if span is None or span > PACE_SPAN:
            faults.append(f"half-iteration 1 issued its last decode {span} cycles after its first, "
                          f"the flip queues' pace gives at most {PACE_SPAN}")
    if figures.get("flip_queue_peak", 99) > 32:
        faults.append(f"flip queue peak {figures.get('flip_queue_peak')} above 32 entries")
    if figures.get("window_to_last_flip", 0) > ENGINE_DRAIN:
        faults.append(f"last flip {figures['window_to_last_flip']} cycles after the window closed")
    if figures.get("window_to_last_write", 0) > WRITE_DRAIN:
        faults.append(f"last update written {figures['window_to_last_write']} cycles after the window closed")
    return faults


def check_results(directory, results):
    try:
        with open(os.path.join(directory, "expected.json")) as handle:
            expected = json.load(handle)["blocks"]
        found = read_results(results)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL decode core: {error}")
        return 1

    failed = 0
    missed = []
    for index, block in enumerate(expected):
        if index >= len(found) or found[index]["index"] != index:
            print(f"FAIL {block['name']}: no result")
            failed += 1
            continue
        faults = compare_block(block, found[index])
        figures = " ".join(f"{key}={value}" for key, value in found[index]["figures"].items())
        listed = LISTED_MISSES.get(block["name"])
        if faults and listed:
            missed.append(block["name"])
            print(f"MISS {block['name']} (listed as {listed}): {len(faults)} differences; {figures}")
            for fault in faults[:12]:
                print(f"    {fault}")
        elif faults:
            failed += 1
            print(f"FAIL {block['name']}: {len(faults)} differences; {figures}")
            for fault in faults[:12]:
                print(f"    {fault}")
        elif listed:
            failed += 1
            print(f"FAIL {block['name']}: equal to the model, but listed as the miss {listed}; "
                  f"take it off the list; {figures}")
        else:
            print(f"pass {block['name']}: status {block['status']:08x}, "
                  f"{len(block['flips'])} flips; {figures}")
    if len(found) > len(expected):
        print(f"FAIL decode core: {len(found)} result blocks, {len(expected)} cases")
        failed += 1
    if not expected:
        print("FAIL decode core: no case compared")
        return 1
    if failed:
        print(f"FAIL decode core: {failed} of {len(expected)} blocks failed their comparison with the model")
        return 1
    if missed:
        print(f"PASS decode core: {len(expected) - len(missed)} blocks equal to the model, "
              f"{len(missed)} listed misses ({', '.join(missed)})")
    else:
        print(f"PASS decode core: {len(expected)} blocks equal to the model")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of cases.txt and expected.json")
    parser.add_argument("--engines", type=int, default=Config().engines)
    parser.add_argument("--check", metavar="RESULTS", help="compare this result file with the model")
    arguments = parser.parse_args()
    if arguments.check:
        return check_results(arguments.out, arguments.check)
    write_cases(arguments.out, arguments.engines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
