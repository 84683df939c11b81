# Sizes derived from TILE_SIDE, as in package iru_pkg.

import re
from dataclasses import dataclass
from pathlib import Path

TILE_SIDES = (64, 128, 192)
STORE_BITS = 131072
BANKS = 8
BANK_WORDS = 256
DEFAULT_TILE_SIDE = 128
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "iru_pkg.sv"


@dataclass(frozen=True)
class Params:
    tile_side: int

    def __post_init__(self):
        if self.tile_side not in TILE_SIDES:
            raise ValueError(f"TILE_SIDE {self.tile_side} is not one of {TILE_SIDES}")

    @property
    def blocks(self):
        return self.tile_side // 8

    @property
    def groups(self):
        return self.blocks // 8

    @property
    def slots(self):
        return STORE_BITS // self.tile_side ** 2

    @property
    def tile_words(self):
        return self.blocks * self.blocks // 8

    @property
    def slot_bits(self):
        return max(1, (self.slots - 1).bit_length())

    @property
    def pos_bits(self):
        return self.tile_side.bit_length()

    @property
    def record_depth(self):
        return self.slots


def package_tile_side(path=PACKAGE):
    """TILE_SIDE from the RTL package, or None when the package is not there."""
    if not Path(path).exists():
        return None
    found = re.search(r"localparam\s+int\s+TILE_SIDE\s*=\s*(\d+)\s*;", Path(path).read_text())
    if found is None:
        raise ValueError(f"no TILE_SIDE in {path}")
    return int(found.group(1))
