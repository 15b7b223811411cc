# ============================================================================
# make_vectors.py
# Writes the Urial-EQ testbench vector files
# ============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import urial_eq_model as model

SEED = 20_240_517
TAPS = model.TAPS_DEFAULT

CONFIG_FILE = "vectors_config.hex"
INPUT_FILE = "vectors_input.hex"
OUTPUT_FILE = "vectors_output.hex"


# ----------------------------------------------------------------------------
# Channel plans
# ----------------------------------------------------------------------------

# Each channel selects one range code and holds a second one as a decoy, so a
# wrong correction address shows up as a wrong sample.
CHANNEL_PLANS = [
    {"range": 3,  "decoy": 4,  "table": "typical",  "sets": {0: "typical", 63: "tie"},   "extra_discard": 18},
    {"range": 17, "decoy": 16, "table": "hot_high", "sets": {5: "typical", 6: "loud"},   "extra_discard": 30},
    {"range": 31, "decoy": 30, "table": "hot_low",  "sets": {12: "typical", 40: "loud"}, "extra_discard": 5},
    {"range": 10, "decoy": 0,  "table": "typical",  "sets": {7: "typical", 33: "half"},  "extra_discard": 18},
]

BASE_DISCARDS = [16, 28, 16, 28, 24, 20, 16, 28]
PATTERNS = ["noise", "quiet", "square", "triangle"]


# ----------------------------------------------------------------------------
# Coefficients
# ----------------------------------------------------------------------------

def correction_table(rng, kind):
    words = []
    for _ in range(8):
        if kind == "typical":
            word = model.CorrectionWord(
                offset=rng.randint(-40, 40),
                gain=8192 + rng.randint(-600, 600),
                skew=(256 + rng.randint(-24, 24),) + tuple(rng.randint(-20, 20) for _ in range(3)))
        elif kind == "decoy":
            word = model.CorrectionWord(
                offset=rng.choice((-1, 1)) * rng.randint(200, 400),
                gain=rng.randint(3000, 6000),
                skew=(rng.randint(-300, -150),) + tuple(rng.randint(-60, 60) for _ in range(3)))
        else:
            # Large skew taps and gain near 2 push z past 16 bits for loud inputs.
            sign = 1 if kind == "hot_high" else -1
            word = model.CorrectionWord(
                offset=sign * rng.randint(100, 200),
                gain=rng.randint(15000, 16383),
                skew=tuple(rng.randint(380, 511) for _ in range(4)))
        words.append(word.pack())
    return words


def fir_taps(rng, kind):
    if kind == "typical":
        return [rng.randint(700, 1000)] + [rng.randint(-120, 120) for _ in range(TAPS - 1)]
    if kind == "loud":
        return [rng.randint(150, 450) for _ in range(TAPS)]
    if kind == "tie":
        return [512] + [0] * (TAPS - 1)
    if kind == "half":
        return [512, -1024, 1536] + [0] * (TAPS - 4) + [-512]
    raise ValueError(kind)


