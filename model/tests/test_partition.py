import numpy

from model.arithmetic import (
    PHASE_TURN, estimate_beat, field, interpolate, pack_current_word, pack_phase_word,
    pack_previous_word, pack_weight_word, phasor, signed, symbol_beat, tracker_error,
    tracker_update, weight)
from model.partition import Partition

GAINS = (7, 14)


def enabled_partition(context, estimate=(8000, -4000), delay=0, parity=1):
    path = Partition(0)
    path.update(estimate_beat(context, 1, parity, delay, *estimate), 0, None)
    return path


def run_interval(path, cycle, trace, first_chip=0, parity=1):
    path.start_interval(cycle, first_chip, parity, 0, True)
    for step in range(120):
        path.step(cycle + step, GAINS, trace)
    return cycle + 120


def events(trace, kind, context):
    return [event for event in trace if event[0] == kind and event[2] == context]


def test_visit_right_after_free_slot_leaves_out_that_correction():
    context = 4
    path = enabled_partition(context)
    path.frequency[context] = 300
    trace = []
    cycle = run_interval(path, 0, trace)
    phase_before = path.phase[context]
    frequency_before = path.frequency[context]
    path.accept("sym", symbol_beat(context, 9000, 3000, 90, 90), cycle - 2)
    run_interval(path, cycle, trace)
    correction = events(trace, "correct", context)[0]
    visit = events(trace, "visit", context)[-1]
    assert correction[3] == cycle + 4
    assert visit[3] == cycle + 5
    assert visit[4] == (phase_before + frequency_before) % PHASE_TURN
    corrected_phase, corrected_frequency = correction[5], correction[6]
    assert corrected_phase != phase_before
    assert path.phase[context] == (corrected_phase + corrected_frequency) % PHASE_TURN


def test_later_visit_sees_correction():
    context = 8
    path = enabled_partition(context)
    trace = []
    cycle = run_interval(path, 0, trace)
    path.accept("sym", symbol_beat(context, 9000, 3000, 90, 90), cycle - 2)
    run_interval(path, cycle, trace)
    correction = events(trace, "correct", context)[0]
    visit = events(trace, "visit", context)[-1]
    assert correction[3] == cycle + 4
    assert visit[3] == cycle + 10
    assert visit[4] == (correction[5] + correction[6]) % PHASE_TURN


def tracker_weight_check(context, slot_offset, uses_latest):
    path = enabled_partition(context)
    path.frequency[context] = 2000
    trace = []
    cycle = run_interval(path, 0, trace)
    path.accept("sym", symbol_beat(context, 9000, 3000, 90, 90), cycle + slot_offset - 2)
    run_interval(path, cycle, trace)
    visits = events(trace, "visit", context)
    correction = events(trace, "correct", context)[0]
    assert correction[3] == cycle + slot_offset
    chosen = visits[-1] if uses_latest else visits[-2]
    other = visits[-2] if uses_latest else visits[-1]
    expected = tracker_error(9000, 3000, 90, 90, chosen[5], chosen[6])
    assert correction[4] == expected
    assert tracker_error(9000, 3000, 90, 90, other[5], other[6]) != expected


def test_tracker_skips_weight_of_visit_within_four_cycles():
    for context, slot in ((0, 4), (3, 4), (5, 9), (6, 9), (7, 9)):
        tracker_weight_check(context, slot, uses_latest=False)


def test_tracker_uses_weight_of_visit_five_cycles_back():
    for context, slot in ((0, 9), (3, 9), (4, 14), (6, 14)):
        tracker_weight_check(context, slot, uses_latest=True)


