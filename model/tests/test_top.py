import pathlib

import pytest

from model import gen_cases
from model.arithmetic import estimate_beat, symbol_beat
from model.partition import ModelError
from model.top import (
    BACK_TO_BACK, BIST_FAIL, BIST_START, BIST_STATUS, CORE, CTRL, DELAY, FABRIC, GAIN, IDENT, IDENT_VALUE, POLL,
    READ, STATUS, WRITE, CORE_PERIOD_PS, FABRIC_PERIOD_PS, Registers, fabric_after, simulate)


def quiet_case(samples=600, delay=100):
    case = gen_cases.Case("quiet", 0, delay, seed=9)
    case.configure(gen_cases.SETUP_WRITES)
    lock = case.first_lock()
    case.resize(lock + samples)
    segment = case.slot_start(lock, 0)
    case.schedule(segment, case.count)
    return case, segment, lock


def run(case, extra=0):
    return simulate(case.stimulus(case.cycle(case.count) + 40 + extra), trace=True)


def test_lock_interval_and_ready_timing():
    case, segment, lock = quiet_case()
    lock_cycle = case.cycle(lock)
    case.beats["sym"].append((0, symbol_beat(5, 1000, 0, 90, 0)))
    result = run(case)
    assert result.locks == [(lock, lock_cycle + 1)]
    assert result.intervals[0][:2] == (lock, lock_cycle + 3)
    assert result.transfers["sym"] == [lock_cycle + 2]
    correction = [event for event in result.trace if event[0] == "correct"][0]
    slot = correction[3]
    assert slot >= lock_cycle + 6 and (slot - (lock_cycle + 3)) % 5 == 4
    assert slot - 5 < lock_cycle + 6


def test_symbol_latency_from_empty_queue():
    case, segment, lock = quiet_case()
    start = case.cycle(lock) + 3
    for offset in range(5):
        case.beats["sym"].append((start + 600 + 131 * offset, symbol_beat(offset, 1000, 0, 90, 0)))
    result = run(case)
    corrections = [event[3] for event in result.trace if event[0] == "correct"]
    for accepted, slot in zip(result.transfers["sym"], corrections):
        assert slot >= accepted + 4
        assert slot - 5 < accepted + 4
        assert (slot - start) % 5 == 4


def test_partition_queue_backpressure():
    case, segment, lock = quiet_case()
    start = case.cycle(lock) + 600
    for index in range(12):
        case.beats["sym"].append((start, symbol_beat(index, 1000, 0, 90, 0)))
    result = run(case)
    transfers = result.transfers["sym"]
    assert transfers[:8] == list(range(start, start + 8))
    assert transfers[8] > start + 8


def test_estimate_head_blocks_other_partitions():
    case, segment, lock = quiet_case(samples=300, delay=0)
    parity = segment["intervals"][0]["parity"]
    start = case.cycle(lock) + 400
    case.beats["est"].append((start, estimate_beat(0, 1, parity ^ 1, 0, 100, 0)))
    for index in range(12):
        case.beats["est"].append((start, estimate_beat(1 + index, 1, parity, 0, 100, 0)))
    case.beats["est"].append((start, estimate_beat((1 << 7) | 3, 1, parity, 0, 100, 0)))
    result = run(case)
    updates = [event for event in result.trace if event[0] == "update"]
    assert updates == []
    assert len(result.transfers["est"]) == 4 + 2 + 2


def test_slot_start_too_close_to_configuration_raises():
    case = gen_cases.Case("close", 0, 100, seed=9)
    case.configure(gen_cases.SETUP_WRITES)
    case.resize(300)
    case.operation(2000, WRITE, GAIN, 0x0305)
    case.slot_start(case.sample_after(2000 + 60), 0)
    with pytest.raises(ModelError, match="margin after a configuration write"):
        run(case)


def test_held_delay_write_opens_no_margin():
    case = gen_cases.Case("close", 0, 100, seed=9)
    case.configure(gen_cases.SETUP_WRITES)
    case.resize(300)
    case.operation(2000, WRITE, DELAY, 50)
    lock = case.sample_after(2000 + 60)
    case.slot_start(lock, 0)
    assert run(case).locks == [(lock, case.cycle(lock) + 1)]


def test_beats_around_an_unlock_raise():
    case, segment, lock = quiet_case()
    write = case.cycle(lock) + 2000
    case.operation(write, WRITE, CTRL, 0)
    case.beats["chip"].append((write + 20, 0))
    with pytest.raises(ModelError, match="around an unlock"):
        run(case)