def configuration(rng):
    words = []
    for channel, plan in enumerate(CHANNEL_PLANS):
        for range_code, kind in ((plan["range"], plan["table"]), (plan["decoy"], "decoy")):
            for phase, data in enumerate(correction_table(rng, kind)):
                words.append(model.config_word(model.KIND_CORRECTION, channel,
                                               (range_code << 3) | phase, data))

        for coef_set, kind in plan["sets"].items():
            set_words = model.fir_set_words(fir_taps(rng, kind))
            # Words and fields past the last tap are never read, so they are
            # filled with noise to catch a stray read.
            for index in range(TAPS // 4, 4):
                used = max(0, TAPS - 4 * index)
                set_words[index] |= rng.getrandbits(48 - 12 * used) << (12 * used)
            for index, data in enumerate(set_words):
                words.append(model.config_word(model.KIND_FIR, channel, 4 * coef_set + index, data))

    for channel, plan in enumerate(CHANNEL_PLANS):
        words.append(model.config_word(model.KIND_RANGE, channel, data=plan["range"]))
    words.append(model.config_word(model.KIND_CTRL, data=0xF))
    words.append(model.config_word(model.KIND_END))
    return words


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

def samples(rng, pattern, count):
    if pattern == "noise":
        return [rng.randint(-128, 127) for _ in range(count)]
    if pattern == "quiet":
        return [rng.randint(-20, 20) for _ in range(count)]
    if pattern == "square":
        values = []
        level = rng.choice((127, -128))
        while len(values) < count:
            values += [level] * rng.randint(12, 20)
            level = -128 if level == 127 else 127
        return values[:count]
    step = rng.randint(3, 24)
    value = rng.randint(-100, 100)
    values = []
    for _ in range(count):
        values.append(value)
        value += step
        if not -128 <= value <= 127:
            step = -step
            value = max(-128, min(127, value + 2 * step))
    return values


def channel_segments(rng, plan):
    discards = BASE_DISCARDS + [plan["extra_discard"]]
    rng.shuffle(discards)
    phases = list(range(8)) + [rng.randrange(8)]
    rng.shuffle(phases)
    sets = list(plan["sets"]) * 5
    rng.shuffle(sets)
    patterns = PATTERNS * 3
    rng.shuffle(patterns)

    segments = []
    for discard, phase, coef_set, pattern in zip(discards, phases, sets, patterns):
        raised = model.raise_discard(discard, TAPS)
        beats = rng.randint(raised // 8 + 1, raised // 8 + 9)
        segments.append((discard, phase, coef_set, pattern, beats))

    # One segment without payload, placed somewhere after the first
    position = rng.randint(1, len(segments))
    segments.insert(position, (16, rng.randrange(8), sets[0], "noise", 2))
    return segments


def segment_beats(rng, segment):
    discard, phase, coef_set, pattern, count = segment
    values = samples(rng, pattern, 8 * count)
    first_tuser = (coef_set << 8) | (discard << 3) | phase
    beats = []
    for index in range(count):
        # TUSER after the first beat carries noise, which the block must ignore.
        tuser = first_tuser if index == 0 else rng.getrandbits(14)
        tdata = model.pack_input(values[8 * index:8 * index + 8])
        beats.append((tdata, index == count - 1, tuser))
    return beats


def stimulus(rng):
    queues = []
    for plan in CHANNEL_PLANS:
        queue = []
        for segment in channel_segments(rng, plan):
            queue += segment_beats(rng, segment)
        queues.append(queue)

    # Interleave the channels beat by beat, weighted by what each has left
    words = []
    positions = [0] * model.CHANNELS
    while True:
        remaining = [len(queue) - position for queue, position in zip(queues, positions)]
        if not any(remaining):
            break
        channel = rng.choices(range(model.CHANNELS), weights=remaining)[0]
        tdata, tlast, tuser = queues[channel][positions[channel]]
        positions[channel] += 1
        words.append(model.input_word(channel, tdata, tlast, tuser))
    words.append(model.KIND_END << 92)
    return words


def generate():
    rng = random.Random(SEED)
    config = configuration(rng)
    return config, stimulus(rng)


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def coverage_problems(block, input_words):
    problems = []
    firsts = []
    open_channels = set()
    for word in input_words[:-1]:
        tdest = model.field(word, 89, 88)
        if tdest not in open_channels:
            firsts.append((tdest, model.field(word, 77, 64)))
            open_channels.add(tdest)
        if model.field(word, 84, 84):
            open_channels.discard(tdest)

    for channel in range(model.CHANNELS):
        fields = [tuser for tdest, tuser in firsts if tdest == channel]
        phases = {tuser & 7 for tuser in fields}
        discards = {model.field(tuser, 7, 3) for tuser in fields}
        sets = {model.field(tuser, 13, 8) for tuser in fields}
        if phases != set(range(8)):
            problems.append(f"channel {channel} misses phases {set(range(8)) - phases}")
        if not {16, 28} <= discards or all(d % 4 == 0 for d in discards):
            problems.append(f"channel {channel} discards {sorted(discards)}")
        if len(sets) != 2:
            problems.append(f"channel {channel} uses sets {sorted(sets)}")

        statistics = block.channels[channel].statistics
        plan = CHANNEL_PLANS[channel]
        wanted = ["ties_down", "ties_up"] if plan["table"] == "typical" else ["z_saturated", "out_saturated"]
        for key in wanted:
            if statistics[key] == 0:
                problems.append(f"channel {channel} has no payload sample with {key}")

    totals = {key: sum(c.statistics[key] for c in block.channels)
              for key in block.channels[0].statistics}
    for key, count in totals.items():
        if count == 0:
            problems.append(f"no payload sample with {key}")
    if block.error != 0xFF:
        problems.append(f"ERROR ends at {block.error:#04x}, expected 0xff")
    return problems, totals


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else model.CASES
    folder.mkdir(parents=True, exist_ok=True)

    config, inputs = generate()
    model.write_hex(folder / CONFIG_FILE, config, 20)
    model.write_hex(folder / INPUT_FILE, inputs, 24)

    # Replay from the written files so their encoding is checked as well
    block, outputs = model.replay(folder / CONFIG_FILE, folder / INPUT_FILE, TAPS)
    model.write_hex(folder / OUTPUT_FILE, outputs, 20)

    problems, totals = coverage_problems(block, inputs)
    print(f"{len(config) - 1} configuration words, {len(inputs) - 1} input beats, "
          f"{len(outputs) - 1} output beats")
    for channel in range(model.CHANNELS):
        count = sum(1 for word in outputs[:-1] if model.field(word, 73, 72) == channel)
        counts = ", ".join(f"{key} {value}" for key, value in block.channels[channel].statistics.items())
        print(f"channel {channel}: {count} output beats, {counts}")
    print("all channels: " + ", ".join(f"{key} {count}" for key, count in totals.items()))
    for problem in problems:
        print(f"coverage: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
