#!/usr/bin/env python3
# Octet cases for the reference model
#
# Writes model_cases.hex: python3 tests/cases/model_cases.py > tests/cases/model_cases.hex
# The expected values come from exact rational arithmetic, independent of the
# SystemVerilog model, and the simple ones were also worked by hand.
from fractions import Fraction

WIDTH = {0: 4, 1: 3, 2: 8}
ALIGN_BITS = 32


def decode(x, fmt):
    sign = x >> 7
    if fmt == 0:
        exponent, mantissa = (x >> 3) & 15, x & 7
        if exponent == 15 and mantissa == 7:
            return ('nan', sign, 0, 0)
        if exponent == 0:
            return ('finite', sign, mantissa, -9)
        return ('finite', sign, 8 + mantissa, exponent - 10)
    if fmt == 1:
        exponent, mantissa = (x >> 2) & 31, x & 3
        if exponent == 31:
            return ('inf' if mantissa == 0 else 'nan', sign, 0, 0)
        if exponent == 0:
            return ('finite', sign, mantissa, -16)
        return ('finite', sign, 4 + mantissa, exponent - 17)
    value = x - 256 if x & 128 else x
    return ('finite', 1 if value < 0 else 0, abs(value), -6)


def to_fp32(value):
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    scaled = magnitude * (1 << 23)
    significand = scaled.numerator // scaled.denominator
    rest = scaled - significand
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and significand % 2 == 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent >= 128:
        return 0xFF800000 if sign else 0x7F800000
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def contribution(a_format, b_format, a_octet, b_octet, a_scale, b_scale):
    nan = positive_inf = negative_inf = False
    products = []
    for k in range(8):
        a = decode((a_octet >> 8 * k) & 255, a_format)
        b = decode((b_octet >> 8 * k) & 255, b_format)
        sign = a[1] ^ b[1]
        if a[0] == 'nan' or b[0] == 'nan':
            nan = True
        elif a[0] == 'inf' or b[0] == 'inf':
            if (a[0] == 'inf' and b[0] == 'finite' and b[2] == 0) or \
               (b[0] == 'inf' and a[0] == 'finite' and a[2] == 0):
                nan = True
            elif sign:
                negative_inf = True
            else:
                positive_inf = True
        elif a[2] * b[2] != 0:
            products.append((sign, a[2] * b[2], a[3] + b[3]))
    if nan or (positive_inf and negative_inf) or a_scale == 255 or b_scale == 255:
        return 0x7FC00000
    if positive_inf:
        return 0x7F800000
    if negative_inf:
        return 0xFF800000
    if not products:
        return 0
    top = max(exponent + WIDTH[a_format] + WIDTH[b_format] for (_, _, exponent) in products)
    total = 0
    for (sign, magnitude, exponent) in products:
        term = Fraction(magnitude) * Fraction(2) ** (exponent - top + ALIGN_BITS)
        term = term.numerator // term.denominator
        total += -term if sign else term
    if total == 0:
        return 0
    return to_fp32(Fraction(total) * Fraction(2) ** (top - ALIGN_BITS + a_scale + b_scale - 254))


def value_of(bits):
    exponent = (bits >> 23) & 255
    if exponent == 0:
        return None, bits >> 31
    value = Fraction(0x800000 + (bits & 0x7FFFFF)) * Fraction(2) ** (exponent - 150)
    return (-value if bits >> 31 else value), bits >> 31


def add(x, y):
    x_special = (x >> 23) & 255 == 255
    y_special = (y >> 23) & 255 == 255
    x_nan = x_special and x & 0x7FFFFF
    y_nan = y_special and y & 0x7FFFFF
    if x_nan or y_nan or (x_special and y_special and (x >> 31) != (y >> 31)):
        return 0x7FC00000
    if x_special:
        return x
    if y_special:
        return y
    x_value, x_sign = value_of(x)
    y_value, y_sign = value_of(y)
    if x_value is None and y_value is None:
        return 0x80000000 if x_sign and y_sign else 0
    if x_value is None:
        return y
    if y_value is None:
        return x
    total = x_value + y_value
    if total == 0:
        return 0
    return to_fp32(total)