def test_queued_beats_at_an_unlock_raise():
    case, segment, lock = quiet_case(delay=0)
    write = case.cycle(lock) + 2000
    case.operation(write, WRITE, CTRL, 0)
    parity = segment["intervals"][0]["parity"]
    case.beats["est"].append((write - 30, estimate_beat(0, 1, parity ^ 1, 0, 100, 0)))
    with pytest.raises(ModelError, match="queued when the timebase may unlock"):
        run(case)


def test_unlock_hides_uncertain_intervals_only():
    case, segment, lock = quiet_case()
    user = case.add_user(0, 1, strength=200.0)
    case.enable_all(case.cycle(lock), segment["intervals"][0]["parity"])
    write = next(interval["cycle"] for interval in segment["intervals"]
                 if interval["cycle"] > case.cycle(lock) + 4000) - 10
    case.prefill(segment)
    last = next(index for index, interval in enumerate(segment["intervals"]) if interval["cycle"] > write - 300)
    case.chips_for(segment, last_interval=last)
    case.operation(write, WRITE, CTRL, 0)
    case.antenna()
    result = run(case)
    write_sample = case.sample_after(write)
    assert all(result.care[write_sample - 60:write_sample])
    assert not all(result.care[write_sample:write_sample + 60])
    assert all(result.care[write_sample + 100:])


def test_write_waiting_on_poll_raises():
    case, segment, lock = quiet_case()
    case.operation(100, WRITE, GAIN, 5)
    with pytest.raises(ModelError, match="may wait on an earlier operation"):
        run(case)


def test_register_reads_follow_resets():
    case, segment, lock = quiet_case(samples=400)
    write = case.cycle(lock) + 2000
    case.operation(write, WRITE, CTRL, 0)
    case.operation(write + 300, WRITE, GAIN, 0x0305)
    release = case.reset(write + 400, CORE)
    case.operation(release, READ, STATUS, mask=3)
    case.operation(release + 20, READ, GAIN, mask=0x1F1F)
    release = case.reset(release + 400, FABRIC)
    high = case.resets[-1].high_ps()
    case.operation(case.access_cycle(high, 1), READ, GAIN, mask=0x1F1F)
    case.operation(case.access_cycle(high, 3), READ, GAIN, mask=0x1F1F)
    case.operation(release + 20, READ, CTRL, mask=1)
    result = run(case)
    reads = [operation.data for operation in result.operations if operation.kind == READ]
    assert reads[-5:] == [0, 0x0305, 0, 0x0E07, 0]


def test_fabric_release_ignores_two_cycles():
    case, segment, lock = quiet_case(samples=300)
    case.reset(case.cycle(lock) + 2000, FABRIC, offset=1700)
    high = case.resets[-1].high_ps()
    first = fabric_after(high)
    case.operation(case.access_cycle(high, 2), WRITE, GAIN, 0x0101)
    case.operation(case.access_cycle(high, 4), READ, GAIN, mask=0x1F1F)
    case.operation(case.access_cycle(high, 6), WRITE, GAIN, 0x0202)
    case.operation(case.access_cycle(high, 8), READ, GAIN, mask=0x1F1F)
    stimulus = case.stimulus(case.cycle(case.count) + 40)
    registers = Registers(stimulus)
    edges = [registers.address_edges[index] for index in range(len(stimulus.operations) - 4, len(stimulus.operations))]
    assert edges == [first + step * FABRIC_PERIOD_PS for step in (1, 3, 5, 7)]
    reads = [operation.data for operation in simulate(stimulus).operations if operation.kind == READ]
    assert reads[-2:] == [0x0E07, 0x0202]

    case.resets[-1].offset = first - FABRIC_PERIOD_PS - case.resets[-1].length - case.resets[-1].cycle * CORE_PERIOD_PS + 200
    with pytest.raises(ModelError, match="lies on a fabric edge"):
        Registers(case.stimulus(case.cycle(case.count) + 40))


def test_ident_is_constant_and_ignores_writes():
    assert (IDENT, IDENT_VALUE) == (0x1C, 0x5247_0102)
    case, segment, lock = quiet_case(samples=400)
    write = case.cycle(lock) + 2000
    case.operation(write, WRITE, GAIN, 0x0305)
    cycle = case.ident_writes(write + 100)
    others = ((STATUS, 1), (CTRL, 1), (DELAY, 0x3FF), (GAIN, 0x1F1F), (BIST_START, 0xFFFFFFFF),
              (BIST_FAIL, 0xFFFFFF))
    for address, mask in others:
        case.operation(cycle, READ, address, mask=mask)
        cycle += 10
    result = run(case)
    writes = [operation.data for operation in result.operations
              if operation.kind == WRITE and operation.address == IDENT]
    assert writes == list(gen_cases.IDENT_WRITES) and 0xFFFFFFFF in writes
    reads = [(operation.address, operation.data) for operation in result.operations if operation.kind == READ]
    assert reads[-11:] == [(IDENT, IDENT_VALUE)] * 5 + [
        (STATUS, 1), (CTRL, 1), (DELAY, 100), (GAIN, 0x0305), (BIST_START, 0), (BIST_FAIL, 0)]


