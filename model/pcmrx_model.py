#!/usr/bin/env python3
# ============================================================================
# pcmrx_model.py
# Bit-exact reference model of the PCMRX datapath
# ============================================================================

import argparse
import os
import sys

CALLS = 128
TIMESLOTS = 32
HIGHWAYS = 4
TRACEBACK_DEPTH = 24
START_RELEASES = 23
IDLE_BYTE_RESET = 0xFF
FIRST_RESIDUAL_TAP = 32

# Power-up contents of the memories are unknown. The model fills them with this
# pattern so that a word the clear misses shows up in the results.
POWER_UP_WORD = 0xA5C3_5A3C_A5C3_5A3C


# ----------------------------------------------------------------------------
# Codes and arithmetic
# ----------------------------------------------------------------------------
def magnitude(index):
    return ((2 * (index & 15) + 33) << (index >> 4)) - 33


MAGNITUDE = [magnitude(index) for index in range(128)]
LINEAR = [-MAGNITUDE[code & 127] if code & 128 else MAGNITUDE[code & 127] for code in range(256)]


def linear(code):
    return LINEAR[code]


def octet_to_code(octet):
    return ~octet & 0xFF


code_to_octet = octet_to_code


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def metric_less(a, b):
    return sign_extend(a - b, 16) < 0


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def with_field(word, low, width, value):
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


# ----------------------------------------------------------------------------
# Trellis
# ----------------------------------------------------------------------------
GENERATOR_HIGH = 0b11101
GENERATOR_LOW = 0b10011


def parity(value):
    return bin(value).count("1") & 1


def next_state(state, bit):
    return ((state << 1) | bit) & 15


def branch_subset(state, bit):
    register = (state << 1) | bit
    high = parity(register & GENERATOR_HIGH)
    low = parity(register & GENERATOR_LOW)
    return 2 * high + (high ^ low)


def predecessor(state, select):
    return (state >> 1) | (select << 3)


def predecessor_subset(state, select):
    return branch_subset(predecessor(state, select), state & 1)


# ----------------------------------------------------------------------------
# Level mask
# ----------------------------------------------------------------------------
_level_cache = {}


def permitted_levels(mask):
    """(code, level, subset) in the order that the BMU visits them."""
    levels = _level_cache.get(mask)
    if levels is None:
        levels = []
        rank = 0
        for index in range(128):
            if (mask >> index) & 1:
                levels.append((index, MAGNITUDE[index], rank & 3))
                levels.append((0x80 | index, -MAGNITUDE[index], (3 - rank) & 3))
                rank += 1
        levels = tuple(levels)
        _level_cache[mask] = levels
    return levels


def subset_codes(mask):
    subsets = [[], [], [], []]
    for code, _, subset in permitted_levels(mask):
        subsets[subset].append(code)
    return subsets


# ----------------------------------------------------------------------------
# Configuration words
# ----------------------------------------------------------------------------
class Config:
    def __init__(self, word2):
        self.bits = field(word2, 0, 3) + 1
        self.adapt = field(word2, 3, 1)
        self.mu = field(word2, 4, 4)
        self.modulus = field(word2, 8, 2)
        self.hold = field(word2, 10, 1)
        self.c1 = sign_extend(field(word2, 16, 16), 16)
        self.c2 = sign_extend(field(word2, 32, 16), 16)


def config_word(bits, adapt, mu, modulus, c1, c2, hold=0):
    word = 0
    word = with_field(word, 0, 3, bits - 1)
    word = with_field(word, 3, 1, adapt)
    word = with_field(word, 4, 4, mu)
    word = with_field(word, 8, 2, modulus)
    word = with_field(word, 10, 1, hold)
    word = with_field(word, 16, 16, c1)
    word = with_field(word, 32, 16, c2)
    return word


def config_words(mask, bits, adapt, mu, modulus, c1, c2, idle_byte, hold=0):
    """M1 words 0 to 2 and the idle-byte word, as the host broadcasts them."""
    return [
        mask & ((1 << 64) - 1),
        mask >> 64,
        config_word(bits, adapt, mu, modulus, c1, c2, hold),
        (idle_byte & 0xFF) << 56,
    ]


