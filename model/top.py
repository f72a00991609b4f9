from collections import deque
from dataclasses import dataclass, field as dataclass_field

import numpy

from .arithmetic import (
    KI_RESET, KP_RESET, OUTPUT_LATENCY, PARTITIONS, REGEN_LATENCY, SAMPLE_CYCLES,
    SLOT_CHIPS, SLOT_SAMPLES, field, pack_sample, rrc_taps, unpack_sample)
from .partition import ModelError, Partition

CORE_PERIOD_PS = 6510
FABRIC_PERIOD_PS = 10000
PORT_DEPTH = 2
SPLIT_DEPTH = 2
PARTITION_DEPTH = 4
STREAMS = ("chip", "sym", "est")

# the testbench's fabric clock rises 1.285 ns after the core edge that ends cycle 0,
# and drives a register operation 1 ns after a fabric edge
FABRIC_EDGE_PS = 1285
DRIVE_DELAY_PS = 1000
EDGE_MARGIN_PS = 500
IGNORED_EDGES = 2
INITIAL_FABRIC_RELEASE_PS = -CORE_PERIOD_PS

# bounds on the cycles that the interface specification leaves open, so the model
# raises where a case would depend on a cycle inside one
CROSSING_WINDOW = 40
RESEND_WINDOW = 200
READY_MARGIN = 40
POLL_SLACK = 8
RESET_SYNC_WINDOW = 6
LOCK_MARGIN = 600
SWEEP_CYCLES = 256
CONFIG_LOCK_MARGIN = 20
BIST_LOCK_MARGIN = 100
BIST_LIMIT = 12000
BIST_MINIMUM = 2 * 10 * 256
LOCKED_MARGIN = 8

# filler beats: a chip filler follows the previous one's transfer after five cycles, one
# partition's free slot rate, so chip_ready stays high until the timebase unlocks
FILL_SPACING = {"chip": 5, "sym": 1, "est": 1}

# a back-to-back write holds the next operation's address phase in its own data phase
WRITE, READ, POLL, BACK_TO_BACK = 0, 1, 2, 3
CTRL, DELAY, GAIN, BIST_START, BIST_STATUS, BIST_FAIL, STATUS, IDENT = range(0, 32, 4)
CORE, FABRIC, BOTH = 1, 2, 3
GAIN_RESET = KP_RESET | (KI_RESET << 8)

# block code, major and minor revision of release 1.2
BLOCK_CODE = 0x5247
MAJOR_REVISION = 1
MINOR_REVISION = 2
IDENT_VALUE = (BLOCK_CODE << 16) | (MAJOR_REVISION << 8) | MINOR_REVISION


def cycle_at(time):
    return time // CORE_PERIOD_PS + 1


