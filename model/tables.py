#!/usr/bin/env python3
import argparse
import os
import sys
from math import isqrt

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nbf_model

# TERMS
# A term is stored as 2^scale times its function of s. Each scale is the largest
# power of two at which c2, and not c0, decides where the term is clamped, which
# leaves the flat value just below the top of the c0 range.
TERMS = (
    ("electrostatic s^(-3/2) - 1", 8),
    ("Lennard-Jones 12 s^(-7)", -7),
    ("Lennard-Jones 6 s^(-4)", -1),
)
WIDTHS = (16, 14, 10)
PRECISION = 80
HALF_STEPS = 2 * nbf_model.SEGMENTS
STANDARD_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "table.hex")


def exact_value(term, step):
    # Fixed point with PRECISION fraction bits at s = step / 512. Integer arithmetic
    # only, to give the same table on every machine.
    shift = PRECISION + TERMS[term][1]
    if term == 0:
        root = isqrt((HALF_STEPS ** 3 << (2 * shift)) // step ** 3)
        return root - (1 << shift)
    if term == 1:
        return (12 * HALF_STEPS ** 7 << shift) // step ** 7
    return (6 * HALF_STEPS ** 4 << shift) // step ** 4


def float_value(term, s):
    scale = 2.0 ** TERMS[term][1]
    if term == 0:
        return scale * (s ** -1.5 - 1)
    if term == 1:
        return scale * 12 * s ** -7
    return scale * 6 * s ** -4


def round_half_up(value):
    return (value + (1 << (PRECISION - 1))) >> PRECISION


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def fits(coefficients):
    return all(saturate(value, width) == value for value, width in zip(coefficients, WIDTHS))


def fit_segment(term, segment):
    start = exact_value(term, 2 * segment)
    middle = exact_value(term, 2 * segment + 1)
    end = exact_value(term, 2 * segment + 2)
    c0 = round_half_up(start)
    c1 = round_half_up(4 * middle - 3 * start - end)
    c2 = round_half_up(2 * (end - 2 * middle + start))
    return c0, c1, c2


def term_coefficients(term):
    # SEGMENT FITS
    raw = [None] + [fit_segment(term, segment) for segment in range(1, nbf_model.SEGMENTS)]

    # CLAMP
    # Below the last segment that fits, the term is held flat at that segment's
    # start value. The table stays continuous and no coefficient saturates.
    clamp = nbf_model.SEGMENTS - 1
    while clamp > 1 and fits(raw[clamp - 1]):
        clamp -= 1
    flat = (raw[clamp][0], 0, 0)
    coefficients = [flat] * clamp
    for segment in range(clamp, nbf_model.SEGMENTS):
        coefficients.append(tuple(saturate(value, width) for value, width in zip(raw[segment], WIDTHS)))
    return coefficients, clamp


def build_table():
    columns = []
    clamps = []
    for term in range(len(TERMS)):
        coefficients, clamp = term_coefficients(term)
        columns.append(coefficients)
        clamps.append(clamp)
    words = [nbf_model.pack_segment([columns[term][segment] for term in range(len(TERMS))])
             for segment in range(nbf_model.SEGMENTS)]
    return words, clamps


def write_table(path, words, generator="tables.py"):
    nbf_model.write_hex(path, words, 32, generator)


def main():
    parser = argparse.ArgumentParser(description="Write the standard force table.")
    parser.add_argument("--output", default=STANDARD_TABLE, help="table file (default model/table.hex)")
    arguments = parser.parse_args()

    words, clamps = build_table()
    write_table(arguments.output, words)
    for term, ((name, scale), clamp) in enumerate(zip(TERMS, clamps)):
        c0 = nbf_model.unpack_segment(words[clamp])[term][0]
        print("{:28s} scale 2^{:<3d} flat below segment {:3d} (s < {:.4f}) at c0 = {}".format(
            name, scale, clamp, clamp / nbf_model.SEGMENTS, c0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