CASES = [
    ("E4M3 1.0 x 1.0 in element 0", 0, 0, 127, 127, 0x38, 0x38, 0),
    ("E4M3 eight products of 1.0", 0, 0, 127, 127, 0x3838383838383838, 0x3838383838383838, 0),
    ("E4M3 NaN element", 0, 0, 127, 127, 0x7F38, 0x3838, 0),
    ("E4M3 largest normal 448 x 1.0", 0, 0, 127, 127, 0x7E, 0x38, 0),
    ("E4M3 smallest subnormal 2^-9 x 2^-9", 0, 0, 127, 127, 0x01, 0x01, 0),
    ("E5M2 infinity x 1.0", 1, 1, 127, 127, 0x7C, 0x3C, 0),
    ("E5M2 infinity x 0", 1, 1, 127, 127, 0x7C, 0x00, 0),
    ("E5M2 infinities of both signs", 1, 1, 127, 127, 0xFC7C, 0x3C3C, 0),
    ("E5M2 negative infinity and a NaN scale", 1, 1, 0xFF, 127, 0xFC, 0x3C, 0),
    ("E5M2 NaN element", 1, 1, 127, 127, 0x7D, 0x3C, 0),
    ("E5M2 2^30 - 2^30 + 2^-32: tiny product truncated", 1, 1, 127, 127, 0x01F878, 0x017878, 0),
    ("E5M2 2^30 - 2^30 + 2^-32 + 1 + 1", 1, 1, 127, 127, 0x3C3C01F878, 0x3C3C017878, 0),
    ("E5M2 2^30 - 2^30 + 0.25: below the window", 1, 1, 127, 127, 0x3801F878, 0x38017878, 0),
    ("MXINT8 -128 x -128", 2, 2, 127, 127, 0x80, 0x80, 0),
    ("MXINT8 eight products of -128 x -128", 2, 2, 127, 127, 0x8080808080808080,
     0x8080808080808080, 0),
    ("MXINT8 127 x -128 with scales 2^1 and 2^-1", 2, 2, 128, 126, 0x7F, 0x80, 0),
    ("mixed E4M3 A and MXINT8 B", 0, 2, 127, 127, 0x38, 0x40, 0),
    ("B scale NaN", 0, 0, 127, 0xFF, 0x38, 0x38, 0),
    ("overflow to infinity with scales 2^127", 0, 0, 254, 254, 0x38, 0x38, 0),
    ("negative overflow", 0, 0, 254, 254, 0xB8, 0x38, 0),
    ("flush to +0 with scales 2^-127", 0, 0, 0, 0, 0x38, 0x38, 0),
    ("flush to -0 with scales 2^-127, added to +0 gives +0", 0, 0, 0, 0, 0xB8, 0x38, 0),
    ("all zero elements", 0, 0, 127, 127, 0, 0, 0),
    ("cancelling products give +0", 0, 0, 127, 127, 0xB838, 0x3838, 0),
    ("accumulate 1.0 into 1.0", 0, 0, 127, 127, 0x38, 0x38, 0x3F800000),
    ("accumulate 2^-24 into 1.0: tie to even stays 1.0", 0, 0, 103, 127, 0x38, 0x38, 0x3F800000),
    ("accumulate 2^-24 into 1 + 2^-23: tie rounds up", 0, 0, 103, 127, 0x38, 0x38, 0x3F800001),
    ("accumulate -1.0 into 1.0 gives +0", 0, 0, 127, 127, 0xB8, 0x38, 0x3F800000),
    ("accumulate +0 into -0 gives +0", 0, 0, 127, 127, 0, 0, 0x80000000),
    ("accumulate -0 into -0 gives -0", 0, 0, 0, 0, 0xB8, 0x38, 0x80000000),
    ("subnormal accumulator taken as zero", 0, 0, 127, 127, 0x38, 0x38, 0x00000001),
    ("accumulate 1.0 into infinity", 0, 0, 127, 127, 0x38, 0x38, 0x7F800000),
    ("accumulate negative infinity into infinity", 1, 1, 127, 127, 0xFC, 0x3C, 0x7F800000),
    ("accumulate 1.0 into NaN", 0, 0, 127, 127, 0x38, 0x38, 0x7FC00000),
    ("largest finite plus half an ulp rounds to infinity", 0, 0, 254, 103, 0x38, 0x38, 0x7F7FFFFF),
    ("E5M2 largest normal 57344 x 57344", 1, 1, 127, 127, 0x7B, 0x7B, 0),
    ("sum of -2^-149 flushes to -0", 0, 0, 64, 64, 0x38, 0x38, 0x80800001),
    ("sum of +2^-149 flushes to +0", 0, 0, 64, 64, 0xB8, 0x38, 0x00800001),
]

print("// Octet cases written by model_cases.py: A format, B format, A scale, B scale,")
print("// A octet, B octet, accumulator before, accumulator after. Element k is byte k.")
for (name, a_format, b_format, a_scale, b_scale, a_octet, b_octet, before) in CASES:
    after = add(before, contribution(a_format, b_format, a_octet, b_octet, a_scale, b_scale))
    print("// %s" % name)
    print("%02X_%02X_%02X_%02X_%016X_%016X_%08X_%08X" %
          (a_format, b_format, a_scale, b_scale, a_octet, b_octet, before, after))
