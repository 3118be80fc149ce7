"""Arithmetic edge cases of the reference model."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import asd_model as model
from asd_model import BANDS, BASIS, ROWS


def zero_totals():
    return [0] * ROWS


def test_round_half_up_on_negatives():
    assert model.round_half_up(-5, 1) == -2
    assert model.round_half_up(-7, 1) == -3
    assert model.round_half_up(-6, 2) == -1
    assert model.round_half_up(-10, 2) == -2
    assert model.round_half_up(-11, 2) == -3
    assert model.round_half_up(-1, 1) == 0
    assert model.round_half_up(5, 1) == 3
    assert model.round_half_up(-123, 0) == -123


def test_input_difference_saturates():
    assert model.difference(65535, 0) == (32767, True)
    assert model.difference(32767, 0) == (32767, False)
    assert model.difference(32768, 0) == (32767, True)
    assert model.difference(0, 32768) == (-32768, False)
    assert model.difference(0, 32769) == (-32768, True)
    assert model.difference(0, 65535) == (-32768, True)


def test_dump_rounds_then_saturates():
    cases = [
        (2 * 524287, 524287, False),
        (2 * 524287 + 1, 524287, True),
        (-2 * 524288, -524288, False),
        (-2 * 524288 - 1, -524288, False),
        (-2 * 524288 - 2, -524288, True),
    ]
    for total, dump, clipped in cases:
        totals = zero_totals()
        totals[5] = total
        energies = model.norm_energies(totals, 1)
        assert (energies.dumps[5], energies.dump_clipped) == (dump, clipped), total
        assert energies.e_z == dump * dump


def test_dump_saturates_far_outside_range():
    # At DUMP_SHIFT 10 a total of about 1.5 to 2 times 2^30 in magnitude has 22 bits from the guard bit
    # up that still read as a dump in range, so only bit 30 against the sign shows the clip. The first
    # and last totals are the inner edges of that band.
    cases = [
        ((3 << 29) - 512, 524287),
        (3 << 29, 524287),
        ((1 << 31) - 1, 524287),
        (-(1 << 31), -524288),
        (-(3 << 29) - 513, -524288),
    ]
    for total, dump in cases:
        totals = zero_totals()
        totals[9] = total
        energies = model.norm_energies(totals, 10)
        assert (energies.dumps[9], energies.dump_clipped) == (dump, True), total


def test_result_field_saturates():
    energies = model.Energies([], False, (32767 << 4) + 7, 0, 0)
    assert model.residual_fields(energies, 4)[2:] == (32767, 32767, False)
    energies = model.Energies([], False, (32767 << 4) + 8, 0, 0)
    assert model.residual_fields(energies, 4)[2:] == (32767, 32767, True)
    energies = model.Energies([], False, 40000, 7232, 40000)
    assert model.residual_fields(energies, 0)[2:] == (32767, 0, True)
    energies = model.Energies([], False, 40000, 7233, 40000)
    assert model.residual_fields(energies, 0)[2:] == (32767, 0, False)


def test_saturation_bit_from_each_step():
    stream = [0] * model.STREAM_LENGTH
    zero = [0] * BANDS
    settings = model.Settings(0, 0, 1, 1)
    assert model.pixel_result(zero, True, stream, settings).word == 1 << 30

    # 524287 squared over 2^24 rounds to 16384 whether or not the dump clipped
    wide = model.Settings(0, 24, 1, 1)
    totals = zero_totals()
    totals[0] = 1 << 19
    assert model.pixel_result(zero, False, stream, wide, totals=totals).word == 1 << 30 | 16384 << 15 | 16384
    totals[0] = (1 << 19) - 1
    assert model.pixel_result(zero, False, stream, wide, totals=totals).word == 16384 << 15 | 16384

    totals = zero_totals()
    totals[0] = 200
    word = model.pixel_result(zero, False, stream, settings, totals=totals).word
    assert word == 1 << 30 | 0x7FFF << 15 | 0x7FFF

    totals[0] = 181
    assert model.pixel_result(zero, False, stream, settings, totals=totals).word == 32761 << 15 | 32761


def test_residuals_clamp_at_zero():
    energies = model.Energies([], False, 100, 150, 200)
    assert model.residual_fields(energies, 0) == (0, 0, 0, 0, False)
    energies = model.Energies([], False, 200, 150, 250)
    assert model.residual_fields(energies, 0) == (50, 0, 50, 0, False)
    assert model.compare(50, 0, 65535, 1)
    assert not model.compare(0, 0, 0, 0)


def test_compare_is_strict():
    assert not model.compare(6, 5, 6, 5)
    assert model.compare(7, 5, 6, 5)
    assert not model.compare(32767, 32767, 65535, 65535)


def test_packing_order():
    assert model.stream_location(model.stream_index(0, 0)) == (0, 0, 0)
    assert model.stream_location(model.stream_index(1, 1)) == (0, 0, 2)
    assert model.stream_location(model.stream_index(2, 0)) == (0, 0, 3)
    assert model.stream_location(model.stream_index(2, 1)) == (0, 1, 0)
    assert model.stream_index(63, 32) == 2048
    assert model.stream_location(2048) == (1, 0, 0)
    assert model.stream_location(model.stream_index(127, 127)) == (4, 15, 3)
    assert model.stream_location(model.stream_index(BANDS, 0)) == (4, 16, 0)
    assert model.stream_location(model.stream_index(ROWS - 1, 127)) == (4, 399, 3)
    assert model.stream_schedule()[2048] == (63, 32)
    assert model.stream_schedule()[8256] == (128, 0)

    whitening = [[0] * BANDS for _ in range(BANDS)]
    basis = [[0] * BANDS for _ in range(BASIS)]
    whitening[2][0] = -2
    whitening[2][1] = 5
    whitening[63][32] = 0x1234
    basis[11][127] = -32768
    words = model.pack_words(model.coefficient_stream(whitening, basis))
    expected = [0] * model.WORDS
    expected[0] = 0xFFFE << 48
    expected[1] = 5
    expected[512] = 0x1234
    expected[2447] = 0x8000 << 48
    assert words == expected
    stream = model.unpack_stream(words)
    assert stream[3] == -2 and stream[4] == 5 and stream[9791] == -32768


def test_group_of_one_band_by_hand():
    # Only band 0 of pixel 3 differs from the mean, by 100.
    whitening = [[0] * BANDS for _ in range(BANDS)]
    basis = [[0] * BANDS for _ in range(BASIS)]
    whitening[0][0] = 300
    whitening[1][0] = -7
    basis[0][0] = 250
    basis[8][0] = 40
    words = model.pack_words(model.coefficient_stream(whitening, basis))
    means = [0] * BANDS + [1000] * BANDS
    beats = []
    for pixel in range(8):
        for band in range(BANDS):
            value = 1100 if (pixel, band) == (3, 0) else 1000
            beats.append((value, int(pixel == 7 and band == BANDS - 1)))
    settings = model.Settings(dump_shift=4, res_shift=6, thr_num=32, thr_den=31, mean_bank=1)
    outcome = model.run_stream(beats, means, words, settings)

    # z_0 = 30000 / 16 = 1875, z_1 = round(-43.75) = -44, p_0 = round(1562.5) = 1563, p_8 = 250
    result = outcome.results[3]
    assert result.energies.dumps[:2] == [1875, -44] and result.energies.dumps[128] == 1563
    assert result.energies.dumps[136] == 250
    assert (result.energies.e_z, result.energies.e_b, result.energies.e_bt) == (3517561, 2442969, 2505469)

    # R_b = round(1074592 / 64) = 16791, R_bt = round(1012092 / 64) = 15814, 16791 * 31 > 15814 * 32
    assert (result.r_b, result.r_bt, result.field_b, result.field_bt) == (1074592, 1012092, 16791, 15814)
    assert outcome.words() == [(0, False)] * 3 + [(0xA0CBBDC6, False)] + [(0, False)] * 3 + [(0, True)]


def test_framing_and_disable_fillers():
    words = [0] * model.WORDS
    means = [0] * (2 * BANDS)
    beats = []
    for pixel, bands, last in [(0, 128, 0), (1, 128, 0), (2, 128, 1), (3, 58, 1),
                               (4, 128, 0), (5, 128, 0), (6, 128, 0), (7, 128, 0), (8, 128, 1)]:
        beats += [(pixel, int(last and band == bands - 1)) for band in range(bands)]
    outcome = model.run_stream(beats, means, words, model.Settings(0, 0, 0, 0), lanes=4, end="disable")
    filler = (model.FILLER_WORD, True)
    assert outcome.words() == [(0, False), (0, False), (0, True), filler] + [(0, False)] * 4 + [filler]
    assert (outcome.dropped, outcome.framing_errors, outcome.groups) == (1, 1, 2)

    outcome = model.run_stream(beats, means, words, model.Settings(0, 0, 0, 0), lanes=4)
    assert len(outcome.results) == 8 and outcome.waiting == 1 and outcome.dropped == 0
