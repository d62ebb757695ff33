from collections import namedtuple
from dataclasses import dataclass

# FORMATS
E4M3 = 0
E3M2 = 1
E2M3 = 2
E2M1 = 3
FORMAT_NAMES = ("E4M3", "E3M2", "E2M3", "E2M1")
ELEMENT_BITS = (8, 6, 6, 4)
MANTISSA_BITS = (3, 2, 3, 1)

BLOCK_ELEMENTS = 32
CHANNELS = 16
TOKENS = 8
SCALE_NAN = 0xFF
SCALE_BIAS = 127
GRID_SHIFT = 18                 # products sit on a grid of 2^-18
LANE_SHIFT = GRID_SHIFT // 2    # each element on a grid of 2^-9
SUM_BITS = 42

FP32_NAN = 0x7FC00000
FP32_INFINITY = 0x7F800000
FP32_SIGN = 0x80000000

LOAD_BEATS = 1024
SRAMS_PER_SET = 4

Element = namedtuple("Element", "negative significand exponent nan")


class ModelError(Exception):
    pass


# ELEMENT DECODE

def decode_element(code, element_format):
    bits = ELEMENT_BITS[element_format]
    mantissa_bits = MANTISSA_BITS[element_format]
    exponent_bits = bits - 1 - mantissa_bits
    bias = (1 << (exponent_bits - 1)) - 1

    code &= (1 << bits) - 1
    negative = bool(code >> (bits - 1))
    field = (code >> mantissa_bits) & ((1 << exponent_bits) - 1)
    mantissa = code & ((1 << mantissa_bits) - 1)
    nan = element_format == E4M3 and field == 15 and mantissa == 7

    if field == 0:
        return Element(negative, mantissa, 1 - bias - mantissa_bits, nan)
    return Element(negative, (1 << mantissa_bits) + mantissa, field - bias - mantissa_bits, nan)


def lane_value(element):
    # Signed integer on the 2^-9 grid, the smallest element step of every format.
    magnitude = element.significand << (element.exponent + LANE_SHIFT)
    return -magnitude if element.negative else magnitude


LANE_TABLE = tuple(
    tuple(lane_value(decode_element(code, element_format)) for code in range(256))
    for element_format in range(4))
NAN_TABLE = tuple(
    tuple(decode_element(code, element_format).nan for code in range(256))
    for element_format in range(4))


# BLOCK SUM

def block_sum(act_codes, act_format, weight_codes, weight_format):
    act_lanes = LANE_TABLE[act_format]
    weight_lanes = LANE_TABLE[weight_format]
    total = 0
    for act_code, weight_code in zip(act_codes, weight_codes, strict=True):
        total += act_lanes[act_code] * weight_lanes[weight_code]

    limit = 1 << (SUM_BITS - 1)
    if not -limit <= total < limit:
        raise ModelError(f"block sum {total} outside {SUM_BITS} bits")
    return total


def block_nan(act_codes, act_format, act_scale, weight_codes, weight_format, weight_scale):
    if act_scale == SCALE_NAN or weight_scale == SCALE_NAN:
        return True
    act_nan = NAN_TABLE[act_format]
    weight_nan = NAN_TABLE[weight_format]
    return any(act_nan[code] for code in act_codes) or any(weight_nan[code] for code in weight_codes)


def block_exponent(act_scale, weight_scale):
    return act_scale + weight_scale - 2 * SCALE_BIAS - GRID_SHIFT


# FP32

def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def fp32_is_infinite(bits):
    return (bits & 0x7FFFFFFF) == FP32_INFINITY


def fp32_fields(bits):
    negative = bool(bits & FP32_SIGN)
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x007FFFFF
    if biased == 0:
        return negative, fraction, -149
    return negative, fraction | 0x00800000, biased - 150


def fp32_round(negative, magnitude, exponent):
    # Round magnitude x 2^exponent to 24 bits, exponent unbounded, then flush or saturate.
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    exponent += shift

    sign = FP32_SIGN if negative else 0
    unbiased = exponent + 23
    if unbiased < -126:
        return sign
    if unbiased > 127:
        return sign | FP32_INFINITY
    return sign | ((unbiased + 127) << 23) | (kept & 0x007FFFFF)


