from fractions import Fraction

import pytest

from mxu_model import (E2M1, E2M3, E3M2, E4M3, ELEMENT_BITS, LANE_SHIFT, LANE_TABLE, SUM_BITS,
                       decode_element)
from reference import NAN, element_value

FORMATS = (E4M3, E3M2, E2M3, E2M1)
TWO = Fraction(2)

# Format table, one formula per format and field kind
NORMAL = {
    E4M3: lambda e, m: (8 + m) * TWO ** (e - 10),
    E3M2: lambda e, m: (4 + m) * TWO ** (e - 5),
    E2M3: lambda e, m: (8 + m) * TWO ** (e - 4),
    E2M1: lambda e, m: (2 + m) * TWO ** (e - 2),
}
SUBNORMAL = {
    E4M3: lambda m: m * TWO ** -9,
    E3M2: lambda m: m * TWO ** -4,
    E2M3: lambda m: m * TWO ** -3,
    E2M1: lambda m: m * TWO ** -1,
}
MANTISSA = {E4M3: 3, E3M2: 2, E2M3: 3, E2M1: 1}


def fields(code, element_format):
    bits = ELEMENT_BITS[element_format]
    mantissa_bits = MANTISSA[element_format]
    sign = -1 if (code >> (bits - 1)) & 1 else 1
    field = (code >> mantissa_bits) & ((1 << (bits - 1 - mantissa_bits)) - 1)
    return sign, field, code & ((1 << mantissa_bits) - 1)


def model_value(code, element_format):
    element = decode_element(code, element_format)
    if element.nan:
        return NAN
    value = element.significand * TWO ** element.exponent
    return -value if element.negative else value


def codes(element_format):
    return range(1 << ELEMENT_BITS[element_format])


# CASES BY OPERAND CLASS
# Classes follow the case split of "End-to-End Framework for Novel Datatype Arithmetic Verification",
# section V.B, with the minimum normal kept as a class of its own.
class TestElementNormal:
    @pytest.mark.parametrize("element_format", FORMATS)
    def test_every_normal_code(self, element_format):
        for code in codes(element_format):
            sign, field, mantissa = fields(code, element_format)
            if field == 0 or model_value(code, element_format) == NAN:
                continue
            expected = sign * NORMAL[element_format](field, mantissa)
            assert model_value(code, element_format) == expected
            assert element_value(code, element_format) == expected

    @pytest.mark.parametrize("element_format, code, value", [
        (E4M3, 0x38, 1), (E4M3, 0x40, 2), (E4M3, 0xB8, -1), (E4M3, 0x3C, Fraction(3, 2)),
        (E3M2, 0x0C, 1), (E3M2, 0x11, Fraction(5, 2)), (E3M2, 0x2C, -1),
        (E2M3, 0x08, 1), (E2M3, 0x0C, Fraction(3, 2)), (E2M3, 0x28, -1),
        (E2M1, 0x2, 1), (E2M1, 0x5, 3), (E2M1, 0xA, -1),
    ])
    def test_known_values(self, element_format, code, value):
        assert model_value(code, element_format) == value

    def test_significand_fits_four_bits(self):
        for element_format in FORMATS:
            for code in codes(element_format):
                assert decode_element(code, element_format).significand <= 15


class TestElementSubnormal:
    @pytest.mark.parametrize("element_format", FORMATS)
    def test_every_subnormal_code(self, element_format):
        for code in codes(element_format):
            sign, field, mantissa = fields(code, element_format)
            if field:
                continue
            expected = sign * SUBNORMAL[element_format](mantissa)
            assert model_value(code, element_format) == expected
            assert element_value(code, element_format) == expected

    @pytest.mark.parametrize("element_format, smallest", [
        (E4M3, TWO ** -9), (E3M2, TWO ** -4), (E2M3, TWO ** -3), (E2M1, TWO ** -1),
    ])
    def test_smallest_subnormal(self, element_format, smallest):
        sign_bit = 1 << (ELEMENT_BITS[element_format] - 1)
        assert model_value(1, element_format) == smallest
        assert model_value(sign_bit | 1, element_format) == -smallest

    @pytest.mark.parametrize("element_format", FORMATS)
    def test_signed_zeros_are_zero(self, element_format):
        sign_bit = 1 << (ELEMENT_BITS[element_format] - 1)
        assert LANE_TABLE[element_format][0] == 0
        assert LANE_TABLE[element_format][sign_bit] == 0


