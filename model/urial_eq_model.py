# ============================================================================
# urial_eq_model.py
# Bit-exact reference model of Urial-EQ
# ============================================================================

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

CHANNELS = 4
TAPS_DEFAULT = 11
SAMPLES_PER_BEAT = 8
OUTPUT_SAMPLES_PER_BEAT = 4
MEMORY_DEPTH = 256

CORRECTION_MEMORY = 0
FIR_MEMORY = 1

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def clip_output(value):
    """Symmetric output range, so that every output sample can be negated."""
    return max(-32767, min(32767, value))


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} exceeds {bits} bits")
    return value


def warm_up(taps):
    return taps + 2


def raise_discard(discard, taps=TAPS_DEFAULT):
    """Return D' for the TUSER discard field D."""
    floor = max(discard, warm_up(taps))
    return (floor + 3) // 4 * 4


# ----------------------------------------------------------------------------
# Coefficient words
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class CorrectionWord:
    offset: int
    gain: int
    skew: tuple

    @classmethod
    def unpack(cls, word):
        skew = tuple(to_signed(field(word, 33 + 10 * k, 24 + 10 * k), 10) for k in range(4))
        return cls(to_signed(field(word, 9, 0), 10), field(word, 23, 10), skew)

    def pack(self):
        if not -512 <= self.offset < 512 or not 0 <= self.gain < 1 << 14:
            raise ValueError(f"correction word out of range: {self}")
        word = (self.offset & 0x3FF) | (self.gain << 10)
        for k, tap in enumerate(self.skew):
            if not -512 <= tap < 512:
                raise ValueError(f"skew tap h{k} = {tap} out of range")
            word |= (tap & 0x3FF) << (24 + 10 * k)
        return word


UNIT_CORRECTION = CorrectionWord(offset=0, gain=8192, skew=(256, 0, 0, 0))


def pack_fir_word(taps):
    word = 0
    for j, tap in enumerate(taps):
        if not -2048 <= tap < 2048:
            raise ValueError(f"FIR tap {tap} out of range")
        word |= (tap & 0xFFF) << (12 * j)
    return word


def unpack_fir_word(word):
    return [to_signed(field(word, 12 * j + 11, 12 * j), 12) for j in range(4)]


def fir_set_words(taps):
    """Split a list of FIR taps into the four words of one set."""
    padded = list(taps) + [0] * (16 - len(taps))
    return [pack_fir_word(padded[4 * w:4 * w + 4]) for w in range(4)]


# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

class UndefinedWord(Exception):
    pass


class Memory:
    """Coefficient memory whose words stay undefined until written."""

    def __init__(self, name, width):
        self.name = name
        self.width = width
        self.words = [None] * MEMORY_DEPTH

    def clear(self):
        self.words = [None] * MEMORY_DEPTH

    def write(self, address, data):
        self.words[address] = data & ((1 << self.width) - 1)

    def read(self, address):
        word = self.words[address]
        if word is None:
            raise UndefinedWord(f"{self.name} word {address} read before it was written")
        return word


# ----------------------------------------------------------------------------
# Channel partition
# ----------------------------------------------------------------------------

@dataclass
class OutputBeat:
    tdata: int
    tlast: bool


