# ============================================================================
# test_model.py
# Hand-checked cases for the Urial-EQ reference model
# ============================================================================

import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_vectors
import urial_eq_model as model
from urial_eq_model import CorrectionWord


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def load_channel(channel, table, fir=(1024,), range_code=0, coef_set=0):
    """Write eight correction words (one a phase) and one FIR set."""
    if isinstance(table, CorrectionWord):
        table = [table] * 8
    for phase, word in enumerate(table):
        channel.correction.write((range_code << 3) | phase, word.pack())
    for index, word in enumerate(model.fir_set_words(list(fir))):
        channel.fir.write(4 * coef_set + index, word)


def beats_of(values, last=True):
    beats = [model.pack_input(values[i:i + 8]) for i in range(0, len(values), 8)]
    return [(tdata, last and i == len(beats) - 1) for i, tdata in enumerate(beats)]


def outputs(beats):
    return [sample for beat in beats for sample in model.unpack_samples(beat.tdata)]


def run(channel, values, phase=0, discard=16, coef_set=0, range_code=0):
    return channel.run_segment(beats_of(values), phase, discard, coef_set, range_code)


def check(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual}, expected {expected}")


def unit_block(channels=range(4)):
    block = model.UrialEq()
    for channel in channels:
        for phase in range(8):
            block.write_coefficient(channel, model.CORRECTION_MEMORY, phase,
                                    model.UNIT_CORRECTION.pack())
        for index, word in enumerate(model.fir_set_words([1024])):
            block.write_coefficient(channel, model.FIR_MEMORY, index, word)
    return block


def tuser(phase=0, discard=16, coef_set=0):
    return (coef_set << 8) | (discard << 3) | phase


def stream(block, tdest, values, first_tuser):
    produced = []
    for index, (tdata, tlast) in enumerate(beats_of(values)):
        produced += block.stream_beat(tdest, tdata, tlast, first_tuser if index == 0 else 0x3FFF)
    return produced


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_unit_coefficients():
    channel = model.Channel()
    load_channel(channel, model.UNIT_CORRECTION)
    payload = [127, -128, 1, -1, 0, 50, -77, 3]
    beats = run(channel, [0] * 16 + payload)
    check(outputs(beats), [2032, -2048, 16, -16, 0, 800, -1232, 48], "out")
    check([beat.tlast for beat in beats], [False, True], "TLAST")
    check(beats[0].tdata, 0xFFF0_0010_F800_07F0, "packing")


def test_general_arithmetic():
    # s = -153, g = floor(-672.4) = -673, z = floor(-258 * 673 / 256) = -679,
    # y = 970 * -679 = -658630, out = round(-643.19) = -643
    channel = model.Channel()
    load_channel(channel, CorrectionWord(offset=-5, gain=9000, skew=(250, 12, -7, 3)),
                 fir=(1000, -30))
    check(outputs(run(channel, [-37] * 24)), [-643] * 8, "out")


def test_rounding_ties_to_even():
    # gain 2048 and h0 256 give z = s, and b0 512 gives out = s / 2
    offsets = [1, 3, -1, -3, 5, 7, 2, -2]
    table = [CorrectionWord(offset=o, gain=2048, skew=(256, 0, 0, 0)) for o in offsets]
    channel = model.Channel()
    load_channel(channel, table, fir=(512,))
    check(outputs(run(channel, [0] * 24)), [0, 2, 0, -2, 2, 4, 1, -1], "out")
    check((channel.statistics["ties_up"], channel.statistics["ties_down"]), (3, 3), "ties")


def test_saturation_at_z():
    # Unclipped z would be 65080 and -65408, giving 32540 and -32704 after b0 = 512
    channel = model.Channel()
    load_channel(channel, CorrectionWord(offset=511, gain=16383, skew=(511,) * 4),
                 fir=(512,), range_code=0)
    load_channel(channel, CorrectionWord(offset=-512, gain=16383, skew=(511,) * 4),
                 fir=(512,), range_code=1)
    check(outputs(run(channel, [127] * 24, range_code=0)), [16384] * 8, "positive")
    check(outputs(run(channel, [-128] * 24, range_code=1)), [-16384] * 8, "negative")
    check(channel.statistics["z_saturated"], 16, "z clips")
    check(channel.statistics["out_saturated"], 0, "output clips")


