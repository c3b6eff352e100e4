# adccal reference model tests

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, CASES)

import adccal_model as model  # noqa: E402
import gen_cases  # noqa: E402


def trims_with(bit, values):
    table = [[0] * 4 for _ in range(model.BITS)]
    table[bit] = list(values)
    return table


# bins

def test_bins_num_bins_4():
    # x = d[13:0], p0, p1 with d = 0b11, p0 = 0, p1 = 1
    result = model.bins(0x0003, 0, 1, 4)
    assert result[0] == 2
    assert result[1] == 0
    assert result[12] == 0
    assert result[13] == 1
    assert model.pack_bins(result) == 0x4000002


def test_bins_num_bins_3_and_2():
    assert model.pack_bins(model.bins(0x0003, 0, 1, 3)) == 0x4000001
    assert model.pack_bins(model.bins(0x0003, 0, 1, 2)) == 0x0000001
    assert model.bins(0x3FFF, 1, 1, 3) == [2] * 14
    assert model.bins(0x3FFF, 1, 1, 4) == [3] * 14


def test_bins_reject_other_counts():
    with pytest.raises(ValueError):
        model.bins(0, 0, 0, 5)


# value, output and residue

def test_value_one_lsb():
    v = model.value(0x0001, 0x0000, [0] * 14, trims_with(0, [0, 0, 0, 0]))
    assert v == 4 + 112
    sample = model.correct(0x0001, 0x0000, 0, 0, model.zero_trims()[0], 4)
    assert (sample.v, sample.y, sample.r) == (116, 29, -32652)


def test_value_uses_trim_of_selected_bin():
    # b[13] = 2*p0 + p1 = 2 selects +30
    table = trims_with(13, [10, 20, 30, 40])
    sample = model.correct(0x2000, 0x3FFF, 1, 0, table, 4)
    assert sample.v == 4 * 8192 + 30 - 112
    assert sample.y == 8172
    assert sample.r == -82


def test_value_ignores_trims_when_disabled():
    table = [[127] * 4 for _ in range(model.BITS)]
    sample = model.correct(0x3FFF, 0x0000, 0, 0, table, 4, trim_en=False)
    assert sample.v == 65532 + 112


def test_value_extremes():
    high = [[127] * 4 for _ in range(model.BITS)]
    low = [[-128] * 4 for _ in range(model.BITS)]
    assert model.correct(0x3FFF, 0x0000, 1, 1, high, 4).v == 65532 + 14 * 127 + 112
    assert model.correct(0x001F, 0x3FFF, 0, 0, low, 4).v == -124 - 120 - 112 - 96 - 64 - 112


def test_output_rounding_and_saturation():
    assert model.output(-5) == 0
    assert model.output(1) == 0
    assert model.output(2) == 1
    assert model.output(5) == 1
    assert model.output(6) == 2
    assert model.output(65533) == 16383
    assert model.output(65534) == 16383
    assert model.output(67422) == 16383


def test_residue_saturation():
    assert model.residue(-1) == -32768
    assert model.residue(0) == -32768
    assert model.residue(32768) == 0
    assert model.residue(65535) == 32767
    assert model.residue(65536) == 32767


# trim update and image words

def test_update_sign_sign():
    assert model.update_trim(5, 3, 1, 2) == 3
    assert model.update_trim(5, 0xFFFFFFFF, 1, 2) == 7
    assert model.update_trim(5, 0x80000000, 1, 2) == 7
    assert model.update_trim(5, 0x7FFFFFFF, 1, 2) == 3


def test_update_holds_on_zero():
    assert model.update_trim(5, 3, 0, 2) == 5
    assert model.update_trim(5, 0, 4, 2) == 5
    assert model.update_trim(5, 3, 4, 0) == 5


def test_update_saturates():
    assert model.update_trim(2046, 0xFFFFFFFF, 1, 15) == 2047
    assert model.update_trim(-2040, 1, 1, 15) == -2048
    assert model.update_trim(2047, 0xFFFFFFFF, 1, 1) == 2047