class Channel:
    def __init__(self, taps=TAPS_DEFAULT, name="channel"):
        if not 8 <= taps <= 16:
            raise ValueError("TAPS must lie between 8 and 16")
        self.taps = taps
        self.correction = Memory(f"{name} correction", 64)
        self.fir = Memory(f"{name} FIR", 48)
        self.statistics = dict.fromkeys(
            ("z_saturated", "out_saturated", "ties_down", "ties_up"), 0)
        self.reset()

    def reset(self):
        self.g_history = (0, 0, 0)
        self.z_history = (0,) * (self.taps - 1)
        self.in_segment = False
        self.segment_empty = False
        self.correction.clear()
        self.fir.clear()

    # segment control

    def start_segment(self, phase, discard, coef_set, range_code):
        if discard % 4 or discard < warm_up(self.taps):
            raise ValueError(f"discard {discard} is not a raised value")
        self.phase = phase & 7
        self.discard = discard
        self.range_code = range_code & 0x1F
        self.fir_taps = self._load_taps(coef_set & 0x3F)
        self.sample_index = 0
        self.pending = []
        self.in_segment = True
        self.segment_empty = False

    def _load_taps(self, coef_set):
        taps = []
        for word in range((self.taps + 3) // 4):
            taps += unpack_fir_word(self.fir.read(4 * coef_set + word))
        return taps[:self.taps]

    def push_beat(self, tdata, tlast):
        if not self.in_segment:
            raise RuntimeError("beat outside a segment")
        beats = []
        for lane in range(SAMPLES_PER_BEAT):
            x = to_signed(field(tdata, 8 * lane + 7, 8 * lane), 8)
            payload = self.sample_index >= self.discard
            out = self._filter(x, payload)
            self.sample_index += 1
            if payload:
                self.pending.append(out)
            if len(self.pending) == OUTPUT_SAMPLES_PER_BEAT:
                beats.append(OutputBeat(pack_samples(self.pending), False))
                self.pending = []

        if tlast:
            if self.pending:
                raise RuntimeError("payload is not a multiple of four samples")
            if beats:
                beats[-1].tlast = True
            else:
                self.segment_empty = True
            self.in_segment = False
        return beats

    def run_segment(self, beats, phase, discard, coef_set, range_code):
        """Take a whole segment as (tdata, tlast) pairs and return its output beats."""
        self.start_segment(phase, discard, coef_set, range_code)
        output = []
        for tdata, tlast in beats:
            output += self.push_beat(tdata, tlast)
        return output

    # arithmetic of one sample

    def _filter(self, x, payload):
        phase = (self.phase + self.sample_index) % 8
        word = CorrectionWord.unpack(self.correction.read((self.range_code << 3) | phase))

        s = check_width(4 * x + word.offset, 11, "s")
        g = check_width((s * word.gain) >> 11, 14, "g")
        history = (g,) + self.g_history
        self.g_history = history[:3]

        skewed = sum(h * value for h, value in zip(word.skew, history)) >> 8
        z = sat16(skewed)
        delay_line = (z,) + self.z_history
        self.z_history = delay_line[:-1]

        y = check_width(sum(b * value for b, value in zip(self.fir_taps, delay_line)), 32, "y")
        rounded = round_half_even(y, 10)
        out = clip_output(rounded)

        if payload:
            self.statistics["z_saturated"] += z != skewed
            self.statistics["out_saturated"] += out != rounded
            if y & 0x3FF == 0x200:
                self.statistics["ties_up" if rounded > y >> 10 else "ties_down"] += 1
        return out


def pack_samples(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (sample & 0xFFFF) << (16 * lane)
    return word


def unpack_samples(word, count=OUTPUT_SAMPLES_PER_BEAT):
    return [to_signed(field(word, 16 * lane + 15, 16 * lane), 16) for lane in range(count)]


def pack_input(samples):
    word = 0
    for lane, sample in enumerate(samples):
        if not -128 <= sample < 128:
            raise ValueError(f"input sample {sample} out of range")
        word |= (sample & 0xFF) << (8 * lane)
    return word


# ----------------------------------------------------------------------------
# Block over four channels
# ----------------------------------------------------------------------------

ID_VALUE = 0x4551_0300

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_ERROR = 0x00C
REG_RANGE = 0x010
REG_DROPS = 0x020
REG_BIST_FAIL = 0x030
REG_COEF_ADDR = 0x040
REG_COEF_WLO = 0x044
REG_COEF_WHI = 0x048
REG_COEF_CMD = 0x04C
REG_COEF_RLO = 0x050
REG_COEF_RHI = 0x054

ERROR_DISCARD = 0
ERROR_EMPTY = 4


@dataclass
class Segment:
    enabled: bool


class UrialEq:
    def __init__(self, taps=TAPS_DEFAULT):
        self.taps = taps
        self.channels = [Channel(taps, f"channel {c}") for c in range(CHANNELS)]
        self.apb_reset()
        self.core_reset()

    def core_reset(self):
        self.ctrl = 0
        self.ranges = [0] * CHANNELS
        self.error = 0
        self.drops = [0] * CHANNELS
        self.segments = [None] * CHANNELS
        for channel in self.channels:
            channel.reset()

    def apb_reset(self):
        self.coef_addr = 0
        self.coef_wdata = 0
        self.coef_rdata = 0

    # input stream

    def stream_beat(self, tdest, tdata, tlast, tuser=0):
        """Take one input beat and return the output beats as (tdest, tdata, tlast)."""
        tdest &= 3
        channel = self.channels[tdest]
        segment = self.segments[tdest]

        if segment is None:
            segment = Segment(enabled=bool(self.ctrl >> tdest & 1))
            self.segments[tdest] = segment
            if segment.enabled:
                discard = field(tuser, 7, 3)
                raised = raise_discard(discard, self.taps)
                if raised != discard:
                    self.error |= 1 << (ERROR_DISCARD + tdest)
                channel.start_segment(field(tuser, 2, 0), raised, field(tuser, 13, 8),
                                      self.ranges[tdest])
            else:
                self.drops[tdest] = min(self.drops[tdest] + 1, 0xFFFF)

        beats = []
        if segment.enabled:
            beats = [(tdest, beat.tdata, beat.tlast) for beat in channel.push_beat(tdata, tlast)]
            if tlast and channel.segment_empty:
                self.error |= 1 << (ERROR_EMPTY + tdest)
        if tlast:
            self.segments[tdest] = None
        return beats

    # registers

    def apb_write(self, address, data, strobe=0xF):
        """Write a register and return PSLVERR."""
        offset = address & 0xFFC
        mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)

        def merge(old, width_mask):
            return ((old & ~mask) | (data & mask)) & width_mask

        if offset in (REG_ID, REG_STATUS, REG_BIST_FAIL, REG_COEF_RLO, REG_COEF_RHI):
            return False
        if offset == REG_CTRL:
            self.ctrl = merge(self.ctrl, 0xF)
        elif offset == REG_ERROR:
            self.error &= ~(data & mask & 0xFF)
        elif REG_RANGE <= offset < REG_RANGE + 16:
            index = (offset - REG_RANGE) // 4
            self.ranges[index] = merge(self.ranges[index], 0x1F)
        elif REG_DROPS <= offset < REG_DROPS + 16:
            return False
        elif offset == REG_COEF_ADDR:
            self.coef_addr = merge(self.coef_addr, 0x31FF)
        elif offset == REG_COEF_WLO:
            self.coef_wdata = (self.coef_wdata & ~0xFFFF_FFFF) | merge(self.coef_wdata, 0xFFFF_FFFF)
        elif offset == REG_COEF_WHI:
            high = merge(self.coef_wdata >> 32, 0xFFFF_FFFF)
            self.coef_wdata = (self.coef_wdata & 0xFFFF_FFFF) | (high << 32)
        elif offset == REG_COEF_CMD:
            return self._coefficient_access(write=bool(data & mask & 1))
        else:
            return True
        return False

    def apb_read(self, address):
        """Read a register and return (PRDATA, PSLVERR)."""
        offset = address & 0xFFC
        if offset == REG_ID:
            return ID_VALUE, False
        if offset == REG_CTRL:
            return self.ctrl, False
        if offset == REG_STATUS:
            # Busy is taken as an open segment, because the model has no pipeline to drain.
            return sum(1 << c for c in range(CHANNELS) if self.segments[c]), False
        if offset == REG_ERROR:
            return self.error, False
        if REG_RANGE <= offset < REG_RANGE + 16:
            return self.ranges[(offset - REG_RANGE) // 4], False
        if REG_DROPS <= offset < REG_DROPS + 16:
            index = (offset - REG_DROPS) // 4
            value, self.drops[index] = self.drops[index], 0
            return value, False
        if offset == REG_BIST_FAIL:
            return 0, False
        if offset == REG_COEF_ADDR:
            return self.coef_addr, False
        if offset == REG_COEF_WLO:
            return self.coef_wdata & 0xFFFF_FFFF, False
        if offset == REG_COEF_WHI:
            return self.coef_wdata >> 32, False
        if offset == REG_COEF_CMD:
            return 0, False
        if offset == REG_COEF_RLO:
            return self.coef_rdata & 0xFFFF_FFFF, False
        if offset == REG_COEF_RHI:
            return self.coef_rdata >> 32, False
        return 0, True

    def _coefficient_access(self, write):
        index = field(self.coef_addr, 13, 12)
        channel = self.channels[index]
        if self.ctrl >> index & 1 or self.segments[index] is not None:
            return True
        memory = channel.fir if field(self.coef_addr, 8, 8) == FIR_MEMORY else channel.correction
        address = field(self.coef_addr, 7, 0)
        if write:
            memory.write(address, self.coef_wdata)
        else:
            self.coef_rdata = memory.read(address)
        return False

    def write_coefficient(self, channel, memory, address, data):
        """Write one memory word through COEF_ADDR, COEF_WLO, COEF_WHI and COEF_CMD."""
        errors = [
            self.apb_write(REG_COEF_ADDR, (channel << 12) | (memory << 8) | address),
            self.apb_write(REG_COEF_WLO, data & 0xFFFF_FFFF),
            self.apb_write(REG_COEF_WHI, data >> 32),
            self.apb_write(REG_COEF_CMD, 1),
        ]
        return any(errors)


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

KIND_CORRECTION = 0x1
KIND_FIR = 0x2
KIND_RANGE = 0x3
KIND_CTRL = 0x4
KIND_BEAT = 0x1
KIND_END = 0xE

GENERATED_BY = "// generated by model/make_vectors.py, do not edit"


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def write_hex(path, words, digits):
    lines = [GENERATED_BY] + [f"{word:0{digits}X}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


def config_word(kind, channel=0, address=0, data=0):
    return (kind << 76) | (channel << 72) | (address << 64) | data


def input_word(tdest, tdata, tlast, tuser):
    return (KIND_BEAT << 92) | (tdest << 88) | (int(tlast) << 84) | (tuser << 64) | tdata


def output_word(tdest, tdata, tlast):
    return (KIND_BEAT << 76) | (tdest << 72) | (int(tlast) << 68) | tdata


def apply_config(block, words):
    for word in words:
        kind = field(word, 79, 76)
        channel = field(word, 73, 72)
        address = field(word, 71, 64)
        data = field(word, 63, 0)
        if kind == KIND_END:
            return
        if kind in (KIND_CORRECTION, KIND_FIR):
            memory = CORRECTION_MEMORY if kind == KIND_CORRECTION else FIR_MEMORY
            error = block.write_coefficient(channel, memory, address, data)
        elif kind == KIND_RANGE:
            error = block.apb_write(REG_RANGE + 4 * channel, data)
        elif kind == KIND_CTRL:
            error = block.apb_write(REG_CTRL, data)
        else:
            raise ValueError(f"unknown configuration kind {kind:#x}")
        if error:
            raise RuntimeError(f"PSLVERR on configuration word {word:020X}")
    raise ValueError("configuration list has no end word")


def run_input(block, words):
    """Stream the input words and return the output words, channel by channel."""
    per_channel = [[] for _ in range(CHANNELS)]
    for word in words:
        kind = field(word, 95, 92)
        if kind == KIND_END:
            return [word for channel in per_channel for word in channel]
        if kind != KIND_BEAT:
            raise ValueError(f"unknown input kind {kind:#x}")
        beats = block.stream_beat(field(word, 89, 88), field(word, 63, 0),
                                  bool(field(word, 84, 84)), field(word, 77, 64))
        for tdest, tdata, tlast in beats:
            per_channel[tdest].append(output_word(tdest, tdata, tlast))
    raise ValueError("input list has no end word")


def replay(config_path, input_path, taps=TAPS_DEFAULT):
    block = UrialEq(taps)
    apply_config(block, read_hex(config_path))
    return block, run_input(block, read_hex(input_path)) + [KIND_END << 76]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Replay Urial-EQ vector files through the model.")
    parser.add_argument("--config", default=CASES / "vectors_config.hex")
    parser.add_argument("--input", default=CASES / "vectors_input.hex")
    parser.add_argument("--expect", help="output vector file to compare against")
    parser.add_argument("--output", help="write the output vectors here instead of stdout")
    parser.add_argument("--taps", type=int, default=TAPS_DEFAULT)
    arguments = parser.parse_args()

    block, words = replay(arguments.config, arguments.input, arguments.taps)

    if arguments.output:
        write_hex(arguments.output, words, 20)
    elif not arguments.expect:
        print("\n".join(f"{word:020X}" for word in words))

    if arguments.expect:
        expected = read_hex(arguments.expect)
        mismatches = [i for i, (a, b) in enumerate(zip(words, expected)) if a != b]
        if len(words) != len(expected):
            print(f"length differs: model {len(words)} words, file {len(expected)} words")
        for i in mismatches[:10]:
            print(f"word {i}: model {words[i]:020X}, file {expected[i]:020X}")
        if mismatches or len(words) != len(expected):
            return 1
        print(f"{len(words) - 1} output beats match {arguments.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
