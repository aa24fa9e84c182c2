#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Channel model and test vector generator
# ============================================================================

import argparse
import bisect
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pcmrx_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")
COMMAND = "python3 model/make_vectors.py"


# ----------------------------------------------------------------------------
# Level mask
# ----------------------------------------------------------------------------
def level_mask(spacing, limit):
    """Indices whose magnitudes lie nearest to odd multiples of half the spacing."""
    mask = 0
    target = spacing // 2
    while target <= limit:
        index = min(range(1, 128), key=lambda i: (abs(model.MAGNITUDE[i] - target), i))
        mask |= 1 << index
        target += spacing
    return mask


# ----------------------------------------------------------------------------
# Lines and configurations
# ----------------------------------------------------------------------------
# Levels are about 512 apart and stay 673 or more inside the 2^14 modulus, so
# a level near the top never lands within a quantization step of its mirror.
LINE_CONFIG = {
    "mask":     level_mask(512, 7700),
    "adapt":    1,
    "mu":       7,
    "modulus":  1,
    "c1":       -6554,
    "c2":       3277,
    "hold":     0,
    "idle":     0x7E,
}

LINE = {
    "echo_peak":     (0.01, 0.02),
    "echo_decay":    0.85,
    "residual_peak": (0.004, 0.012),
    "noise_sigma":   (4.0, 12.0),
}

QUIET_LINE = {
    "echo_peak":     (0.0, 0.0),
    "echo_decay":    0.85,
    "residual_peak": (0.0, 0.0),
    "noise_sigma":   (0.0, 0.0),
}

# Random octets with the fastest step and the largest coefficients drive the
# taps, z, the prediction and the error into saturation and the metrics
# through their wrap.
LIMITS_CONFIG = {
    "mask":     (1 << 0) | level_mask(700, 8000),
    "adapt":    1,
    "mu":       0,
    "modulus":  0,
    "c1":       32767,
    "c2":       -32768,
    "hold":     0,
    "idle":     0x5A,
}

# Residual hold. Every call of bits6 holds its residual taps from the
# broadcast on. The four calls of HOLD_TIMESLOT take a hold bit of their own,
# which the host changes in traffic: the call's symbol of the frame of an
# entry (frame, hold) is the first to see it, and frame 0 comes ahead of the
# first symbol.
HOLD_TIMESLOT = 8
HOLD_SCHEDULE = (
    ((0, 1),),
    ((0, 1), (8, 0), (14, 1)),
    ((0, 0), (6, 1), (20, 0), (24, 1)),
    ((0, 1),),
)

# At the line's step a tap that holds when it should adapt moves the error by
# less than one unit for many symbols, so the watched calls step faster.
HOLD_MU = 3

BITS6_CONFIG = dict(LINE_CONFIG, hold=1)

CASES = {
    "workload": {"seed": 9201, "frames": 39, "bits": 8, "config": LINE_CONFIG, "line": LINE},
    "bits6":    {"seed": 9206, "frames": 36, "bits": 6, "config": BITS6_CONFIG, "line": LINE,
                 "schedule": HOLD_SCHEDULE},
    "short":    {"seed": 9201, "frames": 8,  "bits": 8, "config": LINE_CONFIG, "line": LINE},
    "limits":   {"seed": 9207, "frames": 36, "bits": 7, "config": LIMITS_CONFIG, "line": None},
}


def case_config(config, bits):
    return model.config_words(config["mask"], bits, config["adapt"], config["mu"], config["modulus"],
                              config["c1"], config["c2"], config["idle"], config["hold"])


def case_writes(case):
    """Host writes (frame, call, word, value) of the watched calls' word 2."""
    config = dict(case["config"], mu=HOLD_MU)
    writes = []
    for highway, steps in enumerate(case.get("schedule", ())):
        for frame, hold in steps:
            word = model.config_word(case["bits"], config["adapt"], config["mu"], config["modulus"],
                                     config["c1"], config["c2"], hold)
            writes.append((frame, 4 * HOLD_TIMESLOT + highway, 2, word))
    return sorted(writes)


# ----------------------------------------------------------------------------
# Random numbers
# ----------------------------------------------------------------------------
# Everything is integer arithmetic on random.Random, so the vectors do not
# depend on the platform's floating-point library.
def gaussian(rng, sigma_q16):
    total = sum(rng.getrandbits(16) for _ in range(12)) - 12 * 32768
    return (total * sigma_q16) >> 32


def uniform_q16(rng, bounds):
    low, high = (round(bound * 65536) for bound in bounds)
    return rng.randint(low, high)


