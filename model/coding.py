"""MH and MMR coding of one tile.

A tile is a list of TILE_SIDE lines, each an int whose bit x is the pixel in column x (1 = black).
The encoders return the code words as bit strings, one entry per counted code, so the length of
the list is the tile's C. The decoders work on the bit string of a whole word stream from a given
bit position and stop at the terminator or at the first error, which they report with the bit
position where the terminator search has to begin and the trailing zeros of the code that ends
there.
"""

from bisect import bisect_right
from dataclasses import dataclass

from codes import (BLACK, END_OF_LINE, EOL, LONGEST_CODE, MAKEUP, MODE_CODES, MODE_LOOKUP,
                   RUN_LOOKUP, VERTICAL_MODE, VERTICAL_OFFSET, WHITE, is_eol, match, run_codes)

MH = 0
MMR = 1

RTC_EOLS = 6
EOFB_EOLS = 2
EOFB = EOL + EOL
MOST_TAIL_ZEROS = 3

# decode error kinds
UNKNOWN_CODE = "unknown code"
RUN_PAST_END = "run past the line end"
NOT_RIGHT_OF_A0 = "changing element not right of a0"
WRONG_LINE_COUNT = "terminator at the wrong line count"
EXTRA_LINE = "code after the last line"
BROKEN_TERMINATOR = "EOL run that is no terminator"


class EndOfStream(Exception):
    pass


@dataclass
class TileDecode:
    image: list | None
    codes: int
    lines: int
    end: int
    error: str | None = None
    terminated: bool = True
    tail_zeros: int = 0


def changes(line, side):
    """Columns of the changing elements of a line, left to right."""
    diff = (line ^ (line << 1)) & ((1 << side) - 1)
    found = []
    while diff:
        low = diff & -diff
        found.append(low.bit_length() - 1)
        diff ^= low
    return found


def span(start, stop):
    return ((1 << stop) - 1) ^ ((1 << start) - 1)


def reference_pair(reference, reference_changes, a0, color, side):
    """b1 and b2 for a0 and its colour; a missing element sits at the line end."""
    i = bisect_right(reference_changes, a0)
    if i < len(reference_changes) and (reference >> reference_changes[i]) & 1 == color:
        i += 1
    b1 = reference_changes[i] if i < len(reference_changes) else side
    b2 = reference_changes[i + 1] if i + 1 < len(reference_changes) else side
    return b1, b2


# encoders

def encode_mh(image, side):
    codes = []
    for line in image:
        edges = changes(line, side) + [side]
        start = 0
        color = WHITE
        if edges[0] == 0:
            codes += run_codes(0, WHITE)
            color = BLACK
            edges = edges[1:]
        for edge in edges:
            codes += run_codes(edge - start, color)
            start = edge
            color ^= 1
    return codes + [EOL] * RTC_EOLS


def encode_mmr(image, side):
    codes = []
    reference = 0
    reference_changes = []
    for line in image:
        coding_changes = changes(line, side)
        a0 = -1
        color = WHITE
        while a0 < side:
            j = bisect_right(coding_changes, a0)
            a1 = coding_changes[j] if j < len(coding_changes) else side
            b1, b2 = reference_pair(reference, reference_changes, a0, color, side)

            if b2 < a1:
                codes.append(MODE_CODES["P"])
                a0 = b2
            elif abs(a1 - b1) <= 3:
                codes.append(MODE_CODES[VERTICAL_MODE[a1 - b1]])
                a0 = a1
                color ^= 1
            else:
                a2 = coding_changes[j + 1] if j + 1 < len(coding_changes) else side
                codes.append(MODE_CODES["H"])
                codes += run_codes(a1 - max(a0, 0), color)
                codes += run_codes(a2 - a1, color ^ 1)
                a0 = a2

        reference = line
        reference_changes = coding_changes
    return codes + [EOFB]


# decoders

class _Failure(Exception):
    def __init__(self, kind, position):
        super().__init__(kind)
        self.kind = kind
        self.position = position


class _Terminator(Exception):
    def __init__(self, position):
        super().__init__("terminator")
        self.position = position


class _Progress:
    def __init__(self):
        self.image = []
        self.codes = 0
        self.tails = {}

    def take(self, bits, position, length):
        """Count one code, and keep its trailing zeros under the position where it ends."""
        code = bits[position:position + length]
        self.codes += 1
        self.tails[position + length] = min(len(code) - len(code.rstrip("0")), MOST_TAIL_ZEROS)


