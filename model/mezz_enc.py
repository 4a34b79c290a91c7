# Mezzanine encoder reference model

import math
from dataclasses import dataclass, field

# Slice geometry
BLOCK_SAMPLES = 64
MB_BLOCKS = 8
SLICE_MBS = 16
SLICE_BLOCKS = SLICE_MBS * MB_BLOCKS
SLICE_SAMPLES = SLICE_BLOCKS * BLOCK_SAMPLES

# Block order within a macroblock
BLOCK_COMPONENT = ("Y", "Y", "Cb", "Cr", "Y", "Y", "Cb", "Cr")
BLOCK_IS_LUMA = tuple(name == "Y" for name in BLOCK_COMPONENT)

MIN_CAND = 3
MAX_CAND = 6
LAMBDA_BITS = 12
LAMBDA_MAX = (1 << LAMBDA_BITS) - 1
HEADER_WORDS = 2
HEADER_MARKER = 0xE5
DISTORTION_MAX = (1 << 26) - 1
MIN_BUDGET = 8
MAX_BUDGET = 2048

# DCT basis, 4096 times the orthonormal one
BASIS = (
    (1448, 1448, 1448, 1448, 1448, 1448, 1448, 1448),
    (2009, 1703, 1138, 400, -400, -1138, -1703, -2009),
    (1892, 784, -784, -1892, -1892, -784, 784, 1892),
    (1703, -400, -2009, -1138, 1138, 2009, 400, -1703),
    (1448, -1448, -1448, 1448, 1448, -1448, -1448, 1448),
    (1138, -2009, 400, 1703, -1703, -400, 2009, -1138),
    (784, -1892, 1892, -784, -784, 1892, -1892, 784),
    (400, -1138, 1703, -2009, 2009, -1703, 1138, -400),
)


def basis_from_formula():
    rows = []
    for u in range(8):
        norm = math.sqrt(1 / 8) if u == 0 else 0.5
        rows.append(tuple(round(4096 * norm * math.cos((2 * x + 1) * u * math.pi / 16))
                          for x in range(8)))
    return tuple(rows)


def zigzag_order():
    # List (v, u) pairs along the anti-diagonals, alternating direction as in JPEG
    order = []
    for diagonal in range(15):
        cells = [(v, diagonal - v) for v in range(8) if 0 <= diagonal - v < 8]
        if diagonal % 2 == 0:
            cells.reverse()
        order.extend(cells)
    return tuple(order)


ZIGZAG = zigzag_order()

