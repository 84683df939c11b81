# Tests of the reference model: python3 -m unittest discover -s model

import random
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

import images
from codes import (BLACK, EOL, MODE_CODES, MODE_LOOKUP, RUN_LOOKUP, UNCOMPRESSED_1D,
                   UNCOMPRESSED_2D, WHITE, run_codes)
from coding import (BROKEN_TERMINATOR, EOFB, EXTRA_LINE, MH, MMR, NOT_RIGHT_OF_A0, RUN_PAST_END,
                    UNKNOWN_CODE, WRONG_LINE_COUNT, decode_tile, encode_mh, encode_mmr, encode_tile)
from params import BANK_WORDS, BANKS, TILE_SIDES, Params
from store import (READ_PLAN, TRANSFORMS, TileStore, address_of, bank_of, read_cycles,
                   transform_image, write_cycles)
from stream import (Header, find_terminator, header_word, pack, parse_header, run_stream,
                    stream_bits, tile_stream)

HERE = Path(__file__).resolve().parent
PADDING = "0" * 64


def bits(codes):
    return "".join(codes)


def test_images(side, rng):
    yield "blank", images.blank(side)
    yield "black", images.black(side)
    yield "corner", images.single_pixel(side)
    yield "far corner", images.single_pixel(side, side - 1, side - 1)
    yield "stripes", images.vertical_stripes(side)
    yield "rows", images.alternating_rows(side)
    yield "checker", images.checkerboard(side)
    yield "checker 3", images.checkerboard(side, 3)
    yield "text", images.text(side, rng)
    yield "framed text", images.framed_text(side, rng)
    yield "halftone", images.halftone(side, rng)
    for density in (0.01, 0.1, 0.5, 0.9, 0.99):
        yield f"noise {density}", images.noise(side, rng, density)
    for count in (3, 30):
        yield f"rectangles {count}", images.rectangles(side, rng, count)


class CodeTables(unittest.TestCase):

    def assert_prefix_free(self, table):
        codes = sorted(table)
        for shorter, longer in zip(codes, codes[1:]):
            self.assertFalse(longer.startswith(shorter), (shorter, longer))

    def test_prefix_free(self):
        for table in (*RUN_LOOKUP, MODE_LOOKUP):
            self.assert_prefix_free(table)

    def test_code_space_complete(self):
        # Run codes leave free only the one-dimensional extension 000000001 and the strings
        # of nine zeros that are no EOL, and mode codes only 0000001 and seven zeros bar EOL.
        def kraft(table):
            return sum(Fraction(1, 2 ** len(code)) for code in table)

        for table in RUN_LOOKUP:
            self.assertEqual(kraft(table), 1 - Fraction(1, 2 ** 9) - Fraction(1, 2 ** 9) + Fraction(1, 2 ** 12))
        self.assertEqual(kraft(MODE_LOOKUP), 1 - Fraction(1, 2 ** 7) - Fraction(1, 2 ** 7) + Fraction(1, 2 ** 12))

    def test_every_run_has_one_coding(self):
        for color in (WHITE, BLACK):
            for run in range(0, 2700):
                codes = run_codes(run, color)
                entries = [RUN_LOOKUP[color][code] for code in codes]
                self.assertEqual(sum(value for _, value in entries), run)
                self.assertEqual(entries[-1][0], "terminating")


class DerivedSizes(unittest.TestCase):

    def test_derived_sizes(self):
        expected = {
            64: (8, 1, 32, 8, 5, 7),
            128: (16, 2, 8, 32, 3, 8),
            192: (24, 3, 3, 72, 2, 8),
        }
        for side, values in expected.items():
            params = Params(side)
            found = (params.blocks, params.groups, params.slots, params.tile_words,
                     params.slot_bits, params.pos_bits)
            self.assertEqual(found, values, side)
            self.assertEqual(params.record_depth, params.slots)


