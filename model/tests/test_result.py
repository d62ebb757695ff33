import random
from fractions import Fraction

import pytest

from mxu_model import E2M1, E2M3, E3M2, E4M3, FP32_NAN, LANE_TABLE, ModelError, block_step, block_sum
from reference import NAN, binade, code_for, element_value, fp32_value, reference_step

FORMATS = (E4M3, E3M2, E2M3, E2M1)
TWO = Fraction(2)
ONE = 0x3F800000
MINIMUM_NORMAL = 0x00800000
LARGEST = 0x7F7FFFFF
INFINITY = 0x7F800000
NEGATIVE = 0x80000000


def lanes(pairs, act_format=E4M3, weight_format=E4M3):
    act = [0] * 32
    weight = [0] * 32
    for lane, act_value, weight_value in pairs:
        act[lane] = code_for(act_format, act_value)
        weight[lane] = code_for(weight_format, weight_value)
    return act, weight


def powers(total, negative=False):
    # One E4M3 product 2^(k-18) per set bit k of total, so S equals total.
    pairs = []
    for lane, bit in enumerate(bit for bit in range(total.bit_length()) if total >> bit & 1):
        exponent = bit - 18
        act = max(-9, exponent - 8)
        weight = exponent - act
        pairs.append((lane, (-1 if negative else 1) * TWO ** act, TWO ** weight))
    assert len(pairs) <= 32
    return lanes(pairs)


def step(accumulator, block, act_scale=127, weight_scale=127, act_format=E4M3, weight_format=E4M3):
    act, weight = block
    result = block_step(accumulator, act, act_format, act_scale, weight, weight_format, weight_scale)
    expected = reference_step(accumulator, act, act_format, act_scale, weight, weight_format, weight_scale)
    assert result == expected, f"model {result:08x} reference {expected:08x}"
    return result


def finite_codes(element_format):
    return [code for code in range(256) if element_value(code, element_format) != NAN]


def single(value, act_format=E4M3, weight_format=E4M3):
    return lanes([(0, value, 1)], act_format, weight_format)


# CASES BY OPERAND CLASS
# Classes follow the case split of "End-to-End Framework for Novel Datatype Arithmetic Verification",
# section V.B, with the minimum normal kept as a class of its own.
class TestResultNormal:
    def test_one(self):
        assert step(0, single(1)) == ONE

    def test_products_and_scales(self):
        block = lanes([(0, Fraction(3, 2), 2), (5, -1, Fraction(1, 4)), (31, 8, 8)])
        assert step(0, block) == 0x42858000
        assert step(0, block, 130, 120) == 0x40858000

    def test_tie_to_even_stays(self):
        assert step(ONE, single(1), 127 - 24, 127) == ONE

    def test_tie_to_even_rounds_up(self):
        assert step(ONE + 1, single(1), 127 - 24, 127) == ONE + 2

    def test_above_tie_rounds_up(self):
        block = lanes([(0, 1, 1), (1, TWO ** -6, 1)])
        assert step(ONE, block, 127 - 24, 127) == ONE + 1

    def test_carry_into_next_binade(self):
        assert step(0x3FFFFFFF, single(1), 127 - 24, 127) == 0x40000000

    def test_wide_sum_rounds_once(self):
        block = lanes([(0, 448, 448), (1, TWO ** -9, TWO ** -9)])
        assert block_sum(*block[:1], E4M3, block[1], E4M3) == 448 * 448 * 2 ** 18 + 1
        assert step(0, block) == 0x48440000

    def test_cancellation_to_small_normal(self):
        block = lanes([(0, -1, 1), (1, TWO ** -9, TWO ** -9)])
        assert step(ONE, block) == 0x36800000

    @pytest.mark.parametrize("act_format", FORMATS)
    @pytest.mark.parametrize("weight_format", FORMATS)
    def test_every_format_pair(self, act_format, weight_format):
        generator = random.Random(act_format * 4 + weight_format)
        act = [generator.randrange(256) for _ in range(32)]
        weight = [generator.randrange(256) & 0x7E for _ in range(32)]
        if act_format == E4M3:
            act = [code & 0xFE for code in act]
        result = step(0, (act, weight), 125, 129, act_format, weight_format)
        assert result & 0x7F800000 not in (0, INFINITY)


