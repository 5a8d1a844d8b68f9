import sys
from collections import namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from dac_order import read_order

LANES = 8
ENTRIES = 1024
SNAPSHOT_WORDS = 256
SNAPSHOT_SAMPLES = SNAPSHOT_WORDS * LANES
MID_SCALE = 8192
MID_CODE = 16
UNARY_CELLS = 31
BINARY_CELLS = 9
CELLS = UNARY_CELLS + BINARY_CELLS
PHASE_RESULTS = LANES
RESULTS = 2 * UNARY_CELLS + PHASE_RESULTS
ACCUMULATOR_MIN = -(1 << 23)
ACCUMULATOR_MAX = (1 << 23) - 1

RESULT_BASE = 0x0100
RESULT_END = 0x02FF
TABLE_BASE = 0x4000
TABLE_STRIDE = 0x800
INDEX_MEMORY_BASE = 0x8000
RESIDUAL_MEMORY_BASE = 0x9000
CAPTURE_MEMORY_SIZE = 0x1000
SATURATION_ADDRESS = 0x0010
ID_ADDRESS = 0x0000
STATUS_ADDRESS = 0x000C
ID_VALUE = 0x50440210

STATUS_ARMED = 1 << 0
STATUS_CAPTURING = 1 << 1
STATUS_CORRELATING = 1 << 2
STATUS_ERROR = 1 << 3
STATUS_DONE = 1 << 4
STATUS_CLIPPED = 1 << 5

# CLIPPED loads at this clk edge after the input register takes the word
CLIPPED_LOAD_EDGE = 5

DAC_ORDER = read_order()

InputWord = namedtuple("InputWord", "data valid mute")
ObservationWord = namedtuple("ObservationWord", "data valid")
CaptureResult = namedtuple(
    "CaptureResult", "status start last error_word index_words residual_words clipped", defaults=(None,)
)


# bit helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def split_word(word, width=16):
    mask = (1 << width) - 1
    return [(word >> (width * lane)) & mask for lane in range(LANES)]


def join_word(values, width=16):
    mask = (1 << width) - 1
    word = 0
    for lane, value in enumerate(values):
        word |= (value & mask) << (width * lane)
    return word


# pattern former

def msb_code(sample):
    return ((sample >> 11) & 0x1F) ^ 0x10


def transition_index(previous, current):
    return (previous << 5) | current


def index_codes(index):
    return index >> 5, index & 0x1F


def taken_samples(word):
    if not word.valid:
        return [0] * LANES
    return [sample & 0xFFFF for sample in word.data]


class PatternFormer:
    def __init__(self, previous=MID_CODE):
        self.previous = previous

    def form(self, samples, mute):
        if mute:
            codes = [MID_CODE] * LANES
        else:
            codes = [msb_code(sample) for sample in samples]
        indices = []
        previous = self.previous
        for code in codes:
            indices.append(transition_index(previous, code))
            previous = code
        self.previous = previous
        return indices


# correction lookup

def rounded_sum(sample, correction):
    total = signed(signed(sample, 16) + signed(correction, 16) + 2, 18)
    return total >> 2


def lookup_code(sample, correction):
    return saturate(rounded_sum(sample, correction), -8192, 8191) + MID_SCALE


def lookup_saturates(sample, correction):
    return not -8192 <= rounded_sum(sample, correction) <= 8191


def table_sram_word(table, address):
    word = 0
    for entry in range(4):
        word |= (table[4 * address + entry] & 0xFFFF) << (16 * entry)
    return word


def select_entry(sram_word, index):
    return (sram_word >> (16 * (index & 3))) & 0xFFFF


def blank_tables():
    return [[0] * ENTRIES for _ in range(LANES)]


# cell mapper

def cell_number(name):
    number = int(name[1:])
    return number if name[0] == "U" else UNARY_CELLS + number


def cell_states(code):
    msb = code >> 9
    unary = [msb > cell for cell in range(UNARY_CELLS)]
    binary = [bool((code >> bit) & 1) for bit in range(BINARY_CELLS)]
    return unary + binary


def map_cells(codes):
    states = [cell_states(code) for code in codes]
    word = 0
    for position, name in enumerate(DAC_ORDER):
        cell = cell_number(name)
        for phase in range(LANES):
            if states[phase][cell]:
                word |= 1 << (8 * position + phase)
    return word


MID_SCALE_CELLS = map_cells([MID_SCALE] * LANES)


# saturation flags, bit p for phase p

def saturation_clear_mask(data, strobe=0xF):
    return data & 0xFF if strobe & 1 else 0


class SaturationFlags:
    def __init__(self):
        self.value = 0

    # a saturation at the edge at which a clear takes effect wins
    def load(self, saturated, clear=0):
        self.value = (self.value & ~clear | saturated) & 0xFF

    def reset(self, core=False, control=False):
        # aresetn alone does not reach the flags
        if core:
            self.value = 0

    def read(self):
        return self.value