# ----------------------------------------------------------------------------
# Mu-law compression
# ----------------------------------------------------------------------------
def compress(value):
    magnitude = min(abs(value), model.MAGNITUDE[127])
    index = bisect.bisect_left(model.MAGNITUDE, magnitude)
    if index > 0 and magnitude - model.MAGNITUDE[index - 1] <= model.MAGNITUDE[index] - magnitude:
        index -= 1
    return (0x80 | index) if value < 0 else index


# ----------------------------------------------------------------------------
# Channel of one call
# ----------------------------------------------------------------------------
class Channel:
    def __init__(self, rng, config_words, line):
        self.rng = rng
        self.config = model.Config(config_words[2])
        self.subsets = model.subset_codes(config_words[0] | (config_words[1] << 64))

        # echo path
        decay = round(line["echo_decay"] * 65536)
        peak = uniform_q16(rng, line["echo_peak"])
        self.echo_taps = []
        for _ in range(32):
            self.echo_taps.append(gaussian(rng, peak << 16))
            peak = (peak * decay) >> 16

        # residual response on the sent levels
        peak = uniform_q16(rng, line["residual_peak"])
        self.residual_taps = []
        for _ in range(16):
            self.residual_taps.append(gaussian(rng, peak << 16))
            peak = (peak * decay) >> 16

        self.noise_sigma = uniform_q16(rng, line["noise_sigma"])
        self.state = 0
        self.precoded = [0, 0]
        self.downstream = [0] * 32
        self.levels = [0] * 16
        self.wraps = 0
        self.clips = 0

    def client(self):
        bit = self.rng.getrandbits(1)
        subset = model.branch_subset(self.state, bit)
        self.state = model.next_state(self.state, bit)
        choices = self.subsets[subset]
        code = choices[self.rng.randrange(len(choices))]

        # precoder, the inverse of the receiver's
        config = self.config
        prediction = model.saturate((config.c1 * self.precoded[0] + config.c2 * self.precoded[1]
                                     + (1 << 13)) >> 14, 16)
        unwrapped = model.linear(code) - prediction
        precoded = unwrapped
        if config.modulus:
            precoded = model.sign_extend(unwrapped, 13 + config.modulus)
        if precoded != unwrapped:
            self.wraps += 1
        self.precoded = [precoded, self.precoded[0]]
        return code, precoded

    def frame(self, sending):
        """Received octet, echo octet and the sent code (None while silent)."""
        downstream = self.rng.getrandbits(8)
        self.downstream = [downstream] + self.downstream[:-1]

        code, precoded = None, 0
        if sending:
            code, precoded = self.client()

        echo = sum(tap * model.linear(past) for tap, past in zip(self.echo_taps, self.downstream))
        residual = sum(tap * level for tap, level in zip(self.residual_taps, self.levels))
        noise = gaussian(self.rng, self.noise_sigma)
        value = precoded + ((echo + residual + (1 << 15)) >> 16) + noise
        if abs(value) > model.MAGNITUDE[127]:
            self.clips += 1

        self.levels = [model.linear(code) if sending else 0] + self.levels[:-1]
        return model.code_to_octet(compress(value)), model.code_to_octet(downstream), code


class RandomOctets:
    def __init__(self, rng):
        self.rng = rng
        self.wraps = 0
        self.clips = 0

    def frame(self, sending):
        return self.rng.getrandbits(8), self.rng.getrandbits(8), None


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(case, calls=model.CALLS, frames=None):
    """Configuration words, highway octets and sent codes, [frame][call]."""
    config = case_config(case["config"], case["bits"])
    frames = frames or case["frames"]
    master = random.Random(case["seed"])
    channels = []
    for _ in range(calls):
        rng = random.Random(master.getrandbits(64))
        channels.append(Channel(rng, config, case["line"]) if case["line"] else RandomOctets(rng))

    # the client starts with the call's first symbol, in frame 1
    received, echo, sent = [], [], []
    for frame in range(frames):
        row = [channel.frame(frame >= 1) for channel in channels]
        received.append([item[0] for item in row] + [0xFF] * (model.CALLS - calls))
        echo.append([item[1] for item in row] + [0xFF] * (model.CALLS - calls))
        sent.append([item[2] for item in row])
    return config, received, echo, sent, channels


def error_counts(trace, sent):
    """Errors and totals of the tentative and the traceback decisions."""
    tentative = [0, 0]
    final = [0, 0]
    for record in trace:
        call = record["call"]
        tentative[0] += record["tentative"] != sent[record["frame"]][call]
        tentative[1] += 1
        released = record["symbol"] - model.START_RELEASES
        if released >= 0:
            final[0] += record["decision"] != sent[released + 1][call]
            final[1] += 1
    return tentative, final