def fabric_after(time):
    return FABRIC_EDGE_PS + ((time - FABRIC_EDGE_PS) // FABRIC_PERIOD_PS + 1) * FABRIC_PERIOD_PS


def fabric_distance(time):
    offset = (time - FABRIC_EDGE_PS) % FABRIC_PERIOD_PS
    return min(offset, FABRIC_PERIOD_PS - offset)


def first_check(cycle):
    return fabric_after((cycle - 1) * CORE_PERIOD_PS - DRIVE_DELAY_PS)


def operation_cycle(address):
    check = address - FABRIC_PERIOD_PS
    return (check + DRIVE_DELAY_PS - 1) // CORE_PERIOD_PS + 1


@dataclass
class Operation:
    cycle: int
    kind: int
    address: int
    mask: int = 0xFFFFFFFF
    data: int | None = None


@dataclass
class Reset:
    cycle: int
    which: int
    offset: int = 1000
    length: int = 60000

    def low_ps(self):
        return self.cycle * CORE_PERIOD_PS + self.offset

    def high_ps(self):
        return self.low_ps() + self.length

    def release_cycle(self):
        return cycle_at(self.high_ps())


class Filler(int):
    pass


@dataclass
class Fill:
    first: int
    last: int
    beats: dict

    def holds(self, cycle):
        return self.first <= cycle <= self.last


@dataclass
class Stimulus:
    samples: list
    first_sample_cycle: int
    last_cycle: int
    beats: dict = dataclass_field(default_factory=lambda: {stream: [] for stream in STREAMS})
    operations: list = dataclass_field(default_factory=list)
    resets: list = dataclass_field(default_factory=list)
    bist_fault: int | None = None
    fills: list = dataclass_field(default_factory=list)

    def sample_cycle(self, index):
        return self.first_sample_cycle + SAMPLE_CYCLES * index

    def sample_after(self, cycle):
        return max(0, -(-(cycle - self.first_sample_cycle) // SAMPLE_CYCLES))


@dataclass
class Window:
    low: int
    high: int

    def holds(self, cycle):
        return self.low <= cycle <= self.high


@dataclass
class Result:
    output: list
    care: list
    operations: list
    transfers: dict
    locks: list
    intervals: list
    trace: list | None


class Registers:

    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.values = {CTRL: 0, DELAY: 0, GAIN: GAIN_RESET}
        self.config = [(Window(-1, -1), None), (Window(0, RESEND_WINDOW), self.current())]
        self.core_low = []
        self.bist_runs = []
        self.core_resets = []
        self.fabric_resets = []
        self.busy_until = -1
        self.read_values = {}
        self.address_edges = {}
        self.locked_reads = {}
        self.held_delays = []
        self.transfer_ends = set()
        self.build()

    def current(self):
        gain = self.values[GAIN]
        return (self.values[CTRL] & 1, self.values[DELAY] & 0x3FF,
                (field(gain, 4, 0), field(gain, 12, 8)))

    def build(self):
        resets = sorted(self.stimulus.resets, key=lambda reset: reset.low_ps())
        for reset in resets:
            if reset.which & FABRIC and fabric_distance(reset.high_ps()) < EDGE_MARGIN_PS:
                raise ModelError(f"fabric reset release at {reset.high_ps()} ps lies on a fabric edge")
        pending = list(resets)
        free = FABRIC_EDGE_PS
        exact = True
        follows = None
        operations = self.stimulus.operations
        for index, operation in enumerate(operations):
            first = first_check(operation.cycle)
            if follows is not None:
                if operation.kind not in (WRITE, READ):
                    raise ModelError(f"operation {index} follows a back-to-back write but is no single transfer")
                address = follows
                known = True
            else:
                if exact or first >= free:
                    check = max(first, free)
                    known = True
                else:
                    check = free
                    known = False
                if operation.kind in (WRITE, BACK_TO_BACK) and check != first:
                    raise ModelError(f"write at {operation.cycle} may wait on an earlier operation")
                address = check + FABRIC_PERIOD_PS
            while pending and pending[0].low_ps() < address:
                self.reset(pending.pop(0))
            self.address_edges[index] = address
            outcome = self.access(address, known)
            paired = follows is not None or operation.kind == BACK_TO_BACK
            if paired and outcome != "normal":
                raise ModelError(f"back-to-back transfer {index} falls in or just after a fabric reset")
            follows = None
            if operation.kind == BACK_TO_BACK:
                if index + 1 == len(operations):
                    raise ModelError(f"back-to-back write {index} is the last operation")
                follows = address + FABRIC_PERIOD_PS
            free = address + FABRIC_PERIOD_PS
            exact = True
            if outcome == "during":
                if operation.kind != WRITE:
                    raise ModelError(f"read at {operation.cycle} while the fabric side is in reset")
                continue
            if outcome == "ignored":
                if operation.kind == READ:
                    self.read_values[index] = 0
                elif operation.kind == POLL:
                    raise ModelError(f"poll at {operation.cycle} in the first fabric cycles after a reset")
                continue
            if operation.kind in (WRITE, BACK_TO_BACK):
                self.write(operation, address, index)
            elif operation.kind == READ:
                self.read_values[index] = self.read(operation, address, index)
            else:
                free = fabric_after(self.poll(operation, cycle_at(address)) * CORE_PERIOD_PS)
                exact = False
        for reset in pending:
            self.reset(reset)

    def access(self, address, known):
        windows = [(INITIAL_FABRIC_RELEASE_PS, INITIAL_FABRIC_RELEASE_PS)]
        windows += [(reset.low_ps(), reset.high_ps()) for reset in self.stimulus.resets if reset.which & FABRIC]
        for low, high in windows:
            last_ignored = fabric_after(high) + (IGNORED_EDGES - 1) * FABRIC_PERIOD_PS
            if not known and low - 2 * FABRIC_PERIOD_PS < address <= last_ignored + 10 * FABRIC_PERIOD_PS:
                raise ModelError(f"operation near the fabric reset at {low} ps has no exact cycle")
            if low + EDGE_MARGIN_PS < address <= high:
                return "during"
            if high < address <= last_ignored:
                return "ignored"
        return "normal"

    def in_core_reset(self, cycle):
        return any(window.low <= cycle < window.high for window in self.core_resets)

    def write(self, operation, address, index):
        cycle = cycle_at(address)
        data_cycle = cycle_at(address + FABRIC_PERIOD_PS)

        # DELAY holds off while CTRL enable, as written by every earlier write, is 1; a CTRL
        # write whose data phase holds this write's address phase has already taken effect
        if operation.address == DELAY and self.values[CTRL] & 1:
            self.held_delays.append(index)
            return
        if operation.address in (CTRL, DELAY, GAIN):
            mask = {CTRL: 1, DELAY: 0x3FF, GAIN: 0x1F1F}[operation.address]
            self.values[operation.address] = operation.data & mask
            self.transfer_ends.add(address + FABRIC_PERIOD_PS)
            for window in self.core_resets:
                if window.low <= data_cycle < window.high:
                    self.config.append((Window(window.high, window.high + RESEND_WINDOW), self.current()))
                    return
            self.config.append((Window(cycle, data_cycle + CROSSING_WINDOW), self.current()))
        elif operation.address == BIST_START and operation.data & 1:
            ready = self.core_ready(cycle)
            if ready is None:
                raise ModelError(f"BIST start at {cycle} while the configuration crosses")
            busy = self.bist_runs and not self.bist_runs[-1]["abandoned"] and cycle <= self.busy_until
            if busy and cycle >= self.bist_runs[-1]["start"].low + BIST_MINIMUM:
                raise ModelError(f"BIST start at {cycle} while the previous run may finish")
            if ready and not busy:
                run = {"start": Window(cycle, data_cycle + CROSSING_WINDOW), "taken": data_cycle,
                       "end": data_cycle + BIST_LIMIT, "abandoned": False}
                self.bist_runs.append(run)
                self.busy_until = run["end"]

    def core_ready(self, cycle):
        for window in self.core_low:
            if window.holds(cycle):
                return 0
        for window, _ in self.config:
            if window.low <= cycle <= window.high + READY_MARGIN:
                return None
        return int(self.config[-1][1] is not None)

    def reset(self, reset):
        first = cycle_at(reset.low_ps())
        release = reset.release_cycle()
        self.core_low.append(Window(first, release + RESET_SYNC_WINDOW))
        if reset.which & FABRIC:
            self.fabric_resets.append(Window(first, release))
            self.values = {CTRL: 0, DELAY: 0, GAIN: GAIN_RESET}
        if reset.which & CORE:
            self.core_resets.append(Window(first, release))
            self.config.append((Window(first, first), None))
            for run in self.bist_runs:
                if run["start"].low <= first <= run["end"]:
                    if first <= run["start"].high:
                        raise ModelError(f"core reset at {first} while a BIST start crosses")
                    run["end"] = first
                    run["abandoned"] = True
            self.busy_until = -1
        self.config.append((Window(release, release + RESEND_WINDOW), self.current()))

    def bist_result(self, run):
        if run["abandoned"]:
            return None
        return self.stimulus.bist_fault or 0

    def read(self, operation, address, index):
        cycle = cycle_at(address)
        register = operation.address
        if register in (CTRL, DELAY, GAIN):
            return self.values[register]
        if register == BIST_FAIL:
            return self.fail_at(cycle)
        if register == STATUS:
            if self.first_after_fabric_reset(address):
                return 0
            if self.just_written(address):
                return 0
            ready = self.core_ready(cycle)
            if ready is None and operation.mask & 1:
                raise ModelError(f"STATUS read at {cycle} while core_ready may change")
            if operation.mask & 2:
                self.locked_reads[index] = cycle
            return ready or 0
        if register == BIST_STATUS:
            raise ModelError("BIST_STATUS is only polled")
        if register == IDENT:
            return IDENT_VALUE
        return 0

    # The acknowledge of a transfer crosses two synchroniser stages into the fabric clock, so it
    # cannot be seen in the data phase of the read right after the write that started the transfer.
    def just_written(self, address):
        return (address in self.transfer_ends or address - FABRIC_PERIOD_PS in self.transfer_ends)

    # the first transfer after a fabric reset reads STATUS from synchroniser stages that are still in reset
    def first_after_fabric_reset(self, address):
        for reset in self.stimulus.resets:
            if reset.which & FABRIC and address == fabric_after(reset.high_ps()) + IGNORED_EDGES * FABRIC_PERIOD_PS:
                return True
        return False

    def fail_at(self, cycle):
        events = [(window.low, 0, None) for window in self.fabric_resets]
        events += [(run["taken"], 0, None) for run in self.bist_runs]
        events += [(run["end"], 1, run) for run in self.bist_runs]
        value = 0
        for when, kind, run in sorted(events, key=lambda item: (item[0], item[1])):
            if when >= cycle:
                break
            if kind == 0:
                value = 0
            elif not run["abandoned"]:
                value = self.bist_result(run)
        for run in self.bist_runs:
            early = run["start"].low + BIST_MINIMUM
            if not run["abandoned"] and early <= cycle <= run["end"] and self.bist_result(run) != value:
                raise ModelError(f"BIST_FAIL read at {cycle} while a run may finish")
        return value

    def poll(self, operation, cycle):
        if operation.address == STATUS and operation.mask == 1 and operation.data == 1:
            ends = [window.high + READY_MARGIN for window, config in self.config if config is not None]
            return max(cycle, max(ends)) + POLL_SLACK
        if operation.address == BIST_STATUS and operation.mask == 1 and operation.data == 1:
            runs = [run for run in self.bist_runs if run["start"].low <= cycle]
            if not runs or runs[-1]["abandoned"]:
                raise ModelError(f"BIST_STATUS poll at {cycle} without a run")
            return max(cycle, runs[-1]["end"]) + POLL_SLACK
        raise ModelError(f"poll of {operation.address:#x} is not predicted")

    def config_at(self, cycle):
        settled = None
        changing = False
        for window, config in self.config:
            if window.high < cycle:
                settled = config
            elif window.low <= cycle:
                changing = True
        if changing:
            return "changing", settled
        return "settled", settled


class Top:

    def __init__(self, stimulus, trace=False):
        self.stimulus = stimulus
        self.trace = [] if trace else None
        self.registers = Registers(stimulus)
        self.partitions = [Partition(index) for index in range(PARTITIONS)]
        self.port = {stream: deque() for stream in STREAMS}
        self.split = {stream: [deque() for _ in range(PARTITIONS)] for stream in STREAMS}
        self.locked = False
        self.lock = None
        self.delay = 0
        self.uncertain_until = -1
        self.uncertain_bist = False
        self.sums = {}
        self.unknown_sums = set()
        self.delay_changes = [(0, 0)]
        self.lock_events = []
        self.locks = []
        self.intervals = []
        self.unlock_windows = self.find_unlocks()

    def find_unlocks(self):
        windows = {}
        registers = self.registers
        previous = None
        for window, config in registers.config:
            if config is None:
                previous = None
                continue
            if previous is not None and previous[0] == 1 and config[0] == 0:
                windows.setdefault(window.low, []).append((window, False))
            previous = config
        for run in registers.bist_runs:
            windows.setdefault(run["start"].low, []).append((run["start"], True))
        return windows

    def gains_at(self, cycle):
        state, config = self.registers.config_at(cycle)
        if config is None:
            return None
        if state == "changing":
            for window, other in self.registers.config:
                if window.holds(cycle) and other is not None and other[2] != config[2]:
                    return None
        return config[2]

    def enable_at(self, cycle):
        state, config = self.registers.config_at(cycle)
        if state == "changing":
            return None
        if config is None:
            return 0
        return config[0]

    def bist_window(self, cycle):
        for run in self.registers.bist_runs:
            if run["start"].low <= cycle <= run["end"] + BIST_LOCK_MARGIN:
                return True
        return False

    def run(self):
        stimulus = self.stimulus
        registers = self.registers
        sample_at = {}
        for index in range(len(stimulus.samples)):
            sample_at[stimulus.sample_cycle(index)] = index
        core_resets = {window.low: window for window in registers.core_resets}
        streams = stimulus.beats
        next_beat = {stream: 0 for stream in STREAMS}
        offered = {stream: None for stream in STREAMS}
        transfers = {stream: [] for stream in STREAMS}
        filler_after = {stream: 0 for stream in STREAMS}
        for stream in STREAMS:
            for first, _ in streams[stream]:
                if any(fill.holds(first) for fill in stimulus.fills):
                    raise ModelError(f"real {stream} beat due in cycle {first} inside a filler window")
        in_reset_until = -1
        self.starts = {}
        self.quiet = []
        self.interval_step = None

        for cycle in range(stimulus.last_cycle + 1):
            window = core_resets.get(cycle)
            if window is not None:
                in_reset_until = max(in_reset_until, window.high - 1)
                self.core_reset(cycle, window.high)
            core_reset = cycle <= in_reset_until
            for window, bist in self.unlock_windows.get(cycle, ()):
                if bist:
                    self.check_no_real_beat(offered, cycle)
                self.unlock(window, bist, cycle)
            for window in self.quiet:
                if window.holds(cycle):
                    for stream in STREAMS:
                        if offered[stream] is not None and not isinstance(offered[stream][1], Filler):
                            raise ModelError(f"{stream} beat offered in cycle {cycle} around an unlock")

            open_ = self.locked and not core_reset
            partition_ready = {
                stream: [open_ and partition.occupancy(stream) < PARTITION_DEPTH
                         for partition in self.partitions]
                for stream in STREAMS}
            split_ready = {
                stream: [len(queue) < SPLIT_DEPTH for queue in self.split[stream]]
                for stream in STREAMS}
            port_ready = {
                stream: open_ and len(self.port[stream]) < PORT_DEPTH
                for stream in STREAMS}

            start = self.starts.pop(cycle, None)
            if start is not None:
                for partition in self.partitions:
                    partition.start_interval(cycle, *start)
            finished = []
            gains = None
            for partition in self.partitions:
                if partition.interval is not None:
                    if gains is None:
                        gains = self.gains_at(cycle) or False
                    result = partition.step(cycle, gains or None, self.trace)
                    if result is not None:
                        finished.append(result)
            if finished:
                self.combine(finished)

            for stream in STREAMS:
                for index, queue in enumerate(self.split[stream]):
                    if queue and partition_ready[stream][index] and queue[0][1] < cycle:
                        data, _ = queue.popleft()
                        self.partitions[index].accept(stream, data, cycle)
                port = self.port[stream]
                if port and port[0][1] < cycle:
                    target = self.route(stream, port[0][0])
                    if split_ready[stream][target]:
                        data, _ = port.popleft()
                        self.split[stream][target].append((data, cycle))
                if offered[stream] is None:
                    offered[stream] = self.offer(stream, cycle, next_beat[stream], filler_after)
                beat = offered[stream]
                if beat is not None and port_ready[stream]:
                    port.append((beat[1], cycle))
                    offered[stream] = None
                    if isinstance(beat[1], Filler):
                        filler_after[stream] = cycle + FILL_SPACING[stream]
                    else:
                        transfers[stream].append(cycle)
                        next_beat[stream] += 1

            index = sample_at.get(cycle - 1)
            if index is not None and not registers.in_core_reset(cycle - 1):
                self.sample_decision(index, cycle)

        self.transfers = transfers
        return self.finish()

    def offer(self, stream, cycle, next_beat, filler_after):
        beats = self.stimulus.beats[stream]
        if next_beat < len(beats) and beats[next_beat][0] <= cycle:
            return [cycle, beats[next_beat][1]]
        if cycle < filler_after[stream]:
            return None
        for fill in self.stimulus.fills:
            if fill.holds(cycle):
                return [cycle, Filler(fill.beats[stream])]
        return None

    def check_no_real_beat(self, offered, cycle):
        for stream in STREAMS:
            held = [offered[stream][1]] if offered[stream] is not None else []
            held += [data for data, _ in self.port[stream]]
            held += [data for queue in self.split[stream] for data, _ in queue]
            held += [data for partition in self.partitions for data, _ in partition.queues[stream]]
            if any(not isinstance(data, Filler) for data in held):
                raise ModelError(f"a real {stream} beat is queued when a BIST start may take effect in cycle {cycle}")

    def route(self, stream, data):
        if stream == "chip":
            return field(data, 39, 38)
        return field(data, 63, 62)

    def discard_queues(self):
        for stream in STREAMS:
            self.port[stream].clear()
            for queue in self.split[stream]:
                queue.clear()
        for partition in self.partitions:
            partition.discard()

    def queues_empty(self):
        if any(self.port[stream] for stream in STREAMS):
            return False
        if any(queue for stream in STREAMS for queue in self.split[stream]):
            return False
        return not any(partition.occupancy(stream) for partition in self.partitions for stream in STREAMS)

    def core_reset(self, cycle, release):
        self.lock_events.append((cycle, cycle, False))
        self.locked = False
        self.lock = None
        self.delay = 0
        self.interval_step = None
        self.starts = {}
        for partition in self.partitions:
            partition.interval = None
            partition.sweep()
        self.discard_queues()
        self.delay_changes.append((cycle, 0))

    def unlock(self, window, bist, cycle):
        if bist:
            self.quiet.append(Window(window.low, window.high))
            self.discard_queues()
            for partition in self.partitions:
                partition.sweep_pending = True
        if not self.locked:
            return
        if not bist:
            if not self.queues_empty():
                raise ModelError(f"beats queued when the timebase may unlock in cycle {cycle}")
            self.quiet.append(Window(window.low, window.high))
        self.lock_events.append((window.low, window.high, False))
        self.locked = False
        self.uncertain_until = window.high
        self.uncertain_bist = bist

    def sample_decision(self, index, cycle):
        sample = self.stimulus.samples[index]
        if self.locked:
            if self.interval_step is not None and index == self.interval_step:
                self.begin_interval(index, cycle, True)
            return
        step = self.interval_step
        if step is not None and cycle <= self.uncertain_until:
            if index == step:
                self.mark_uncertain(index, cycle)
                self.interval_step = index + 6
            return
        self.interval_step = None
        if not sample[0]:
            return
        self.check_lock(index, cycle)

    def check_lock(self, index, cycle):
        registers = self.registers

        # the partitions sweep for 256 cycles after a core reset is released, so none shows run_ready
        for window in registers.core_resets:
            if window.low <= cycle < window.high + SWEEP_CYCLES:
                return
        for window in registers.core_resets:
            if window.low <= cycle <= window.high + LOCK_MARGIN:
                raise ModelError(f"slot start of sample {index} within the margin after a core reset")
        if cycle <= LOCK_MARGIN:
            raise ModelError(f"slot start of sample {index} within the margin after the initial reset")
        for window, _ in registers.config[2:]:
            if window.low <= cycle <= window.high + CONFIG_LOCK_MARGIN:
                raise ModelError(f"slot start of sample {index} within the margin after a configuration write")
        if self.bist_window(cycle):
            raise ModelError(f"slot start of sample {index} within a BIST run or its margin")
        enable = self.enable_at(cycle)
        if enable is None:
            raise ModelError(f"slot start of sample {index} while CTRL crosses")
        if not enable:
            return
        _, config = registers.config_at(cycle)
        self.locked = True
        self.lock_events.append((cycle, cycle, True))
        self.lock = (index, self.stimulus.samples[index][1])
        if config[1] != self.delay:
            self.delay_changes.append((cycle, config[1]))
        self.delay = config[1]
        self.locks.append((index, cycle))
        for partition in self.partitions:
            if partition.sweep_pending:
                partition.sweep()
                partition.sweep_pending = False
        air = REGEN_LATENCY - self.delay
        first = index if air % 2 == 0 else index + 1
        self.interval_step = first
        if first == index:
            self.begin_interval(index, cycle, True)

    def air_time(self, sample):
        lock_index, lock_parity = self.lock
        air = sample + REGEN_LATENCY - self.delay - lock_index
        slot, offset = divmod(air, SLOT_SAMPLES)
        return (offset // 2) % SLOT_CHIPS, (lock_parity + slot) & 1

    def begin_interval(self, index, cycle, known):
        first_chip, parity = self.air_time(index)
        self.starts[cycle + 2] = (first_chip, parity, index, known)
        self.intervals.append((index, cycle + 2, first_chip, parity))
        self.interval_step = index + 6

    def mark_uncertain(self, index, cycle):
        for v in range(index, index + 6):
            self.unknown_sums.add(v)
        if not self.uncertain_bist:
            for partition in self.partitions:
                for context in range(len(partition.enable)):
                    if partition.enable[context]:
                        partition.phase_known[context] = False
                        partition.weight_now[context] = (cycle + 2 + 120, 0, 0, False)
                        partition.weight_before[context] = (cycle + 2 + 120, 0, 0, False)

    def locked_at(self, cycle):
        state = 0
        for low, high, locked in self.lock_events:
            if low - LOCKED_MARGIN <= cycle <= high + LOCKED_MARGIN:
                raise ModelError(f"STATUS.locked read at {cycle} while the lock may change")
            if high < cycle:
                state = int(locked)
        return state

    def combine(self, finished):
        first = finished[0]
        sample = first["sample"]
        known = all(interval["known"] for interval in finished)
        for chip in range(3):
            for half in range(2):
                values = [0, 0, 0, 0]
                for interval in finished:
                    for antenna in range(2):
                        lane = interval["sums"][chip][antenna][half]
                        values[2 * antenna] += lane[0]
                        values[2 * antenna + 1] += lane[1]
                visit = sample + 2 * chip + half
                self.sums[visit] = values
                if not known:
                    self.unknown_sums.add(visit)

    def finish(self):
        stimulus = self.stimulus
        registers = self.registers
        count = len(stimulus.samples)
        sums = numpy.zeros((count + 64, 4), dtype=numpy.int64)
        for visit, values in self.sums.items():
            if 0 <= visit < count:
                sums[visit] = values
        unknown = numpy.zeros(count + 64, dtype=bool)
        for visit in self.unknown_sums:
            if 0 <= visit < count:
                unknown[visit] = True
        taps = numpy.array(rrc_taps(), dtype=numpy.int64)
        shaped = numpy.zeros((count, 4), dtype=numpy.int64)
        shaped_unknown = numpy.zeros(count, dtype=bool)
        bounds = [0]
        for window in registers.core_resets:
            bounds.append(max(0, stimulus.sample_after(window.low)))
        bounds.append(count)
        for first, last in zip(bounds[:-1], bounds[1:]):
            if last <= first:
                continue
            span = last - first
            padded = numpy.vstack([numpy.zeros((REGEN_LATENCY + 12, 4), dtype=numpy.int64), sums[first:last]])
            unknown_padded = numpy.concatenate([numpy.zeros(REGEN_LATENCY + 12, dtype=bool), unknown[first:last]])
            for tap, k in zip(taps, range(-12, 13)):
                start = 12 - k
                shaped[first:last] += tap * padded[start:start + span]
                shaped_unknown[first:last] |= unknown_padded[start:start + span]
        shaped = (shaped + 4096) >> 13

        fills = [Window(window.low, window.high + RESET_SYNC_WINDOW) for window in registers.core_resets]
        fills += [Window(run["start"].low - 2, run["end"]) for run in registers.bist_runs]
        fills.sort(key=lambda window: window.low)

        def epoch(cycle):
            number = 0
            for window in fills:
                if window.holds(cycle):
                    return None
                if window.high < cycle:
                    number += 1
            return number

        delay_changes = sorted(self.delay_changes)

        def delay_at(cycle):
            value = None
            for change, delay in delay_changes:
                if abs(cycle - change) <= 2 * SAMPLE_CYCLES and delay != value:
                    return None
                if change <= cycle:
                    value = delay
            return value

        epochs = [epoch(stimulus.sample_cycle(index)) for index in range(count)]
        output = []
        care = []
        for index in range(count):
            cycle = stimulus.sample_cycle(index)
            own = epochs[index]
            delay = delay_at(cycle)
            valid = (own is not None and delay is not None and not shaped_unknown[index]
                     and not registers.in_core_reset(cycle)
                     and not any(window.low <= cycle + OUTPUT_LATENCY and window.high >= cycle
                                 for window in registers.core_resets))
            source = index - delay if delay is not None else -1
            if valid and source >= 0:
                if epochs[source] is None:
                    valid = False
                elif epochs[source] == own:
                    antenna = unpack_sample(stimulus.samples[source][2])
                else:
                    antenna = [0, 0, 0, 0]
            else:
                antenna = [0, 0, 0, 0]
            if not valid:
                output.append(0)
                care.append(0)
                continue
            parts = [max(-128, min(127, antenna[lane] - int(shaped[index][lane]))) for lane in range(4)]
            output.append(pack_sample(parts))
            care.append(1)

        operations = []
        for index, operation in enumerate(stimulus.operations):
            if operation.kind == READ:
                value = registers.read_values[index]
                if index in registers.locked_reads:
                    value |= self.locked_at(registers.locked_reads[index]) << 1
                operations.append(Operation(operation.cycle, READ, operation.address,
                                            operation.mask, value & operation.mask))
            else:
                operations.append(operation)
        return Result(output, care, operations, self.transfers, self.locks, self.intervals, self.trace)


def simulate(stimulus, trace=False):
    return Top(stimulus, trace).run()
