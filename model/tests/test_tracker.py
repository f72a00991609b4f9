import functools
import math

import numpy
import pytest

from model import partition as partition_module
from model.arithmetic import (
    CHIP_RATE_HZ, INTERVAL_CYCLES, PHASE_TURN, estimate_beat, symbol_beat, tracker_update, truncate)
from model.partition import Partition

SYMBOL_INTERVALS = 16 * 40 // INTERVAL_CYCLES
STEP_HZ = CHIP_RATE_HZ / 3 / PHASE_TURN


def run_loop(gains, offset, doppler_hz, symbols, noise, seed, shift=None):
    rng = numpy.random.default_rng(seed)
    path = Partition(0)
    path.update(estimate_beat(0, 1, 0, 0, 16000, 0), 0, None)
    if shift is not None:
        original = partition_module.tracker_update
        partition_module.tracker_update = functools.partial(tracker_update, shift=shift)
    cycle = 0
    frequencies = []
    errors = []
    try:
        for interval in range(symbols * 16 // 3 + 1):
            path.start_interval(cycle, 0, 1, 0, True)
            if interval % 16 in (0, 5, 10):
                air = interval * 3 / CHIP_RATE_HZ
                angle = offset + 2 * math.pi * doppler_hz * air
                decision = complex(rng.choice([-90, 90]), rng.choice([-90, 90]))
                value = 100 * decision * complex(math.cos(angle), math.sin(angle))
                value += complex(*rng.normal(0, noise, size=2))
                data = symbol_beat(0, int(round(value.real)), int(round(value.imag)),
                                   int(decision.real), int(decision.imag))
                path.accept("sym", data, cycle + 20)
                phase_error = angle - 2 * math.pi * path.phase[0] / PHASE_TURN
                errors.append(math.remainder(phase_error, 2 * math.pi))
                frequencies.append(path.frequency[0])
            for step in range(INTERVAL_CYCLES):
                path.step(cycle + step, gains)
            cycle += INTERVAL_CYCLES
    finally:
        if shift is not None:
            partition_module.tracker_update = original
    return numpy.array(frequencies), numpy.array(errors)


def test_default_shifts_converge_from_phase_and_frequency_offset():
    doppler = 300.0
    frequencies, errors = run_loop((7, 14), 0.8, doppler, 600, 600.0, seed=1)
    settled = slice(-200, None)
    assert abs(frequencies[settled].mean() * STEP_HZ - doppler) < 15
    assert numpy.sqrt((errors[settled] ** 2).mean()) < 0.1
    assert abs(errors[:5]).max() > 0.5


def test_negative_frequency_offset_converges():
    frequencies, errors = run_loop((7, 14), -0.5, -450.0, 600, 600.0, seed=2)
    assert abs(frequencies[-200:].mean() * STEP_HZ + 450.0) < 15
    assert numpy.sqrt((errors[-200:] ** 2).mean()) < 0.1


@pytest.mark.parametrize("ki", [18, 22])
def test_rounded_shifts_do_not_bias(ki):
    frequencies, errors = run_loop((7, ki), 0.0, 0.0, 600, 3000.0, seed=3)
    assert abs(frequencies[-200:].mean()) < 30
    assert abs(errors[-400:].mean()) < 0.01


@pytest.mark.parametrize("ki", [18, 22])
def test_truncated_shifts_bias(ki):
    frequencies, errors = run_loop((7, ki), 0.0, 0.0, 600, 3000.0, seed=3, shift=truncate)
    assert frequencies[-200:].mean() < -100
    assert errors[-400:].mean() > 0.012