def rate_text(counts):
    errors, total = counts
    return "%d of %d (%.1e)" % (errors, total, errors / total) if total else "none"


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def write_case(name, folder):
    case = CASES[name]
    frames = case["frames"]
    config, received, echo, sent, channels = simulate(case)
    writes = case_writes(case)
    trace = []
    transmitted, _ = model.run_chip(received, echo, config, trace=trace, writes=writes)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        for word in config:
            handle.write("%016x\n" % word)
    with open(os.path.join(folder, "frames.hex"), "w") as handle:
        for frame in range(frames):
            for timeslot in range(model.TIMESLOTS):
                for rows in (received, echo, transmitted):
                    word = 0
                    for highway in range(model.HIGHWAYS):
                        word |= rows[frame][4 * timeslot + highway] << (8 * highway)
                    handle.write("%08x\n" % word)

    if writes:
        made_by = "// Made by: %s --case %s (see info.txt)\n" % (COMMAND, name)
        with open(os.path.join(folder, "writes.hex"), "w") as handle:
            handle.write(made_by)
            for frame, call, word, value in writes:
                handle.write("%04x %02x %x %016x\n" % (frame, call, word, value))
        statuses = {(record["frame"], record["call"]): record["status"] for record in trace}
        with open(os.path.join(folder, "status.hex"), "w") as handle:
            handle.write(made_by)
            for frame in range(frames):
                for highway in range(model.HIGHWAYS):
                    handle.write("%016x\n" % statuses.get((frame, 4 * HOLD_TIMESLOT + highway), 0))

    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("\n".join(describe(name, case, config, channels, trace, sent)) + "\n")
    return summary(case, trace, sent)


def summary(case, trace, sent):
    if not case["line"]:
        return "random octets"
    tentative, final = error_counts(trace, sent)
    return "tentative %s, traceback %s" % (rate_text(tentative), rate_text(final))


def describe(name, case, config, channels, trace, sent):
    frames = case["frames"]
    fields = model.Config(config[2])
    mask = config[0] | (config[1] << 64)
    data_bytes = [0] * model.CALLS
    for record in trace:
        if record["packer"]["valid"] and record["frame"] + 1 < frames:
            data_bytes[record["call"]] += 1
    metric_wraps = 0
    previous = {}
    for record in trace:
        lowest = min(record["metrics"])
        metric_wraps += lowest < previous.get(record["call"], 0)
        previous[record["call"]] = lowest

    lines = [
        "%d" % frames,
        "",
        "Made by: %s --case %s" % (COMMAND, name),
        "Seed %d. All %d calls are enabled before frame 0 with the highways stopped. IDLE_BYTE is 0x%02X"
        % (case["seed"], model.CALLS, model.IDLE_BYTE_RESET),
        "and sym32 = sym24 = 0 in frame 0 (any start gives the same bytes).",
        "",
        "Configuration of every call:",
        "  level mask         0x%032x (%d levels)" % (mask, 2 * bin(mask).count("1")),
        "  bits per symbol    %d" % fields.bits,
        "  adapt, mu          %d, %d (LMS shift %d)" % (fields.adapt, fields.mu, 8 + fields.mu),
    ]
    # Only a case that holds names the field, so the older cases keep their text
    if fields.hold:
        lines.append("  hold_residual      1 (residual taps 32 to 47 held)")
    lines += [
        "  modulus            %d (2^%d)" % (fields.modulus, 13 + fields.modulus) if fields.modulus
        else "  modulus            0 (none)",
        "  c1, c2             %d, %d (%.4f, %.4f)" % (fields.c1, fields.c2, fields.c1 / 16384,
                                                      fields.c2 / 16384),
        "  idle byte          0x%02X" % model.field(config[3], 56, 8),
        "",
    ]
    if case.get("schedule"):
        lines += hold_description(case)
    if case["line"]:
        line = case["line"]
        lines += [
            "Channel of each call: the client follows a random trellis path with a random level of each",
            "branch's subset from frame 1 (symbol 0) on and precodes it with the receiver's coefficients",
            "and modulus. Random downstream codes pass an echo path of 32 taps (peak %.3f to %.3f, decay"
            % line["echo_peak"],
            "%.2f a tap). A residual response of 16 taps on the sent levels (peak %.3f to %.3f) and"
            % ((line["echo_decay"],) + line["residual_peak"]),
            "gaussian noise (sigma %.0f to %.0f) are added, and the sum is sent as its nearest mu-law code."
            % line["noise_sigma"],
            "",
            "Model results within these frames:",
            "  symbols a call              %d (frames 1 to %d)" % (frames - 1, frames - 1),
            "  data bytes a call           %d to %d" % (min(data_bytes), max(data_bytes)),
            "  precoder wraps              %d" % sum(channel.wraps for channel in channels),
            "  received samples clipped    %d" % sum(channel.clips for channel in channels),
        ]
        tentative, final = error_counts(trace, sent)
        lines.append("  tentative decision errors   %s" % rate_text(tentative))
        if final[1]:
            lines.append("  traceback decision errors   %s (symbols 0 to %d)"
                         % (rate_text(final), frames - 2 - model.START_RELEASES))
        else:
            lines.append("  traceback decision errors   none released within these frames")
    else:
        lines += [
            "Received and echo octets are uniformly random. The case is a stress of the number formats,",
            "not a line, so no symbol error rate applies.",
            "",
            "Model results within these frames:",
            "  symbols a call              %d (frames 1 to %d)" % (frames - 1, frames - 1),
            "  data bytes a call           %d to %d" % (min(data_bytes), max(data_bytes)),
        ]
    lines += limit_counts(trace, metric_wraps)
    return lines


