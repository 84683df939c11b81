#!/usr/bin/env python3
"""Hash of a GDS file's geometry, independent of record order and time stamps."""

import hashlib
import sys

import klayout.db as db


def cell_digest(layout, cell):
    lines = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            lines.append(f"{info.layer}/{info.datatype} {shape}")
    for inst in cell.each_inst():
        lines.append(f"inst {inst.cell.name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}")
    lines.sort()
    return hashlib.sha256("\n".join(lines).encode()).hexdigest(), len(lines)


def main():
    layout = db.Layout()
    layout.read(sys.argv[1])
    total = hashlib.sha256()
    print(f"dbu {layout.dbu}")
    for cell in sorted(layout.each_cell(), key=lambda c: c.name):
        digest, count = cell_digest(layout, cell)
        print(f"{cell.name} {count} {digest}")
        total.update(f"{cell.name} {digest}\n".encode())
    print(f"layout {total.hexdigest()}")


if __name__ == "__main__":
    main()
