# ============================================================================
# quota_check.py : exhaustive check of the planner's divide by ten
# ============================================================================

import argparse
import sys

import numpy as np


# Same steps and widths as tenth_first, tenth_second and tenth_last in the
# planner
def estimate(value):
    mask = (1 << 24) - 1
    part = ((value >> 1) + (value >> 2)) & mask
    part = (part + (part >> 4)) & mask
    part = (part + (part >> 8)) & mask
    part = (part + (part >> 16)) & mask
    return (part >> 3) & ((1 << 21) - 1)


def tenth(value, quotient, broken=False):
    remainder = (value - (quotient << 3) - (quotient << 1)) & 31
    if broken:
        return quotient
    return quotient + (remainder > 9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bits", type=int, default=24)
    parser.add_argument("--broken", action="store_true",
                        help="leave out the remainder correction, which must fail")
    args = parser.parse_args()

    value = np.arange(1 << args.bits, dtype=np.int64)
    quotient = estimate(value)

    # The remainder is kept in five bits, so the true one must lie in 0 to 31
    remainder = value - 10 * quotient
    if remainder.min() < 0 or remainder.max() > 31:
        print(f"FAIL quota: remainder {int(remainder.min())} to {int(remainder.max())} "
              f"does not fit five bits")
        return 1

    got = tenth(value, quotient, args.broken)
    want = value // 10
    wrong = np.flatnonzero(got != want)
    if wrong.size:
        first = int(wrong[0])
        print(f"FAIL quota: {wrong.size} of {value.size} values wrong, first {first} "
              f"gives {int(got[first])}, want {first // 10}")
        return 1

    print(f"PASS quota: floor(x / 10) exact for all {value.size} values below 2^{args.bits}, "
          f"remainder {int(remainder.min())} to {int(remainder.max())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