def hold_description(case):
    first = 4 * HOLD_TIMESLOT
    lines = [
        "Calls %d to %d (timeslot %d) take mu = %d and their own hold_residual, which the host writes"
        % (first, first + 3, HOLD_TIMESLOT, HOLD_MU),
        "into M1 word 2 ahead of the first symbol (frame 0) and in traffic (frame f: the call's symbol",
        "of frame f is the first to see it):",
    ]
    for highway, steps in enumerate(case["schedule"]):
        lines.append("  call %d        %s" % (first + highway, ", ".join(
            "hold %d from frame %d" % (hold, frame) for frame, hold in steps)))
    lines += [
        "writes.hex lists these writes, one a line: frame, call, M1 word and value. status.hex gives",
        "H1 word 3 of calls %d to %d after each frame, frame by frame (0 after the clear of frame 0)."
        % (first, first + 3),
        "",
    ]
    return lines


def limit_counts(trace, metric_wraps):
    """How often each saturation, wrap and tie was reached."""
    counts = {"taps at the 20-bit limit": 0, "z saturated": 0, "prediction saturated": 0,
              "error saturated": 0, "v wrapped by the modulus": 0, "subset distance ties": 0}
    for record in trace:
        counts["z saturated"] += abs(record["z"]) >= 32767
        counts["prediction saturated"] += abs(record["prediction"]) >= 32767
        counts["error saturated"] += abs(record["error"]) >= 32767
        counts["v wrapped by the modulus"] += record["v"] != record["z"] + record["prediction"]
        counts["taps at the 20-bit limit"] += record["taps_saturated"]
        distances = sorted(record["distances"])
        counts["subset distance ties"] += distances[0] == distances[1]
    lines = ["  metric wraps                %d" % metric_wraps]
    for label, count in counts.items():
        lines.append("  %-27s %d" % (label, count))
    return lines


# ----------------------------------------------------------------------------
# Convergence run
# ----------------------------------------------------------------------------
def converge(calls, symbols, window, seed):
    case = dict(CASES["workload"], seed=seed)
    config, received, echo, sent, _ = simulate(case, calls, symbols + 1)
    trace = []
    model.run_chip(received, echo, config, enabled=range(calls), trace=trace)
    print("%-13s %12s %12s %10s" % ("symbols", "tentative", "traceback", "mean pw"))
    for start in range(0, symbols, window):
        part = [record for record in trace if start <= record["symbol"] < start + window]
        tentative, final = error_counts(part, sent)
        power = sum(record["power"] for record in part) // max(len(part), 1)
        print("%5d to %5d %12.1e %12.1e %10d" % (
            start, start + window - 1, tentative[0] / tentative[1],
            final[0] / final[1] if final[1] else 0.0, power))


def main():
    parser = argparse.ArgumentParser(description="Write the test vector cases.")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="case to write (all by default)")
    parser.add_argument("--output", default=CASES_FOLDER, help="folder that receives the cases")
    parser.add_argument("--converge", type=int, metavar="SYMBOLS",
                        help="run the model alone on the workload line and print error rates")
    parser.add_argument("--calls", type=int, default=8, help="calls of the convergence run")
    parser.add_argument("--window", type=int, default=500, help="symbols a line of the convergence run")
    parser.add_argument("--seed", type=int, default=9301, help="seed of the convergence run")
    arguments = parser.parse_args()

    if arguments.converge:
        converge(arguments.calls, arguments.converge, arguments.window, arguments.seed)
        return 0

    for name in arguments.case or sorted(CASES):
        began = time.time()
        result = write_case(name, os.path.join(arguments.output, name))
        print("%-9s %s, %.1f s" % (name, result, time.time() - began))
    return 0


if __name__ == "__main__":
    sys.exit(main())