def test_image_word_and_lane_trims():
    assert model.pack_image_word([1, 2, 3, -1]) == 0xFFF003002001
    assert model.unpack_image_word(0xFFF003002001) == [1, 2, 3, -1]
    tops = [model.lane_trim_from_image(t) for t in (2047, -2048, 16, 15, -1, -16, -17)]
    assert tops == [127, -128, 1, 0, -1, -1, -2]
    assert model.pack_trim_word([1, -1, 127, -128]) == 0x807FFF01


# dither PRBS

def test_prbs_seed():
    assert model.prbs_seed(0) == 0x0BADF00D
    assert model.prbs_seed(3) == 0x08ADF00D


def test_prbs_first_bits():
    # new bit s[30] ^ s[27], seed bits 30 to 24 are 000_1011 for lane 0
    assert model.prbs_words(0, 1)[0] & 0xF == 0b0101
    assert model.prbs_words(1, 1)[0] & 0xF == 0b1101
    assert model.prbs_words(2, 1)[0] & 0xF == 0b0001


def test_prbs_period_is_not_short():
    generator = model.Prbs(0)
    seed = generator.state
    for _ in range(100000):
        generator.bit()
        assert generator.state != seed


# stream, output order and feed selection

def counting_inputs(frames):
    # Sample t of the converter gets the decisions t mod 2^14.
    inputs = [[] for _ in range(model.LANES)]
    for q in range(frames * 16):
        for lane in range(model.LANES):
            slices = [2 * lane, 2 * lane + 1, 2 * lane + 8, 2 * lane + 9]
            dec = 0
            for position, slice_index in enumerate(slices):
                dec |= ((16 * q + slice_index) & 0x3FFF) << (14 * position)
            inputs[lane].append((dec, 0, 1 if q % 16 == 0 else 0))
    return inputs


def test_dout_order():
    zero = [model.zero_trims() for _ in range(model.LANES)]
    result = model.run_stream(counting_inputs(2), zero, 4)
    assert len(result.dout) == 64
    for m, word in enumerate(result.dout):
        # v = 4t + 112 with zero trims and no dither bits set, so y = t + 28
        assert model.unpack_dout(word) == [8 * m + i + 28 for i in range(8)]
    assert [s.y for s in result.samples] == [t + 28 for t in range(512)]


def test_feed_picks_sample_9k():
    zero = [model.zero_trims() for _ in range(model.LANES)]
    result = model.run_stream(counting_inputs(1), zero, 4)
    assert len(result.feed) == 8
    for slot, words in enumerate(result.feed):
        for lane, word in enumerate(words):
            # lane sample 9k is entry 9k/4, position 9k mod 4
            entry, position = divmod(9 * slot, 4)
            slice_index = [2 * lane, 2 * lane + 1, 2 * lane + 8, 2 * lane + 9][position]
            t = 16 * entry + slice_index
            assert word.slice == slot % 4
            assert word.residue == 4 * t + 112 - 32768
            assert word.signs == 0


def test_history_crosses_frames_and_comes_with_the_entry_at_start():
    zero = [model.zero_trims() for _ in range(model.LANES)]
    inputs = counting_inputs(2)
    warm = model.run_stream(inputs, zero, 4, start_frame=0)
    cold = model.run_stream(inputs, zero, 4, start_frame=1)
    # the previous sample of slice 0 is t = 240, decisions ...0000
    assert (warm.samples[256].p0, warm.samples[256].p1) == (0, 0)
    # slice 1's previous sample is t = 241, so p0 = 1 and p1 = 0, also for a
    # lane that starts at frame 1, since the entry before it was written
    assert (warm.samples[257].p0, warm.samples[257].p1) == (1, 0)
    assert (cold.samples[1].p0, cold.samples[1].p1) == (1, 0)
    assert cold.samples == warm.samples[256:]
    assert cold.dout == warm.dout[32:]
    assert cold.feed == warm.feed[8:]
    assert cold.first_cycle == 256
    # the first entry written after the reset has no entry before it
    assert all((s.p0, s.p1) == (0, 0) for s in warm.samples[0:16])