def _next_code(bits, position, lookup, progress, side):
    found = match(bits, position, lookup)
    if found is None:
        if position + LONGEST_CODE > len(bits):
            raise EndOfStream(position)
        raise _Failure(UNKNOWN_CODE, position)
    entry, length = found
    if entry == END_OF_LINE:
        raise _Terminator(position)
    if len(progress.image) == side:
        raise _Failure(EXTRA_LINE, position)
    return entry, length


def _read_run(bits, position, color, start, side, progress):
    """One run: makeup codes, then a terminating code."""
    run = 0
    while True:
        (kind, value), length = _next_code(bits, position, RUN_LOOKUP[color], progress, side)
        if start + run + value > side:
            raise _Failure(RUN_PAST_END, position)
        progress.take(bits, position, length)
        run += value
        if kind != MAKEUP:
            return run, position, position + length
        position += length


def _decode_mh(bits, position, side, progress):
    while True:
        line = 0
        x = 0
        color = WHITE
        while x < side:
            run, code_position, position = _read_run(bits, position, color, x, side, progress)

            # Only the first white run of a line may be empty, because two changes at one
            # column are an ordering fault just as in two-dimensional coding.
            if run == 0 and not (x == 0 and color == WHITE):
                raise _Failure(NOT_RIGHT_OF_A0, code_position)

            if color == BLACK:
                line |= span(x, x + run)
            x += run
            color ^= 1
        progress.image.append(line)


def _decode_mmr(bits, position, side, progress):
    reference = 0
    reference_changes = []
    while True:
        line = 0
        a0 = -1
        color = WHITE
        while a0 < side:
            mode, length = _next_code(bits, position, MODE_LOOKUP, progress, side)
            b1, b2 = reference_pair(reference, reference_changes, a0, color, side)

            if mode == "P":
                # A coder never passes to the line end, because b2 there cannot lie left of a1.
                if b2 >= side:
                    raise _Failure(RUN_PAST_END, position)
                if color == BLACK:
                    line |= span(max(a0, 0), b2)
                a0 = b2
                progress.take(bits, position, length)
                position += length

            elif mode in VERTICAL_OFFSET:
                a1 = b1 + VERTICAL_OFFSET[mode]
                if a1 > side:
                    raise _Failure(RUN_PAST_END, position)
                if a1 <= a0:
                    raise _Failure(NOT_RIGHT_OF_A0, position)
                if color == BLACK:
                    line |= span(max(a0, 0), a1)
                a0 = a1
                color ^= 1
                progress.take(bits, position, length)
                position += length

            else:
                progress.take(bits, position, length)
                position += length
                start = max(a0, 0)
                first, code_position, position = _read_run(bits, position, color, start, side, progress)
                if first == 0 and a0 >= 0:
                    raise _Failure(NOT_RIGHT_OF_A0, code_position)
                a1 = start + first
                second, code_position, position = _read_run(bits, position, color ^ 1, a1, side, progress)
                if second == 0 and a1 < side:
                    raise _Failure(NOT_RIGHT_OF_A0, code_position)
                a2 = a1 + second
                line |= span(start, a1) if color == BLACK else span(a1, a2)
                a0 = a2

        progress.image.append(line)
        reference = line
        reference_changes = changes(line, side)


def eol_run(bits, position, limit):
    count = 0
    while count < limit and is_eol(bits, position + 12 * count):
        count += 1
    return count


def decode_tile(bits, start, coding, side):
    """Decode one tile's codes from bit position start of a stream's bit string."""
    progress = _Progress()
    try:
        if coding == MH:
            _decode_mh(bits, start, side, progress)
        else:
            _decode_mmr(bits, start, side, progress)

    except _Failure as failure:
        # A failing run code may already be counted, so the zeros are those of the code that ends
        # where the search begins, which is the last one taken before it.
        return TileDecode(None, progress.codes, len(progress.image), failure.position, failure.kind, False,
                          progress.tails.get(failure.position, 0))

    except _Terminator as stop:
        needed = RTC_EOLS if coding == MH else EOFB_EOLS
        if eol_run(bits, stop.position, needed) < needed:
            return TileDecode(None, progress.codes, len(progress.image), stop.position, BROKEN_TERMINATOR, False)
        end = stop.position + 12 * needed
        codes = progress.codes + (RTC_EOLS if coding == MH else 1)
        if len(progress.image) == side:
            return TileDecode(progress.image, codes, side, end)
        return TileDecode(None, codes, len(progress.image), end, WRONG_LINE_COUNT, True)


def encode_tile(image, coding, side):
    return encode_mh(image, side) if coding == MH else encode_mmr(image, side)
