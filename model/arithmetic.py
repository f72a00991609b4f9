import math

CHIPS_PER_VISIT = 3
CONTEXTS = 32 * CHIPS_PER_VISIT
USERS = 4 * CHIPS_PER_VISIT
INTERVAL_CYCLES = 40 * CHIPS_PER_VISIT
FREE_SLOTS = 8 * CHIPS_PER_VISIT
SAMPLE_CYCLES = 20
REGEN_LATENCY = 24
SLOT_CHIPS = 2560
SLOT_SAMPLES = 2 * SLOT_CHIPS
CHIP_LEAD = 16
CHIP_RATE_HZ = 3.84e6
OUTPUT_LATENCY = 8
PHASE_TURN = 1 << 20
KP_RESET = 7
KI_RESET = 14
PARTITIONS = 4
CHIP_BUFFER = 128
MAX_DELAY = 2 * (CHIP_BUFFER - CHIPS_PER_VISIT - CHIP_LEAD) + 1

RRC_TAPS = (512, 302, -28, -87, 24, 37, -18, -14, 12, 3, -6, 3, 2)
RRC_ROLLOFF = 0.22


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def truncate(value, shift):
    return value >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -(1 << (bits - 1))
    if value < low:
        return low
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


SINE = tuple(round_away(2047 * math.sin(math.pi * j / 512)) for j in range(257))


def phasor(phase):
    n = phase >> 10
    quadrant = n >> 8
    m = n & 255
    if quadrant == 0:
        return SINE[256 - m], SINE[m]
    if quadrant == 1:
        return -SINE[m], SINE[256 - m]
    if quadrant == 2:
        return -SINE[256 - m], -SINE[m]
    return SINE[m], -SINE[256 - m]


def alpha(first_chip):
    return (first_chip * 1639) >> 12


def interpolate(previous, current, weight):
    return previous + rnd((current - previous) * weight, 10)


def weight(estimate_i, estimate_q, cosine, sine):
    return (sat(rnd(estimate_i * cosine - estimate_q * sine, 11), 12),
            sat(rnd(estimate_i * sine + estimate_q * cosine, 11), 12))


def chip_term(weight_i, weight_q, chip_i, chip_q):
    return (rnd(weight_i * chip_i - weight_q * chip_q, 3),
            rnd(weight_i * chip_q + weight_q * chip_i, 3))


def chip_parts(chip):
    return signed(chip >> 4, 4), signed(chip, 4)


def tracker_error(symbol_i, symbol_q, decision_i, decision_q, weight_i, weight_q):
    error_i = symbol_i * decision_i + symbol_q * decision_q
    error_q = symbol_q * decision_i - symbol_i * decision_q
    error_i = rnd(error_i, 9)
    error_q = rnd(error_q, 9)
    return error_q * weight_i - error_i * weight_q


def tracker_update(phase, frequency, error, kp, ki, shift=rnd):
    phase = (phase + shift(error, kp)) % PHASE_TURN
    frequency = sat(frequency + shift(error, ki), 12)
    return phase, frequency


def estimate_value(estimate):
    return sat(rnd(estimate, 4), 12)


def rrc_taps():
    return [RRC_TAPS[abs(k)] for k in range(-12, 13)]


def rrc_reference(rolloff=RRC_ROLLOFF, samples_per_chip=2):
    taps = []
    for k in range(13):
        t = k / samples_per_chip
        if t == 0:
            value = 1 - rolloff + 4 * rolloff / math.pi
        elif abs(abs(4 * rolloff * t) - 1) < 1e-12:
            value = rolloff / math.sqrt(2) * (
                (1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
        else:
            value = (math.sin(math.pi * t * (1 - rolloff))
                     + 4 * rolloff * t * math.cos(math.pi * t * (1 + rolloff))) / (
                math.pi * t * (1 - (4 * rolloff * t) ** 2))
        taps.append(value)
    return [512 * value / taps[0] for value in taps]


def pack_sample(parts):
    word = 0
    for index, value in enumerate(parts):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_sample(word):
    return [signed(word >> (8 * index), 8) for index in range(4)]


def pack_phase_word(phase, frequency):
    return (phase << 12) | (frequency & 0xFFF)


def pack_current_word(estimate_i, estimate_q, delay):
    return ((estimate_i & 0xFFF) << 20) | ((estimate_q & 0xFFF) << 8) | (delay & 0xFF)


def pack_previous_word(estimate_i, estimate_q, enable, parity):
    return ((estimate_i & 0xFFF) << 20) | ((estimate_q & 0xFFF) << 8) | (enable << 7) | (parity << 6)


def pack_weight_word(weight_i, weight_q):
    return ((weight_i & 0xFFF) << 20) | ((weight_q & 0xFFF) << 8)


def chip_beat(user, chip_index, chips):
    word = (user << 34) | ((chip_index & 0x7F) << 27)
    for index, chip in enumerate(chips):
        word |= (chip & 0xFF) << (8 * index)
    return word


def symbol_beat(context, symbol_i, symbol_q, decision_i, decision_q):
    return ((context << 55) | ((symbol_i & 0xFFFF) << 32) | ((symbol_q & 0xFFFF) << 16)
            | ((decision_i & 0xFF) << 8) | (decision_q & 0xFF))


def estimate_beat(context, enable, parity, delay, estimate_i, estimate_q):
    return ((context << 55) | (enable << 54) | (parity << 53) | ((delay & 0xFF) << 45)
            | ((estimate_i & 0xFFFF) << 16) | (estimate_q & 0xFFFF))
