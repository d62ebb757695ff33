import random
from fractions import Fraction

import pytest

import gen_cases
import mxu_model as model
from mxu_model import E2M1, E2M3, E3M2, E4M3, Config, ModelError, decode_config, encode_config
from reference import code_for, round_fp32


def packet(act_format, weight_format, blocks, weight_set, noise=0):
    fields = encode_config(act_format, weight_format, blocks, weight_set)
    return 0x100 | (noise & 0xFF), (noise & ~gen_cases.CONFIG_FIELDS) | fields


def data(codes=None, scale=127):
    return scale, model.pack_elements(codes or [0] * 32)


def load(beats, marker=0, last=True):
    # Every beat carries the marker as its scale, so a read shows which load it came from.
    return [(int(last and index == beats - 1), marker, index) for index in range(beats)]


def groups_of(act, weight):
    return model.run_groups(act, weight)


class TestConfiguration:
    def test_fields_and_ignored_bits(self):
        generator = random.Random(3)
        for _ in range(200):
            act_format, weight_format = generator.randrange(4), generator.randrange(4)
            blocks, weight_set = generator.randrange(1, model.max_blocks(weight_format) + 1), generator.randrange(2)
            _, tdata = packet(act_format, weight_format, blocks, weight_set, generator.getrandbits(256))
            assert decode_config(tdata) == Config(act_format, weight_format, blocks, weight_set)

    @pytest.mark.parametrize("weight_format, field, blocks", [
        (E4M3, 63, 32), (E3M2, 63, 32), (E2M3, 32, 32), (E4M3, 31, 32), (E4M3, 0, 1),
        (E2M1, 63, 64), (E2M1, 32, 33),
    ])
    def test_block_count_clamp(self, weight_format, field, blocks):
        assert decode_config((weight_format << 2) | (field << 8)).blocks == blocks

    def test_default_after_reset(self):
        groups = groups_of([data()] * 8, load(32))
        assert [group.config for group in groups] == [Config(E4M3, E4M3, 1, 0)]

    def test_packet_inside_group_waits_for_its_end(self):
        act = [data()] * 3 + [packet(E2M1, E4M3, 2, 0)] + [data()] * 5 + [data()] * 16
        groups = groups_of(act, load(64))
        assert [group.config for group in groups] == [Config(), Config(E2M1, E4M3, 2, 0)]

    def test_last_packet_wins_between_groups(self):
        act = [packet(E3M2, E4M3, 2, 0), packet(E2M3, E4M3, 1, 0)] + [data()] * 8
        assert groups_of(act, load(64))[0].config == Config(E2M3, E4M3, 1, 0)

    def test_last_packet_wins_inside_group(self):
        act = ([data()] + [packet(E2M1, E2M1, 4, 0)] + [data()] * 6 + [packet(E3M2, E4M3, 2, 1)] + [data()]
               + [data()] * 16)
        groups = groups_of(act, load(32, 1) + load(64, 2))
        assert groups[1].config == Config(E3M2, E4M3, 2, 1)
        assert groups[1].weight(0, 0)[1] == 2

    def test_set_change_after_next_reads_began(self):
        act = [packet(E4M3, E4M3, 2, 0)] + [data()] * 9 + [packet(E2M1, E2M1, 1, 1)] + [data()] * 7 + [data()] * 8
        groups = groups_of(act, load(64, 1) + load(16, 2))
        assert groups[1].config == Config(E2M1, E2M1, 1, 1)
        assert groups[1].weight(0, 15)[1] == 2

    def test_packets_are_not_data(self):
        act = [packet(E4M3, E4M3, 1, 0)] * 3 + [data()] * 8
        assert len(model.run_streams(act, load(32))) == 16