def test_saturation_at_output():
    # z = 16x stays in range, and eleven taps of 2047 give y / 1024 = 44682 and -45034
    channel = model.Channel()
    load_channel(channel, model.UNIT_CORRECTION, fir=[2047] * model.TAPS_DEFAULT)
    check(outputs(run(channel, [127] * 32)), [32767] * 16, "positive")
    check(outputs(run(channel, [-128] * 32)), [-32767] * 16, "negative")
    check(channel.statistics["z_saturated"], 0, "z clips")
    check(channel.statistics["out_saturated"], 32, "output clips")


def test_output_range_is_symmetric():
    # z = 16x with unit correction, so y = 16x times the sum of the FIR taps.
    # x = -128 with taps summing to 16384 rounds to exactly -32768, and taps
    # summing to -16384 give +32768.
    cases = [
        ([2047] * 8 + [8], -128, -32767, "rounded -32768"),
        ([-2048] * 8, -128, 32767, "rounded +32768"),
        ([2047] * 9 + [301], -112, -32767, "rounded -32767"),
        ([2047] * 9 + [301], 112, 32767, "rounded +32767"),
    ]
    for taps, x, expected, what in cases:
        channel = model.Channel()
        load_channel(channel, model.UNIT_CORRECTION, fir=taps)
        check(outputs(run(channel, [x] * 24)), [expected] * 8, what)

    # z = -1536 from offset 128, and taps summing to 21845 give -32767.5,
    # a tie that rounds to the even -32768 and clips
    channel = model.Channel()
    load_channel(channel, CorrectionWord(offset=128, gain=8192, skew=(256, 0, 0, 0)),
                 fir=[2047] * 10 + [1375])
    check(outputs(run(channel, [-128] * 24)), [-32767] * 8, "tie at -32767.5")
    check(channel.statistics["ties_down"], 8, "ties")


def test_phase_wrap():
    table = [CorrectionWord(offset=10 * p, gain=2048, skew=(256, 0, 0, 0)) for p in range(8)]
    channel = model.Channel()
    load_channel(channel, table)
    check(outputs(run(channel, [0] * 24, phase=6)), [60, 70, 0, 10, 20, 30, 40, 50], "out")


def test_range_selects_correction_words():
    channel = model.Channel()
    load_channel(channel, model.UNIT_CORRECTION, range_code=0)
    load_channel(channel, CorrectionWord(offset=-8, gain=2048, skew=(256, 0, 0, 0)), range_code=31)
    check(outputs(run(channel, [5] * 24, range_code=31)), [12] * 8, "range 31")
    check(outputs(run(channel, [5] * 24, range_code=0)), [80] * 8, "range 0")


def test_fir_set_and_unused_word():
    channel = model.Channel()
    load_channel(channel, model.UNIT_CORRECTION, fir=(1024,), coef_set=0)
    load_channel(channel, model.UNIT_CORRECTION, fir=(0,) * (model.TAPS_DEFAULT - 1) + (2047,),
                 coef_set=63)
    channel.fir.write(255, 0x7FF_7FF_7FF_7FF)
    check(outputs(run(channel, [2] * 24, coef_set=63)), [64] * 8, "set 63")


def test_raise_discard_table():
    expected = [16] * 17 + [20] * 4 + [24] * 4 + [28] * 4 + [32] * 3
    check([model.raise_discard(d) for d in range(32)], expected, "D' for TAPS 11")
    check([model.raise_discard(d, 16) for d in (0, 18, 19, 24)], [20, 20, 20, 24], "D' for TAPS 16")


def test_history_persists_across_segments():
    channel = model.Channel()
    load_channel(channel, model.UNIT_CORRECTION)
    run(channel, [100] * 24)
    check(channel.g_history, (1600, 1600, 1600), "g history")
    check(channel.z_history[:2], (1600, 1600), "z history")


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

def test_raised_discard():
    block = unit_block()
    block.apb_write(model.REG_CTRL, 0x4)
    produced = stream(block, 2, list(range(32)), tuser(discard=18))
    check([model.unpack_samples(tdata) for _, tdata, _ in produced],
          [[320, 336, 352, 368], [384, 400, 416, 432], [448, 464, 480, 496]], "samples")
    check([tlast for _, _, tlast in produced], [False, False, True], "TLAST")
    check({tdest for tdest, _, _ in produced}, {2}, "TDEST")
    check(block.apb_read(model.REG_ERROR), (0x04, False), "ERROR")

    block.apb_write(model.REG_ERROR, 0x04)
    produced = stream(block, 2, [1] * 40, tuser(discard=30))
    check(len(produced), 2, "beats after D 30")
    stream(block, 2, [1] * 24, tuser(discard=16))
    check(block.apb_read(model.REG_ERROR), (0x04, False), "ERROR after D 30 and 16")