class Golden(unittest.TestCase):
    """Encodings worked out by hand from the code tables."""

    def test_mh_corner(self):
        expected = "00110101" "010" "11011" "00110100" + ("10010" "00110101") * 127 + EOL * 6
        codes = encode_mh(images.single_pixel(128), 128)
        self.assertEqual(bits(codes), expected)
        self.assertEqual(len(codes), 4 + 2 * 127 + 6)

    def test_mmr_corner(self):
        expected = "001" "00110101" "010" "1" + "0001" "1" + "1" * 126 + EOL * 2
        codes = encode_mmr(images.single_pixel(128), 128)
        self.assertEqual(bits(codes), expected)
        self.assertEqual(len(codes), 133)

    def test_mmr_modes(self):
        side = 64
        image = images.blank(side)
        image[0] = sum(1 << x for x in range(10, 20))
        image[1] = sum(1 << x for x in range(11, 22))
        image[2] = sum(1 << x for x in range(8, 20))
        image[4] = sum(1 << x for x in range(30, 40))
        expected = ("001" "00111" "0000100" "1"
                    "011" "000011" "1"
                    "0000010" "000010" "1"
                    "0001" "1"
                    "001" "00000011" "0000100" "1"
                    "0001" "1"
                    + "1" * 58 + EOL * 2)
        self.assertEqual(bits(encode_mmr(image, side)), expected)

    def test_mh_black_line(self):
        self.assertEqual(run_codes(128, BLACK), ["000011001000", "0000110111"])
        self.assertEqual(run_codes(192, WHITE), ["010111", "00110101"])


