from fractions import Fraction
from functools import cache

# EXACT VALUES
LAYOUTS = {0: (4, 3, 7), 1: (3, 2, 3), 2: (2, 3, 1), 3: (2, 1, 1)}   # exponent bits, mantissa bits, bias
TWO = Fraction(2)
NAN = "nan"


@cache
def element_value(code, element_format):
    exponent_bits, mantissa_bits, bias = LAYOUTS[element_format]
    width = 1 + exponent_bits + mantissa_bits
    code &= (1 << width) - 1
    sign = -1 if code >> (width - 1) else 1
    field = (code >> mantissa_bits) & ((1 << exponent_bits) - 1)
    mantissa = Fraction(code & ((1 << mantissa_bits) - 1), 1 << mantissa_bits)

    if element_format == 0 and field == 15 and mantissa == Fraction(7, 8):
        return NAN
    if field == 0:
        return sign * mantissa * TWO ** (1 - bias)
    return sign * (1 + mantissa) * TWO ** (field - bias)


def scale_value(code):
    return NAN if code == 0xFF else TWO ** (code - 127)


@cache
def code_table(element_format):
    table = {}
    for code in reversed(range(1 << (1 + sum(LAYOUTS[element_format][:2])))):
        table[element_value(code, element_format)] = code
    return table


def code_for(element_format, value):
    try:
        return code_table(element_format)[value]
    except KeyError:
        raise ValueError(f"{value} has no code in format {element_format}") from None


# FP32 BY RATIONALS

def fp32_value(bits):
    sign = -1 if bits >> 31 else 1
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        return NAN if fraction else sign * float("inf")
    if biased == 0:
        return sign * Fraction(fraction, 1 << 23) * TWO ** -126
    return sign * (1 + Fraction(fraction, 1 << 23)) * TWO ** (biased - 127)


def binade(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while TWO ** exponent > magnitude:
        exponent -= 1
    while TWO ** (exponent + 1) <= magnitude:
        exponent += 1
    return exponent


def round_fp32(value):
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    unit = TWO ** (binade(magnitude) - 23)
    quotient = magnitude / unit
    whole = quotient.numerator // quotient.denominator
    rest = quotient - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    rounded = whole * unit

    if rounded < TWO ** -126:
        return sign
    if rounded >= TWO ** 128:
        return sign | 0x7F800000
    exponent = binade(rounded)
    fraction = rounded / TWO ** exponent - 1
    return sign | ((exponent + 127) << 23) | int(fraction * (1 << 23))


def reference_step(accumulator, act_codes, act_format, act_scale, weight_codes, weight_format, weight_scale):
    act = [element_value(code, act_format) for code in act_codes]
    weight = [element_value(code, weight_format) for code in weight_codes]
    scales = [scale_value(act_scale), scale_value(weight_scale)]
    old = fp32_value(accumulator)
    if NAN in act or NAN in weight or NAN in scales or old == NAN:
        return 0x7FC00000
    if isinstance(old, float):
        return accumulator

    value = sum(a * w for a, w in zip(act, weight)) * scales[0] * scales[1]
    total = old + value
    if total == 0:
        # A zero block value is +0, so IEEE gives +0 for every exact zero sum here.
        return 0
    return round_fp32(total)
