#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import penticton_model as model

# The adder takes non-negative operands without their sign bit: +0, or a normal number whose
# biased exponent leaves the sum finite (at most 253).
TOP_EXPONENT = 253


def operand(rng, exponent):
    if exponent == 0:
        return 0
    return (exponent << 23) | rng.getrandbits(23)


def pairs(rng, count):
    # directed exponents
    # Every biased exponent 0 to 253 for each operand, against a partner near it and far from it.
    for exponent in range(TOP_EXPONENT + 1):
        for partner in (exponent, max(exponent - 1, 0), min(exponent + 1, TOP_EXPONENT), rng.randint(0, TOP_EXPONENT)):
            yield operand(rng, exponent), operand(rng, partner)
            yield operand(rng, partner), operand(rng, exponent)

    # ties and near ties
    # The smaller operand's significand is cut so that only the guard bit, or the guard and the
    # round bit, survive below the larger one's last place.
    for _ in range(count // 4):
        large = rng.randint(30, TOP_EXPONENT)
        difference = rng.randint(1, 26)
        small = operand(rng, large - difference)
        keep = rng.choice((1, 2))
        small &= ~((1 << min(max(difference - keep, 0), 23)) - 1)
        first = operand(rng, large)
        yield (first, small) if rng.getrandbits(1) else (small, first)

    # random operands with exponent differences up to 30
    while True:
        first_exponent = rng.randint(1, TOP_EXPONENT)
        second_exponent = min(max(first_exponent + rng.randint(-30, 30), 0), TOP_EXPONENT)
        yield operand(rng, first_exponent), operand(rng, second_exponent)


def main():
    parser = argparse.ArgumentParser(description="Vectors for the FP32 adder: a, b and the model's sum.")
    parser.add_argument("--output", required=True)
    parser.add_argument("--count", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    rng = random.Random(options.seed)
    lines = []
    for a, b in pairs(rng, options.count):
        if len(lines) == options.count:
            break
        total = model.fp32_add(a, b)
        if total >> 31 or ((total >> 23) & 0xFF) == 0xFF:
            raise SystemExit(f"the model gives {total:08x} for {a:08x} + {b:08x}, outside the adder's range")
        lines.append(f"{a:08x}{b:08x}{total:08x}")
    Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors")


if __name__ == "__main__":
    main()