def test_ident_reads_zero_only_in_ignored_transfers():
    case, segment, lock = quiet_case(samples=300)
    case.reset(case.cycle(lock) + 2000, FABRIC, offset=1700)
    high = case.resets[-1].high_ps()
    case.operation(case.access_cycle(high, 1), READ, IDENT)
    case.operation(case.access_cycle(high, 3), READ, IDENT)
    reads = [operation.data for operation in run(case).operations if operation.kind == READ]
    assert reads[-2:] == [0, IDENT_VALUE]


def test_samples_before_the_first_lock_pass_through():
    case, segment, lock = quiet_case(samples=200)
    case.antenna()
    result = run(case)
    before = range(lock - 1)
    assert all(result.care[index] for index in before)
    assert [result.output[index] for index in before] == [case.samples[index][2] for index in before]


def test_status_reads_lock():
    case, segment, lock = quiet_case(samples=400)
    lock_cycle = case.cycle(lock)
    case.operation(lock_cycle - 200, READ, STATUS, mask=3)
    case.operation(lock_cycle + 200, READ, STATUS, mask=3)
    result = run(case)
    reads = [operation.data for operation in result.operations if operation.kind == READ]
    assert reads[-2:] == [1, 3]

    case.operation(lock_cycle + 3, READ, STATUS, mask=3)
    with pytest.raises(ModelError, match="lock may change"):
        run(case)


