import argparse
import math
import pathlib
import sys
import time

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model.arithmetic import (
    CHIP_BUFFER, CHIP_LEAD, MAX_DELAY, PARTITIONS,
    REGEN_LATENCY, SAMPLE_CYCLES, SLOT_SAMPLES, USERS, chip_beat, estimate_beat, pack_sample,
    rrc_taps, symbol_beat)
from model.top import (
    BACK_TO_BACK, BIST_FAIL, BIST_LIMIT, BIST_START, BIST_STATUS, BOTH, CORE, CTRL,
    BIST_LOCK_MARGIN, CORE_PERIOD_PS, CROSSING_WINDOW, DELAY, EDGE_MARGIN_PS, FABRIC, FABRIC_PERIOD_PS,
    GAIN, IDENT, IDENT_VALUE, LOCK_MARGIN, POLL, READ, STATUS, WRITE, Fill, Operation, Reset, Stimulus, cycle_at,
    fabric_after, fabric_distance, operation_cycle, simulate)

CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
CHIP_RATE = 3.84e6
SAMPLE_START = 100
SETUP_WRITES = 20

# BIST start writes put their address phase within 20 ps of this point of the core
# period, where every later fabric edge up to 40 cycles on stays 115 ps or more from a
# core edge, so any crossing that waits whole fabric and then whole core cycles turns
# different write cycles modulo 5 into different slot phases
BIST_POINT_PS = 3555
BIST_POINT_TOLERANCE_PS = 20

# filler beats run on past the latest cycle in which a BIST start can close the readies
FILL_TAIL = CROSSING_WINDOW + 100

MACROS = ("u_ctx_phase", "u_ctx_est_prev", "u_ctx_est_curr", "u_chip_even", "u_chip_odd")

# writes to IDENT: all ones, all zeros, the complement of its value and a checkerboard
IDENT_WRITES = (0xFFFFFFFF, 0x00000000, ~IDENT_VALUE & 0xFFFFFFFF, 0xA5A55A5A)


def global_context(partition, local):
    return (partition << 7) | local


def global_user(partition, local):
    return (partition << 4) | local


class User:

    def __init__(self, partition, local, delays, gains, rng):
        self.partition = partition
        self.local = local
        self.delays = delays
        self.gains = gains
        self.offsets = rng.uniform(-0.15, 0.15, size=(2, 4))
        self.doppler = numpy.zeros((2, 4))
        self.chips = {}
        self.rng = rng

    def chip(self, index):
        value = self.chips.get(index)
        if value is None:
            part_i, part_q = self.rng.choice([-5, -3, 3, 5], size=2)
            value = ((int(part_i) & 0xF) << 4) | (int(part_q) & 0xF)
            self.chips[index] = value
        return value

    def chip_value(self, index):
        value = self.chip(index)
        part_i = (value >> 4) - 16 if value >> 7 else value >> 4
        part_q = (value & 0xF) - 16 if value & 0x8 else value & 0xF
        return complex(part_i, part_q)

    def context(self, antenna, path):
        return global_context(self.partition, self.local * 8 + antenna * 4 + path)