# lookup pipeline, one call per core cycle

class Datapath:
    def __init__(self, tables=None):
        self.tables = tables if tables is not None else blank_tables()
        self.flags = SaturationFlags()
        self.reset()

    def reset(self):
        zeros = [0] * LANES
        self.flags.reset(core=True)
        self.pattern = PatternFormer()
        self.input_stage = (zeros, True)
        self.index_stage = (zeros, [transition_index(MID_CODE, MID_CODE)] * LANES, True)
        self.read_stage = (zeros, [0] * LANES, [0] * LANES, True)
        self.correction_stage = (zeros, zeros, True)
        self.code_stage = [MID_SCALE] * LANES
        self.mapper_stage = MID_SCALE_CELLS
        self.output_stage = MID_SCALE_CELLS

    # clear holds the SATURATION bits whose clear takes effect at this edge
    def step(self, data, valid=True, mute=False, clear=0):
        dac_cell = self.output_stage

        self.output_stage = self.mapper_stage
        self.mapper_stage = map_cells(self.code_stage)

        samples, corrections, muted = self.correction_stage
        saturated = 0
        if muted:
            self.code_stage = [MID_SCALE] * LANES
        else:
            self.code_stage = [lookup_code(s, c) for s, c in zip(samples, corrections)]
            for lane in range(LANES):
                if lookup_saturates(samples[lane], corrections[lane]):
                    saturated |= 1 << lane
        self.flags.load(saturated, clear)

        samples, indices, words, muted = self.read_stage
        corrections = [select_entry(word, index) for word, index in zip(words, indices)]
        self.correction_stage = (samples, corrections, muted)

        # a muted word leaves the table port to the table access path, so nothing is read
        samples, indices, muted = self.index_stage
        if muted:
            words = [0] * LANES
        else:
            words = [table_sram_word(self.tables[lane], indices[lane] >> 2) for lane in range(LANES)]
        self.read_stage = (samples, indices, words, muted)

        samples, muted = self.input_stage
        self.index_stage = (samples, self.pattern.form(samples, muted), muted)

        word = InputWord(data, valid, mute)
        self.input_stage = (taken_samples(word), bool(mute))
        return dac_cell


def expected_codes(words, tables, previous=MID_CODE):
    pattern = PatternFormer(previous)
    result = []
    for word in words:
        samples = taken_samples(word)
        indices = pattern.form(samples, word.mute)
        if word.mute:
            result.append([MID_SCALE] * LANES)
            continue
        result.append([
            lookup_code(samples[lane], tables[lane][indices[lane]])
            for lane in range(LANES)
        ])
    return result


def expected_saturation(words, tables, previous=MID_CODE):
    pattern = PatternFormer(previous)
    result = []
    for word in words:
        samples = taken_samples(word)
        indices = pattern.form(samples, word.mute)
        saturated = 0
        if not word.mute:
            for lane in range(LANES):
                if lookup_saturates(samples[lane], tables[lane][indices[lane]]):
                    saturated |= 1 << lane
        result.append(saturated)
    return result


# capture