class TestWeightSets:
    def test_loads_alternate(self):
        images = model.set_images(load(32, 1) + load(32, 2) + load(32, 3))
        assert [[image[0][0] for image in images[weight_set]] for weight_set in (0, 1)] == [[1, 3], [2]]

    def test_run_reads_its_load(self):
        sets = [0, 0, 1, 0, 1, 1, 0]
        act = []
        for weight_set in sets:
            act += [packet(E4M3, E4M3, 1, weight_set)] + [data()] * 8
        weight = []
        for marker in range(1, 7):
            weight += load(32, marker)
        groups = groups_of(act, weight)
        assert [group.weight(0, 0)[1] for group in groups] == [1, 1, 2, 3, 4, 4, 5]

    def test_first_group_on_set_one(self):
        act = [packet(E4M3, E4M3, 1, 1)] + [data()] * 8
        assert groups_of(act, load(32, 1) + load(32, 2))[0].weight(0, 0)[1] == 2

    def test_short_load_keeps_older_words(self):
        images = model.set_images(load(64, 1) + load(32, 2) + load(32, 3))
        assert images[0][1][31][0] == 3
        assert images[0][1][32][0] == 1

    def test_overlong_load(self):
        images = model.set_images(load(1030, 1))
        assert len(images[0][0]) == 1024
        assert images[0][0][0] == (1, 0)

    def test_unfinished_load_is_not_a_load(self):
        assert model.split_loads(load(32, 1) + load(8, 2, last=False)) == [[(1, index) for index in range(32)]]

    def test_run_without_load(self):
        act = [packet(E4M3, E4M3, 1, 1)] + [data()] * 8
        with pytest.raises(ModelError):
            groups_of(act, load(32, 1))

    def test_read_beyond_load(self):
        act = [packet(E4M3, E4M3, 2, 0)] + [data()] * 16
        with pytest.raises(ModelError):
            groups_of(act, load(32, 1))

    @pytest.mark.parametrize("sets, loads, completes", [
        ([0, 1, 0], 3, True),
        ([0, 1, 0, 1], 4, True),
        ([1, 0], 2, True),
        ([1, 0, 1], 4, False),
        ([0], 3, False),
        ([0, 0, 0], 2, True),
        ([0, 1], 1, False),
    ])
    def test_schedule(self, sets, loads, completes):
        act = []
        for weight_set in sets:
            act += [packet(E4M3, E4M3, 1, weight_set)] + [data()] * 8
        weight = []
        for marker in range(loads):
            weight += load(32, marker)
        try:
            _, loads_left = model.run_schedule(act, weight)
        except ModelError:
            assert not completes
        else:
            assert (loads_left == 0) == completes


class TestSwitchBack:
    # Group A runs on set 0 with nb = 2, so token 0 of its last block is its ninth beat. Loads
    # alternate: marker 1 on set 0, marker 2 on set 1, marker 3 on set 0.
    def streams(self, away, back, loads=3):
        group_a = [data()] * 16
        group_a.insert(back, packet(E4M3, E4M3, 2, 0))
        group_a.insert(away, packet(E4M3, E4M3, 1, 1))
        act = [packet(E4M3, E4M3, 2, 0)] + group_a + [data()] * 16
        act += [packet(E4M3, E4M3, 1, 1)] + [data()] * 8
        weight = [load(64, 1), load(32, 2), load(64, 3)][:loads]
        return act, sum(weight, [])

    def markers(self, act, weight):
        return [group.weight(0, 0)[1] for group in groups_of(act, weight)]

    def test_back_before_last_block(self):
        assert self.markers(*self.streams(3, 7)) == [1, 1, 2]

    def test_back_after_reads_began(self):
        assert self.markers(*self.streams(3, 10)) == [1, 3, 2]

    def test_away_and_back_in_last_block(self):
        assert self.markers(*self.streams(9, 12)) == [1, 3, 2]

    def test_away_and_back_between_groups(self):
        assert self.markers(*self.streams(16, 16)) == [1, 3, 2]

    def test_away_before_token_zero_of_last_block(self):
        # The packet sits ahead of the beat that begins the last block, so the reads start on set 1.
        assert self.markers(*self.streams(8, 9)) == [1, 3, 2]

    def test_other_set_empty(self):
        act, _ = self.streams(3, 10)
        act = act[:-9]
        assert self.markers(act, load(64, 1)) == [1, 1]

    def test_no_load_for_released_set(self):
        with pytest.raises(ModelError, match="no pending load"):
            groups_of(*self.streams(3, 10, loads=2))

    def test_second_switch_waits(self):
        # Set 1 keeps its first load, so the loads lag the sets by one and set 0 can't be filled again.
        act, weight = self.streams(3, 10)
        act += [packet(E4M3, E4M3, 1, 0)] + [data()] * 8
        weight += load(32, 4) + load(64, 5)
        with pytest.raises(ModelError, match="no pending load"):
            groups_of(act, weight)

    def test_next_load_targets_other_set(self):
        # The groups run on set 1 while set 0 holds the first load, so the third load waits for set 0.
        act = [packet(E4M3, E4M3, 2, 1)] + [data()] * 3 + [packet(E4M3, E4M3, 1, 0)] + [data()] * 7
        act += [packet(E4M3, E4M3, 2, 1)] + [data()] * 6 + [data()] * 16
        with pytest.raises(ModelError, match="no pending load"):
            groups_of(act, load(64, 1) + load(64, 2) + load(64, 3))