class TestElementMinimumNormal:
    @pytest.mark.parametrize("element_format, code, value", [
        (E4M3, 0x08, TWO ** -6), (E3M2, 0x04, TWO ** -2), (E2M3, 0x08, 1), (E2M1, 0x2, 1),
    ])
    def test_minimum_normal(self, element_format, code, value):
        assert model_value(code, element_format) == value

    @pytest.mark.parametrize("element_format", FORMATS)
    def test_one_step_above_largest_subnormal(self, element_format):
        first_normal = 1 << MANTISSA[element_format]
        largest_subnormal = first_normal - 1
        step = model_value(1, element_format)
        assert model_value(first_normal, element_format) - model_value(largest_subnormal, element_format) == step
        assert decode_element(first_normal, element_format).exponent == decode_element(1, element_format).exponent


class TestElementNan:
    def test_e4m3_nan_codes(self):
        nan_codes = [code for code in range(256) if decode_element(code, E4M3).nan]
        assert nan_codes == [0x7F, 0xFF]

    def test_e4m3_has_no_infinity(self):
        assert model_value(0x78, E4M3) == 256
        assert model_value(0xF8, E4M3) == -256
        assert model_value(0x7E, E4M3) == 448

    @pytest.mark.parametrize("element_format", (E3M2, E2M3, E2M1))
    def test_no_nan_in_small_formats(self, element_format):
        for code in range(256):
            assert not decode_element(code, element_format).nan
            assert element_value(code, element_format) != NAN


class TestElementExtremes:
    @pytest.mark.parametrize("element_format, code, value", [
        (E4M3, 0x7E, 448), (E4M3, 0xFE, -448),
        (E3M2, 0x1F, 28), (E3M2, 0x3F, -28),
        (E2M3, 0x1F, Fraction(15, 2)), (E2M3, 0x3F, Fraction(-15, 2)),
        (E2M1, 0x7, 6), (E2M1, 0xF, -6),
    ])
    def test_largest_magnitude(self, element_format, code, value):
        assert model_value(code, element_format) == value
        finite = [abs(model_value(other, element_format)) for other in codes(element_format)
                  if model_value(other, element_format) != NAN]
        assert max(finite) == abs(value)

    def test_lane_grid_is_exact(self):
        for element_format in FORMATS:
            for code in codes(element_format):
                if decode_element(code, element_format).nan:
                    continue
                assert LANE_TABLE[element_format][code] == model_value(code, element_format) * 2 ** LANE_SHIFT

    def test_largest_block_fits_sum(self):
        for act_format in FORMATS:
            for weight_format in FORMATS:
                act = max(abs(value) for value in LANE_TABLE[act_format])
                weight = max(abs(value) for value in LANE_TABLE[weight_format])
                assert 32 * act * weight < 2 ** (SUM_BITS - 1)


class TestElementByte:
    @pytest.mark.parametrize("element_format", (E3M2, E2M3, E2M1))
    def test_upper_bits_ignored(self, element_format):
        mask = (1 << ELEMENT_BITS[element_format]) - 1
        for code in range(256):
            assert decode_element(code, element_format) == decode_element(code & mask, element_format)
            assert LANE_TABLE[element_format][code] == LANE_TABLE[element_format][code & mask]

    def test_nan_pattern_in_small_format_is_a_number(self):
        assert model_value(0x7F, E3M2) == -28
        assert model_value(0x7F, E2M3) == Fraction(-15, 2)
        assert model_value(0xF7, E2M1) == 6