# ACCUMULATE

def accumulate(accumulator, block_total, act_scale, weight_scale, nan=False):
    if nan or act_scale == SCALE_NAN or weight_scale == SCALE_NAN or fp32_is_nan(accumulator):
        return FP32_NAN
    if fp32_is_infinite(accumulator):
        return accumulator

    negative, significand, exponent = fp32_fields(accumulator)
    scaled_exponent = block_exponent(act_scale, weight_scale)
    common = min(exponent, scaled_exponent)
    old = significand << (exponent - common)
    if negative:
        old = -old
    total = old + (block_total << (scaled_exponent - common))

    # Exact zero sums are +0, including -0 + (S = 0).
    if total == 0:
        return 0
    return fp32_round(total < 0, abs(total), common)


def block_step(accumulator, act_codes, act_format, act_scale, weight_codes, weight_format, weight_scale):
    nan = block_nan(act_codes, act_format, act_scale, weight_codes, weight_format, weight_scale)
    total = 0 if nan else block_sum(act_codes, act_format, weight_codes, weight_format)
    return accumulate(accumulator, total, act_scale, weight_scale, nan)


# CONFIGURATION PACKETS

@dataclass(frozen=True)
class Config:
    act_format: int = E4M3
    weight_format: int = E4M3
    blocks: int = 1
    weight_set: int = 0


def max_blocks(weight_format):
    return 64 if weight_format == E2M1 else 32


def decode_config(tdata):
    act_format = tdata & 3
    weight_format = (tdata >> 2) & 3
    blocks = ((tdata >> 8) & 0x3F) + 1
    weight_set = (tdata >> 16) & 1
    return Config(act_format, weight_format, min(blocks, max_blocks(weight_format)), weight_set)


def encode_config(act_format, weight_format, blocks, weight_set):
    return act_format | (weight_format << 2) | ((blocks - 1) << 8) | (weight_set << 16)


# BEAT FIELDS

def unpack_elements(tdata, count=BLOCK_ELEMENTS, width=8):
    mask = (1 << width) - 1
    return [(tdata >> (width * index)) & mask for index in range(count)]


def pack_elements(codes, width=8):
    tdata = 0
    for index, code in enumerate(codes):
        tdata |= code << (width * index)
    return tdata


# WEIGHT SETS

def weight_beat_index(weight_format, block, channel, plane=0):
    # FP8 and FP6 word 8j+s holds low/high planes of channels s and s+8, FP4 word 4j+s channels s+4u.
    if weight_format == E2M1:
        slot, row = channel % 4, channel // 4
        return SRAMS_PER_SET * (4 * block + slot) + row
    slot, half = channel % 8, channel // 8
    return SRAMS_PER_SET * (8 * block + slot) + 2 * half + plane


def weight_block(memory, weight_format, block, channel):
    def beat(index):
        if index not in memory:
            raise ModelError(f"weight beat {index} never loaded (block {block}, channel {channel})")
        return memory[index]

    low_scale, low_data = beat(weight_beat_index(weight_format, block, channel, 0))
    low = unpack_elements(low_data, width=4)
    if weight_format == E2M1:
        return low, low_scale

    _, high_data = beat(weight_beat_index(weight_format, block, channel, 1))
    high = unpack_elements(high_data, width=4)
    return [(high_nibble << 4) | low_nibble for low_nibble, high_nibble in zip(low, high)], low_scale


def split_loads(weight_beats):
    loads = []
    current = []
    for last, tuser, tdata in weight_beats:
        current.append((tuser, tdata))
        if last:
            loads.append(current)
            current = []
    return loads


def write_load(image, load):
    image = dict(image)
    for beat, word in enumerate(load[:LOAD_BEATS]):
        image[beat] = word
    return image