class TestBeatOrder:
    def test_fp8_words(self):
        for block in range(32):
            for channel in range(16):
                word = 8 * block + channel % 8
                low = model.weight_beat_index(E4M3, block, channel, 0)
                assert low == 4 * word + (2 if channel >= 8 else 0)
                assert model.weight_beat_index(E4M3, block, channel, 1) == low + 1

    def test_fp4_words(self):
        for block in range(64):
            for channel in range(16):
                beat = model.weight_beat_index(E2M1, block, channel)
                assert beat == 16 * block + 4 * (channel % 4) + channel // 4

    @pytest.mark.parametrize("weight_format, blocks, planes", [(E4M3, 32, 2), (E2M1, 64, 1)])
    def test_full_set_is_a_permutation(self, weight_format, blocks, planes):
        beats = {model.weight_beat_index(weight_format, block, channel, plane)
                 for block in range(blocks) for channel in range(16) for plane in range(planes)}
        assert beats == set(range(1024))

    def test_planes_join_into_bytes(self):
        low = [index % 16 for index in range(32)]
        high = [(index * 7) % 16 for index in range(32)]
        memory = {2: (55, model.pack_elements(low, 4)), 3: (200, model.pack_elements(high, 4))}
        codes, scale = model.weight_block(memory, E3M2, 0, 8)
        assert codes == [(h << 4) | l for l, h in zip(low, high)]
        assert scale == 55

    def test_fp4_plane_and_scale(self):
        nibbles = [(index * 5) % 16 for index in range(32)]
        memory = {16 * 3 + 4 * 2 + 1: (77, model.pack_elements(nibbles, 4))}
        assert model.weight_block(memory, E2M1, 3, 6) == (nibbles, 77)

    @pytest.mark.parametrize("weight_format", (E4M3, E3M2, E2M3, E2M1))
    def test_generator_layout(self, weight_format):
        case = gen_cases.Case(f"layout {weight_format}")
        table = {}

        def weights(block, channel):
            table[block, channel] = case.codes(weight_format), 100 + channel
            return table[block, channel]

        case.load(weight_format, 2, weights)
        memory = model.set_images(case.weight)[0][0]
        mask = (1 << model.ELEMENT_BITS[weight_format]) - 1
        for (block, channel), (codes, scale) in table.items():
            read, read_scale = model.weight_block(memory, weight_format, block, channel)
            assert [code & mask for code in read] == codes
            assert read_scale == scale


class TestResults:
    def product_case(self):
        weight_codes = {channel: [code_for(E4M3, channel + 1)] + [0] * 31 for channel in range(16)}
        memory = {}
        for channel, codes in weight_codes.items():
            memory[model.weight_beat_index(E4M3, 0, channel, 0)] = (127, model.pack_elements([c & 15 for c in codes], 4))
            memory[model.weight_beat_index(E4M3, 0, channel, 1)] = (0, model.pack_elements([c >> 4 for c in codes], 4))
        weight = [(int(beat == 31), *memory[beat]) for beat in range(32)]
        act = [data([code_for(E4M3, token + 1)] + [0] * 31) for token in range(8)]
        return act, weight

    def test_channel_and_token_order(self):
        results = model.run_streams(*self.product_case())
        assert len(results) == 16
        for channel, (last, tdata) in enumerate(results):
            assert last == (channel == 15)
            for token in range(8):
                assert (tdata >> (32 * token)) & 0xFFFFFFFF == round_fp32(Fraction((channel + 1) * (token + 1)))

    def test_groups_start_from_zero(self):
        act, weight = self.product_case()
        results = model.run_streams(act + act, weight)
        assert results[:16] == results[16:]

    def test_incomplete_group_gives_nothing(self):
        act, weight = self.product_case()
        assert model.run_streams(act[:7], weight) == []

    def test_nan_ends_with_group(self):
        act, weight = self.product_case()
        poisoned = [data([0x7F] + [0] * 31)] + act[1:]
        results = model.run_streams(poisoned + act, weight)
        assert all(tdata & 0xFFFFFFFF == model.FP32_NAN for _, tdata in results[:16])
        assert results[16:] == model.run_streams(act, weight)


class TestVectors:
    def test_committed_files_match_generator(self):
        assert gen_cases.differences(gen_cases.CASES_DIRECTORY) == []

    def test_file_layout(self):
        widths = {"act": 67, "wgt": 35, "res": 65, "len": 8}
        total = 0
        for name in gen_cases.CASES:
            counts = None
            for kind in ("len", "act", "wgt", "res"):
                path = gen_cases.CASES_DIRECTORY / f"{name}.{kind}.hex"
                lines = path.read_text().splitlines()
                total += path.stat().st_size
                assert lines[0].startswith("// Generated by model/gen_cases.py")
                assert all(len(line) == widths[kind] for line in lines[1:])
                if kind == "len":
                    counts = dict(zip(("act", "wgt", "res"), (int(line, 16) for line in lines[1:])))
                else:
                    assert len(lines) - 1 == counts[kind]
            assert counts["res"] % 16 == 0
        assert total < 2_000_000
