"""Transforms, tile store layout and the store read order.

The store holds each tile in its input orientation as 8x8-pixel blocks, skewed over the eight
banks so that eight consecutive blocks of a block row or a block column sit in eight different
banks. The encoder side reads block rows or block columns in the order that the transform gives,
and the read crossbar applies up to three in-block operations before a block lands in the read
staging, which then holds the output lines in order.
"""

from params import BANK_WORDS, BANKS

ROTATIONS = (0, 90, 180, 270)
TRANSFORMS = tuple((rotation, mirror) for mirror in (False, True) for rotation in range(4))


def transform_name(rotation, mirror):
    return f"{ROTATIONS[rotation]}{' mirror' if mirror else ''}"


# pixel level

def pixel(image, y, x):
    return (image[y] >> x) & 1


def transform_image(image, rotation, mirror, side):
    """O[y][x] from I with rotation 0..3 (quarter turns clockwise) after an optional mirror."""
    last = side - 1
    if mirror:
        image = [sum(pixel(image, y, last - x) << x for x in range(side)) for y in range(side)]
    if rotation == 0:
        return list(image)

    sources = {
        1: lambda y, x: (last - x, y),
        2: lambda y, x: (last - y, last - x),
        3: lambda y, x: (x, last - y),
    }[rotation]
    output = []
    for y in range(side):
        line = 0
        for x in range(side):
            line |= pixel(image, *sources(y, x)) << x
        output.append(line)
    return output


# block words, bit 8*y + x

def block_word(image, r, c):
    word = 0
    for y in range(8):
        word |= ((image[8 * r + y] >> (8 * c)) & 0xFF) << (8 * y)
    return word


def place_block(image, r, c, word):
    for y in range(8):
        image[8 * r + y] |= ((word >> (8 * y)) & 0xFF) << (8 * c)


def _permute(word, source):
    result = 0
    for y in range(8):
        for x in range(8):
            result |= ((word >> source(y, x)) & 1) << (8 * y + x)
    return result


def transpose(word):
    return _permute(word, lambda y, x: 8 * x + y)


def flip_left_right(word):
    return _permute(word, lambda y, x: 8 * y + 7 - x)


def flip_top_bottom(word):
    return _permute(word, lambda y, x: 8 * (7 - y) + x)


BLOCK_OPERATIONS = {"transpose": transpose, "left-right": flip_left_right, "top-bottom": flip_top_bottom}


# read plan per transform: read direction, output block of input block (r, c), in-block operations
READ_PLAN = {
    (0, False): ("rows", 1, lambda r, c, last: (r, c), ()),
    (0, True): ("rows", 1, lambda r, c, last: (r, last - c), ("left-right",)),
    (1, False): ("columns", 1, lambda r, c, last: (c, last - r), ("transpose", "left-right")),
    (2, False): ("rows", -1, lambda r, c, last: (last - r, last - c), ("left-right", "top-bottom")),
    (3, False): ("columns", -1, lambda r, c, last: (last - c, r), ("transpose", "top-bottom")),
    (1, True): ("columns", -1, lambda r, c, last: (last - c, last - r), ("transpose", "left-right", "top-bottom")),
    (2, True): ("rows", -1, lambda r, c, last: (last - r, c), ("top-bottom",)),
    (3, True): ("columns", 1, lambda r, c, last: (c, r), ("transpose",)),
}


def apply_operations(word, operations):
    for name in operations:
        word = BLOCK_OPERATIONS[name](word)
    return word


# store layout

def bank_of(r, c):
    return (r + c) % BANKS


def address_of(params, slot, r, c):
    return slot * params.tile_words + r * params.groups + c // 8


def write_cycles(params, slot):
    """Store writes of one tile: per block row, GROUPS cycles of eight blocks."""
    cycles = []
    for r in range(params.blocks):
        for group in range(params.groups):
            cycles.append([(bank_of(r, c), address_of(params, slot, r, c), (r, c))
                           for c in range(8 * group, 8 * group + 8)])
    return cycles


def read_cycles(params, slot, rotation, mirror):
    """Store reads of one tile in output order.

    Returns one list per output block row, holding GROUPS cycles of eight entries
    (bank, address, input block, output block), output columns left to right.
    """
    direction, step, output_block, _ = READ_PLAN[(rotation, mirror)]
    last = params.blocks - 1
    order = range(params.blocks) if step > 0 else range(last, -1, -1)

    block_rows = []
    for line in order:
        if direction == "rows":
            inputs = [(line, c) for c in range(params.blocks)]
        else:
            inputs = [(r, line) for r in range(params.blocks)]
        placed = sorted((output_block(r, c, last)[::-1], (r, c)) for r, c in inputs)
        cycles = []
        for group in range(params.groups):
            cycle = []
            for (column, row), (r, c) in placed[8 * group:8 * group + 8]:
                cycle.append((bank_of(r, c), address_of(params, slot, r, c), (r, c), (row, column)))
            cycles.append(cycle)
        block_rows.append(cycles)
    return block_rows


class TileStore:
    def __init__(self, params):
        self.params = params
        self.banks = [[None] * BANK_WORDS for _ in range(BANKS)]

    def write_tile(self, slot, image):
        for cycle in write_cycles(self.params, slot):
            for bank, address, (r, c) in cycle:
                self.banks[bank][address] = block_word(image, r, c)

    def read_tile(self, slot, rotation, mirror):
        """Output image assembled block by block as the read crossbar places it."""
        operations = READ_PLAN[(rotation, mirror)][3]
        output = [0] * self.params.tile_side
        for cycles in read_cycles(self.params, slot, rotation, mirror):
            for cycle in cycles:
                for bank, address, _, (row, column) in cycle:
                    place_block(output, row, column, apply_operations(self.banks[bank][address], operations))
        return output
