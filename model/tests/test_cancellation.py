import numpy

from model import gen_cases
from model.arithmetic import pack_sample, unpack_sample
from model.top import simulate

MISALIGNMENT_CHIPS = 34


def single_user_case(seed):
    case = gen_cases.Case("cancel", 0, 600, seed=seed)
    case.configure(gen_cases.SETUP_WRITES)
    lock = case.first_lock()
    case.resize(lock + 1500)
    segment = case.slot_start(lock, 0)
    intervals = case.schedule(segment, case.count)
    user = case.add_user(1, 3, strength=350.0)
    user.offsets[:] = 0
    case.enable_all(case.cycle(lock), intervals[0]["parity"])
    case.prefill(segment)
    case.chips_for(segment)
    case.antenna()
    return case, lock


def powers(case, stimulus, result, first):
    data = numpy.array([unpack_sample(sample[2]) for sample in stimulus.samples], dtype=float)
    output = numpy.array([unpack_sample(word) for word in result.output], dtype=float)
    care = numpy.array(result.care, dtype=bool)
    indices = numpy.arange(first, len(care))
    assert care[indices].all()
    return (data[indices - case.delay] ** 2).mean(), (output[indices] ** 2).mean()


def test_true_channel_cancels_to_noise_floor():
    case, lock = single_user_case(11)
    stimulus = case.stimulus(case.cycle(case.count) + 40)
    result = simulate(stimulus)
    before, after = powers(case, stimulus, result, lock + case.delay + 40)
    floor = case.noise ** 2 + 2 / 12
    assert before > 10 * floor
    assert after < 1.1 * floor


def test_misaligned_chips_do_not_cancel():
    case, lock = single_user_case(11)
    shift = 2 * MISALIGNMENT_CHIPS
    samples = [list(sample) for sample in case.samples]
    for index in range(len(samples) - 1, shift - 1, -1):
        samples[index][2] = samples[index - shift][2]
    for index in range(shift):
        samples[index][2] = pack_sample([0, 0, 0, 0])
    case.samples = samples
    stimulus = case.stimulus(case.cycle(case.count) + 40)
    result = simulate(stimulus)
    before, after = powers(case, stimulus, result, lock + case.delay + shift + 40)
    assert after > 1.5 * (before - case.noise ** 2)
