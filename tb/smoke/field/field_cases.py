#!/usr/bin/env python3
# ============================================================================
# field_cases.py : polar field smoke cases and expected records
# ============================================================================
"""Writes field smoke cases for tb_field.sv.

The expected records are those of the project model (ucimodel.rx), and every
block is also checked against a direct reading of TS 38.212 clauses 5.4.1.1
to 5.4.1.3 written here apart from the model.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from ucimodel.config import CODE_POLAR, FieldConfig  # noqa: E402
from ucimodel.rx import fold_polar  # noqa: E402

MODE_REPEAT, MODE_PUNCT, MODE_SHORTEN = 0, 1, 2
STANDARD_PATTERN = (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
def triangle_read_order(e):
    """Row-major index of each coded bit in the order it is sent."""
    size = 0
    while size * (size + 1) // 2 < e:
        size += 1
    order = []
    for column in range(size):
        for row in range(size - column):
            index = row * size - row * (row - 1) // 2 + column
            if index < e:
                order.append(index)
    return order


def saturate(value):
    return max(-128, min(127, value))


def expected_block(sent, log2_n, mode, pattern):
    e = len(sent)
    n = 1 << log2_n
    coded = [0] * e
    for position, index in enumerate(triangle_read_order(e)):
        coded[index] = sent[position]

    circular = [0] * n
    if mode == MODE_REPEAT:
        for index, value in enumerate(coded):
            circular[index % n] += value
    elif mode == MODE_PUNCT:
        for index, value in enumerate(coded):
            circular[index + n - e] = value
    else:
        circular[:e] = coded
        for index in range(e, n):
            circular[index] = 127

    size = n // 32
    mother = [0] * n
    for index, value in enumerate(circular):
        mother[pattern[index // size] * size + index % size] = value
    return [saturate(value) for value in mother]


# ----------------------------------------------------------------------------
# Case drawing
# ----------------------------------------------------------------------------
def draw_llr(rng, extreme):
    if extreme:
        return rng.choice((127, -128, 126, -127))
    return rng.randint(-128, 127)


def draw_case(rng, fixed=None):
    if fixed:
        e_block, log2_n, mode, two_blocks = fixed
    else:
        log2_n = rng.randint(5, 10)
        n = 1 << log2_n
        e_block = rng.choice((rng.randint(1, 8192), rng.randint(1, 2 * n), rng.randint(n, 8 * n)))
        e_block = max(1, min(8192, e_block))
        if e_block >= n:
            mode = MODE_REPEAT
        else:
            mode = rng.choice((MODE_PUNCT, MODE_SHORTEN))
        two_blocks = rng.random() < 0.4
    blocks = 2 if two_blocks else 1
    extra = rng.choice((0, 0, rng.randint(1, 40)))
    extreme = rng.random() < 0.3
    llrs = [draw_llr(rng, extreme) for _ in range(blocks * e_block + extra)]
    pattern = list(STANDARD_PATTERN)
    if rng.random() < 0.5:
        rng.shuffle(pattern)
    return dict(e_block=e_block, log2_n=log2_n, mode=mode, two_blocks=two_blocks,
                llrs=llrs, pattern=pattern, abort=False, flush=False)


def input_words(rng, llrs, burst):
    """Splits the field stream into crossbar words of 0 to 16 LLRs."""
    words = []
    position = 0
    while position < len(llrs):
        if burst:
            count = 16
        else:
            count = rng.choice((0, rng.randint(1, 16), 16, rng.randint(1, 8)))
        count = min(count, len(llrs) - position)
        words.append(llrs[position:position + count])
        position += count
    return words


def hex_llrs(values, lanes=16):
    padded = list(values) + [0] * (lanes - len(values))
    return "".join(f"{value & 0xFF:02x}" for value in reversed(padded))


def write_case(out, rng, slot, case, burst):
    """Case line: slot, two_blocks, mode, log2_n, e_block, LLRs, abort word,
    flush delay.

    A slot with a flush delay is flushed that many cycles after its end, which
    is inside its fold, so it has no record."""
    blocks = 2 if case["two_blocks"] else 1
    e_block = case["e_block"]
    words = input_words(rng, case["llrs"], burst)
    abort_word = rng.randint(1, len(words)) if case["abort"] else 0
    flush_delay = rng.randint(30, 30 + e_block // 16) if case["flush"] else 0
    out.write(f"C {slot:x} {int(case['two_blocks']):x} {case['mode']:x} "
              f"{case['log2_n']:x} {e_block:x} {len(case['llrs']):x} {abort_word:x} "
              f"{flush_delay:x}\n")
    out.write("P " + " ".join(f"{entry:x}" for entry in case["pattern"]) + "\n")
    for word in words:
        out.write(f"W {len(word):x} {hex_llrs(word)}\n")
    if abort_word or flush_delay:
        out.write("E\n")
        return

    field = FieldConfig(code=CODE_POLAR, two_blocks=case["two_blocks"], mode=case["mode"],
                        log2_n=case["log2_n"], e_block=e_block)
    record = [int(value) for value in fold_polar(field, case["llrs"], case["pattern"])]
    reference = []
    for block in range(blocks):
        sent = case["llrs"][block * e_block:(block + 1) * e_block]
        reference += expected_block(sent, case["log2_n"], case["mode"], case["pattern"])
    if record != reference:
        raise SystemExit(f"field_cases: model and clause reading differ for slot {slot}")
    for start in range(0, len(record), 16):
        out.write(f"O {hex_llrs(record[start:start + 16])}\n")
    out.write("E\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=40)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    fixed = [
        (8192, 10, MODE_REPEAT, True),     # largest field, two full blocks
        (8128, 9, MODE_REPEAT, False),     # full triangle, T = 127
        (36, 6, MODE_PUNCT, False),        # full triangle, T = 8
        (37, 6, MODE_SHORTEN, True),
        (1, 5, MODE_SHORTEN, False),
        (32, 5, MODE_REPEAT, True),
        (700, 10, MODE_PUNCT, True),
        (8192, 5, MODE_REPEAT, False),     # 256 folds per position
    ]
    with open(args.out, "w") as out:
        out.write(f"# generated by tb/smoke/field/field_cases.py --seed {args.seed}\n")
        for index in range(args.cases):
            case = draw_case(rng, fixed[index] if index < len(fixed) else None)
            draw = rng.random()
            case["abort"] = index >= len(fixed) and draw < 0.12
            case["flush"] = index >= len(fixed) and 0.12 <= draw < 0.24 and case["e_block"] >= 512
            write_case(out, rng, index & 0xFF, case, burst=index == 0)
    return 0


if __name__ == "__main__":
    sys.exit(main())