def test_switch_on_writes_both_estimates_and_clears_phase():
    context = 12
    path = enabled_partition(context, estimate=(1600, 800))
    path.phase[context] = 12345
    path.frequency[context] = -77
    path.update(estimate_beat(context, 0, 1, 9, -3200, 4800), 0, None)
    assert (path.previous_i[context], path.current_i[context]) == (100, -200)
    assert path.phase[context] == 12345
    path.update(estimate_beat(context, 1, 0, 7, 4000, -4000), 0, None)
    assert (path.previous_i[context], path.previous_q[context]) == (250, -250)
    assert (path.current_i[context], path.current_q[context]) == (250, -250)
    assert (path.phase[context], path.frequency[context]) == (0, 0)
    assert (path.delay[context], path.parity[context], path.enable[context]) == (7, 0, 1)


def test_switch_on_corrects_with_weight_zero_until_first_visit():
    context = 92
    path = enabled_partition(context)
    trace = []
    cycle = run_interval(path, 0, trace)
    former = events(trace, "visit", context)[-1]
    assert (former[5], former[6]) != (0, 0)
    path.update(estimate_beat(context, 0, 1, 0, 0, 0), cycle, None)
    cycle = run_interval(path, cycle, trace)

    path.accept("est", estimate_beat(context, 1, 1, 0, 4000, 2000), cycle - 2)
    path.accept("sym", symbol_beat(context, 9000, 3000, 90, 90), cycle + 7)
    path.accept("sym", symbol_beat(context, 9000, 3000, 90, 90), cycle + 117)
    after_switch_on = run_interval(path, cycle, trace)
    path.accept("sym", symbol_beat(context, 9000, 3000, 90, 90), after_switch_on + 2)
    run_interval(path, after_switch_on, trace)

    first_visit = events(trace, "visit", context)[-2]
    corrections = events(trace, "correct", context)
    assert first_visit[3] == cycle + 115
    assert [correction[3] for correction in corrections] == [cycle + 9, cycle + 119, after_switch_on + 4]
    assert [correction[4] for correction in corrections[:2]] == [0, 0]
    assert tracker_error(9000, 3000, 90, 90, former[5], former[6]) != 0
    assert corrections[2][4] == tracker_error(9000, 3000, 90, 90, first_visit[5], first_visit[6]) != 0


def test_lagging_parity_uses_current_estimate():
    context = 20
    path = enabled_partition(context, estimate=(1600, 0), parity=0)
    path.update(estimate_beat(context, 1, 0, 0, 3200, 0), 0, None)
    trace = []
    run_interval(path, 0, trace, first_chip=2000, parity=1)
    lagging = events(trace, "visit", context)[-1]
    assert lagging[5:] == weight(200, 0, *phasor(0))
    run_interval(path, 120, trace, first_chip=2000, parity=0)
    matching = events(trace, "visit", context)[-1]
    alpha = (2000 * 1639) >> 12
    assert matching[5:] == weight(interpolate(100, 200, alpha), 0, *phasor(0))


def test_estimate_waits_for_its_parity_and_symbol_goes_first():
    context = 30
    path = enabled_partition(context, parity=0)
    path.accept("est", estimate_beat(context, 1, 1, 0, 160, 0), 0)
    path.accept("sym", symbol_beat(context, 100, 0, 90, 0), 0)
    trace = []
    run_interval(path, 10, trace, parity=0)
    assert [event[0] for event in trace if event[0] != "visit"] == ["correct"]
    run_interval(path, 130, trace, parity=1)
    updates = events(trace, "update", context)
    assert updates and updates[0][3] == 134


def test_dropped_estimate_uses_free_slot():
    path = Partition(0)
    path.accept("est", estimate_beat(100, 1, 0, 0, 160, 0), 0)
    path.accept("est", estimate_beat(1, 1, 0, 0, 160, 0), 0)
    trace = []
    run_interval(path, 10, trace, parity=0)
    updates = events(trace, "update", 1)
    assert updates[0][3] == 19


