# Coded slice decoder

from dataclasses import dataclass, field

COMPONENTS = ("Y", "Y", "Cb", "Cr", "Y", "Y", "Cb", "Cr")


class SyntaxFault(ValueError):
    pass


class BitReader:
    def __init__(self, words, limit):
        self.value = 0
        for word in words:
            self.value = (self.value << 64) | word
        self.width = 64 * len(words)
        self.limit = limit
        self.position = 0

    def bit(self):
        if self.position >= self.limit:
            raise EOFError
        self.position += 1
        return (self.value >> (self.width - self.position)) & 1

    def bits(self, count):
        result = 0
        for _ in range(count):
            result = (result << 1) | self.bit()
        return result

    def ue(self):
        zeros = 0
        while self.bit() == 0:
            zeros += 1
            if zeros > 32:
                raise SyntaxFault(f"Exp-Golomb prefix longer than 32 at bit {self.position}")
        return ((1 << zeros) | self.bits(zeros)) - 1

    def se(self):
        code = self.ue()
        return (code + 1) // 2 if code % 2 else -(code // 2)

    def rest_is_zero(self):
        return self.value & ((1 << (self.width - self.position)) - 1) == 0


@dataclass
class DecodedBlock:
    dc: int = 0
    dc_known: bool = False
    levels: list = field(default_factory=lambda: [0] * 63)
    covered: int = 0
    complete: bool = False


@dataclass
class DecodedSlice:
    first: bool
    truncated: bool
    number: int
    code: int
    payload_bits: int
    budget: int
    choices: list
    blocks: list


def decode_slice(words):
    """Parse one slice of 64-bit words into its header fields and block levels."""
    if len(words) < 3:
        raise SyntaxFault(f"slice of {len(words)} words is shorter than a header and one payload word")
    word0, word1 = words[0], words[1]
    if word0 >> 56 != 0xE5:
        raise SyntaxFault(f"marker 0x{word0 >> 56:02x}")
    if (word0 >> 48) & 0x3F or word1 >> 60:
        raise SyntaxFault("reserved header bits are set")
    budget = (word1 >> 48) & 0xFFF
    if budget != len(words):
        raise SyntaxFault(f"header budget {budget} against {len(words)} words")
    payload_bits = word0 & 0xFFFFF
    capacity = 64 * (len(words) - 2)
    if payload_bits > capacity:
        raise SyntaxFault(f"payload of {payload_bits} bits beyond the capacity of {capacity}")
    decoded = DecodedSlice(first=bool((word0 >> 55) & 1), truncated=bool((word0 >> 54) & 1),
                           number=(word0 >> 32) & 0xFFFF, code=(word0 >> 20) & 0xFFF,
                           payload_bits=payload_bits, budget=budget,
                           choices=[(word1 >> (3 * mb)) & 7 for mb in range(16)], blocks=[])

    # Walk the blocks until the payload ends
    reader = BitReader(words[2:], payload_bits)
    predictor = {"Y": 0, "Cb": 0, "Cr": 0}
    try:
        for index in range(128):
            block = DecodedBlock()
            decoded.blocks.append(block)
            component = COMPONENTS[index % 8]
            block.dc = predictor[component] + reader.se()
            predictor[component] = block.dc
            block.dc_known = True
            position = 0
            while True:
                symbol = reader.ue()
                if symbol == 0:
                    break
                position += symbol - 1
                if position >= 63:
                    raise SyntaxFault(f"run past position 63 in block {index}")
                magnitude = reader.ue() + 1
                block.levels[position] = -magnitude if reader.bit() else magnitude
                position += 1
                block.covered = position
            block.covered = 63
            block.complete = True
    except EOFError:
        if not decoded.truncated:
            raise SyntaxFault(f"payload ends inside block {len(decoded.blocks) - 1} of a slice not marked truncated")
        return decoded

    # Check the end of the payload and the padding
    if decoded.truncated:
        raise SyntaxFault("slice marked truncated decodes completely")
    if reader.position != payload_bits:
        raise SyntaxFault(f"blocks end at bit {reader.position}, header gives {payload_bits}")
    if not reader.rest_is_zero():
        raise SyntaxFault("padding holds a nonzero bit")
    return decoded


def split_slices(stream):
    """Cut (first, last, data) words into slices by their flags."""
    slices = []
    current = None
    for number, (first, last, data) in enumerate(stream):
        if first:
            if current is not None:
                raise SyntaxFault(f"word {number} starts a slice inside another")
            current = []
        if current is None:
            raise SyntaxFault(f"word {number} lies outside a slice")
        current.append(data)
        if last:
            slices.append(current)
            current = None
    if current is not None:
        raise SyntaxFault("the last slice has no last word")
    return slices


def compare_levels(decoded, dc_levels, levels, block_ends):
    """Return the differences between decoded blocks and the expected levels."""
    faults = []
    expected_blocks = 1 + next((b for b, end in enumerate(block_ends) if end > decoded.payload_bits), 127)
    if len(decoded.blocks) != expected_blocks:
        faults.append(f"{len(decoded.blocks)} blocks decoded")
    for index, block in enumerate(decoded.blocks):
        # Compare a block cut by truncation up to its last whole pair
        if block.dc_known and block.dc != dc_levels[index]:
            faults.append(f"block {index}: dc {block.dc} against {dc_levels[index]}")
        if block.levels[:block.covered] != levels[index][:block.covered]:
            faults.append(f"block {index}: levels differ before position {block.covered + 1}")
    return faults
