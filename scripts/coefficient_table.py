#!/usr/bin/env python3
# ---------------------------------------------------------------
# coefficient_table.py : least-squares weight table from layer radii
# ---------------------------------------------------------------
import argparse
import sys

LAYERS = 6
ROWS = 64
WORDS = 8
WEIGHT_BITS = 14
FRACTION_BITS = 11
SLOPE_BITS = 19
TABLE_BASE = 0x1000
DEFAULT_RADII = (-320, -192, -64, 64, 192, 320)


def divide(numerator, denominator):
    """Integer quotient rounded half away from zero."""
    if denominator == 0:
        return 0
    negative = (numerator < 0) != (denominator < 0)
    quotient = (2 * abs(numerator) + abs(denominator)) // (2 * abs(denominator))
    return -quotient if negative else quotient


def clamp(value, bits=WEIGHT_BITS):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def weights(mask, radii):
    """(intercept, slope, time) weights of every layer for one mask."""
    layers = [layer for layer in range(LAYERS) if mask >> layer & 1]
    intercept = [0] * LAYERS
    slope = [0] * LAYERS
    time = [0] * LAYERS
    count = len(layers)
    if count < 3:
        return intercept, slope, time

    sum_r = sum(radii[layer] for layer in layers)
    sum_rr = sum(radii[layer] ** 2 for layer in layers)
    determinant = count * sum_rr - sum_r * sum_r

    # Equal radii leave the line undefined, so only the time weights are set
    for layer in layers:
        radius = radii[layer]
        if determinant > 0:
            intercept[layer] = clamp(divide((sum_rr - sum_r * radius) << FRACTION_BITS, determinant))
            slope[layer] = clamp(divide((count * radius - sum_r) << SLOPE_BITS, determinant))
        time[layer] = clamp(divide(1 << FRACTION_BITS, count))
    return intercept, slope, time


def row(mask, radii):
    """The 256-bit row of one mask as an integer."""
    value = 0
    field = (1 << WEIGHT_BITS) - 1
    for group, table in enumerate(weights(mask, radii)):
        for layer in range(LAYERS):
            offset = WEIGHT_BITS * (LAYERS * group + layer)
            value |= (table[layer] & field) << offset
    return value


def table(radii):
    return [row(mask, radii) for mask in range(ROWS)]


def parse_radius(text):
    value = int(text, 0)
    if not -2048 <= value <= 2047:
        raise argparse.ArgumentTypeError(f"radius {value} is outside the signed 12-bit range")
    return value


def main():
    parser = argparse.ArgumentParser(
        description="Write the fitter's coefficient table (64 rows of 256 bits) for six layer radii.")
    parser.add_argument("--radii", type=parse_radius, nargs=LAYERS, default=list(DEFAULT_RADII),
                        metavar="R", help="RADIUS_0 to RADIUS_5, signed (default: %(default)s)")
    parser.add_argument("--format", choices=("registers", "hex"), default="registers",
                        help="register writes (address and data per line) or one row of 64 hex digits per line")
    parser.add_argument("--output", "-o", default="-", help="output file (default: standard output)")
    arguments = parser.parse_args()

    lines = []
    rows = table(arguments.radii)
    if arguments.format == "hex":
        lines = [f"{value:064x}" for value in rows]
    else:
        for mask, value in enumerate(rows):
            for word in range(WORDS):
                address = TABLE_BASE + WORDS * mask + word
                data = value >> (32 * word) & 0xFFFFFFFF
                lines.append(f"0x{address:04x} 0x{data:08x}")

    text = "\n".join(lines) + "\n"
    if arguments.output == "-":
        sys.stdout.write(text)
    else:
        with open(arguments.output, "w", encoding="ascii") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