class RoundTrip(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(7)
        for side in TILE_SIDES:
            for name, image in test_images(side, rng):
                for coding in (MH, MMR):
                    with self.subTest(side=side, image=name, coding=coding):
                        codes = encode_tile(image, coding, side)
                        decoded = decode_tile(bits(codes) + PADDING, 0, coding, side)
                        self.assertIsNone(decoded.error)
                        self.assertEqual(decoded.image, image)
                        self.assertEqual(decoded.codes, len(codes))
                        self.assertEqual(decoded.lines, side)
                        self.assertEqual(decoded.end, len(bits(codes)))

    def test_no_eol_inside_codes(self):
        # The terminator search may start anywhere inside a tile, so no run of code words may
        # look like an EOL before the terminator.
        rng = random.Random(8)
        for side in TILE_SIDES:
            for name, image in test_images(side, rng):
                for coding in (MH, MMR):
                    with self.subTest(side=side, image=name, coding=coding):
                        stream = bits(encode_tile(image, coding, side))
                        self.assertEqual(stream.find(EOL), len(stream) - 12 * (6 if coding == MH else 2))


class CodeCounts(unittest.TestCase):

    def test_blank(self):
        for side in TILE_SIDES:
            self.assertEqual(len(encode_mh(images.blank(side), side)), 2 * side + 6)
            self.assertEqual(len(encode_mmr(images.blank(side), side)), side + 1)

    def test_horizontal_mode_counts_three(self):
        image = images.blank(64)
        image[0] = 1 << 40
        self.assertEqual(len(encode_mmr(image, 64)), 4 + 2 + 62 + 1)

    def test_alternating_rows_at_90(self):
        # Line 0 takes 62 horizontal modes, then VL3, VL2, VL1 and V0 against the line end.
        # Every further line takes one V0 for each of its 127 changes and one at the end.
        output = transform_image(images.alternating_rows(128), 1, False, 128)
        self.assertEqual(len(encode_mmr(output, 128)), 62 * 3 + 4 + 127 * 128 + 1)
        self.assertEqual(len(encode_mmr(images.alternating_rows(128), 128)), 4 * 128 + 1)


class DecodeErrors(unittest.TestCase):
    side = 64

    def mh_lines(self, image):
        return bits(encode_mh(image, self.side)[:-6])

    def decode(self, stream, coding):
        return decode_tile(stream + PADDING, 0, coding, self.side)

    def assert_error(self, decoded, kind, end, terminated=False):
        self.assertEqual((decoded.error, decoded.end, decoded.terminated), (kind, end, terminated))

    def test_mh_unknown_code(self):
        image = images.noise(self.side, random.Random(1), 0.2)
        head = self.mh_lines(image[:5])
        stream = head + UNCOMPRESSED_1D + self.mh_lines(image[5:]) + EOL * 6
        self.assert_error(self.decode(stream, MH), UNKNOWN_CODE, len(head))

    def test_mh_run_past_end(self):
        head = self.mh_lines(images.blank(3))
        first = bits(run_codes(self.side - 28, WHITE))
        stream = head + first + bits(run_codes(40, BLACK)) + EOL * 6
        self.assert_error(self.decode(stream, MH), RUN_PAST_END, len(head) + len(first))

    def test_mh_extended_makeup(self):
        stream = "00000001000" + bits(run_codes(0, WHITE)) + EOL * 6
        self.assert_error(self.decode(stream, MH), RUN_PAST_END, 0)

    def test_mh_makeup_past_end(self):
        stream = bits(run_codes(10, WHITE)) + bits(run_codes(64, BLACK))
        self.assert_error(self.decode(stream, MH), RUN_PAST_END, len(bits(run_codes(10, WHITE))))

    def test_mh_line_too_many(self):
        head = self.mh_lines(images.blank(self.side))
        stream = head + self.mh_lines([0]) + EOL * 6
        self.assert_error(self.decode(stream, MH), EXTRA_LINE, len(head))

    def test_mh_line_too_few(self):
        stream = self.mh_lines(images.blank(self.side - 1)) + EOL * 6
        self.assert_error(self.decode(stream, MH), WRONG_LINE_COUNT, len(stream), True)

    def test_mh_terminator_inside_line(self):
        stream = self.mh_lines(images.blank(self.side - 1)) + bits(run_codes(10, WHITE)) + EOL * 6
        self.assert_error(self.decode(stream, MH), WRONG_LINE_COUNT, len(stream), True)

    def test_mh_empty_black_run(self):
        first = bits(run_codes(10, WHITE))
        stream = first + bits(run_codes(0, BLACK)) + bits(run_codes(54, WHITE))
        self.assert_error(self.decode(stream, MH), NOT_RIGHT_OF_A0, len(first))

    def test_mh_short_rtc(self):
        head = self.mh_lines(images.blank(self.side))
        stream = head + EOL * 5 + bits(run_codes(3, WHITE))
        self.assert_error(self.decode(stream, MH), BROKEN_TERMINATOR, len(head))

    def test_mmr_unknown_codes(self):
        head = "1" * 7
        for unknown in (UNCOMPRESSED_2D, "00000001" + "0" * 8, "0000000000000"):
            with self.subTest(code=unknown):
                self.assert_error(self.decode(head + unknown + EOFB, MMR), UNKNOWN_CODE, 7)

    def test_mmr_vertical_past_end(self):
        self.assert_error(self.decode(MODE_CODES["VR1"] + EOFB, MMR), RUN_PAST_END, 0)

    def test_mmr_pass_to_line_end(self):
        # Against the white first reference both b1 and b2 lie at the line end.
        self.assert_error(self.decode(MODE_CODES["P"] + EOFB, MMR), RUN_PAST_END, 0)

    def test_mmr_horizontal_past_end(self):
        first = MODE_CODES["H"] + bits(run_codes(self.side - 10, WHITE))
        stream = first + bits(run_codes(20, BLACK)) + EOFB
        self.assert_error(self.decode(stream, MMR), RUN_PAST_END, len(first))

    def test_mmr_left_of_a0_at_start(self):
        # black first line, so b1 = 0 and VL1 puts a1 before the first pixel
        first = MODE_CODES["H"] + bits(run_codes(0, WHITE)) + bits(run_codes(self.side, BLACK))
        stream = first + MODE_CODES["VL1"] + EOFB
        self.assert_error(self.decode(stream, MMR), NOT_RIGHT_OF_A0, len(first))

    def test_mmr_vertical_at_a0(self):
        # a0 = 12 after the pass, b1 = 15, so VL3 puts a1 on a0
        first = MODE_CODES["H"] + bits(run_codes(10, WHITE)) + bits(run_codes(2, BLACK))
        first += MODE_CODES["H"] + bits(run_codes(3, WHITE)) + bits(run_codes(5, BLACK)) + MODE_CODES["V0"]
        second = MODE_CODES["P"]
        stream = first + second + MODE_CODES["VL3"] + EOFB
        self.assert_error(self.decode(stream, MMR), NOT_RIGHT_OF_A0, len(first + second))

    def test_mmr_empty_first_run_after_start(self):
        first = MODE_CODES["H"] + bits(run_codes(10, WHITE)) + bits(run_codes(10, BLACK)) + MODE_CODES["H"]
        stream = first + bits(run_codes(0, WHITE)) + bits(run_codes(5, BLACK)) + EOFB
        self.assert_error(self.decode(stream, MMR), NOT_RIGHT_OF_A0, len(first))

    def test_mmr_empty_second_run(self):
        first = MODE_CODES["H"] + bits(run_codes(10, WHITE))
        stream = first + bits(run_codes(0, BLACK)) + EOFB
        self.assert_error(self.decode(stream, MMR), NOT_RIGHT_OF_A0, len(first))

    def test_mmr_line_count(self):
        image = images.rectangles(self.side, random.Random(2), 6)
        extra = bits(encode_mmr(image + [1 << 7], self.side))
        few = bits(encode_mmr(image[:-1], self.side))
        middle = bits(encode_mmr(image[:-1], self.side)[:-1]) + MODE_CODES["H"] + EOFB
        self.assert_error(self.decode(extra, MMR), EXTRA_LINE, len(bits(encode_mmr(image, self.side))) - 24)
        self.assert_error(self.decode(few, MMR), WRONG_LINE_COUNT, len(few), True)
        self.assert_error(self.decode(middle, MMR), WRONG_LINE_COUNT, len(middle), True)

    def test_mmr_lone_eol(self):
        stream = "1" * self.side + EOL + "1" + EOFB
        self.assert_error(self.decode(stream, MMR), BROKEN_TERMINATOR, self.side)

    def test_tail_zeros_of_last_code(self):
        white_three = bits(run_codes(3, WHITE))
        self.assertEqual(white_three, "1000")
        decoded = self.decode(white_three + EOL[3:] + EOL, MH)
        self.assert_error(decoded, UNKNOWN_CODE, 4)
        self.assertEqual(decoded.tail_zeros, 3)

        # the empty black run is counted before it fails, so the zeros are those of the code before it
        decoded = self.decode(white_three + bits(run_codes(0, BLACK)) + EOL * 6, MH)
        self.assert_error(decoded, NOT_RIGHT_OF_A0, 4)
        self.assertEqual(decoded.tail_zeros, 3)

        # no code of the tile taken yet
        decoded = self.decode(MODE_CODES["VR1"] + EOFB, MMR)
        self.assert_error(decoded, RUN_PAST_END, 0)
        self.assertEqual(decoded.tail_zeros, 0)

        first = MODE_CODES["H"] + bits(run_codes(self.side - 10, WHITE))
        decoded = self.decode(first + bits(run_codes(20, BLACK)) + EOFB, MMR)
        self.assertEqual(decoded.tail_zeros, len(first) - len(first.rstrip("0")))

    def test_mmr_pass_to_line_end_after_first_line(self):
        # b1 at 40 and b2 at the line end on the second line
        first = MODE_CODES["H"] + bits(run_codes(40, WHITE)) + bits(run_codes(self.side - 40, BLACK))
        stream = first + MODE_CODES["P"] + "1" * (self.side - 2) + EOFB
        self.assert_error(self.decode(stream, MMR), RUN_PAST_END, len(first))


class TerminatorSearch(unittest.TestCase):

    def test_rtc(self):
        stream = "1011" + EOL * 6 + EOL * 2
        self.assertEqual(find_terminator(stream, 0), 4 + 72)

    def test_eofb(self):
        stream = "111" + EOL * 2 + "1010" + "0" * 20
        self.assertEqual(find_terminator(stream, 0), 3 + 24)

    def test_lone_eol_skipped(self):
        stream = "11" + EOL + "1" + EOL * 2 + "1" + "0" * 20
        self.assertEqual(find_terminator(stream, 0), 2 + 12 + 1 + 24)

    def test_eol_run_of_three(self):
        stream = "1" * 6 + EOL * 3 + "1" + "0" * 30
        self.assertEqual(find_terminator(stream, 0), 6 + 36)

    def test_search_starts_at_position(self):
        stream = EOL * 2 + "1" * 10 + EOL * 2 + "1" + "0" * 20
        self.assertEqual(find_terminator(stream, 1), 24 + 10 + 24)

    def test_eofb_with_eleven_padding_bits(self):
        # EOFB ends at bit 69, then 11 zero bits and the header's first bit on bit 80
        words = [0x1234, 0xFFFF] + pack(["1" * 13] + [EOL] * 2) + [header_word(3, MMR, 0, False)]
        stream = stream_bits(words)
        self.assertEqual(stream[69:81], EOL)
        self.assertEqual(find_terminator(stream, 32), 69)

    def test_fourth_eol_makes_rtc(self):
        # the third EOL ends on bit 48, the first bit of word 3
        stream = "1" * 13 + EOL * 6 + "1010" + "0" * 30
        self.assertEqual(find_terminator(stream, 0), 13 + 72)

    def test_only_third_eol_waits(self):
        # the fourth EOL ends on bit 48 and counts without a fifth
        stream = "1" + EOL * 4 + "1010" + "0" * 30
        self.assertEqual(find_terminator(stream, 0), 1 + 48)

    def test_third_eol_elsewhere_counts(self):
        stream = "1" * 12 + EOL * 3 + "1010" + "0" * 30
        self.assertEqual(find_terminator(stream, 0), 12 + 36)

    def test_no_terminator(self):
        self.assertIsNone(find_terminator("1" * 40 + EOL + "1" * 40, 0))

    def test_first_eol_short(self):
        # white 3 took the first three zeros of the EOFB
        stream = "1000" + EOL[3:] + EOL + "1" + "0" * 20
        self.assertEqual(find_terminator(stream, 4, 3), 4 + 9 + 12)
        self.assertIsNone(find_terminator(stream, 4))
        for lacking in (1, 2, 3):
            stream = "11" + "0" * lacking + EOL[lacking:] + EOL + "1" + "0" * 20
            self.assertEqual(find_terminator(stream, 2 + lacking, lacking), 2 + 24)
            self.assertEqual(find_terminator(stream, 2 + lacking, 3), 2 + 24)

    def test_short_eol_within_the_tail(self):
        stream = "1" + EOL[2:] + EOL + "1" + "0" * 20
        self.assertNotEqual(find_terminator(stream, 1, 1), 1 + 10 + 12)
        self.assertEqual(find_terminator(stream, 1, 2), 1 + 10 + 12)

    def test_only_first_eol_short(self):
        stream = "10" + "1" + EOL[1:] + EOL + "1" + EOL * 2 + "1" + "0" * 20
        self.assertEqual(find_terminator(stream, 2, 1), 2 + 1 + 11 + 12 + 1 + 24)

    def test_short_eol_after_eofb_padding(self):
        # EOFB ends at bit 53, 11 bits before the header, so the padding and the header's
        # first bit look like a third EOL
        words = [0xFFFF] + pack(["1" * 13 + "0", EOL[1:], EOL]) + [header_word(3, MMR, 0, False)]
        stream = stream_bits(words)
        self.assertEqual(stream[53:65], EOL)
        self.assertEqual(find_terminator(stream, 30, 1), 53)


class TileFormat(unittest.TestCase):

    def test_header(self):
        header = Header(0x5C, MMR, 2, True)
        self.assertEqual(header.word, 0b1010_1_10_1_01011100)
        self.assertEqual(header.control, 0b1101)
        self.assertEqual(parse_header(header.word), header)
        self.assertIsNone(parse_header(0x5A5A))
        self.assertIsNone(parse_header(0xB000))

    def test_packing(self):
        self.assertEqual(pack(["1", "011"]), [0b1011_0000_0000_0000])
        self.assertEqual(pack(["1" * 16, "01"]), [0xFFFF, 0x4000])
        self.assertEqual(pack(["0" * 16]), [0])
        words = tile_stream(Header(1, MH, 0, False), ["1" * 17])
        self.assertEqual(words, [0xA001, 0xFFFF, 0x8000])


class Transforms(unittest.TestCase):

    def test_single_pixel_corners(self):
        last = 127
        expected = {
            (0, False): (0, 0), (1, False): (0, last), (2, False): (last, last), (3, False): (last, 0),
            (0, True): (0, last), (1, True): (last, last), (2, True): (last, 0), (3, True): (0, 0),
        }
        params = Params(128)
        store = TileStore(params)
        store.write_tile(1, images.single_pixel(128))
        for transform, (y, x) in expected.items():
            with self.subTest(transform=transform):
                wanted = images.single_pixel(128, y, x)
                self.assertEqual(transform_image(images.single_pixel(128), *transform, 128), wanted)
                self.assertEqual(store.read_tile(1, *transform), wanted)

    def test_pixel_formulas(self):
        side = 64
        image = images.noise(side, random.Random(4), 0.5)
        last = side - 1

        def at(picture, y, x):
            return (picture[y] >> x) & 1

        sources = {
            0: lambda y, x: (y, x), 1: lambda y, x: (last - x, y),
            2: lambda y, x: (last - y, last - x), 3: lambda y, x: (x, last - y),
        }
        for rotation, mirror in TRANSFORMS:
            output = transform_image(image, rotation, mirror, side)
            for y in range(0, side, 7):
                for x in range(0, side, 5):
                    sy, sx = sources[rotation](y, x)
                    if mirror:
                        sx = last - sx
                    self.assertEqual(at(output, y, x), at(image, sy, sx), (rotation, mirror, y, x))

    def test_blocks_equal_pixels(self):
        rng = random.Random(5)
        for side in TILE_SIDES:
            params = Params(side)
            image = images.noise(side, rng, 0.5)
            store = TileStore(params)
            for slot in range(params.slots):
                store.write_tile(slot, image)
            for transform in TRANSFORMS:
                wanted = transform_image(image, *transform, side)
                for slot in (0, params.slots - 1):
                    with self.subTest(side=side, transform=transform, slot=slot):
                        self.assertEqual(store.read_tile(slot, *transform), wanted)

    def test_read_order(self):
        for side in TILE_SIDES:
            params = Params(side)
            for transform in TRANSFORMS:
                direction = READ_PLAN[transform][0]
                seen = set()
                block_rows = read_cycles(params, 1, *transform)
                self.assertEqual(len(block_rows), params.blocks)
                for row, cycles in enumerate(block_rows):
                    self.assertEqual(len(cycles), params.groups)
                    lines = set()
                    for group, cycle in enumerate(cycles):
                        self.assertEqual(sorted(bank for bank, *_ in cycle), list(range(BANKS)))
                        self.assertEqual([out for *_, out in cycle],
                                         [(row, column) for column in range(8 * group, 8 * group + 8)])
                        if direction == "rows":
                            self.assertEqual(len({address for _, address, *_ in cycle}), 1)
                        for *_, block, _ in cycle:
                            lines.add(block[0] if direction == "rows" else block[1])
                            seen.add(block)
                    self.assertEqual(len(lines), 1)
                self.assertEqual(len(seen), params.blocks ** 2)

    def test_write_order(self):
        for side in TILE_SIDES:
            params = Params(side)
            cycles = write_cycles(params, 0)
            self.assertEqual(len(cycles), params.blocks * params.groups)
            for cycle in cycles:
                self.assertEqual(sorted(bank for bank, _, _ in cycle), list(range(BANKS)))
                self.assertEqual(len({address for _, address, _ in cycle}), 1)


class StoreLayout(unittest.TestCase):

    def test_blocks_fill_store(self):
        for side in TILE_SIDES:
            params = Params(side)
            used = set()
            for slot in range(params.slots):
                for r in range(params.blocks):
                    for c in range(params.blocks):
                        place = (bank_of(r, c), address_of(params, slot, r, c))
                        self.assertNotIn(place, used)
                        used.add(place)
            for bank in range(BANKS):
                words = sorted(address for used_bank, address in used if used_bank == bank)
                self.assertEqual(words, list(range(params.slots * params.tile_words)))
            # All 256 words are used at 64 and 128. At 192 the last 40 words stay free
            # because a fourth tile would need 72.
            self.assertLess(BANK_WORDS - params.slots * params.tile_words, params.tile_words)
            self.assertEqual(params.slots * params.tile_words == BANK_WORDS, side != 192)


class Stream(unittest.TestCase):
    side = 128

    def setUp(self):
        self.params = Params(self.side)
        self.rng = random.Random(11)

    def tile(self, number, coding, transform, image):
        return tile_stream(Header(number, coding, *TRANSFORMS[transform]), encode_tile(image, coding, self.side))

    def test_good_tiles(self):
        tiles = [(n, n % 2, n % 8, images.text(self.side, self.rng)) for n in range(10)]
        words = [word for tile in tiles for word in self.tile(*tile)]
        result = run_stream(words, self.params)

        expected_words = []
        for number, coding, transform, image in tiles:
            output = transform_image(image, *TRANSFORMS[transform], self.side)
            codes = encode_mmr(output, self.side)
            out = tile_stream(Header(number, MMR, *TRANSFORMS[transform]), codes)
            expected_words += out
            record = result.records[number]
            self.assertEqual(record.number, number)
            rotation, mirror = TRANSFORMS[transform]
            self.assertEqual(record.control, coding << 3 | rotation << 1 | mirror)
            self.assertEqual(record.decode_codes, len(encode_tile(image, coding, self.side)))
            self.assertEqual(record.encode_codes, len(codes))
            self.assertEqual(record.lines, self.side)
            self.assertEqual(record.tx_words, len(out))
        self.assertEqual(result.tx_words, expected_words)
        self.assertEqual((result.decode_errors, result.header_errors, result.input_tiles), (0, 0, 10))

    def test_corner_tiles_through_chip(self):
        last = self.side - 1
        words = []
        for transform in range(8):
            words += self.tile(transform, transform % 2, transform, images.single_pixel(self.side))
        result = run_stream(words, self.params)
        bits_out = stream_bits(result.tx_words)
        position = 0
        corners = []
        for record in result.records:
            decoded = decode_tile(bits_out + PADDING, position + 16, MMR, self.side)
            self.assertIsNone(decoded.error)
            pixels = [(y, x) for y in range(self.side) for x in range(self.side) if decoded.image[y] >> x & 1]
            corners.append(pixels)
            position += 16 * record.tx_words
        self.assertEqual(corners, [[(0, 0)], [(0, last)], [(last, last)], [(last, 0)],
                                   [(0, last)], [(last, last)], [(last, 0)], [(0, 0)]])

    def test_header_errors(self):
        good = self.tile(1, MH, 0, images.blank(self.side))
        words = [0x0000, 0x5A5A] + good + [0xB000] + self.tile(2, MMR, 3, images.blank(self.side))
        result = run_stream(words, self.params)
        self.assertEqual((result.header_errors, result.decode_errors, result.good_tiles), (3, 0, 2))

    def test_recovery(self):
        side = self.side
        bad_tiles = {
            "line too many, MH": lambda image: (encode_mh(image + [0], side), MH),
            "line too many, MMR": lambda image: (encode_mmr(image + [0], side), MMR),
            "line too few, MH": lambda image: (encode_mh(image[:-1], side), MH),
            "line too few, MMR": lambda image: (encode_mmr(image[:-1], side), MMR),
            "unknown code": lambda image: (encode_mmr(image[:9], side)[:-1] + [UNCOMPRESSED_2D]
                                           + encode_mmr(image[9:], side), MMR),
            "MMR read as MH": lambda image: (encode_mmr(image, side), MH),
            "MH read as MMR": lambda image: (encode_mh(image, side), MMR),
        }
        for name, make in bad_tiles.items():
            residues = set()
            for seed in range(24):
                image = images.rectangles(side, random.Random(seed), 8)
                codes, coding = make(image)
                residues.add(sum(map(len, codes)) % 16)
                with self.subTest(tile=name, seed=seed):
                    words = tile_stream(Header(1, coding, 0, False), codes) + self.tile(2, MMR, 1, image)
                    result = run_stream(words, self.params)
                    self.assertEqual((result.decode_errors, result.header_errors), (1, 0))
                    self.assertEqual([record.number for record in result.records], [2])
            self.assertGreater(len(residues), 8, name)

    def test_eofb_with_eleven_padding_bits(self):
        side = self.side
        for seed in range(200):
            image = images.rectangles(side, random.Random(seed), 10)
            codes = encode_mmr(image + [0], side)
            if sum(map(len, codes)) % 16 == 5:
                break
        words = tile_stream(Header(1, MMR, 0, False), codes) + self.tile(2, MH, 2, image)
        result = run_stream(words, self.params)
        self.assertEqual(result.inputs[0].error, EXTRA_LINE)
        self.assertEqual(result.inputs[0].end % 16, 5)
        self.assertEqual([record.number for record in result.records], [2])

    def test_mmr_read_as_mh_into_eofb(self):
        # The last MH code takes one to three zeros of the EOFB's first EOL and the next bits
        # match no code. The bad tile alone is dropped and both tiles behind it come out.
        side = self.side
        rng = random.Random(12)
        header = Header(0, MH, 3, False)
        self.assertEqual(header.word, 0xA600)
        tails = set()
        for _ in range(3000):
            codes = encode_mmr(images.nearly_blank(side, rng), side)
            words = tile_stream(header, codes)
            decoded = decode_tile(stream_bits(words) + PADDING, 16, MH, side)
            into = decoded.end - (16 + len(bits(codes)) - 24)
            if into not in (1, 2, 3) or (into, decoded.tail_zeros) in tails:
                continue
            tails.add((into, decoded.tail_zeros))
            self.assertEqual(decoded.error, UNKNOWN_CODE)
            self.assertGreaterEqual(decoded.tail_zeros, into)
            with self.subTest(into=into, zeros=decoded.tail_zeros):
                words += self.tile(1, MMR, 5, images.text(side, rng)) + self.tile(2, MH, 6, images.text(side, rng))
                result = run_stream(words, self.params)
                self.assertEqual((result.decode_errors, result.header_errors), (1, 0))
                self.assertEqual([record.number for record in result.records], [1, 2])
        self.assertEqual({into for into, _ in tails}, {1, 2, 3})

    def test_wrong_line_count_ends_tile(self):
        # Two short tiles back to back: a search after the first would run into the second.
        short = self.tile(1, MMR, 0, images.blank(self.side)[:-1])
        words = short + self.tile(2, MMR, 0, images.blank(self.side)[:-1]) + self.tile(3, MH, 0, images.blank(self.side))
        result = run_stream(words, self.params)
        self.assertEqual([tile.error for tile in result.inputs], [WRONG_LINE_COUNT, WRONG_LINE_COUNT, None])


class Cases(unittest.TestCase):

    def test_cases_up_to_date(self):
        committed = HERE.parent / "tests" / "cases"
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--out", folder],
                           check=True, capture_output=True)
            generated = sorted(Path(folder).glob("*.hex"))
            self.assertTrue(generated)
            for path in generated:
                with self.subTest(case=path.name):
                    self.assertEqual((committed / path.name).read_text(), path.read_text())


if __name__ == "__main__":
    unittest.main()
