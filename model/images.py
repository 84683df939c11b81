# Tile images for the cases and the model tests, drawn from seeded generators.

import math

from coding import span


def blank(side):
    return [0] * side


def black(side):
    return [(1 << side) - 1] * side


def single_pixel(side, y=0, x=0):
    image = blank(side)
    image[y] |= 1 << x
    return image


def vertical_stripes(side):
    return [sum(1 << x for x in range(1, side, 2))] * side


def alternating_rows(side):
    return [(1 << side) - 1 if y % 2 == 0 else 0 for y in range(side)]


def checkerboard(side, size=1):
    return [sum(((x // size + y // size) % 2) << x for x in range(side)) for y in range(side)]


def noise(side, rng, density):
    return [sum((rng.random() < density) << x for x in range(side)) for _ in range(side)]


def rectangles(side, rng, count):
    image = blank(side)
    for _ in range(count):
        y0, x0 = rng.randrange(side), rng.randrange(side)
        height, width = rng.randrange(1, side // 3), rng.randrange(1, side // 3)
        for y in range(y0, min(side, y0 + height)):
            image[y] ^= span(x0, min(side, x0 + width))
    return image


def _glyph(rng, width, height):
    rows = [0] * height
    strokes = rng.randrange(2, 5)
    for _ in range(strokes):
        kind = rng.choice(("stem", "bar", "diagonal", "bowl"))
        if kind == "stem":
            x = rng.choice((0, width // 2, width - 1))
            top = rng.choice((0, height // 2))
            for y in range(top, height):
                rows[y] |= 1 << x
        elif kind == "bar":
            y = rng.choice((0, height // 2, height - 1))
            rows[y] |= span(0, width)
        elif kind == "diagonal":
            for y in range(height):
                rows[y] |= 1 << (y * (width - 1) // (height - 1))
        else:
            for y in range(height // 2, height):
                edge = y in (height // 2, height - 1)
                rows[y] |= span(0, width) if edge else 1 | 1 << (width - 1)
    return rows


def text(side, rng, pitch=12, margin=4):
    """Lines of glyph-like strokes on a white page."""
    image = blank(side)
    height = pitch - 4
    baseline = margin
    while baseline + height <= side - margin:
        x = margin + rng.randrange(0, 8)
        while x + 6 <= side - margin:
            if rng.random() < 0.15:
                x += 5
                continue
            for y, row in enumerate(_glyph(rng, 5, height)):
                image[baseline + y] |= row << x
            x += 6 + rng.randrange(0, 2)
        baseline += pitch
    return image


def framed_text(side, rng):
    """Text with a black border, so the first and last lines and columns are black."""
    image = text(side, rng, margin=6)
    full = (1 << side) - 1
    image[0] = full
    image[-1] = full
    edges = 1 | 1 << (side - 1)
    return [line | edges for line in image]


def halftone(side, rng, cell=6):
    """Clustered dots that follow a smooth grey ramp."""
    phase = rng.random() * math.tau
    output = []
    for y in range(side):
        line = 0
        for x in range(side):
            grey = 0.5 + 0.45 * math.sin(phase + 2.0 * math.pi * (x + 0.6 * y) / side)
            dy = (y % cell) - (cell - 1) / 2
            dx = (x % cell) - (cell - 1) / 2
            radius = math.hypot(dx, dy) / (cell / math.sqrt(2))
            line |= (radius < grey * 0.8) << x
        output.append(line)
    return output


def _line_of(edges, side):
    line = 0
    for start, stop in zip(edges[::2], edges[1::2] + [side]):
        line |= span(start, stop)
    return line


def near_changes(side, rng):
    """Line pairs whose changing elements move by -5 to 5 pixels from the line above.

    Every offset meets both colours, and every other pair starts black at column 0 above a line
    whose first black is 0 to 15 pixels in, so that the vertical-mode limit is met at the left
    edge too.
    """
    image = []
    for pair in range(side // 2):
        if pair % 2 == 0:
            reference = [0]
            first_offset = (pair // 2) % 16
        else:
            reference = [(pair // 2) % 8]
            first_offset = pair % 11 - 5
        while True:
            following = reference[-1] + rng.randrange(16, 24)
            if following >= side - 5:
                break
            reference.append(following)
        coding = [max(0, reference[0] + first_offset)]
        for i, column in enumerate(reference[1:], start=1):
            moved = column + (i + pair) % 11 - 5
            if moved > coding[-1]:
                coding.append(moved)
        image += [_line_of(reference, side), _line_of(coding, side)]
    return image


def pass_gaps(side):
    """Line pairs that code as pass modes in both colours at every column.

    The upper line of a pair is one colour with short gaps of the other, eight gaps a line 16 pixels
    apart, and the lower line is the upper line's colour throughout, so each gap is passed over. Gap
    starts step through every column, and gaps are one and two pixels wide.
    """
    image = []
    full = (1 << side) - 1
    for pair in range(side // 2):
        colour = pair % 2
        offset = (pair // 2) % 16
        width = 1 + (pair // 32) % 2
        gaps = 0
        for start in range(offset, side - width, 16):
            gaps |= span(start, start + width)
        if colour:
            image += [full & ~gaps, full]
        else:
            image += [gaps, 0]
    return image


def pass_then_horizontal(side):
    """Tiles of line pairs in which a pass over a gap at every column is followed by a horizontal mode.

    The upper line of a pair is one colour with a gap of the other three pixels wide, and the lower
    line keeps the upper line's colour 10 pixels past the gap before it changes. The lower line
    codes as a pass over the gap and then a horizontal mode whose first run starts at the gap's end,
    so a decoder that ends the pass anywhere inside the gap gets the run in the wrong place.
    """
    full = (1 << side) - 1
    pairs = []
    for colour in (0, 1):
        for start in range(0, side - 18, 2):
            gap = span(start, start + 3)
            change = start + 13
            if colour:
                pairs.append([full & ~gap, span(0, change)])
            else:
                pairs.append([gap, span(change, side)])
    tiles = []
    per_tile = side // 2
    for first in range(0, len(pairs), per_tile):
        lines = [line for pair in pairs[first:first + per_tile] for line in pair]
        tiles.append(lines + [0] * (side - len(lines)))
    return tiles


def run_ramp(side):
    """Line y is a white run of y pixels and a black run to the end, so MH uses every run length."""
    return [span(y, side) for y in range(side)]


def bottom_bar(side, start=10):
    """A black bar from column start to the right edge on the last line, which MMR codes in horizontal mode."""
    image = blank(side)
    image[-1] = span(start, side)
    return image


def nearly_blank(side, rng):
    """A few black pixels, and short black runs at the right end of the last line, so that the tile's
    MMR codes end in varied ways before its EOFB."""
    image = blank(side)
    for _ in range(rng.randrange(3)):
        image[rng.randrange(side)] |= 1 << rng.randrange(side)
    right = side
    for _ in range(rng.randrange(1, 4)):
        left = max(0, right - rng.randrange(1, 13))
        if rng.random() < 0.7:
            image[-1] |= span(left, right)
        right = max(0, left - rng.randrange(1, 9))
    return image