class Case:

    def __init__(self, name, samples, delay, seed, gains=(7, 14)):
        self.name = name
        self.rng = numpy.random.default_rng(seed)
        self.delay = delay
        self.gains = gains
        self.count = samples
        self.samples = [[0, 0, 0] for _ in range(samples)]
        self.beats = {"chip": [], "sym": [], "est": []}
        self.operations = []
        self.resets = []
        self.users = []
        self.noise = 3.0
        self.segments = []
        self.bist_fault = None
        self.plusargs = []
        self.fills = []

    def cycle(self, sample):
        return SAMPLE_START + SAMPLE_CYCLES * sample

    def sample_after(self, cycle):
        return max(0, -(-(cycle - SAMPLE_START) // SAMPLE_CYCLES))

    def operation(self, cycle, kind, address, data=None, mask=0xFFFFFFFF):
        self.operations.append(Operation(cycle, kind, address, mask, data))

    def access_cycle(self, time, edge=1):
        return operation_cycle(fabric_after(time) + (edge - 1) * FABRIC_PERIOD_PS)

    def bist_write_cycle(self, earliest, residue):
        address = fabric_after(earliest * CORE_PERIOD_PS)
        while True:
            point = address % CORE_PERIOD_PS
            if abs(point - BIST_POINT_PS) <= BIST_POINT_TOLERANCE_PS and cycle_at(address) % 5 == residue:
                return operation_cycle(address)
            address += FABRIC_PERIOD_PS

    def back_to_back(self, cycle, first, second):
        self.operation(cycle, BACK_TO_BACK, first[0], first[1])
        self.operation(cycle, WRITE, second[0], second[1])

    # a DELAY write while CTRL enable is 1, with STATUS read in the next transfer, where a
    # transfer that the write started would hold core_ready at 0, and DELAY read behind it
    def held_delay(self, cycle, value):
        self.operation(cycle, WRITE, DELAY, value)
        self.operation(cycle + 1, READ, STATUS, mask=1)
        self.operation(cycle + 10, READ, DELAY, mask=0x3FF)
        return cycle + 20

    def ident_writes(self, cycle, spacing=10):
        self.operation(cycle, READ, IDENT)
        for value in IDENT_WRITES:
            cycle += spacing
            self.operation(cycle, WRITE, IDENT, value)
            cycle += spacing
            self.operation(cycle, READ, IDENT)
        return cycle + spacing

    def configure(self, cycle, enable=1):
        self.operation(cycle, WRITE, DELAY, self.delay)
        self.operation(cycle + SETUP_WRITES, WRITE, GAIN, self.gains[0] | (self.gains[1] << 8))
        self.operation(cycle + 2 * SETUP_WRITES, WRITE, CTRL, enable)
        self.operation(cycle + 3 * SETUP_WRITES, POLL, STATUS, 1, 1)
        self.operation(cycle + 4 * SETUP_WRITES, READ, GAIN, mask=0x1F1F)
        return cycle + 2 * SETUP_WRITES

    def slot_start(self, sample, parity):
        self.samples[sample][0] = 1
        self.samples[sample][1] = parity
        segment = {"lock": sample, "parity": parity}
        self.segments.append(segment)
        return segment

    def schedule(self, segment, end_sample):
        lock = segment["lock"]
        delay = segment.get("delay", self.delay)
        air = REGEN_LATENCY - delay
        first = lock if air % 2 == 0 else lock + 1
        intervals = []
        for sample in range(first, end_sample, 6):
            air_time = sample + REGEN_LATENCY - delay - lock
            slot, offset = divmod(air_time, SLOT_SAMPLES)
            intervals.append({
                "sample": sample, "cycle": self.cycle(sample) + 3,
                "chip": air_time // 2, "parity": (segment["parity"] + slot) & 1})
        segment["intervals"] = intervals
        return intervals

    def add_user(self, partition, local, paths=4, strength=60.0, delays=None):
        if delays is None:
            delays = sorted(int(value) for value in self.rng.choice(MAX_DELAY + 1, size=paths, replace=False))
            delays[0] = int(self.rng.integers(0, 8))
        profile = numpy.exp(-numpy.arange(paths) * 0.6)
        gains = numpy.zeros((2, 4), dtype=complex)
        for antenna in range(2):
            for path in range(paths):
                magnitude = strength * profile[path] * self.rng.uniform(0.7, 1.2)
                gains[antenna, path] = magnitude * numpy.exp(2j * math.pi * self.rng.uniform())
        user = User(partition, local, list(delays) + [0] * (4 - paths), gains, self.rng)
        user.paths = paths
        self.users.append(user)
        return user

    def estimate(self, user, antenna, path, cycle, enable=1, parity=0, scale=1.0, rotate=0.0):
        value = user.gains[antenna, path] * scale * numpy.exp(1j * rotate) * 16
        data = estimate_beat(user.context(antenna, path), enable, parity, user.delays[path],
                             int(round(value.real)), int(round(value.imag)))
        self.beats["est"].append((cycle, data))

    def enable_all(self, cycle, parity, enable=1, users=None, spread=0):
        contexts = []
        for user in users or self.users:
            for antenna in range(2):
                for path in range(user.paths):
                    contexts.append((user, antenna, path))
        order = sorted(contexts, key=lambda item: (item[0].local, item[1], item[2], item[0].partition))
        for index, (user, antenna, path) in enumerate(order):
            self.estimate(user, antenna, path, cycle + index * spread, enable, parity)

    def chips_for(self, segment, users=None, lead=CHIP_LEAD, first_interval=0, last_interval=None):
        intervals = segment["intervals"][first_interval:last_interval]
        for interval in intervals:
            block = interval["chip"] + lead
            cycle = interval["cycle"] - 2
            order = sorted(users or self.users, key=lambda user: (user.local, user.partition))
            for user in order:
                chips = [user.chip(block + offset) for offset in range(3)]
                data = chip_beat(global_user(user.partition, user.local), block % CHIP_BUFFER, chips)
                self.beats["chip"].append((cycle, data))

    def prefill(self, segment, users=None, lead=CHIP_LEAD, blocks=8):
        first = segment["intervals"][0]
        cycle = first["cycle"] - 2
        order = sorted(users or self.users, key=lambda user: (user.local, user.partition))
        for block in range(first["chip"] + lead - 3 * blocks, first["chip"] + lead, 3):
            for user in order:
                chips = [user.chip(block + offset) for offset in range(3)]
                data = chip_beat(global_user(user.partition, user.local), block % CHIP_BUFFER, chips)
                self.beats["chip"].append((cycle, data))

    def symbol(self, user, antenna, path, cycle, segment, amplitude=100.0, noise=2.0):
        air = (self.sample_after(cycle) - segment["lock"]) * 0.5 / CHIP_RATE
        angle = (numpy.angle(user.gains[antenna, path]) + user.offsets[antenna, path]
                 + 2 * math.pi * user.doppler[antenna, path] * air)
        decision = complex(self.rng.choice([-90, 90]), self.rng.choice([-90, 90]))
        value = amplitude * decision * numpy.exp(1j * angle)
        value += complex(*self.rng.normal(0, noise * amplitude, size=2))
        data = symbol_beat(user.context(antenna, path), int(round(value.real)), int(round(value.imag)),
                           int(decision.real), int(decision.imag))
        self.beats["sym"].append((cycle, data))

    def symbols_for(self, segment, start, end, period=640, users=None):
        contexts = []
        for user in users or self.users:
            for antenna in range(2):
                for path in range(user.paths):
                    contexts.append((user, antenna, path))
        contexts.sort(key=lambda item: (item[0].local, item[1], item[2], item[0].partition))
        spacing = period / max(1, len(contexts))
        cycle = start
        while cycle < end:
            for index, (user, antenna, path) in enumerate(contexts):
                when = int(cycle + index * spacing)
                if when < end:
                    self.symbol(user, antenna, path, when, segment)
            cycle += period

    def antenna(self, segments=None):
        taps = numpy.array(rrc_taps(), dtype=float) / 8192.0
        signal = numpy.zeros((self.count, 2), dtype=complex)
        segments = segments or self.segments
        for segment in segments:
            lock = segment["lock"]
            start = segment.get("from", 0)
            stop = segment.get("until", self.count)
            span = stop - start
            for user in self.users:
                for antenna in range(2):
                    for path in range(user.paths):
                        delay = user.delays[path]
                        impulses = numpy.zeros(span + 32, dtype=complex)
                        for offset in range(span + 32):
                            air = start - 12 + offset - lock - delay
                            if air % 2 == 0:
                                impulses[offset] = user.chip_value(air // 2)
                        seconds = (numpy.arange(span + 32) + start - 12 - lock) * 0.5 / CHIP_RATE
                        rotation = numpy.exp(1j * (user.offsets[antenna, path]
                                                   + 2 * math.pi * user.doppler[antenna, path] * seconds))
                        gain = user.gains[antenna, path] * 2047 / 2048 / 8
                        shaped = numpy.convolve(impulses * rotation * gain, taps, mode="same")
                        signal[start:stop, antenna] += shaped[12:12 + span]
        noise = self.rng.normal(0, self.noise, size=(self.count, 4))
        for index in range(self.count):
            parts = []
            for antenna in range(2):
                value = signal[index, antenna]
                parts.append(value.real + noise[index, 2 * antenna])
                parts.append(value.imag + noise[index, 2 * antenna + 1])
            parts = [max(-128, min(127, int(round(part)))) for part in parts]
            self.samples[index][2] = pack_sample(parts)

    def first_lock(self):
        return self.sample_after(2 * SETUP_WRITES + LOCK_MARGIN + 200)

    def resize(self, count):
        if count > len(self.samples):
            self.samples += [[0, 0, 0] for _ in range(count - len(self.samples))]
        self.samples = self.samples[:count]
        self.count = count

    def reset(self, cycle, which, offset=1000, length=60000):
        if which & FABRIC:
            start = offset
            while fabric_distance(cycle * CORE_PERIOD_PS + offset + length) < EDGE_MARGIN_PS:
                offset += 700
                if offset > 3100:
                    offset -= 2800
                if offset == start:
                    raise ValueError("no reset offset clears the fabric edges")
        reset = Reset(cycle, which, offset, length)
        self.resets.append(reset)
        return reset.release_cycle()

    def next_segment(self, lock, parity, delay=None):
        previous = self.segments[-1]
        previous.setdefault("until", lock)
        segment = self.slot_start(lock, parity)
        segment["from"] = previous["until"]
        if delay is not None:
            segment["delay"] = delay
        self.schedule(segment, self.count)
        return segment

    def link_segments(self):
        for index, segment in enumerate(self.segments):
            if index + 1 < len(self.segments):
                segment.setdefault("until", self.segments[index + 1]["lock"])
            else:
                segment.setdefault("until", self.count)
            if index:
                segment.setdefault("from", self.segments[index - 1]["until"])

    def parity_at(self, segment, cycle):
        for interval in segment["intervals"]:
            if interval["cycle"] >= cycle:
                return interval["parity"]
        return segment["intervals"][-1]["parity"]

    def traffic(self, segment, start, stop, enable=True, estimates_only_at_start=False):
        if enable:
            self.enable_all(start, self.parity_at(segment, start))
        intervals = segment["intervals"]
        first = next(index for index, interval in enumerate(intervals) if interval["cycle"] - 2 >= start)
        last = next((index for index, interval in enumerate(intervals) if interval["cycle"] - 2 >= stop),
                    len(intervals))
        first_interval = intervals[first]
        self.prefill({"intervals": [first_interval]})
        self.chips_for(segment, first_interval=first, last_interval=last)
        self.symbols_for(segment, start + 1400, stop)

    def fill(self, first, last, partition, parity):
        beats = {
            "chip": chip_beat(global_user(partition, 15), 0, [0, 0, 0]),
            "sym": symbol_beat(global_context(partition, 127), 0, 0, 0, 0),
            "est": estimate_beat(global_context(partition, 127), 0, parity, 0, 0, 0)}
        self.fills.append(Fill(first, last, beats))

    def reenable(self, segment, cycle):
        parity = self.parity_at(segment, cycle)
        self.enable_all(cycle, parity, enable=0)
        self.enable_all(cycle + 1, parity, enable=1)

    def sweep_corrections(self, segment, users, start):
        intervals = [interval for interval in segment["intervals"] if interval["cycle"] >= start]
        targets = []
        for round_index in range(5):
            shift = round_index - 2
            for context_index in range(8):
                interval = intervals[round_index * 8 + context_index]
                for user in users:
                    antenna, path = divmod(context_index, 4)
                    local = user.local * 8 + antenna * 4 + path
                    visit = 5 * (local // 4) + local % 4
                    slot = interval["cycle"] + visit + (4 - path) + 5 * shift
                    targets.append((slot - 4, user, antenna, path))
        targets.sort(key=lambda item: item[0])
        previous = -1
        for offer, user, antenna, path in targets:
            if offer <= previous:
                raise ValueError("correction sweep offers collide")
            self.symbol(user, antenna, path, offer, self.segments[-1])
            previous = offer
        return intervals[40]["cycle"]

    def stimulus(self, last_cycle):
        beats = {stream: sorted(values, key=lambda item: item[0]) for stream, values in self.beats.items()}
        operations = sorted(self.operations, key=lambda operation: operation.cycle)
        resets = sorted(self.resets, key=lambda reset: reset.cycle)
        return Stimulus([tuple(sample) for sample in self.samples], SAMPLE_START, last_cycle,
                        beats, operations, resets, self.bist_fault, self.fills)


def write_case(folder, stimulus, result, plusargs=()):
    folder.mkdir(parents=True, exist_ok=True)
    lines = {
        "meta.hex": [len(stimulus.samples), len(stimulus.beats["chip"]), len(stimulus.beats["sym"]),
                     len(stimulus.beats["est"]), len(result.operations), len(stimulus.resets),
                     stimulus.first_sample_cycle, stimulus.last_cycle, len(stimulus.fills)],
    }
    files = {"meta.hex": [f"{value:08x}" for value in lines["meta.hex"]]}
    files["ant.hex"] = [f"{(start << 33) | (parity << 32) | data:09x}" for start, parity, data in stimulus.samples]
    for stream in ("chip", "sym", "est"):
        files[f"{stream}.hex"] = [f"{(cycle << 64) | data:024x}" for cycle, data in stimulus.beats[stream]]
    files["ahb.hex"] = [
        f"{(operation.cycle << 96) | (operation.kind << 92) | (operation.address << 64) | (operation.mask << 32) | ((operation.data or 0) & 0xFFFFFFFF):032x}"
        for operation in result.operations]
    files["rst.hex"] = [f"{(reset.cycle << 64) | (reset.which << 62) | (reset.offset << 32) | reset.length:024x}"
                        for reset in stimulus.resets]
    if stimulus.fills:
        files["fill.hex"] = [
            f"{(fill.first << 224) | (fill.last << 192) | (fill.beats['chip'] << 128) | (fill.beats['sym'] << 64) | fill.beats['est']:064x}"
            for fill in stimulus.fills]
    elif (folder / "fill.hex").exists():
        (folder / "fill.hex").unlink()
    files["out.hex"] = [f"{(care << 32) | data:09x}" for data, care in zip(result.output, result.care)]
    for name, content in files.items():
        (folder / name).write_text("".join(line + "\n" for line in content))
    plusargs_file = folder / "plusargs"
    if plusargs:
        plusargs_file.write_text("".join(argument + "\n" for argument in plusargs))
    elif plusargs_file.exists():
        plusargs_file.unlink()


def workload():
    delay = 1000
    case = Case("workload", 0, delay, seed=1)
    case.configure(SETUP_WRITES)
    lock = case.first_lock()
    case.resize(lock + 1320)
    segment = case.slot_start(lock, 0)
    intervals = case.schedule(segment, case.count)
    for partition in range(PARTITIONS):
        for local in range(USERS):
            case.add_user(partition, local, strength=90.0 if local == 2 * partition else 18.0)
    for user in case.users:
        user.doppler[:] = case.rng.uniform(-60, 60, size=(2, 4))
        if user.local == 2 * user.partition:
            user.offsets[:] = case.rng.choice([-0.5, 0.5], size=(2, 4))
            user.doppler[:] = case.rng.choice([-250.0, 250.0], size=(2, 4))

    lock_cycle = case.cycle(lock)
    case.operation(lock_cycle - 300, READ, STATUS, mask=3)
    case.operation(lock_cycle + 300, READ, STATUS, mask=3)
    current = intervals[0]["parity"]
    case.enable_all(lock_cycle, current)
    case.prefill(segment)
    case.chips_for(segment)
    boundary = next(interval for interval in intervals if interval["parity"] != current)
    case.symbols_for(segment, lock_cycle + 1400, case.cycle(case.count) - 200)
    case.enable_all(boundary["cycle"] - 900, boundary["parity"])
    case.antenna()
    return case, case.cycle(case.count) + 40


def tracker():
    case = Case("tracker", 0, 300, seed=2)
    case.configure(SETUP_WRITES)
    lock = case.first_lock()
    case.resize(lock + 1900)
    segment = case.slot_start(lock, 1)
    intervals = case.schedule(segment, case.count)
    tracked = []
    for partition, local in ((0, 0), (1, 5), (2, 11), (3, 7)):
        user = case.add_user(partition, local, strength=700.0)
        user.offsets[:] = case.rng.choice([-0.6, -0.4, 0.4, 0.6], size=(2, 4))
        user.doppler[:] = case.rng.choice([-300.0, -150.0, 150.0, 300.0], size=(2, 4))
        tracked.append(user)
    for partition in range(PARTITIONS):
        for local in (2, 3):
            case.add_user(partition, local, strength=25.0)

    lock_cycle = case.cycle(lock)
    case.enable_all(lock_cycle, intervals[0]["parity"])
    case.prefill(segment)
    case.chips_for(segment)
    sweep_start = lock_cycle + 1400
    sweep_end = case.sweep_corrections(segment, tracked, sweep_start)
    case.symbols_for(segment, sweep_end + 200, case.cycle(case.count) - 200, users=tracked)
    case.antenna()
    return case, case.cycle(case.count) + 40


def delays():
    case = Case("delays", 0, 400, seed=3)
    case.configure(SETUP_WRITES)
    lock = case.first_lock()
    case.resize(lock + 1130)
    segment = case.slot_start(lock, 0)
    intervals = case.schedule(segment, case.count)
    target = case.add_user(1, 5, strength=120.0, delays=[0, 1, MAX_DELAY, MAX_DELAY + 1])
    target.offsets[:] = 0
    for partition in (0, 2, 3):
        for local in range(0, USERS, 3):
            case.add_user(partition, local, strength=15.0)
    others = [user for user in case.users if user is not target]

    lock_cycle = case.cycle(lock)
    stop = lock_cycle + 14000
    last = next(index for index, interval in enumerate(intervals) if interval["cycle"] - 2 >= stop)
    case.enable_all(lock_cycle, intervals[0]["parity"])
    case.prefill(segment)
    case.chips_for(segment, last_interval=last)
    case.symbols_for(segment, lock_cycle + 1400, stop - 200, users=others)

    # DELAY written in traffic is held
    case.operation(lock_cycle + 3000, READ, DELAY, mask=0x3FF)
    case.held_delay(lock_cycle + 3010, 0x2AA)

    # CTRL and DELAY back to back in both orders, after the traffic
    cycle = stop + 300
    case.back_to_back(cycle, (DELAY, 0x155), (CTRL, 0))
    case.operation(cycle + 10, READ, DELAY, mask=0x3FF)
    case.operation(cycle + 20, READ, CTRL, mask=1)
    cycle += 100
    case.back_to_back(cycle, (CTRL, 1), (DELAY, 0x0F0))
    case.operation(cycle + 10, READ, DELAY, mask=0x3FF)
    cycle += 100
    case.back_to_back(cycle, (CTRL, 0), (DELAY, 0x3FF))
    case.operation(cycle + 10, READ, DELAY, mask=0x3FF)

    # a DELAY write alone starts a transfer while CTRL enable is 0
    cycle += 100
    case.operation(cycle, WRITE, DELAY, 0x1C3)
    case.operation(cycle + 1, READ, STATUS, mask=1)
    case.operation(cycle + 10, POLL, STATUS, 1, 1)
    case.operation(cycle + 100, READ, DELAY, mask=0x3FF)

    # the delay that the next lock takes
    delay = 521
    cycle += 200
    case.back_to_back(cycle, (DELAY, delay), (CTRL, 1))
    case.operation(cycle + 10, READ, DELAY, mask=0x3FF)
    case.operation(cycle + 20, POLL, STATUS, 1, 1)

    lock = case.sample_after(cycle + LOCK_MARGIN + 100)
    segment = case.next_segment(lock, 1, delay)
    lock_cycle = case.cycle(lock)
    case.reenable(segment, lock_cycle)
    start = lock_cycle + 1200
    stop = start + 4400
    intervals = segment["intervals"]
    first = next(index for index, interval in enumerate(intervals) if interval["cycle"] - 2 >= start)
    last = next(index for index, interval in enumerate(intervals) if interval["cycle"] - 2 >= stop)
    case.prefill({"intervals": [intervals[first]]})
    case.chips_for(segment, first_interval=first, last_interval=last)
    case.symbols_for(segment, start + 1400, stop - 200, users=others)
    case.held_delay(start + 2000, 0)
    case.resize(case.sample_after(stop + 400))
    case.link_segments()
    case.antenna()
    return case, case.cycle(case.count) + 40


def estimates():
    case = Case("estimates", 0, 200, seed=4)
    case.configure(SETUP_WRITES)
    lock = case.first_lock()
    case.resize(lock + 1100)
    segment = case.slot_start(lock, 0)
    intervals = case.schedule(segment, case.count)
    for partition in range(PARTITIONS):
        for local in range(USERS):
            case.add_user(partition, local, strength=15.0)
    lock_cycle = case.cycle(lock)
    current = intervals[0]["parity"]
    late = case.users[5]
    switched = case.users[17]
    toggled = case.users[30]
    case.enable_all(lock_cycle, current, users=[user for user in case.users if user is not switched])
    case.prefill(segment)
    case.chips_for(segment)
    case.symbols_for(segment, lock_cycle + 1400, case.cycle(case.count) - 200)

    toggle_cycle = lock_cycle + 2000
    for antenna in range(2):
        for path in range(toggled.paths):
            case.estimate(toggled, antenna, path, toggle_cycle, 0, current, scale=0.5, rotate=1.0)
            case.estimate(toggled, antenna, path, toggle_cycle + 200, 1, current, scale=1.0)

    queued = lock_cycle + 2600
    for antenna in range(2):
        for path in range(switched.paths):
            for repeat in range(3):
                case.symbol(switched, antenna, path, queued + 8 * path + repeat, segment)
            case.estimate(switched, antenna, path, queued + 8 * path + 1, 1, current)
    case.beats["est"].append((queued + 300, estimate_beat(global_context(2, 100), 1, current, 3, 500, 500)))
    case.beats["sym"].append((queued + 301, symbol_beat(global_context(1, 99), 9000, 3000, 90, 90)))
    case.beats["chip"].append((queued + 302, chip_beat(global_user(3, 13), 5, [0x77, 0x77, 0x77])))

    boundary = next(interval for interval in intervals if interval["parity"] != current)
    early = [user for user in case.users if user is not late]
    case.enable_all(boundary["cycle"] - 600, boundary["parity"], users=early)
    case.enable_all(boundary["cycle"] + 4000, boundary["parity"], users=[late])
    ignored = lock + 400
    case.samples[ignored][0] = 1
    case.samples[ignored][1] = 1
    case.antenna()
    return case, case.cycle(case.count) + 40


def updates():
    case = Case("updates", 0, 1000, seed=8)
    case.configure(SETUP_WRITES)
    case.operation(SETUP_WRITES + 30, READ, CTRL, mask=1)
    lock = case.first_lock()
    case.resize(lock + 1400)
    segment = case.slot_start(lock, 0)
    intervals = case.schedule(segment, case.count)
    for partition in range(PARTITIONS):
        for local in (0, 5, 10):
            user = case.add_user(partition, local, strength=400.0)
            user.offsets[:] = case.rng.choice([-0.5, 0.5], size=(2, 4))
            user.doppler[:] = case.rng.choice([-200.0, 200.0], size=(2, 4))
    lock_cycle = case.cycle(lock)
    current = intervals[0]["parity"]
    case.enable_all(lock_cycle, current)
    case.prefill(segment)
    case.chips_for(segment)
    case.symbols_for(segment, lock_cycle + 1400, case.cycle(case.count) - 200)

    # switch-on after the tracker has moved phase and frequency
    toggled = case.users[4]
    toggle_cycle = lock_cycle + 9000
    for antenna in range(2):
        for path in range(toggled.paths):
            case.estimate(toggled, antenna, path, toggle_cycle, 0, current)
            case.estimate(toggled, antenna, path, toggle_cycle + 1, 1, current)

    # new estimates for the next slot that differ from the stored ones, so the weights move
    # across the slot
    boundary = next(interval for interval in intervals if interval["parity"] != current)
    for user in case.users:
        user.gains *= 1.25 * numpy.exp(0.9j)
    case.enable_all(boundary["cycle"] - 600, boundary["parity"])

    # a late update with one for the slot after right behind it, which waits at the head
    late = boundary["cycle"] + 2000
    case.estimate(case.users[0], 0, 0, late, 1, boundary["parity"], scale=0.6, rotate=-0.7)
    case.estimate(case.users[0], 1, 0, late + 1, 1, current)
    case.antenna()
    return case, case.cycle(case.count) + 40


def bist_case(name, fault, seed):
    case = Case(name, 0, 120, seed=seed)
    case.configure(SETUP_WRITES)
    lock = case.first_lock()
    for partition in range(PARTITIONS):
        for local in (0, 4, 9):
            case.add_user(partition, local, strength=25.0)
    if fault:
        case.bist_fault = 0
        for entry in fault:
            instance = entry.split(":")[0]
            partition, macro = instance.split(".")
            case.bist_fault |= 1 << (5 * int(partition[len("u_path"):]) + MACROS.index(macro))
        case.plusargs.append("+fault=" + ",".join(fault))
    traffic = 4200
    runs = 5
    run_span = 1000 + CROSSING_WINDOW + BIST_LIMIT + BIST_LOCK_MARGIN + 200
    case.resize(lock + (runs * (traffic + run_span) + traffic) // SAMPLE_CYCLES + 10)
    parity = 0
    for run in range(runs):
        segment = case.slot_start(lock, parity)
        case.schedule(segment, case.count)
        lock_cycle = case.cycle(lock)
        stop = lock_cycle + traffic
        case.traffic(segment, lock_cycle, stop)
        # IDENT written in traffic after the first run's result, with every other register read behind it
        if run == 1:
            cycle = case.ident_writes(lock_cycle + 1000)

            # STATUS three fabric cycles after a write to IDENT, while a configuration transfer, had the
            # write started one, would still hold core_ready at 0
            case.operation(cycle, WRITE, IDENT, 0xFFFFFFFF)
            case.operation(cycle + 4, READ, STATUS, mask=3)
            cycle += 14
            for address, mask in ((CTRL, 1), (DELAY, 0x3FF), (GAIN, 0x1F1F), (BIST_START, 0xFFFFFFFF),
                                  (BIST_FAIL, 0xFFFFFF)):
                case.operation(cycle, READ, address, mask=mask)
                cycle += 10

            # DELAY written while enabled is held, so the relock after the run keeps the delay
            case.held_delay(cycle, ~case.delay & 0x3FF)
        write = case.bist_write_cycle(stop + 40, run)
        case.operation(write, WRITE, BIST_START, 1)
        case.operation(write + 100, READ, BIST_FAIL, mask=0xFFFFFF)

        # and during the run, ahead of the BIST_STATUS poll
        if run == 1:
            cycle = case.ident_writes(write + 200)
            case.held_delay(cycle, 0x2AA)
        case.operation(write + 6000, POLL, BIST_STATUS, 1, 1)
        case.operation(write + 6010, READ, BIST_FAIL, mask=0xFFFFFF)
        segment["until"] = case.sample_after(write)
        lock = case.sample_after(write + CROSSING_WINDOW + BIST_LIMIT + BIST_LOCK_MARGIN + 20)
        parity ^= 1
        relock = case.schedule({"lock": lock, "parity": parity}, lock + 7)[0]
        case.fill(stop, write + FILL_TAIL, run % PARTITIONS, relock["parity"])
    segment = case.slot_start(lock, parity)
    segment["from"] = case.segments[-2]["until"]
    case.schedule(segment, case.count)
    lock_cycle = case.cycle(lock)
    case.traffic(segment, lock_cycle, lock_cycle + traffic)
    last_cycle = lock_cycle + traffic + 400
    case.resize(case.sample_after(last_cycle - 40))
    case.link_segments()
    case.antenna()
    return case, last_cycle


def bist():
    return bist_case("bist", None, seed=5)


# Every fault lies in words that no visit reads at N = 3, so traffic is unchanged. The coupled
# words differ in address bit 6 only. A write of 0 to the higher word clears the lower, which
# only the second descending element of March C- sees, and a write of 1 to the lower sets the
# higher, which only the first ascending element sees. The disturbed bit flips on a write of 0
# through port B over a 0, which only the first element of the port B pass makes, since the pass
# through port A leaves every word 0. The sweep after each run flips it again, so the next run
# starts with a 1 there, and a port B write before the port B pass clears it unseen.
PLANTED_FAULTS = (
    "u_path2.u_ctx_phase:write_a:230:5:1",
    "u_path2.u_ctx_est_prev:write_b:250:12:1",
    "u_path2.u_ctx_est_curr:couple:230:9:0:166",
    "u_path2.u_chip_even:stuck:200:3:0",
    "u_path2.u_chip_odd",
    "u_path0.u_ctx_phase:couple:167:20:1:231",
    "u_path0.u_chip_even:write_a:220:30:1",
    "u_path0.u_chip_odd:write_b:210:0:1",
    "u_path0.u_ctx_est_curr:disturb_b:142:14:0",
)


def bist_fault():
    return bist_case("bist_fault", PLANTED_FAULTS, seed=6)


def resets():
    case = Case("resets", 0, 150, seed=7, gains=(6, 13))
    case.configure(SETUP_WRITES)
    for partition in range(PARTITIONS):
        for local in (1, 6, 10):
            case.add_user(partition, local, strength=25.0)
    for user in case.users:
        user.doppler[:] = case.rng.uniform(-200, 200, size=(2, 4))
    case.resize(3000)
    traffic = 3000

    lock = case.first_lock()
    segment = case.slot_start(lock, 0)
    case.schedule(segment, case.count)
    lock_cycle = case.cycle(lock)
    case.traffic(segment, lock_cycle, lock_cycle + traffic + 400, estimates_only_at_start=True)
    case.operation(lock_cycle + 200, READ, STATUS, mask=3)

    core_cycle = case.cycle(lock + (traffic + 200) // SAMPLE_CYCLES) + 1
    release = case.reset(core_cycle, CORE)
    case.operation(case.access_cycle(case.resets[-1].high_ps()), READ, STATUS, mask=3)
    case.operation(release + 60, POLL, STATUS, 1, 1)
    segment["until"] = case.sample_after(core_cycle)
    early = case.sample_after(release + 200)
    case.samples[early][0] = 1
    case.samples[early][1] = 0
    lock = case.sample_after(release + LOCK_MARGIN + 100)
    segment = case.next_segment(lock, 1)
    lock_cycle = case.cycle(lock)
    case.traffic(segment, lock_cycle, lock_cycle + traffic)

    fabric_cycle = lock_cycle + traffic + 300
    release = case.reset(fabric_cycle, FABRIC, offset=2300)
    high = case.resets[-1].high_ps()
    case.operation(case.access_cycle(high), READ, GAIN, mask=0x1F1F)
    case.operation(case.access_cycle(high, 3), READ, GAIN, mask=0x1F1F)
    case.operation(release + 300, READ, STATUS, mask=3)
    restart = case.configure(release + 400)
    lock = case.sample_after(restart + LOCK_MARGIN + 100)
    segment = case.next_segment(lock, 0)
    lock_cycle = case.cycle(lock)
    case.reenable(segment, lock_cycle)
    case.traffic(segment, lock_cycle + 1200, lock_cycle + 1200 + traffic, enable=False)

    both_cycle = case.cycle(case.sample_after(lock_cycle + 1200 + traffic - 400)) + 3
    release = case.reset(both_cycle, BOTH, offset=3000)
    high = case.resets[-1].high_ps()
    case.operation(case.access_cycle(high), READ, STATUS, mask=3)
    case.operation(case.access_cycle(high, 3), READ, GAIN, mask=0x1F1F)
    segment["until"] = case.sample_after(both_cycle)
    restart = case.configure(release + 300)

    cycle = restart + 600
    for step in range(41):
        which = (CORE, FABRIC, BOTH)[step % 3]
        address = (CTRL, GAIN)[step % 2]
        value = (step % 2) if address == CTRL else (step % 32) | (((step * 7) % 32) << 8)
        case.operation(cycle, WRITE, address, value)
        reset_cycle = cycle + (step * 10000 + 4000) // 6510
        release = case.reset(reset_cycle, which, offset=300 + (step * 1370) % 2800)
        high = case.resets[-1].high_ps()
        if which == CORE:
            case.operation(case.access_cycle(high), READ, STATUS, mask=3)
        else:
            case.operation(case.access_cycle(high), READ, GAIN, mask=0x1F1F)
            case.operation(case.access_cycle(high, 3), READ, GAIN, mask=0x1F1F)
        cycle = release + 150
    restart = case.configure(cycle + 100)
    case.operation(restart + 200, READ, CTRL, mask=1)
    case.operation(restart + 210, READ, DELAY, mask=0x3FF)
    lock = case.sample_after(restart + LOCK_MARGIN + 100)
    segment = case.next_segment(lock, 1)
    lock_cycle = case.cycle(lock)
    case.traffic(segment, lock_cycle, lock_cycle + traffic)
    case.resize(case.sample_after(lock_cycle + traffic + 400))
    for segment in case.segments:
        case.schedule(segment, case.count)
    case.link_segments()
    case.antenna()
    return case, case.cycle(case.count) + 40


def restart():
    case = Case("restart", 0, 150, seed=9)
    case.configure(SETUP_WRITES)
    for partition in range(PARTITIONS):
        for local in (2, 7):
            case.add_user(partition, local, strength=25.0)
    case.resize(2600)
    traffic = 3000

    lock = case.first_lock()
    segment = case.slot_start(lock, 0)
    case.schedule(segment, case.count)
    lock_cycle = case.cycle(lock)
    case.traffic(segment, lock_cycle, lock_cycle + traffic)

    # core resets released one and two cycles before a sample's cycle, so the sample falls on the
    # second and the third edge after the release
    sample = lock + (traffic + 400) // SAMPLE_CYCLES
    for edges in (1, 2):
        reset_cycle = case.cycle(sample) - 11 - edges
        release = case.reset(reset_cycle, CORE, offset=1000, length=67000)
        if edges == 1:
            segment["until"] = case.sample_after(reset_cycle)
        sample = case.sample_after(release + LOCK_MARGIN)
    lock = case.sample_after(release + LOCK_MARGIN + 100)
    segment = case.next_segment(lock, 1)
    lock_cycle = case.cycle(lock)
    case.traffic(segment, lock_cycle, lock_cycle + traffic)

    # STATUS in the first transfer after a fabric reset, while the core is still locked, and IDENT
    # in the ignored transfer before it and in the one after it
    release = case.reset(lock_cycle + traffic + 300, FABRIC, offset=2300)
    high = case.resets[-1].high_ps()
    case.operation(case.access_cycle(high, 1), READ, IDENT)
    case.operation(case.access_cycle(high, 3), READ, STATUS, 0, mask=3)
    case.operation(case.access_cycle(high, 5), READ, IDENT)
    case.resize(case.sample_after(release + 600))
    for segment in case.segments:
        case.schedule(segment, case.count)
    case.link_segments()
    case.antenna()

    # register access in test mode after the last sample, with test_clk clocking both domains
    test_from = case.cycle(case.count) + 60
    case.plusargs.append(f"+test_mode_from={test_from}")
    case.operation(test_from + 40, WRITE, GAIN, 0x0B05)
    case.operation(test_from + 100, READ, GAIN, mask=0x1F1F)
    case.operation(test_from + 160, READ, CTRL, mask=1)
    case.operation(test_from + 220, WRITE, IDENT, 0xFFFFFFFF)
    case.operation(test_from + 280, READ, IDENT)
    case.operation(test_from + 340, READ, GAIN, mask=0x1F1F)
    return case, test_from + 400


CASES = {
    "workload": workload,
    "tracker": tracker,
    "delays": delays,
    "estimates": estimates,
    "updates": updates,
    "bist": bist,
    "bist_fault": bist_fault,
    "resets": resets,
    "restart": restart,
}


def generate(name, folder=CASES_FOLDER):
    started = time.perf_counter()
    case, last_cycle = CASES[name]()
    stimulus = case.stimulus(last_cycle)
    result = simulate(stimulus)
    write_case(folder / name, stimulus, result, case.plusargs)
    elapsed = time.perf_counter() - started
    compared = sum(result.care)
    return {"name": name, "cycles": last_cycle + 1, "samples": len(stimulus.samples),
            "compared": compared, "seconds": elapsed, "result": result, "stimulus": stimulus,
            "case": case}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--folder", type=pathlib.Path, default=CASES_FOLDER)
    arguments = parser.parse_args()
    for name in arguments.names:
        summary = generate(name, arguments.folder)
        print(f"{summary['name']:<12} {summary['cycles']:>7} cycles {summary['samples']:>6} samples "
              f"{summary['compared']:>6} compared {summary['seconds']:6.1f} s")


if __name__ == "__main__":
    main()