class TestResultSubnormal:
    def test_flush_positive(self):
        assert step(0, single(1), 64, 63) == 0

    def test_flush_negative(self):
        assert step(0, single(-1), 64, 63) == NEGATIVE

    def test_smallest_value(self):
        assert step(0, lanes([(0, TWO ** -9, TWO ** -9)]), 0, 0) == 0

    def test_largest_subnormal_flushes(self):
        assert step(0, powers(2 ** 23 - 1), 61, 62) == 0

    def test_cancellation_into_subnormal(self):
        quarter = lanes([(0, -Fraction(3, 4), 1)])
        assert step(0x01000000, quarter, 127 - 125, 127) == 0
        assert step(0x81000000, lanes([(0, Fraction(3, 4), 1)]), 127 - 125, 127) == NEGATIVE

    def test_no_result_is_subnormal(self):
        generator = random.Random(7)
        for _ in range(300):
            block = powers(generator.randrange(1, 2 ** 30), generator.random() < 0.5)
            result = step(0, block, generator.randrange(40, 70), generator.randrange(40, 70))
            assert result & 0x7F800000 or not result & 0x007FFFFF


class TestResultMinimumNormal:
    def test_review_finding_7(self):
        block = powers(2 ** 24 - 1)
        assert block_sum(block[0], E4M3, block[1], E4M3) == 2 ** 24 - 1
        assert step(0, block, 61, 61) == 0

    def test_review_finding_7_negative(self):
        assert step(0, powers(2 ** 24 - 1, negative=True), 61, 61) == NEGATIVE

    def test_exact_minimum_normal(self):
        assert step(0, powers(2 ** 24), 61, 61) == MINIMUM_NORMAL
        assert step(0, powers(2 ** 24, negative=True), 61, 61) == NEGATIVE | MINIMUM_NORMAL

    def test_tie_rounds_up_to_minimum_normal(self):
        assert step(0, powers(2 ** 25 - 1), 60, 61) == MINIMUM_NORMAL

    def test_below_tie_flushes(self):
        assert step(0, powers(2 ** 26 - 3), 60, 60) == 0

    def test_accumulator_drops_below_minimum_normal(self):
        assert step(MINIMUM_NORMAL, lanes([(0, -TWO ** -9, TWO ** -9)]), 61, 61) == 0

    def test_accumulator_lands_on_minimum_normal(self):
        assert step(MINIMUM_NORMAL + 1, lanes([(0, -TWO ** -9, TWO ** -9)]), 62, 61) == MINIMUM_NORMAL

    def test_minimum_normal_unchanged_by_zero_block(self):
        assert step(MINIMUM_NORMAL, lanes([])) == MINIMUM_NORMAL


class TestResultNan:
    def test_act_nan_element(self):
        act, weight = single(1)
        act[7] = 0x7F
        assert step(0, (act, weight)) == FP32_NAN

    def test_weight_nan_element_with_zero_partner(self):
        act, weight = single(1)
        weight[9] = 0xFF
        assert step(ONE, (act, weight)) == FP32_NAN

    def test_scale_nan(self):
        assert step(ONE, single(1), 0xFF, 127) == FP32_NAN
        assert step(ONE, single(1), 127, 0xFF) == FP32_NAN
        assert step(0, lanes([]), 0xFF, 0xFF) == FP32_NAN

    def test_nan_is_sticky(self):
        assert step(FP32_NAN, single(1)) == FP32_NAN
        assert step(FP32_NAN, lanes([])) == FP32_NAN
        assert step(FP32_NAN, single(-448), 254, 254) == FP32_NAN

    def test_nan_over_infinity(self):
        act, weight = single(1)
        act[0] = 0xFF
        assert step(INFINITY, (act, weight)) == FP32_NAN

    @pytest.mark.parametrize("weight_format", (E3M2, E2M3, E2M1))
    def test_nan_pattern_is_a_number_in_small_formats(self, weight_format):
        act = [0x38] * 32
        weight = [0xFF] * 32
        assert step(0, (act, weight), 127, 127, E4M3, weight_format) != FP32_NAN

    def test_nan_only_from_e4m3(self):
        act = [0x7F] * 32
        weight = [0x38] * 32
        assert step(0, (act, weight), 127, 127, E3M2, E4M3) != FP32_NAN