def set_images(weight_beats):
    # Each load lands on top of the previous contents of its set, so short loads keep older words.
    images = ([], [])
    memory = [{}, {}]
    for index, load in enumerate(split_loads(weight_beats)):
        weight_set = index % 2
        memory[weight_set] = write_load(memory[weight_set], load)
        images[weight_set].append(memory[weight_set])
    return images


SET_EMPTY = "empty"
SET_FULL = "full"
SET_IN_USE = "in use"


class SetArbiter:
    # Loads are taken in order as soon as their set is empty, as if the weight stream were always
    # ahead of the activations. A set that the RTL would still be loading therefore counts as full.
    def __init__(self, weight_beats):
        self.loads = split_loads(weight_beats)
        self.taken = 0
        self.state = [SET_EMPTY, SET_EMPTY]
        self.memory = [{}, {}]
        self.take_loads()

    @property
    def loads_left(self):
        return len(self.loads) - self.taken

    def take_loads(self):
        while self.taken < len(self.loads) and self.state[self.taken % 2] == SET_EMPTY:
            weight_set = self.taken % 2
            self.memory[weight_set] = write_load(self.memory[weight_set], self.loads[self.taken])
            self.state[weight_set] = SET_FULL
            self.taken += 1

    def begin_reads(self, weight_set):
        # Reads of a full set for the next group empty the other set if it is in use, even when a
        # later packet selects that set again.
        if self.state[weight_set] == SET_EMPTY:
            return
        other = 1 - weight_set
        if self.state[other] == SET_IN_USE:
            self.state[other] = SET_EMPTY
            self.take_loads()

    def start_group(self, weight_set):
        if self.state[weight_set] == SET_EMPTY:
            raise ModelError(f"a group selects set {weight_set}, which no pending load can fill")
        self.begin_reads(weight_set)
        self.state[weight_set] = SET_IN_USE
        return self.memory[weight_set]


# TOKEN GROUPS

class Group:
    def __init__(self, config, memory):
        self.config = config
        self.memory = memory
        self.beats = 0
        self.accumulators = [[0] * TOKENS for _ in range(CHANNELS)]
        self.weights = {}

    @property
    def length(self):
        return TOKENS * self.config.blocks

    @property
    def done(self):
        return self.beats == self.length

    def weight(self, block, channel):
        key = (block, channel)
        if key not in self.weights:
            self.weights[key] = weight_block(self.memory, self.config.weight_format, block, channel)
        return self.weights[key]

    def add(self, act_scale, act_tdata):
        block, token = divmod(self.beats, TOKENS)
        act_codes = unpack_elements(act_tdata)
        for channel in range(CHANNELS):
            weight_codes, weight_scale = self.weight(block, channel)
            old = self.accumulators[channel][token] if block else 0
            self.accumulators[channel][token] = block_step(
                old, act_codes, self.config.act_format, act_scale,
                weight_codes, self.config.weight_format, weight_scale)
        self.beats += 1

    def result_beats(self):
        return [(int(channel == CHANNELS - 1), pack_elements(self.accumulators[channel], width=32))
                for channel in range(CHANNELS)]


# STREAMS

def run_schedule(act_beats, weight_beats):
    # The next group's block 0 is read from token 0 of the current group's last block on, or at
    # once between groups, from the set that the latest packet selects.
    sets = SetArbiter(weight_beats)
    latest = Config()
    group = None
    groups = []

    for tuser, tdata in act_beats:
        if tuser >> 8:
            latest = decode_config(tdata)
            if group is None or group.beats > group.length - TOKENS:
                sets.begin_reads(latest.weight_set)
            continue

        if group is None:
            group = Group(latest, sets.start_group(latest.weight_set))

        group.add(tuser & 0xFF, tdata)
        if group.beats == group.length - TOKENS + 1:
            sets.begin_reads(latest.weight_set)
        if group.done:
            groups.append(group)
            group = None

    return groups, sets.loads_left


def run_groups(act_beats, weight_beats):
    return run_schedule(act_beats, weight_beats)[0]


def run_streams(act_beats, weight_beats):
    results = []
    for group in run_groups(act_beats, weight_beats):
        results.extend(group.result_beats())
    return results