# Reciprocal table, index 0 unused
RECIP = (0,) + tuple((32768 + x // 2) // x for x in range(1, 256))


def forward_dct(samples):
    """Return F[v][u] of one block of 64 raster-order samples."""
    shifted = [value - 512 for value in samples]
    rows = []
    for y in range(8):
        line = shifted[8 * y:8 * y + 8]
        rows.append([(sum(BASIS[u][x] * line[x] for x in range(8)) + 512) >> 10
                     for u in range(8)])
    return [[(sum(BASIS[v][y] * rows[y][u] for y in range(8)) + 8192) >> 14
             for u in range(8)]
            for v in range(8)]


def transform_block(samples):
    """Return the 64 coefficients of a block in zigzag order."""
    spectrum = forward_dct(samples)
    return [spectrum[v][u] for v, u in ZIGZAG]


def quantize(coefficient, weight, scale):
    """Return (signed level, residual f) of one AC coefficient."""
    product = RECIP[weight or 1] * RECIP[scale or 1]
    multiplier = min(product >> 14, 4096)
    scaled = abs(coefficient) * multiplier
    magnitude = (scaled + 2048) >> 12
    residual = scaled - (magnitude << 12)
    return (-magnitude if coefficient < 0 else magnitude), residual


def dc_level(coefficient):
    return (coefficient + 4) >> 3


# Exp-Golomb lengths
def ue_length(value):
    return 2 * ((value + 1).bit_length() - 1) + 1


def se_code(difference):
    return 2 * difference - 1 if difference > 0 else -2 * difference


def se_length(difference):
    return ue_length(se_code(difference))


def ac_length(levels):
    """Return the bits of the (run, level) pairs and end of block."""
    bits = 1
    run = 0
    for level in levels:
        if level == 0:
            run += 1
            continue
        bits += ue_length(run + 1) + ue_length(abs(level) - 1) + 1
        run = 0
    return bits


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        self.value = (self.value << width) | value
        self.length += width

    def put_ue(self, value):
        width = (value + 1).bit_length()
        self.put(0, width - 1)
        self.put(value + 1, width)

    def put_se(self, difference):
        self.put_ue(se_code(difference))

    def put_block(self, dc_difference, levels):
        self.put_se(dc_difference)
        run = 0
        for level in levels:
            if level == 0:
                run += 1
                continue
            self.put_ue(run + 1)
            self.put_ue(abs(level) - 1)
            self.put(1 if level < 0 else 0, 1)
            run = 0
        self.put_ue(0)


@dataclass
class RegisterSet:
    luma_weights: list = field(default_factory=lambda: [16] * 64)
    chroma_weights: list = field(default_factory=lambda: [16] * 64)
    scales: list = field(default_factory=lambda: [8, 12, 16, 24, 32, 48])
    budget: int = 512

    def copy(self):
        return RegisterSet(list(self.luma_weights), list(self.chroma_weights),
                           list(self.scales), self.budget)

    def effective_budget(self):
        return min(max(self.budget, MIN_BUDGET), MAX_BUDGET)

    def weights(self, block):
        return self.luma_weights if BLOCK_IS_LUMA[block % MB_BLOCKS] else self.chroma_weights


def ac_levels(coefficients, weights, scale):
    """Quantize positions 1 to 63; return (levels, sum of f squared)."""
    levels = []
    error = 0
    for position in range(1, 64):
        level, residual = quantize(coefficients[position], weights[position], scale)
        levels.append(level)
        error += residual * residual
    return levels, error


def dc_differences(blocks):
    """Return dcq and its difference for each block of a slice."""
    predictor = {"Y": 0, "Cb": 0, "Cr": 0}
    levels = []
    differences = []
    for index, coefficients in enumerate(blocks):
        component = BLOCK_COMPONENT[index % MB_BLOCKS]
        level = dc_level(coefficients[0])
        levels.append(level)
        differences.append(level - predictor[component])
        predictor[component] = level
    return levels, differences


@dataclass
class CostEntry:
    length: int
    error: int
    distortion: int


def cost_lanes(blocks, regs, num_cand):
    """Return costs[mb][k] for one slice."""
    _, differences = dc_differences(blocks)
    costs = []
    for mb in range(SLICE_MBS):
        entries = []
        for k in range(num_cand):
            scale = regs.scales[k]
            length = 0
            error = 0
            for block in range(mb * MB_BLOCKS, (mb + 1) * MB_BLOCKS):
                levels, block_error = ac_levels(blocks[block], regs.weights(block), scale)
                length += se_length(differences[block]) + ac_length(levels)
                error += block_error
            factor = scale or 1
            distortion = min((error * factor * factor) >> 20, DISTORTION_MAX)
            entries.append(CostEntry(length, error, distortion))
        costs.append(entries)
    return costs


def cost_word(entries):
    word = 0
    for k, entry in enumerate(entries):
        word |= ((entry.distortion << 16) | entry.length) << (42 * k)
    return word


def lambda_cost(entry, code):
    exponent = code >> 8
    mantissa = code & 0xFF
    return (entry.distortion << 8) + (((256 + mantissa) * entry.length) << exponent)


def choose(costs, code):
    """Return (choices, total length) at one lambda code."""
    choices = []
    total = 0
    for entries in costs:
        best = min(range(len(entries)),
                   key=lambda k: (lambda_cost(entries[k], code), entries[k].length, k))
        choices.append(best)
        total += entries[best].length
    return choices, total


@dataclass
class SearchResult:
    code: int
    choices: list
    total: int
    truncated: bool
    trials: list


def lambda_search(costs, capacity):
    x = 0
    trials = []
    kept = None
    last = None
    for bit in range(LAMBDA_BITS - 1, -1, -1):
        trial = x | (1 << bit)
        choices, total = choose(costs, trial)
        trials.append((trial, total))
        last = (trial, choices, total)
        if total <= capacity:
            kept = last
        else:
            x = trial
    if kept is None:
        code, choices, total = last
        truncated = True
    else:
        code, choices, total = kept
        truncated = False
    assert code == min(x + 1, LAMBDA_MAX)
    return SearchResult(code, choices, total, truncated, trials)


@dataclass
class CodedSlice:
    frame: int
    number: int
    first: bool
    bank: int
    regs: RegisterSet
    first_sample: int
    last_sample: int
    costs: list
    search: SearchResult
    payload_bits: int
    dc_levels: list
    levels: list
    block_ends: list
    words: list

    @property
    def truncated(self):
        return self.search.truncated

    @property
    def budget(self):
        return len(self.words)


def header_words(number, first, truncated, code, payload_bits, budget, choices):
    word0 = ((HEADER_MARKER << 56) | (int(first) << 55) | (int(truncated) << 54)
             | ((number & 0xFFFF) << 32) | (code << 20) | payload_bits)
    word1 = budget << 48
    for mb, choice in enumerate(choices):
        word1 |= choice << (3 * mb)
    return [word0, word1]


def encode_slice(blocks, regs, num_cand, number=0, first=True):
    """Code one slice of 128 zigzag blocks; return (fields, words)."""
    costs = cost_lanes(blocks, regs, num_cand)
    budget = regs.effective_budget()
    capacity = 64 * (budget - HEADER_WORDS)
    search = lambda_search(costs, capacity)

    # Requantize with the chosen candidates
    dc_quantized, differences = dc_differences(blocks)
    writer = BitWriter()
    levels = []
    block_ends = []
    for block, coefficients in enumerate(blocks):
        scale = regs.scales[search.choices[block // MB_BLOCKS]]
        block_levels, _ = ac_levels(coefficients, regs.weights(block), scale)
        levels.append(block_levels)
        writer.put_block(differences[block], block_levels)
        block_ends.append(writer.length)
    if writer.length != search.total:
        raise AssertionError(f"pass 2 wrote {writer.length} bits, lanes counted {search.total}")

    # Cut at the capacity, then pad
    payload_bits = min(writer.length, capacity)
    payload = writer.value >> (writer.length - payload_bits)
    area = payload << (capacity - payload_bits)
    words = header_words(number, first, search.truncated, search.code, payload_bits,
                         budget, search.choices)
    for index in range(budget - HEADER_WORDS):
        words.append((area >> (64 * (budget - HEADER_WORDS - 1 - index))) & ((1 << 64) - 1))
    return dict(costs=costs, search=search, payload_bits=payload_bits,
                dc_levels=dc_quantized, levels=levels, block_ends=block_ends), words


# Register map
ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_BUDGET = 0x00C
ADDR_SCALE = 0x010
ADDR_LUMA_W = 0x100
ADDR_CHROMA_W = 0x140
STATUS_TRUNCATED = 1 << 3
STATUS_DROPPED = 1 << 4

# Contract of the vectors: commit and load settle within this many samples
SETTLE_SAMPLES = 2000


def register_writes(regs):
    """Return the (address, data) writes that program a whole set."""
    writes = [(ADDR_BUDGET, regs.budget)]
    writes += [(ADDR_SCALE + 4 * k, regs.scales[k]) for k in range(MAX_CAND)]
    for base, weights in ((ADDR_LUMA_W, regs.luma_weights), (ADDR_CHROMA_W, regs.chroma_weights)):
        for n in range(16):
            data = 0
            for j in range(4):
                data |= weights[4 * n + j] << (8 * j)
            writes.append((base + 4 * n, data))
    return writes


class RegisterEventError(ValueError):
    pass


class MezzEnc:
    """Sample-level model of the block: frames, slices, banks and register sets."""

    def __init__(self, num_cand=4):
        if not MIN_CAND <= num_cand <= MAX_CAND:
            raise ValueError(f"NUM_CAND {num_cand} is outside {MIN_CAND} to {MAX_CAND}")
        self.num_cand = num_cand
        self.programmed = RegisterSet()
        self.commit_pending = False
        self.commit_index = None
        self.load_index = None
        self.load_armed = False
        self.slices = []
        self.words = []
        self.frames = 0
        self.dropped = 0
        self.index = 0
        self.reset_core()

    def reset_core(self):
        self.lane_set = RegisterSet()
        self.core_defaults = True
        self.bank = 0
        self.sticky = 0
        self.in_frame = False
        self.frame_slices = 0
        self.pending_samples = []
        self.slice_start = None
        self.load_armed = False
        self.load_index = None

    # Fabric side
    def write(self, address, data):
        if address == ADDR_CTRL:
            if data & 1:
                self.commit()
            return
        if address == ADDR_STATUS:
            self.sticky &= ~(data & (STATUS_TRUNCATED | STATUS_DROPPED))
            return
        if self.commit_pending:
            raise RegisterEventError(f"write of 0x{address:03x} at sample {self.index} while a commit is pending")
        if self.load_index is not None and self.index - self.load_index < SETTLE_SAMPLES:
            raise RegisterEventError(f"write of 0x{address:03x} at sample {self.index} within the load window")
        if address == ADDR_BUDGET:
            self.programmed.budget = data & 0xFFF
        elif ADDR_SCALE <= address < ADDR_SCALE + 4 * MAX_CAND and address % 4 == 0:
            self.programmed.scales[(address - ADDR_SCALE) // 4] = data & 0xFF
        elif ADDR_LUMA_W <= address < ADDR_CHROMA_W + 64 and address % 4 == 0:
            weights = self.programmed.luma_weights if address < ADDR_CHROMA_W else self.programmed.chroma_weights
            n = (address - ADDR_LUMA_W) % 64 // 4
            for j in range(4):
                weights[4 * n + j] = (data >> (8 * j)) & 0xFF
        else:
            raise RegisterEventError(f"write of 0x{address:03x} is not a programmed-set register")

    def reset_fabric(self):
        self.commit_pending = False
        self.load_armed = False

    def commit(self):
        if self.commit_pending:
            raise RegisterEventError(f"COMMIT at sample {self.index} while a commit is pending or armed")
        if self.load_index is not None and self.index - self.load_index < SETTLE_SAMPLES:
            raise RegisterEventError(f"COMMIT at sample {self.index} within the load window")
        self.commit_pending = True
        self.commit_index = self.index

    # Core side
    def sample(self, data, sof):
        index = self.index
        self.index += 1
        if sof:
            self.start_frame(index)
        if not self.in_frame:
            return
        if not self.pending_samples:
            self.slice_start = index
        self.pending_samples.append(data & 0x3FF)

        # Take an armed load with the frame's first coefficient
        if self.load_armed and len(self.pending_samples) == BLOCK_SAMPLES:
            self.lane_set = self.programmed.copy()
            self.core_defaults = False
            self.load_armed = False
            self.commit_pending = False

        if len(self.pending_samples) == SLICE_SAMPLES:
            self.finish_slice(index)

    def start_frame(self, index):
        if self.pending_samples:
            self.dropped += 1
            self.sticky |= STATUS_DROPPED
            self.pending_samples = []
        if self.commit_pending and not self.load_armed:
            if index - self.commit_index < SETTLE_SAMPLES:
                raise RegisterEventError(f"pix_sof at sample {index} is too close to the COMMIT at {self.commit_index}")
            self.load_armed = True

        # A load that no coefficient has taken yet moves to this frame
        if self.load_armed:
            self.load_index = index
        self.in_frame = True
        self.frame_slices = 0
        self.frames += 1

    def finish_slice(self, index):
        samples = self.pending_samples
        self.pending_samples = []
        blocks = slice_blocks(samples)
        regs = self.lane_set.copy()
        number = self.frame_slices & 0xFFFF
        fields, words = encode_slice(blocks, regs, self.num_cand, number, self.frame_slices == 0)
        coded = CodedSlice(frame=self.frames - 1, number=number, first=self.frame_slices == 0,
                           bank=self.bank, regs=regs, first_sample=self.slice_start,
                           last_sample=index, words=words, **fields)
        self.slices.append(coded)
        for position, word in enumerate(words):
            self.words.append((int(position == 0), int(position == len(words) - 1), word))
        if coded.truncated:
            self.sticky |= STATUS_TRUNCATED
        self.frame_slices += 1
        self.bank ^= 1


def run(pixels, events, num_cand):
    """Feed (sof, data) samples and (index, address, data) events; return the model."""
    model = MezzEnc(num_cand)
    ordered = sorted(enumerate(events), key=lambda item: (item[1][0], item[0]))
    cursor = 0
    for index, (sof, data) in enumerate(pixels):
        while cursor < len(ordered) and ordered[cursor][1][0] <= index:
            _, (_, address, value) = ordered[cursor]
            model.write(address, value)
            cursor += 1
        model.sample(data, sof)
    for _, (_, address, value) in ordered[cursor:]:
        model.write(address, value)
    return model


def slice_blocks(samples):
    """Split 8,192 samples into 128 zigzag blocks."""
    return [transform_block(samples[64 * b:64 * b + 64]) for b in range(SLICE_BLOCKS)]