class TestResultZeroSign:
    def test_zero_block_into_positive_zero(self):
        assert step(0, lanes([])) == 0

    def test_zero_block_after_negative_flush(self):
        flushed = step(0, single(-1), 64, 63)
        assert flushed == NEGATIVE
        assert step(flushed, lanes([])) == 0

    def test_negative_zero_plus_value(self):
        assert step(NEGATIVE, single(1)) == ONE
        assert step(NEGATIVE, single(-1)) == NEGATIVE | ONE

    def test_cancelling_products(self):
        assert step(0, lanes([(0, 1, 1), (1, -1, 1)])) == 0

    def test_exact_cancellation_of_accumulator(self):
        assert step(NEGATIVE | ONE, single(1)) == 0
        assert step(ONE, single(-1)) == 0

    def test_zero_block_keeps_negative_accumulator(self):
        assert step(NEGATIVE | ONE, lanes([])) == NEGATIVE | ONE


class TestResultOverflow:
    def test_exact_power_128(self):
        assert step(0, single(1), 254, 128) == INFINITY
        assert step(0, single(-1), 254, 128) == NEGATIVE | INFINITY

    def test_largest_finite(self):
        assert step(0, powers(2 ** 24 - 1), 254, 122) == LARGEST

    def test_tie_above_largest_overflows(self):
        assert step(0, powers(2 ** 25 - 1), 254, 121) == INFINITY

    def test_below_tie_stays_largest(self):
        assert step(0, powers(2 ** 26 - 3), 254, 120) == LARGEST

    def test_accumulated_overflow(self):
        assert step(LARGEST, powers(2 ** 24 - 1), 254, 122) == INFINITY

    def test_largest_block(self):
        act = [0x7E] * 32
        assert step(0, (act, [0xFE] * 32), 254, 254) == NEGATIVE | INFINITY

    def test_infinity_absorbs_finite(self):
        assert step(INFINITY, single(-448), 254, 254) == INFINITY
        assert step(NEGATIVE | INFINITY, single(448), 254, 254) == NEGATIVE | INFINITY
        assert step(INFINITY, lanes([])) == INFINITY


