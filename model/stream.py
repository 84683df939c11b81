"""Tile format and the tile-stream model of the chip.

Each tile is a header word and its code words, packed MSB first and padded with zeros to a
whole word. We decode the RX words tile by tile, drop a tile that fails and search for its
terminator, write each good tile into the store, read it back in its transform's order and
code it again in MMR for the TX stream.
"""

from dataclasses import dataclass, field

from codes import EOL, is_eol
from coding import MMR, EndOfStream, decode_tile, encode_mmr
from store import TileStore

SIGNATURE = 0b1010
EOL_BITS = 12
WORD_BITS = 16


@dataclass(frozen=True)
class Header:
    number: int
    coding: int
    rotation: int
    mirror: bool

    @property
    def word(self):
        return header_word(self.number, self.coding, self.rotation, self.mirror)

    @property
    def control(self):
        """Header bits [11:8]: coding, rotation, mirror."""
        return (self.word >> 8) & 0xF


def header_word(number, coding, rotation, mirror):
    return SIGNATURE << 12 | coding << 11 | rotation << 9 | int(mirror) << 8 | number


def parse_header(word):
    if word >> 12 != SIGNATURE:
        return None
    return Header(word & 0xFF, (word >> 11) & 1, (word >> 9) & 3, bool((word >> 8) & 1))


def pack(codes):
    bits = "".join(codes)
    bits += "0" * (-len(bits) % WORD_BITS)
    return [int(bits[i:i + WORD_BITS], 2) for i in range(0, len(bits), WORD_BITS)]


def stream_bits(words):
    return "".join(f"{word:016b}" for word in words)


def tile_stream(header, codes):
    return [header.word] + pack(codes)


def short_eol_end(bits, position, lacking):
    """End of an EOL at position that lacks 1 to lacking of its leading zeros, or None."""
    for missing in range(1, lacking + 1):
        if bits.startswith(EOL[missing:], position):
            return position + EOL_BITS - missing
    return None


def find_terminator(bits, position, lacking=0):
    """Bit position just after the first terminator at or after position, or None.

    Six consecutive EOLs are RTC, and two or more followed by anything but an EOL are EOFB. The
    first EOL may lack up to lacking leading zeros when it starts right at position, because the
    code taken before position ended with that many zeros and they may belong to the EOL.
    """
    end = short_eol_end(bits, position, lacking)
    while True:
        if end is None:
            start = bits.find(EOL, position)
            if start < 0:
                return None
            end = start + EOL_BITS
        count = 1
        while count < 6 and is_eol(bits, end):
            # EOFB with exactly 11 bits of padding looks like a third EOL that ends on the
            # first bit of the next header, so such an EOL counts only with a fourth behind it.
            if count == 2 and (end + EOL_BITS - 1) % WORD_BITS == 0 and not is_eol(bits, end + EOL_BITS):
                break
            count += 1
            end += EOL_BITS
        if count >= 2:
            return end
        position = end
        end = None


@dataclass
class InputTile:
    first_word: int
    header: Header
    error: str | None
    end: int


@dataclass
class TileRecord:
    number: int
    control: int
    decode_codes: int
    encode_codes: int
    lines: int
    tx_words: int


@dataclass
class StreamResult:
    tx_words: list = field(default_factory=list)
    records: list = field(default_factory=list)
    inputs: list = field(default_factory=list)
    decode_errors: int = 0
    header_errors: int = 0

    @property
    def input_tiles(self):
        return len(self.inputs)

    @property
    def good_tiles(self):
        return len(self.records)


def run_stream(words, params):
    """Model the chip on a whole RX word stream."""
    side = params.tile_side
    bits = stream_bits(words)
    store = TileStore(params)
    result = StreamResult()

    index = 0
    while index < len(words):
        header = parse_header(words[index])
        if header is None:
            result.header_errors += 1
            index += 1
            continue

        decoded = decode_tile(bits, WORD_BITS * (index + 1), header.coding, side)
        end = decoded.end
        if decoded.error is not None:
            result.decode_errors += 1
            if not decoded.terminated:
                end = find_terminator(bits, decoded.end, decoded.tail_zeros)
                if end is None:
                    raise EndOfStream(decoded.end)
        result.inputs.append(InputTile(index, header, decoded.error, end))

        if decoded.error is None:
            slot = len(result.records) % params.slots
            store.write_tile(slot, decoded.image)
            output = store.read_tile(slot, header.rotation, header.mirror)
            codes = encode_mmr(output, side)
            out_header = Header(header.number, MMR, header.rotation, header.mirror)
            words_out = tile_stream(out_header, codes)
            result.tx_words += words_out
            result.records.append(TileRecord(header.number, header.control, decoded.codes,
                                             len(codes), decoded.lines, len(words_out)))

        index = -(-end // WORD_BITS)
    return result