def test_empty_segment():
    block = unit_block()
    block.apb_write(model.REG_CTRL, 0xF)
    check(stream(block, 1, [9] * 24, tuser(discard=28)), [], "D 28, 3 beats")
    check(block.apb_read(model.REG_ERROR), (0x20, False), "ERROR")
    check(stream(block, 3, [9] * 16, tuser(discard=16)), [], "D 16, 2 beats")
    check(block.apb_read(model.REG_ERROR), (0xA0, False), "ERROR")
    check(len(stream(block, 1, [9] * 24, tuser(discard=16))), 2, "next segment")


def test_disabled_channel_is_dropped():
    block = unit_block()
    beats = beats_of([7] * 32)
    check(block.stream_beat(0, beats[0][0], False, tuser()), [], "first beat")
    block.apb_write(model.REG_CTRL, 0x1)
    for tdata, tlast in beats[1:]:
        check(block.stream_beat(0, tdata, tlast), [], "later beat")
    check(block.apb_read(model.REG_DROPS), (1, False), "DROPS0")
    check(block.apb_read(model.REG_DROPS), (0, False), "DROPS0 after read")

    produced = block.stream_beat(0, beats[0][0], False, tuser())
    block.apb_write(model.REG_CTRL, 0x0)
    for tdata, tlast in beats[1:]:
        produced += block.stream_beat(0, tdata, tlast)
    check(len(produced), 4, "segment disabled midway")
    check(produced[-1][2], True, "TLAST")


def test_range_sampled_at_first_beat():
    block = unit_block()
    block.write_coefficient(0, model.CORRECTION_MEMORY, (1 << 3) | 0,
                            CorrectionWord(offset=0, gain=0, skew=(0, 0, 0, 0)).pack())
    block.apb_write(model.REG_CTRL, 0x1)
    beats = beats_of([3] * 24)
    produced = block.stream_beat(0, beats[0][0], False, tuser())
    block.apb_write(model.REG_RANGE, 1)
    for tdata, tlast in beats[1:]:
        produced += block.stream_beat(0, tdata, tlast)
    check(model.unpack_samples(produced[0][1]), [48] * 4, "range 0 kept")


def test_interleaved_channels():
    block = unit_block()
    block.apb_write(model.REG_CTRL, 0xF)
    first = beats_of([1] * 24)
    second = beats_of([-2] * 24)
    produced = []
    for index in range(3):
        produced += block.stream_beat(0, first[index][0], first[index][1], tuser())
        produced += block.stream_beat(3, second[index][0], second[index][1], tuser(phase=5))
    check([(tdest, model.unpack_samples(tdata)[0], tlast) for tdest, tdata, tlast in produced],
          [(0, 16, False), (0, 16, True), (3, -32, False), (3, -32, True)], "beats")


def test_coefficient_access_rules():
    block = model.UrialEq()
    check(block.write_coefficient(1, model.FIR_MEMORY, 9, 0xABCD_1234_5678), False, "write")
    block.apb_write(model.REG_COEF_CMD, 0)
    check(block.apb_read(model.REG_COEF_RLO), (0x1234_5678, False), "COEF_RLO")
    check(block.apb_read(model.REG_COEF_RHI), (0xABCD, False), "COEF_RHI")
    block.apb_write(model.REG_CTRL, 0x2)
    check(block.write_coefficient(1, model.FIR_MEMORY, 9, 0), True, "write while enabled")
    check(block.apb_read(0x0FC), (0, True), "unlisted address")
    check(block.apb_read(model.REG_ID), (0x4551_0300, False), "ID")


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def test_vector_files_match_generator():
    config, inputs = make_vectors.generate()
    for name, words in ((make_vectors.CONFIG_FILE, config), (make_vectors.INPUT_FILE, inputs)):
        path = model.CASES / name
        check(path.read_text().splitlines()[0], model.GENERATED_BY, f"{name} first line")
        check(model.read_hex(path) == words, True, f"{name} matches its generator")

    _, produced = model.replay(model.CASES / make_vectors.CONFIG_FILE,
                               model.CASES / make_vectors.INPUT_FILE)
    expected = model.read_hex(model.CASES / make_vectors.OUTPUT_FILE)
    check(produced == expected, True, "output file matches the model")


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