class TestBlockSum:
    def test_review_finding_9(self):
        block = lanes([(0, TWO ** -9, TWO ** -9), (16, TWO ** -9, TWO ** -9)])
        assert step(0x42800000, block) == 0x42800001

    def test_review_finding_9_halves_would_round_twice(self):
        half = lanes([(0, TWO ** -9, TWO ** -9)])
        assert step(step(0x42800000, half), half) == 0x42800000

    @pytest.mark.parametrize("act_format", FORMATS)
    @pytest.mark.parametrize("weight_format", FORMATS)
    def test_largest_sum(self, act_format, weight_format):
        act_code = max(finite_codes(act_format), key=lambda code: LANE_TABLE[act_format][code])
        weight_code = min(finite_codes(weight_format), key=lambda code: LANE_TABLE[weight_format][code])
        total = block_sum([act_code] * 32, act_format, [weight_code] * 32, weight_format)
        largest = element_value(act_code, act_format) * element_value(weight_code, weight_format)
        assert total == 32 * largest * 2 ** 18
        assert -2 ** 41 <= total < 0

    def test_smallest_products(self):
        assert block_sum([1] * 32, E4M3, [1] * 32, E4M3) == 32
        assert block_sum([0x81] * 32, E4M3, [1] * 32, E4M3) == -32

    def test_sum_matches_rationals(self):
        generator = random.Random(11)
        for _ in range(500):
            act_format, weight_format = generator.choice(FORMATS), generator.choice(FORMATS)
            act = [generator.randrange(256) for _ in range(32)]
            weight = [generator.randrange(256) for _ in range(32)]
            values = [element_value(a, act_format) * element_value(w, weight_format)
                      for a, w in zip(act, weight)
                      if NAN not in (element_value(a, act_format), element_value(w, weight_format))]
            if len(values) < 32:
                continue
            assert block_sum(act, act_format, weight, weight_format) == sum(values) * 2 ** 18

    def test_wrong_block_length(self):
        with pytest.raises(ValueError):
            block_sum([0] * 31, E4M3, [0] * 32, E4M3)

    def test_sum_outside_range_is_refused(self):
        with pytest.raises(ModelError):
            block_sum([0x7E] * 64, E4M3, [0x7E] * 64, E4M3)


def random_accumulator(generator, near):
    choice = generator.random()
    if choice < 0.10:
        return generator.choice((0, NEGATIVE))
    if choice < 0.12:
        return generator.choice((FP32_NAN, INFINITY, NEGATIVE | INFINITY))
    if choice < 0.25 or near is None:
        return generator.randrange(0x00800000, 0x7F800000) | generator.choice((0, NEGATIVE))
    biased = binade(abs(near)) + 127 + generator.randrange(-26, 27)
    biased = min(max(biased, 1), 254)
    return (biased << 23) | generator.randrange(1 << 23) | generator.choice((0, NEGATIVE))


def random_scales(generator):
    choice = generator.random()
    if choice < 0.04:
        return generator.choice(((0xFF, 127), (127, 0xFF), (0xFF, 0xFF)))
    if choice < 0.40:
        total = generator.randrange(90, 130)
    elif choice < 0.52:
        total = generator.randrange(370, 400)
    elif choice < 0.56:
        total = generator.randrange(0, 60)
    else:
        total = generator.randrange(230, 280)
    act_scale = generator.randrange(max(0, total - 254), min(254, total) + 1)
    return act_scale, total - act_scale


class TestResultCrossCheck:
    def test_random_against_rationals(self):
        generator = random.Random(2024)
        seen = {"normal": 0, "zero result": 0, "overflow": 0, "nan": 0, "zero inputs": 0}
        for _ in range(4000):
            act_format, weight_format = generator.choice(FORMATS), generator.choice(FORMATS)
            used = 0 if generator.random() < 0.1 else generator.randrange(1, 33)
            act = [generator.randrange(256) if lane < used else 0 for lane in range(32)]
            weight = [generator.randrange(256) for _ in range(32)]
            act_scale, weight_scale = random_scales(generator)

            sums = [element_value(a, act_format) * element_value(w, weight_format)
                    for a, w in zip(act, weight)
                    if NAN not in (element_value(a, act_format), element_value(w, weight_format))]
            near = sum(sums) * TWO ** (act_scale + weight_scale - 254) if sum(sums) else None
            accumulator = random_accumulator(generator, near)

            result = block_step(accumulator, act, act_format, act_scale, weight, weight_format, weight_scale)
            expected = reference_step(accumulator, act, act_format, act_scale, weight, weight_format, weight_scale)
            assert result == expected, (accumulator, act, act_format, act_scale, weight, weight_format, weight_scale)

            value = fp32_value(result)
            if value == NAN:
                seen["nan"] += 1
            elif isinstance(value, float):
                seen["overflow"] += 1
            elif value == 0:
                seen["zero result" if fp32_value(accumulator) != 0 or near else "zero inputs"] += 1
            else:
                seen["normal"] += 1
        assert min(seen.values()) >= 20, seen