def test_dropped_symbol_uses_free_slot():
    path = Partition(0)
    path.accept("sym", symbol_beat(96, 9000, 3000, 90, 90), 0)
    path.accept("est", estimate_beat(1, 1, 0, 0, 160, 0), 0)
    trace = []
    run_interval(path, 10, trace, parity=0)
    assert not events(trace, "correct", 96)
    assert path.phase == [0] * len(path.phase)
    updates = events(trace, "update", 1)
    assert updates[0][3] == 19


def test_dropped_chip_beat_uses_free_slot():
    path = Partition(0)
    path.accept("chip", (12 << 34) | (0 << 27) | 0x707070, 0)
    path.accept("chip", (2 << 34) | (0 << 27) | 0x717171, 0)
    trace = []
    path.start_interval(10, 0, 0, 0, True)
    for step in range(5):
        path.step(10 + step, GAINS, trace)
    assert path.chips[2][:3] == [0, 0, 0]
    for step in range(5, 10):
        path.step(10 + step, GAINS, trace)
    assert path.chips[2][:3] == [0x71, 0x71, 0x71]
    assert all(chip == 0 for row in path.chips[12:] for chip in row)


def test_chip_write_seen_by_later_visits_only():
    context = 16
    path = enabled_partition(context, estimate=(16000, 0))
    path.accept("chip", (2 << 34) | (0 << 27) | 0x707070, 0)
    trace = []
    path.start_interval(2, 0, 1, 0, True)
    for step in range(120):
        path.step(2 + step, GAINS, trace)
    assert path.chips[2][:3] == [0x70, 0x70, 0x70]
    assert path.interval is None


def test_sums_saturate_in_visit_order():
    path = Partition(0)
    contexts = [user * 8 + lane for user in range(12) for lane in range(4)]
    for context in contexts:
        estimate = -32768 if context == contexts[-1] else 32767
        path.update(estimate_beat(context, 1, 1, 0, estimate, 0), 0, None)
    for user in range(12):
        path.chips[user] = [0x70] * 128
    path.start_interval(0, 0, 1, 0, True)
    finished = None
    for step in range(120):
        finished = path.step(step, GAINS) or finished
    assert finished["sums"][0][0][0][0] == 32767 - 1791


def test_stored_words_hold_model_state():
    rng = numpy.random.default_rng(5)
    path = Partition(0)
    for _ in range(400):
        context = int(rng.integers(0, 96))
        beat = estimate_beat(context, int(rng.integers(0, 2)), int(rng.integers(0, 2)),
                             int(rng.integers(0, 256)), int(rng.integers(-32768, 32768)),
                             int(rng.integers(-32768, 32768)))
        path.update(beat, 0, None)
        error = int(rng.integers(-2 ** 26, 2 ** 26))
        path.phase[context], path.frequency[context] = tracker_update(
            path.phase[context], path.frequency[context], error, 7, 14)
    for context in range(96):
        word = pack_phase_word(path.phase[context], path.frequency[context])
        assert word < 2 ** 32
        assert field(word, 31, 12) == path.phase[context]
        assert signed(field(word, 11, 0), 12) == path.frequency[context]
        word = pack_current_word(path.current_i[context], path.current_q[context], path.delay[context])
        assert signed(field(word, 31, 20), 12) == path.current_i[context]
        assert signed(field(word, 19, 8), 12) == path.current_q[context]
        assert field(word, 7, 0) == path.delay[context]
        word = pack_previous_word(path.previous_i[context], path.previous_q[context],
                                  path.enable[context], path.parity[context])
        assert signed(field(word, 31, 20), 12) == path.previous_i[context]
        assert signed(field(word, 19, 8), 12) == path.previous_q[context]
        assert field(word, 7, 7) == path.enable[context]
        assert field(word, 6, 6) == path.parity[context]
        assert field(word, 5, 0) == 0
    for weight_i, weight_q in ((2047, -2048), (-1, 1)):
        word = pack_weight_word(weight_i, weight_q)
        assert (signed(field(word, 31, 20), 12), signed(field(word, 19, 8), 12)) == (weight_i, weight_q)
        assert field(word, 7, 0) == 0
