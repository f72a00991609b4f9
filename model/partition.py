from collections import deque

from .arithmetic import (
    CHIP_BUFFER, CHIPS_PER_VISIT, CONTEXTS, INTERVAL_CYCLES, PHASE_TURN, USERS,
    alpha, chip_parts, estimate_value, field, interpolate, phasor, rnd, sat, signed,
    tracker_error, tracker_update, weight)

QUEUE_DEPTH = 4


class Partition:

    def __init__(self, index):
        self.index = index
        self.queues = {"chip": deque(), "sym": deque(), "est": deque()}
        self.interval = None
        self.sweep_pending = False
        self.sweep()

    def sweep(self):
        self.phase = [0] * CONTEXTS
        self.frequency = [0] * CONTEXTS
        self.current_i = [0] * CONTEXTS
        self.current_q = [0] * CONTEXTS
        self.delay = [0] * CONTEXTS
        self.previous_i = [0] * CONTEXTS
        self.previous_q = [0] * CONTEXTS
        self.enable = [0] * CONTEXTS
        self.parity = [0] * CONTEXTS
        self.weight_now = [(-1, 0, 0, True)] * CONTEXTS
        self.weight_before = [(-1, 0, 0, True)] * CONTEXTS
        self.switched_on = [-1] * CONTEXTS
        self.correction = [None] * CONTEXTS
        self.phase_known = [True] * CONTEXTS
        self.chips = [[0] * CHIP_BUFFER for _ in range(16)]
        self.discard()

    def discard(self):
        for queue in self.queues.values():
            queue.clear()

    def occupancy(self, stream):
        return len(self.queues[stream])

    def accept(self, stream, data, cycle):
        self.queues[stream].append((data, cycle))

    def start_interval(self, cycle, first_chip, parity, sample, known):
        sums = [[[[0, 0] for _ in range(2)] for _ in range(2)] for _ in range(CHIPS_PER_VISIT)]
        self.interval = {
            "cycle": cycle, "first_chip": first_chip, "parity": parity,
            "sample": sample, "sums": sums, "known": known,
            "alpha": alpha(first_chip)}

    def running(self):
        return self.interval is not None

    def step(self, cycle, gains, trace=None):
        interval = self.interval
        if interval is None:
            return None
        offset = cycle - interval["cycle"]
        if offset < 0:
            return None
        slot, phase_cycle = divmod(offset, 5)
        if phase_cycle == 4:
            self.free_slot(cycle, gains, trace)
        else:
            self.visit(4 * slot + phase_cycle, cycle, trace)
        if offset == INTERVAL_CYCLES - 1:
            self.interval = None
            return interval
        return None

    def visit(self, context, cycle, trace):
        if not self.enable[context]:
            return
        interval = self.interval

        phase = self.phase[context]
        frequency = self.frequency[context]
        ramped = (phase + frequency) % PHASE_TURN
        self.phase[context] = ramped
        correction = self.correction[context]
        if correction is not None and correction[0] == cycle - 1:
            ramped_view = (correction[1] + correction[2]) % PHASE_TURN
        else:
            ramped_view = ramped
        cosine, sine = phasor(ramped_view)

        if self.parity[context] == interval["parity"]:
            estimate_i = interpolate(self.previous_i[context], self.current_i[context], interval["alpha"])
            estimate_q = interpolate(self.previous_q[context], self.current_q[context], interval["alpha"])
        else:
            estimate_i = self.current_i[context]
            estimate_q = self.current_q[context]
        weight_i, weight_q = weight(estimate_i, estimate_q, cosine, sine)
        known = self.phase_known[context] and interval["known"]
        if not interval["known"]:
            self.phase_known[context] = False
        self.weight_before[context] = self.weight_now[context]
        self.weight_now[context] = (cycle, weight_i, weight_q, known)
        if not known:
            interval["known"] = False

        delay = self.delay[context]
        antenna = (context >> 2) & 1
        half = delay & 1
        chips = self.chips[context >> 3]
        base = interval["first_chip"] - (delay >> 1)
        sums = interval["sums"]
        for chip in range(CHIPS_PER_VISIT):
            chip_i, chip_q = chip_parts(chips[(base + chip) % CHIP_BUFFER])
            lane = sums[chip][antenna][half]
            lane[0] = sat(lane[0] + rnd(weight_i * chip_i - weight_q * chip_q, 3), 16)
            lane[1] = sat(lane[1] + rnd(weight_i * chip_q + weight_q * chip_i, 3), 16)
        if trace is not None:
            trace.append(("visit", self.index, context, cycle, ramped_view, weight_i, weight_q))

    def eligible(self, stream, cycle):
        queue = self.queues[stream]
        return queue and queue[0][1] + 2 <= cycle

    def free_slot(self, cycle, gains, trace):
        interval = self.interval
        if self.eligible("chip", cycle):
            data, _ = self.queues["chip"].popleft()
            self.write_chips(data)
        if self.eligible("sym", cycle):
            data, _ = self.queues["sym"].popleft()
            self.correct(data, cycle, gains, trace)
        elif self.eligible("est", cycle):
            data, _ = self.queues["est"][0]
            if field(data, 53, 53) == interval["parity"]:
                self.queues["est"].popleft()
                self.update(data, cycle, trace)

    def write_chips(self, data):
        user = field(data, 37, 34)
        if user >= USERS:
            return
        index = field(data, 33, 27)
        chips = self.chips[user]
        for chip in range(CHIPS_PER_VISIT):
            chips[(index + chip) % CHIP_BUFFER] = field(data, 8 * chip + 7, 8 * chip)

    def correct(self, data, cycle, gains, trace):
        context = field(data, 61, 55)
        if context >= CONTEXTS:
            return
        if gains is None:
            raise ModelError(f"tracker correction in cycle {cycle} while the gains cross")
        symbol_i = signed(field(data, 47, 32), 16)
        symbol_q = signed(field(data, 31, 16), 16)
        decision_i = signed(field(data, 15, 8), 8)
        decision_q = signed(field(data, 7, 0), 8)
        latest = self.weight_now[context]
        if latest[0] > cycle - 5:
            latest = self.weight_before[context]
        if self.switched_on[context] > latest[0]:
            latest = (cycle, 0, 0, True)
        _, weight_i, weight_q, weight_known = latest
        error = tracker_error(symbol_i, symbol_q, decision_i, decision_q, weight_i, weight_q)
        phase = self.phase[context]
        frequency = self.frequency[context]
        self.correction[context] = (cycle, phase, frequency)
        self.phase[context], self.frequency[context] = tracker_update(phase, frequency, error, *gains)
        if not weight_known:
            self.phase_known[context] = False
        if trace is not None:
            trace.append(("correct", self.index, context, cycle, error,
                          self.phase[context], self.frequency[context]))

    def update(self, data, cycle, trace):
        context = field(data, 61, 55)
        if context >= CONTEXTS:
            return
        value_i = estimate_value(signed(field(data, 31, 16), 16))
        value_q = estimate_value(signed(field(data, 15, 0), 16))
        enable = field(data, 54, 54)
        if enable and not self.enable[context]:
            self.previous_i[context] = value_i
            self.previous_q[context] = value_q
            self.phase[context] = 0
            self.frequency[context] = 0
            self.phase_known[context] = True
            self.switched_on[context] = cycle
        else:
            self.previous_i[context] = self.current_i[context]
            self.previous_q[context] = self.current_q[context]
        self.current_i[context] = value_i
        self.current_q[context] = value_q
        self.delay[context] = field(data, 52, 45)
        self.enable[context] = enable
        self.parity[context] = field(data, 53, 53)
        if trace is not None:
            trace.append(("update", self.index, context, cycle, enable))


class ModelError(Exception):
    pass