def test_stream_takes_sample_lists():
    zero = [model.zero_trims() for _ in range(model.LANES)]
    packed = counting_inputs(1)
    listed = [[([model.field(dec, p, 14) for p in range(4)],
                [model.field(dith, p, 14) for p in range(4)], mark)
               for dec, dith, mark in lane] for lane in packed]
    assert model.run_stream(listed, zero, 3).dout == model.run_stream(packed, zero, 3).dout


def test_stream_rejects_irregular_markers():
    inputs = counting_inputs(2)
    for lane in inputs:
        lane[5] = (lane[5][0], lane[5][1], 1)
    zero = [model.zero_trims() for _ in range(model.LANES)]
    with pytest.raises(ValueError):
        model.run_stream(inputs, zero, 4)


# accumulators and window

def test_accumulate_wraps():
    banks = model.new_banks()
    banks[0][0] = model.bank_word(0xFFFFFFFF, 0x7FFFFFFF)
    model.accumulate(banks, 0, 0, model.Feed(0, 1, 0, 0x0001))
    assert banks[0][0] == model.bank_word(0, 0x80000000)


def test_window_update():
    feed = model.Feed(2, 100, 0x0FFFFFFF, 0x0001)
    image = [0] * model.IMAGE_WORDS
    result = model.run_window([(1, feed)], image, 1, window=1)

    # bank word {1, 1, 2, 3} = 64 + 16 + 8 + 3
    assert result.banks[0][91] == model.bank_word(1, 100)
    assert result.banks[1][91] == model.bank_word(1, -100)
    assert result.banks[0][27] == 0

    # bit 0 moves down, bits 1 to 13 move up, only bin 3 changes
    assert result.staged_image[96] == 0xFFF << 36
    for bit in range(1, 14):
        assert result.staged_image[96 + bit] == 0x001 << 36
    assert result.staged_image[110] == 0
    assert result.staged_image[32] == 0
    assert result.lane_trim_words[1][32] == 0xFF000000
    assert result.lane_trim_words[1][33] == 0
    assert result.lane_trim_words[0] == [0] * 64


def test_window_without_update():
    feed = model.Feed(0, 5, 0, 0)
    result = model.run_window([(0, feed)], [0] * model.IMAGE_WORDS, 1, upd_en=False)
    assert result.staged_image is None
    assert result.banks[5][0] == model.bank_word(1, -5)


# committed vector files

def compare_files(expected, folder):
    """Return one message for every file that differs from the expectation."""
    problems = []
    for name, text in sorted(expected.items()):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            problems.append("%s: missing" % name)
            continue
        with open(path) as handle:
            actual = handle.read().splitlines()
        wanted = text.splitlines()
        if len(actual) != len(wanted):
            problems.append("%s: %d lines, expected %d" % (name, len(actual), len(wanted)))
            continue
        for number, (have, want) in enumerate(zip(actual, wanted), 1):
            if have != want:
                problems.append("%s line %d: %s, expected %s" % (name, number, have, want))
                break
    for name in sorted(os.listdir(folder)):
        if name.endswith(".hex") and name not in expected:
            problems.append("%s: not written by the generator" % name)
    return problems


@pytest.fixture(scope="module")
def generated():
    return gen_cases.generate_all()


def test_committed_vectors_match_generator(generated):
    assert len(generated) >= 20
    problems = compare_files(generated, CASES)
    assert not problems, "\n".join(problems)


def test_generated_files_are_marked(generated):
    for name, text in generated.items():
        lines = text.splitlines()
        assert lines[0].startswith("// Generated by tests/cases/gen_cases.py"), name
        assert lines[1].startswith("// "), name


def test_compare_reports_a_wrong_expectation(generated):
    wrong = dict(generated)
    lines = wrong["corr_vectors.hex"].splitlines()
    last = lines[-1]
    lines[-1] = last[:-1] + ("0" if last[-1] != "0" else "1")
    wrong["corr_vectors.hex"] = "\n".join(lines) + "\n"
    wrong["no_such_file.hex"] = "// nothing\n"
    del wrong["image_words.hex"]
    problems = compare_files(wrong, CASES)
    assert any(p.startswith("corr_vectors.hex line %d" % len(lines)) for p in problems)
    assert "no_such_file.hex: missing" in problems
    assert "image_words.hex: not written by the generator" in problems
    assert len(problems) == 3