# ----------------------------------------------------------------------------
# Per-call memory words
# ----------------------------------------------------------------------------
class CallMemory:
    def __init__(self):
        self.t = [[POWER_UP_WORD] * 4 for _ in range(4)]
        self.h0 = [POWER_UP_WORD] * 4
        self.h1 = [POWER_UP_WORD] * 4
        self.s = [[POWER_UP_WORD] * 4 for _ in range(6)]
        self.m0 = [POWER_UP_WORD] * 4
        self.m1 = [POWER_UP_WORD] * 4

    # host writes
    def write_word(self, word, value):
        assert 0 <= word <= 2, "the host owns M1 words 0 to 2 and the idle byte alone"
        self.m1[word] = value

    def write_config(self, words):
        self.m1[0] = words[0]
        self.m1[1] = words[1]
        self.m1[2] = words[2]
        self.m1[3] = with_field(self.m1[3], 56, 8, field(words[3], 56, 8))

    def clear(self):
        self.t = [[0] * 4 for _ in range(4)]
        self.h0 = [0] * 4
        self.h1 = [0] * 4
        self.s = [[0] * 4 for _ in range(6)]
        self.m0 = [0] * 4
        self.m1[3] = field(self.m1[3], 56, 8) << 56

    # taps
    def taps(self):
        result = []
        for word_index in range(16):
            word = self.t[word_index % 4][word_index // 4]
            for position in range(3):
                result.append(sign_extend(field(word, 20 * position, 20), 20))
        return result

    def set_taps(self, taps):
        for word_index in range(16):
            word = 0
            for position in range(3):
                word |= (taps[3 * word_index + position] & 0xFFFFF) << (20 * position)
            self.t[word_index % 4][word_index // 4] = word

    # history codes
    def h0_code(self, slot):
        return field(self.h0[slot >> 3], 8 * (slot & 7), 8)

    def set_h0_code(self, slot, code):
        self.h0[slot >> 3] = with_field(self.h0[slot >> 3], 8 * (slot & 7), 8, code)

    def h1_code(self, slot):
        return field(self.h1[slot >> 3], 8 * (slot & 7), 8)

    def set_h1_code(self, slot, code):
        self.h1[slot >> 3] = with_field(self.h1[slot >> 3], 8 * (slot & 7), 8, code)

    # survivor ring
    def survivor(self, slot):
        return self.s[slot // 4][slot % 4]

    def set_survivor(self, slot, word):
        self.s[slot // 4][slot % 4] = word

    # state metrics
    def metrics(self):
        return [field(self.m0[k >> 2], 16 * (k & 3), 16) for k in range(16)]

    def set_metrics(self, metrics):
        for word_index in range(4):
            word = 0
            for position in range(4):
                word |= (metrics[4 * word_index + position] & 0xFFFF) << (16 * position)
            self.m0[word_index] = word

    # M1 word 3
    def packer_state(self):
        word = self.m1[3]
        return {
            "acc": field(word, 32, 7),
            "count": field(word, 39, 3),
            "valid": field(word, 42, 1),
            "start": field(word, 43, 5),
            "byte": field(word, 48, 8),
            "idle": field(word, 56, 8),
        }

    def image(self):
        """Every word of the call, by macro name."""
        words = {}
        for bank in range(4):
            words["T%d" % bank] = list(self.t[bank])
        words["H0"] = list(self.h0)
        words["H1"] = list(self.h1)
        for bank in range(6):
            words["S%d" % bank] = list(self.s[bank])
        words["M0"] = list(self.m0)
        words["M1"] = list(self.m1)
        return words


# ----------------------------------------------------------------------------
# Estimator
# ----------------------------------------------------------------------------
def tap_adapts(tap, adapt, hold):
    return adapt and not (hold and tap >= FIRST_RESIDUAL_TAP)


def estimator(memory, received, echo, sym32, sym24, record):
    status = memory.h1[3]
    error = sign_extend(field(status, 0, 16), 16)
    power = field(status, 16, 32)
    mu = field(status, 48, 4)
    adapt = field(status, 52, 1)
    hold = field(status, 53, 1)

    # samples
    filter_samples = [linear(echo)]
    for j in range(1, 32):
        filter_samples.append(linear(memory.h0_code((sym32 - j) % 32)))
    update_samples = [linear(memory.h0_code((sym32 - 1 - j) % 32)) for j in range(32)]
    for k in range(16):
        filter_samples.append(linear(memory.h1_code((sym24 - 1 - k) % 24)))
        update_samples.append(linear(memory.h1_code((sym24 - 2 - k) % 24)))

    # delayed LMS update
    taps = memory.taps()
    shift = 8 + mu
    rounding = 1 << (shift - 1)
    updated = [tap + ((error * sample + rounding) >> shift) if tap_adapts(j, adapt, hold) else tap
               for j, (tap, sample) in enumerate(zip(taps, update_samples))]
    taps = [saturate(tap, 20) for tap in updated]
    saturated = sum(1 for tap, value in zip(taps, updated) if tap != value)
    memory.set_taps(taps)

    # filter
    accumulator = sum(tap * sample for tap, sample in zip(taps, filter_samples))
    assert -(1 << 39) <= accumulator < (1 << 39)
    estimate = (accumulator + (1 << 15)) >> 16
    z = saturate(linear(received) - estimate, 16)

    memory.set_h0_code(sym32, echo)

    record.update(received=received, echo=echo, sym32=sym32, sym24=sym24, adapt_used=adapt,
                  mu_used=mu, hold_used=hold, taps_saturated=saturated, estimate=estimate, z=z)
    return z, power


# ----------------------------------------------------------------------------
# Precoder inverse and branch metrics
# ----------------------------------------------------------------------------
def branch_metric_unit(memory, z, power, sym24, record):
    mask = memory.m1[0] | (memory.m1[1] << 64)
    config = Config(memory.m1[2])
    state = memory.m1[3]
    z1 = sign_extend(field(state, 0, 16), 16)
    z2 = sign_extend(field(state, 16, 16), 16)

    # precoder inverse
    prediction = saturate((config.c1 * z1 + config.c2 * z2 + (1 << 13)) >> 14, 16)
    v0 = z + prediction
    v = v0 if config.modulus == 0 else sign_extend(v0, 13 + config.modulus)

    # nearest level of each subset
    distances = [(1 << 17) - 1] * 4
    codes = [0] * 4
    for code, level, subset in permitted_levels(mask):
        distance = abs(v - level)
        if distance < distances[subset]:
            distances[subset] = distance
            codes[subset] = code
    metrics = [min(distance, 255) ** 2 >> 4 for distance in distances]

    # tentative decision and error
    nearest = 0
    for k in range(1, 4):
        if distances[k] < distances[nearest]:
            nearest = k
    decision = codes[nearest]
    error = saturate(v - linear(decision), 16)
    power = (power - (power >> 6) + (min(abs(error), 4095) ** 2 >> 6)) & 0xFFFFFFFF

    # writes
    memory.set_h1_code(sym24, decision)
    memory.h1[3] = ((error & 0xFFFF) | (power << 16) | (config.mu << 48) | (config.adapt << 52)
                    | (config.hold << 53))
    state = with_field(state, 0, 16, z)
    state = with_field(state, 16, 16, z1)
    memory.m1[3] = state

    record.update(prediction=prediction, v=v, distances=distances, branch_metrics=metrics,
                  codes=list(codes), tentative=decision, error=error, power=power, status=memory.h1[3])
    return metrics, codes


# ----------------------------------------------------------------------------
# Add-compare-select
# ----------------------------------------------------------------------------
def add_compare_select(memory, branch_metrics, codes, sym24, record):
    metrics = memory.metrics()
    new = [0] * 16
    selects = [0] * 16
    for state in range(16):
        for select in range(2):
            candidate = (metrics[predecessor(state, select)]
                         + branch_metrics[predecessor_subset(state, select)]) & 0xFFFF
            if select == 0 or metric_less(candidate, new[state]):
                new[state] = candidate
                selects[state] = select
    best = 0
    for state in range(1, 16):
        if metric_less(new[state], new[best]):
            best = state

    memory.set_metrics(new)
    word = 0
    for state in range(16):
        word |= selects[state] << state
    for k in range(4):
        word |= codes[k] << (32 + 8 * k)
    memory.set_survivor(sym24, word)

    record.update(metrics=new, selects=selects, best=best, survivor=word)
    return best


# ----------------------------------------------------------------------------
# Traceback
# ----------------------------------------------------------------------------
def traceback(memory, best, sym24, record):
    state = best
    decision = 0
    for step in range(TRACEBACK_DEPTH):
        word = memory.survivor((sym24 - step) % 24)
        select = field(word, state, 1)
        if step == TRACEBACK_DEPTH - 1:
            decision = field(word, 32 + 8 * predecessor_subset(state, select), 8)
        state = predecessor(state, select)
    record.update(decision=decision)
    return decision


# ----------------------------------------------------------------------------
# Byte packer
# ----------------------------------------------------------------------------
def byte_packer(memory, decision, record):
    bits = Config(memory.m1[2]).bits
    word = memory.m1[3]
    accumulator = field(word, 32, 7)
    count = field(word, 39, 3)
    valid = 0
    start = field(word, 43, 5)
    byte = field(word, 48, 8)

    if start < START_RELEASES:
        start += 1
    else:
        merged = (accumulator << bits) | (decision & ((1 << bits) - 1))
        total = count + bits
        if total >= 8:
            byte = (merged >> (total - 8)) & 0xFF
            valid = 1
            count = total - 8
            accumulator = merged & ((1 << count) - 1)
        else:
            count = total
            accumulator = merged

    word = with_field(word, 32, 7, accumulator)
    word = with_field(word, 39, 3, count)
    word = with_field(word, 42, 1, valid)
    word = with_field(word, 43, 5, start)
    word = with_field(word, 48, 8, byte)
    memory.m1[3] = word

    record.update(packer=memory.packer_state())


# ----------------------------------------------------------------------------
# One symbol of one call
# ----------------------------------------------------------------------------
def process_symbol(memory, received, echo, sym32, sym24):
    record = {}
    z, power = estimator(memory, received, echo, sym32, sym24, record)
    branch_metrics, codes = branch_metric_unit(memory, z, power, sym24, record)
    best = add_compare_select(memory, branch_metrics, codes, sym24, record)
    decision = traceback(memory, best, sym24, record)
    byte_packer(memory, decision, record)
    return record


def output_byte(memory, active, idle_register):
    if not active:
        return idle_register
    state = memory.packer_state()
    return state["byte"] if state["valid"] else state["idle"]


# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------
def run_chip(received, echo, config, idle_register=IDLE_BYTE_RESET, sym32_start=0, sym24_start=0,
             enabled=None, trace=None, writes=()):
    """Expected tdm_tx octets, tx[frame][call], after the bench's start sequence.

    received and echo hold the highway octets, [frame][call]. Every call in
    enabled (all by default) was enabled with the highways stopped, so its
    clear token comes in frame 0 and symbol n is the samples of frame n + 1.
    writes holds host writes (frame, call, word, value) of M1 words 0 to 2
    after the broadcast of config. The call's symbol of frame f is the first
    to see a write of frame f, and frame 0 comes ahead of the first symbol.
    trace, when a list, receives one record per call and symbol.
    """
    frames = len(received)
    if enabled is None:
        enabled = range(CALLS)
    enabled = set(enabled)
    memories = [CallMemory() for _ in range(CALLS)]
    for memory in memories:
        memory.write_config(config)
    active = [False] * CALLS
    transmitted = []

    for frame in range(frames):
        for write_frame, call, word, value in writes:
            if write_frame == frame:
                memories[call].write_word(word, value)

        transmitted.append([output_byte(memories[call], active[call], idle_register)
                            for call in range(CALLS)])

        sym32 = (sym32_start + frame) % 32
        sym24 = (sym24_start + frame) % 24
        for call in sorted(enabled):
            memory = memories[call]
            if not active[call]:
                memory.clear()
                active[call] = True
                continue
            record = process_symbol(memory, octet_to_code(received[frame][call]),
                                    octet_to_code(echo[frame][call]), sym32, sym24)
            if trace is not None:
                record.update(call=call, frame=frame, symbol=frame - 1,
                              output=output_byte(memory, True, idle_register))
                trace.append(record)
    return transmitted, memories


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------
def read_hex(path):
    with open(path) as handle:
        return [int(value, 16) for line in handle for value in line.split("//")[0].split()]


def read_case(folder):
    config = read_hex(os.path.join(folder, "config.hex"))
    words = read_hex(os.path.join(folder, "frames.hex"))
    with open(os.path.join(folder, "info.txt")) as handle:
        frames = int(handle.readline().split()[0])
    if len(words) != 3 * TIMESLOTS * frames:
        raise ValueError("%s: %d words for %d frames" % (folder, len(words), frames))
    received, echo, transmitted = [], [], []
    for frame in range(frames):
        rows = ([0] * CALLS, [0] * CALLS, [0] * CALLS)
        for timeslot in range(TIMESLOTS):
            for kind in range(3):
                word = words[3 * (TIMESLOTS * frame + timeslot) + kind]
                for highway in range(HIGHWAYS):
                    rows[kind][4 * timeslot + highway] = (word >> (8 * highway)) & 0xFF
        received.append(rows[0])
        echo.append(rows[1])
        transmitted.append(rows[2])
    return config, received, echo, transmitted


def read_writes(folder):
    """Host writes (frame, call, word, value) of a case, none without writes.hex."""
    path = os.path.join(folder, "writes.hex")
    if not os.path.exists(path):
        return []
    values = read_hex(path)
    return [tuple(values[i:i + 4]) for i in range(0, len(values), 4)]


def format_record(record):
    packer = record["packer"]
    return ("f=%-3d n=%-3d p=%-2d q=%-2d a=%02x d=%02x est=%-6d z=%-6d pred=%-6d v=%-6d "
            "dist=%s bm=%s codes=%s dec=%02x err=%-6d pw=%-9d best=%-2d next=%02x "
            "rel=%02x acc=%02x cnt=%d val=%d st=%-2d byte=%02x" % (
                record["frame"], record["symbol"], record["sym32"], record["sym24"],
                record["received"], record["echo"], record["estimate"], record["z"],
                record["prediction"], record["v"],
                ",".join(str(x) for x in record["distances"]),
                ",".join(str(x) for x in record["branch_metrics"]),
                ",".join("%02x" % x for x in record["codes"]),
                record["tentative"], record["error"], record["power"], record["best"],
                record["output"], record["decision"], packer["acc"], packer["count"],
                packer["valid"], packer["start"], packer["byte"]))


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a vector case.")
    parser.add_argument("case", help="folder with config.hex, frames.hex and info.txt")
    parser.add_argument("--call", type=int, action="append", default=[],
                        help="print the symbol trace of this call (repeatable)")
    parser.add_argument("--sym32", type=int, default=0, help="sym32 in frame 0")
    parser.add_argument("--sym24", type=int, default=0, help="sym24 in frame 0")
    arguments = parser.parse_args()

    config, received, echo, expected = read_case(arguments.case)
    trace = []
    transmitted, _ = run_chip(received, echo, config, sym32_start=arguments.sym32,
                              sym24_start=arguments.sym24, trace=trace, writes=read_writes(arguments.case))
    for record in trace:
        if record["call"] in arguments.call:
            print("call %3d  %s" % (record["call"], format_record(record)))

    mismatches = 0
    for frame, (model_row, file_row) in enumerate(zip(transmitted, expected)):
        for call in range(CALLS):
            if model_row[call] != file_row[call]:
                mismatches += 1
                if mismatches <= 10:
                    print("frame %d call %d: model %02x, file %02x"
                          % (frame, call, model_row[call], file_row[call]))
    print("%s: %d frames, %d mismatching output bytes" % (arguments.case, len(expected), mismatches))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
