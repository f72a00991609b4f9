import math

from model.arithmetic import (
    RRC_TAPS, SINE, alpha, estimate_value, pack_current_word, pack_phase_word,
    pack_previous_word, pack_weight_word, phasor, rnd, rrc_reference, sat)


def test_sine_table_points():
    assert len(SINE) == 257
    assert SINE[0] == 0
    assert SINE[256] == 2047
    assert SINE[128] == 1447
    assert SINE[1] == 13
    for index, value in enumerate(SINE):
        assert abs(value - 2047 * math.sin(math.pi * index / 512)) <= 0.5


def test_phasor_quadrants():
    quarter = 1 << 18
    assert phasor(0) == (2047, 0)
    assert phasor(quarter) == (0, 2047)
    assert phasor(2 * quarter) == (-2047, 0)
    assert phasor(3 * quarter) == (0, -2047)
    for phase in range(0, 1 << 20, 4099):
        cosine, sine = phasor(phase)
        angle = 2 * math.pi * (phase >> 10) / 1024
        assert abs(cosine - 2047 * math.cos(angle)) <= 0.5
        assert abs(sine - 2047 * math.sin(angle)) <= 0.5


def test_rrc_table_matches_pulse():
    reference = rrc_reference()
    for stored, exact in zip(RRC_TAPS, reference):
        assert abs(stored - exact) <= 0.5
    assert RRC_TAPS[0] == 512


def test_rounding_and_saturation():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(7, 0) == 7
    assert sat(2048, 12) == 2047
    assert sat(-2049, 12) == -2048
    assert estimate_value(32767) == 2047
    assert estimate_value(-32768) == -2048
    assert estimate_value(-24) == -1


def test_alpha_range():
    assert alpha(0) == 0
    assert alpha(2559) == 1023
    assert all(alpha(chip) <= alpha(chip + 1) for chip in range(2559))


def test_stored_word_layouts():
    assert pack_phase_word(0xFFFFF, -1) == 0xFFFFFFFF
    assert pack_phase_word(0x12345, 0x678) == 0x12345678
    assert pack_current_word(-1, 0, 0xA5) == 0xFFF000A5
    assert pack_current_word(0x123, -2, 219) == 0x123FFEDB
    assert pack_previous_word(-2048, 2047, 1, 0) == 0x8007FF80
    assert pack_previous_word(0, 0, 0, 1) == 0x00000040
    assert pack_weight_word(-1, 1) == 0xFFF00100
    for value in (pack_current_word(2047, -2048, 255), pack_previous_word(2047, -2048, 1, 1)):
        assert value < 1 << 32