def test_bist_result_and_margins():
    case, segment, lock = quiet_case(samples=900)
    write = case.cycle(lock) + 1000
    case.operation(write, WRITE, BIST_START, 1)
    case.operation(write + 6000, POLL, BIST_STATUS, 1, 1)
    case.operation(write + 6010, READ, BIST_FAIL, mask=0xFFFFFF)
    case.operation(write + 12500, READ, BIST_FAIL, mask=0xFFFFFF)
    case.operation(write + 13000, WRITE, BIST_START, 1)
    case.operation(write + 13200, READ, BIST_FAIL, mask=0xFFFFFF)
    case.bist_fault = 1 << 14
    result = run(case)
    reads = [operation.data for operation in result.operations if operation.kind == READ]
    assert reads[-3:] == [1 << 14, 1 << 14, 0]
    write_sample = case.sample_after(write)
    assert not any(result.care[write_sample:write_sample + 12000 // 20])

    case.slot_start(lock + 300, 1)
    with pytest.raises(ModelError, match="BIST run or its margin"):
        run(case)


def bist_case_with_fillers(samples=900):
    case, segment, lock = quiet_case(samples=samples)
    write = case.cycle(lock) + 1000
    case.operation(write, WRITE, BIST_START, 1)
    case.fill(write - 200, write + gen_cases.FILL_TAIL, 1, 0)
    return case, segment, lock, write


def test_fillers_are_held_across_a_bist_start():
    case, segment, lock, write = bist_case_with_fillers()
    relock = lock + 700
    case.slot_start(relock, 0)
    parity = case.schedule({"lock": relock, "parity": 0}, relock + 7)[0]["parity"]
    case.fills[0].beats["est"] = estimate_beat((1 << 7) | 127, 0, parity, 0, 0, 0)
    relock_cycle = case.cycle(relock)
    case.beats["sym"].append((relock_cycle, symbol_beat(5, 1000, 0, 90, 0)))
    result = run(case)
    assert result.locks[-1] == (relock, relock_cycle + 1)
    assert result.transfers["sym"] == [relock_cycle + 3]


def test_real_beat_queued_at_a_bist_start_raises():
    case, segment, lock, write = bist_case_with_fillers()
    parity = segment["intervals"][0]["parity"]
    case.beats["est"].append((write - 300, estimate_beat(0, 1, parity ^ 1, 0, 100, 0)))
    with pytest.raises(ModelError, match="real est beat is queued when a BIST start"):
        run(case)


def test_real_beat_in_a_filler_window_raises():
    case, segment, lock, write = bist_case_with_fillers()
    case.beats["chip"].append((write + 10, 0))
    with pytest.raises(ModelError, match="inside a filler window"):
        run(case)


def test_committed_cases_are_current(tmp_path):
    folder = pathlib.Path(gen_cases.CASES_FOLDER)
    for name in gen_cases.CASES:
        gen_cases.generate(name, tmp_path)
        for generated in sorted((tmp_path / name).iterdir()):
            committed = folder / name / generated.name
            assert committed.exists(), f"{name}/{generated.name} is not committed"
            assert committed.read_bytes() == generated.read_bytes(), f"{name}/{generated.name} is stale"


def reads_of(result, register):
    return [operation.data for operation in result.operations
            if operation.kind == READ and operation.address == register]


def test_delay_write_while_enabled_is_held():
    case, segment, lock = quiet_case(samples=400)
    cycle = case.cycle(lock) + 2000
    case.held_delay(cycle, 0x2AA)
    stimulus = case.stimulus(case.cycle(case.count) + 40)
    registers = Registers(stimulus)
    held = len(stimulus.operations) - 3
    assert registers.held_delays == [held]
    assert registers.address_edges[held + 1] == registers.address_edges[held] + 2 * FABRIC_PERIOD_PS
    assert [window.low for window, _ in registers.config if window.low > cycle] == []
    result = simulate(stimulus)
    assert reads_of(result, STATUS)[-1] == 1
    assert reads_of(result, DELAY) == [100]


def test_taken_delay_write_clears_core_ready_in_the_next_read():
    case, segment, lock = quiet_case(samples=400)
    cycle = case.cycle(lock) + 2000
    case.operation(cycle, WRITE, CTRL, 0)
    case.operation(cycle + 200, WRITE, DELAY, 0x1C3)
    case.operation(cycle + 201, READ, STATUS, mask=1)
    case.operation(cycle + 210, POLL, STATUS, 1, 1)
    case.operation(cycle + 300, READ, DELAY, mask=0x3FF)
    result = run(case)
    assert reads_of(result, STATUS)[-1] == 0
    assert reads_of(result, DELAY) == [0x1C3]


def test_back_to_back_ctrl_and_delay():
    case, segment, lock = quiet_case(samples=500)
    cycle = case.cycle(lock) + 2000

    # delay then CTRL 0 while enabled, CTRL 1 then delay, CTRL 0 then delay, delay then CTRL 1
    pairs = (((DELAY, 0x155), (CTRL, 0)), ((CTRL, 1), (DELAY, 0x0F0)), ((CTRL, 0), (DELAY, 0x3FF)),
             ((DELAY, 0x209), (CTRL, 1)))
    for first, second in pairs:
        case.back_to_back(cycle, first, second)
        case.operation(cycle + 10, READ, DELAY, mask=0x3FF)
        case.operation(cycle + 20, READ, CTRL, mask=1)
        cycle += 100
    stimulus = case.stimulus(case.cycle(case.count) + 40)
    registers = Registers(stimulus)
    pair_indices = [index for index, operation in enumerate(stimulus.operations) if operation.kind == BACK_TO_BACK]
    for index in pair_indices:
        assert registers.address_edges[index + 1] == registers.address_edges[index] + FABRIC_PERIOD_PS
    assert registers.held_delays == [pair_indices[0], pair_indices[1] + 1]
    result = simulate(stimulus)
    assert reads_of(result, DELAY) == [100, 100, 0x3FF, 0x209]
    assert reads_of(result, CTRL) == [0, 1, 0, 1]


def test_back_to_back_needs_a_single_transfer_behind_it():
    case, segment, lock = quiet_case(samples=300)
    cycle = case.cycle(lock) + 2000
    case.operation(cycle, BACK_TO_BACK, CTRL, 0)
    case.operation(cycle, POLL, STATUS, 1, 1)
    with pytest.raises(ModelError, match="no single transfer"):
        run(case)


def test_lock_takes_the_delay_written_while_stopped():
    case, segment, lock = quiet_case(samples=900)
    cycle = case.cycle(lock) + 4000
    case.operation(cycle, WRITE, DELAY, 0x2AA)
    case.back_to_back(cycle + 100, (CTRL, 0), (DELAY, 0x1C3))
    case.back_to_back(cycle + 200, (DELAY, 521), (CTRL, 1))
    relock = case.sample_after(cycle + 200 + gen_cases.LOCK_MARGIN)
    case.slot_start(relock, 1)
    case.antenna()
    result = run(case)
    assert [sample for sample, _ in result.locks] == [lock, relock]
    after = range(relock + 530, case.count)
    assert all(result.care[index] for index in after)
    assert [result.output[index] for index in after] == [case.samples[index - 521][2] for index in after]
    before = range(100, case.sample_after(cycle))
    assert [result.output[index] for index in before] == [case.samples[index - 100][2] for index in before]