def capture(words, observations, delay, armed_at=0, previous=MID_CODE, tables=None):
    blocks, offset = divmod(delay & 0xFFF, LANES)
    pattern = PatternFormer(previous)
    indices = [pattern.form(taken_samples(word), word.mute) for word in words]
    available = min(len(words), len(observations))
    saturated = expected_saturation(words, tables, previous) if tables is not None else None

    start = None
    for number in range(armed_at, available):
        if words[number].valid and not words[number].mute:
            start = number
            break
    if start is None:
        return CaptureResult("armed", None, None, None, [], [])

    # CLIPPED counts the index words before the word whose check fails
    def clipped(counted):
        if saturated is None:
            return None
        return any(saturated[start + word] for word in range(min(counted, SNAPSHOT_WORDS)))

    # the check of word w covers the observation words of residual word w - blocks
    last = start + blocks + SNAPSHOT_WORDS - 1 + (1 if offset else 0)
    for number in range(start, last + 1):
        word = number - start
        observed = []
        if blocks <= word < blocks + SNAPSHOT_WORDS:
            observed = [number, number + 1] if offset else [number]
        if max([number] + observed) >= available:
            return CaptureResult("capturing", start, last, None, [], [])
        index_error = word < SNAPSHOT_WORDS and not words[number].valid
        residual_error = not all(observations[source].valid for source in observed)
        if index_error or residual_error or words[number].mute:
            return CaptureResult("error", start, last, number, [], [], clipped(word))

    index_words = indices[start:start + SNAPSHOT_WORDS]
    residual_words = []
    for word in range(SNAPSHOT_WORDS):
        residuals = []
        for lane in range(LANES):
            sample = LANES * (word + blocks) + lane + offset
            source = observations[start + sample // LANES]
            residuals.append(source.data[sample % LANES] & 0xFFFF)
        residual_words.append(residuals)
    return CaptureResult("done", start, last, None, index_words, residual_words, clipped(SNAPSHOT_WORDS))


# clipping flag, bit 5 of STATUS

class ClippingFlag:
    def __init__(self):
        self.value = False

    # an accepted arm clears the flag and wins over a set at the same edge; a refused arm is no arm here
    def load(self, counted=False, accepted_arm=False):
        if accepted_arm:
            self.value = False
        elif counted:
            self.value = True

    def reset(self, core=False, control=False):
        # aresetn alone does not reach the flag
        if core:
            self.value = False

    def read(self):
        return self.value


def first_clipped_read(taken_at_aclk_edge):
    # clk cycles from the word to the rvalid edge of the first read that returns its CLIPPED
    return CLIPPED_LOAD_EDGE + 1 if taken_at_aclk_edge else CLIPPED_LOAD_EDGE + 2


def status_word(armed=False, capturing=False, correlating=False, error=False, done=False, clipped=False):
    flags = (armed, capturing, correlating, error, done, clipped)
    return sum(1 << bit for bit, flag in enumerate(flags) if flag)


def pack_index_word(indices):
    return join_word([index & 0x3FF for index in indices])


def pack_residual_word(residuals):
    return join_word(residuals)


# correlators

def round_residual(residual):
    total = signed(signed(residual, 16) + 128, 17)
    return saturate(total >> 8, -128, 127)


def rise_mask(index):
    previous, current = index_codes(index)
    return [previous <= cell < current for cell in range(UNARY_CELLS)]


def fall_mask(index):
    previous, current = index_codes(index)
    return [current <= cell < previous for cell in range(UNARY_CELLS)]


def sample_increments(lane, index, residual):
    rounded = round_residual(residual)
    previous, current = index_codes(index)
    increments = [0] * RESULTS
    for cell, rising in enumerate(rise_mask(index)):
        if rising:
            increments[cell] = rounded
    for cell, falling in enumerate(fall_mask(index)):
        if falling:
            increments[UNARY_CELLS + cell] = rounded
    increments[2 * UNARY_CELLS + lane] = rounded * (current - previous)
    return increments


class Correlators:
    def __init__(self, width=8):
        self.width = width
        self.results = [0] * RESULTS

    def clear(self):
        self.results = [0] * RESULTS

    def cycle(self, samples, clear=False):
        totals = [0] * RESULTS
        for lane, index, residual in samples:
            for number, increment in enumerate(sample_increments(lane, index, residual)):
                totals[number] += increment
        if clear:
            self.clear()
            return
        self.results = [
            saturate(result + total, ACCUMULATOR_MIN, ACCUMULATOR_MAX)
            for result, total in zip(self.results, totals)
        ]

    def run(self, index_words, residual_words, clear_cycles=()):
        samples = [
            (lane, index_words[word][lane], residual_words[word][lane])
            for word in range(len(index_words))
            for lane in range(LANES)
        ]
        for number, first in enumerate(range(0, len(samples), self.width)):
            self.cycle(samples[first:first + self.width], clear=number in clear_cycles)
        return list(self.results)


# address map

def result_address(number):
    return RESULT_BASE + 4 * number


def read_result_word(results, address):
    number = ((address & 0xFFFC) - RESULT_BASE) >> 2
    if 0 <= number < RESULTS:
        return results[number] & 0xFFFFFFFF
    return 0


def table_address(table, entry):
    return TABLE_BASE + TABLE_STRIDE * table + 4 * (entry >> 1)


def table_location(address):
    offset = (address & 0xFFFC) - TABLE_BASE
    return offset // TABLE_STRIDE, 2 * ((offset % TABLE_STRIDE) >> 2)


def read_table_word(tables, address):
    table, entry = table_location(address)
    return (tables[table][entry] & 0xFFFF) | (tables[table][entry + 1] & 0xFFFF) << 16


def write_table_word(tables, address, data, strobe=0xF):
    old = read_table_word(tables, address)
    merged = 0
    for byte in range(4):
        source = data if (strobe >> byte) & 1 else old
        merged |= source & (0xFF << (8 * byte))
    table, entry = table_location(address)
    tables[table][entry] = merged & 0xFFFF
    tables[table][entry + 1] = merged >> 16


def read_capture_word(index_words, residual_words, address):
    address &= 0xFFFC
    if INDEX_MEMORY_BASE <= address < INDEX_MEMORY_BASE + CAPTURE_MEMORY_SIZE:
        offset = address - INDEX_MEMORY_BASE
        word = pack_index_word(index_words[offset >> 4])
    elif RESIDUAL_MEMORY_BASE <= address < RESIDUAL_MEMORY_BASE + CAPTURE_MEMORY_SIZE:
        offset = address - RESIDUAL_MEMORY_BASE
        word = pack_residual_word(residual_words[offset >> 4])
    else:
        raise ValueError(f"0x{address:04x} is not in a capture memory")
    return (word >> (32 * ((offset >> 2) & 3))) & 0xFFFFFFFF
