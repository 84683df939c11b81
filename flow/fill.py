# Activ, GatPoly and metal fill of the chip, laid in tiles by the fill rules of the kit's DRC deck
import collections

import klayout.db as db

# Rule values of the kit's DRC deck (main and extra rule tables), in um
ACTIV_FILL_SPACE = 0.42          # AFil.b
ACTIV_FILL_MAX = 5.0             # AFil.a
POLY_FILL_SPACE = 0.8            # GFil.c
POLY_FILL_MIN = 0.7              # GFil.b
FRONT_TO_DEVICES = 1.1           # GFil.d, GFil.e, GFil.f, AFil.c (AFil.c1, AFil.d and AFil.e ask less)
FRONT_TO_PWELL_BLOCK = 1.5       # AFil.i
METAL_FILL_SPACE = 0.42          # MnFil.b
METAL_FILL_MIN = 1.0             # MnFil.a1
METAL_FILL_MAX = 5.0             # MnFil.a2
METAL_TO_METAL = 0.42            # MnFil.c
METAL_TO_TRANS = 1.0             # MnFil.d
TOP_FILL_SPACE = 3.0             # TM1Fil.b, TM2Fil.b
TOP_FILL_WIDTH = 5.0             # TM1Fil.a, TM2Fil.a
TOP_FILL_LENGTH = 10.0           # TM1Fil.a1, TM2Fil.a1
TOP_TO_METAL = 3.0               # TM1Fil.c, TM2Fil.c
TOP_TO_TRANS = 4.9               # TM1Fil.d, TM2Fil.d
GRID = 0.005                     # offgrid rules
DENSITY_WINDOW = 800.0           # AFil.g2, MnFil.h
DENSITY_STEP = 400.0

# Density limits in %: global lowest and highest, then per window
DENSITY_LIMITS = {"Activ": (35, 55, 25, 65),                          # AFil.g, AFil.g1, AFil.g2, AFil.g3
                  "GatPoly": (15, None, None, None),                  # GFil.g
                  **{name: (35, 60, 25, 75) for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]},
                  "TopMetal1": (25, 70, None, None),                  # TM1.c, TM1.d
                  "TopMetal2": (25, 70, None, None)}                  # TM2.c, TM2.d

ACTIV, GATPOLY, TRANS, PWELL, NO_METAL_FILL = 1, 5, 26, 46, 160
BLOCK = 21
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
FILL, NOFILL = 22, 23

# Front-end fill: each unit is an Activ square over a GatPoly bar (Activ side, bar height), kept apart by
# the GatPoly fill's distance to Activ. The bar is narrower than the square because it needs the wider space
# to its neighbours. Only the room outside the cells takes front-end fill, so the shares are set to keep both
# global densities (AFil.g 35%, GFil.g 15%), and Activ squares alone fill what is left.
FRONT_UNITS = [(5.0, 4.2), (2.4, 0.0), (1.4, 0.0)]
ACTIV_MARGIN = ACTIV_FILL_SPACE / 2
POLY_MARGIN = FRONT_TO_DEVICES - ACTIV_MARGIN

# Metal fill (width, height, space), largest first. Big squares are spaced wider than MnFil.b to hold every
# layer near 50% globally (Mn.k allows 60%). Bars along the routing direction then fill the channels between
# wires, where the routed windows beside the keep-out corner need every bit of density. Metal2's squares are
# packed at the fill space, and bars across and half-length bars follow, because the window at (400, 400) um,
# a quarter of it keep-out and a fourteenth SRAM, reached only 24.41% with 4 um squares at 0.5 um and bars along.
ACROSS = (METAL_FILL_MAX - METAL_FILL_SPACE, METAL_FILL_MIN, METAL_FILL_SPACE)
ALONG = (METAL_FILL_MIN, METAL_FILL_MAX - METAL_FILL_SPACE, METAL_FILL_SPACE)
SMALL = (METAL_FILL_MIN, METAL_FILL_MIN, METAL_FILL_SPACE)
METAL_FILL = {"Metal1": [(4.0, 4.0, 1.6), (2.0, 2.0, 0.8), SMALL],
              "Metal2": [(METAL_FILL_MAX - METAL_FILL_SPACE, METAL_FILL_MAX - METAL_FILL_SPACE, METAL_FILL_SPACE),
                         ALONG, ACROSS, (METAL_FILL_MIN, 2.4, METAL_FILL_SPACE), (2.4, METAL_FILL_MIN, METAL_FILL_SPACE),
                         SMALL],
              "Metal3": [(4.0, 4.0, 2.0), ACROSS, SMALL],
              "Metal4": [(4.0, 4.0, 2.0), ALONG, SMALL],
              "Metal5": [(4.0, 4.0, 2.4), ACROSS, SMALL]}
TILE = 200.0


class Collector(db.TileOutputReceiver):
    def __init__(self):
        self.parts = []

    def put(self, column, row, tile, obj, dbu, clip):
        self.parts.append((column, row, obj.dup()))


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.area = collections.defaultdict(float)
        self.tiles = {}

    def put(self, column, row, tile, obj, dbu, clip):
        self.area[column, row] += obj * dbu * dbu
        self.tiles[column, row] = tile.to_dtype(dbu)


def layer_indexes(layout, number, datatypes=None):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype != FILL
            and (datatypes is None or layout.get_info(index).datatype in datatypes)]


def shapes_of(layout, top, indexes):
    if not indexes:
        return db.Region()
    return db.RecursiveShapeIterator(layout, top, indexes)


# A fill cell's footprint is its shapes grown by at least half the fill-to-fill space on every side, and the
# free area ends that much short of the rule distance to other shapes. Footprints that do not overlap then
# keep every fill space, also across tile edges and between cells of different size or alignment.
# KLayout aligns the fill to each free polygon on the 1 nm database grid, so every footprint carries one grid
# step more on each side and the placed cells are then moved to the nearest 5 nm grid point.
class Pattern:
    def __init__(self, layout, name, footprint, shapes):
        self.cell = layout.create_cell(name)
        self.footprint = footprint.enlarged(GRID, GRID).moved(GRID, GRID).to_itype(layout.dbu)
        self.area = collections.Counter()
        for layer, box in shapes:
            self.cell.shapes(layout.layer(layer, FILL)).insert(box.moved(GRID, GRID).to_itype(layout.dbu))
            self.area[layer] += box.area()


def metal_box(layout, name, layer, width, height, space):
    assert METAL_FILL_MIN <= min(width, height) and max(width, height) <= METAL_FILL_MAX
    assert space >= METAL_FILL_SPACE
    margin = space / 2
    return Pattern(layout, name, db.DBox(0, 0, width + space, height + space),
                   [(layer, db.DBox(margin, margin, margin + width, margin + height))])


def front_unit(layout, name, activ, poly):
    # Activ square on top, GatPoly bar below it, both centred
    width = activ + 2 * ACTIV_MARGIN
    if not poly:
        return Pattern(layout, name, db.DBox(0, 0, width, width),
                       [(ACTIV, db.DBox(ACTIV_MARGIN, ACTIV_MARGIN, ACTIV_MARGIN + activ, ACTIV_MARGIN + activ))])
    height = POLY_MARGIN + poly + FRONT_TO_DEVICES + activ + ACTIV_MARGIN
    bar = width - 2 * POLY_MARGIN
    assert activ <= ACTIV_FILL_MAX and POLY_FILL_MIN <= min(bar, poly) and 2 * POLY_MARGIN >= POLY_FILL_SPACE
    poly_box = db.DBox(POLY_MARGIN, POLY_MARGIN, POLY_MARGIN + bar, POLY_MARGIN + poly)
    activ_bottom = poly_box.top + FRONT_TO_DEVICES
    activ_box = db.DBox(ACTIV_MARGIN, activ_bottom, ACTIV_MARGIN + activ, activ_bottom + activ)
    return Pattern(layout, name, db.DBox(0, 0, width, height), [(ACTIV, activ_box), (GATPOLY, poly_box)])


def place(top, patterns, parts, passes=2):
    """Fills each tile's free area with the patterns in turn and counts them per tile"""
    layout = top.layout()
    staging = layout.create_cell(f"{top.name}_FILL_STAGING")
    placed = collections.Counter()
    for column, row, free in parts:
        for pattern in patterns:
            for _ in range(passes):
                if free.is_empty():
                    break
                # Polygons too small for this cell come back apart from the rest of partly filled ones
                rest, untouched = db.Region(), db.Region()
                staging.fill_region(free, pattern.cell.cell_index(), pattern.footprint, None, rest,
                                    db.Vector(), untouched, db.Box())
                remaining = rest + untouched
                covered = free.area() - remaining.area()
                placed[column, row, pattern.cell.name] += round(covered / pattern.footprint.area())
                free = remaining

    # Onto the manufacturing grid
    grid = round(GRID / layout.dbu)
    for instance in staging.each_inst():
        array = instance.cell_inst
        shift = array.trans.disp
        trans = db.Trans(db.Vector(round(shift.x / grid) * grid, round(shift.y / grid) * grid))
        if array.is_regular_array():
            top.insert(db.CellInstArray(array.cell_index, trans, array.a, array.b, array.na, array.nb))
        else:
            top.insert(db.CellInstArray(array.cell_index, trans))
    layout.delete_cell(staging.cell_index())
    return placed


def fill_chip(layout, top, die, seal_inner, keepouts, macros, skipped, threads, report):
    dbu = layout.dbu

    def microns(value):
        return int(round(value / dbu))

    def inside_seal(distance):
        zone = seal_inner.sized(-microns(distance))
        for box in keepouts:
            zone -= db.Region(box.to_itype(dbu))
        return zone

    # Cell outlines for the front end. The SRAMs take no Metal1-4 fill because their arrays are the kit's and
    # already dense; Metal5 passes over them.
    outlines = db.Region()
    macro_outlines = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in skipped:
            continue
        outlines.insert(instance.bbox())
        if instance.cell.name in macros:
            macro_outlines.insert(instance.bbox())

    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = die
    processor.tile_origin(die.left, die.bottom)
    processor.tile_size(TILE, TILE)
    processor.tile_border(TOP_TO_TRANS + 1.0, TOP_TO_TRANS + 1.0)

    # Inputs: the shapes and obstacles of each fill layer
    trans = shapes_of(layout, top, layer_indexes(layout, TRANS))
    no_metal_fill = shapes_of(layout, top, layer_indexes(layout, NO_METAL_FILL) + [
        index for number in [*METALS.values(), *TOP_METALS.values()] for index in layer_indexes(layout, number, [NOFILL])])
    inputs = {"trans": trans, "no_metal_fill": no_metal_fill, "outlines": outlines,
              "macros": macro_outlines,
              "pwell_block": shapes_of(layout, top, layer_indexes(layout, PWELL, [BLOCK])),
              "front_nofill": shapes_of(layout, top, layer_indexes(layout, ACTIV, [NOFILL])
                                        + layer_indexes(layout, GATPOLY, [NOFILL])),
              "front_zone": inside_seal(FRONT_TO_DEVICES),
              "metal_zone": inside_seal(METAL_TO_METAL),
              "top_zone": inside_seal(TOP_TO_METAL)}
    drawn_layers = {"Activ": ACTIV, "GatPoly": GATPOLY, **METALS, **TOP_METALS}
    for name, number in drawn_layers.items():
        inputs[name] = shapes_of(layout, top, [index for index in layer_indexes(layout, number)
                                               if layout.get_info(index).datatype != NOFILL])
    for name, shapes in inputs.items():
        processor.input(name, shapes)

    # Free area of each fill layer, and the drawn area for the density report
    free = {name: Collector() for name in ["front", *METALS, *TOP_METALS]}
    drawn = {name: Areas() for name in drawn_layers}
    for name, receiver in free.items():
        processor.output(f"{name}_free", receiver)
    for name, receiver in drawn.items():
        processor.output(f"{name}_area", receiver)

    # Front end: no fill over a cell, and the cells' own shapes lie inside their outlines
    front_margin = microns(FRONT_TO_DEVICES - ACTIV_MARGIN)
    script = [f"_output(front_free, (_tile & front_zone) - outlines.sized({front_margin})"
              f" - front_nofill.sized({front_margin}) - trans.sized({front_margin})"
              f" - pwell_block.sized({microns(FRONT_TO_PWELL_BLOCK - ACTIV_MARGIN)}))"]
    metal_half = METAL_FILL_SPACE / 2
    for name in METALS:
        zone = "metal_zone - macros" if name != "Metal5" else "metal_zone"
        script.append(f"_output({name}_free, (_tile & ({zone})) - {name}.sized({microns(METAL_TO_METAL - metal_half)})"
                      f" - trans.sized({microns(METAL_TO_TRANS - metal_half)}) - no_metal_fill)")
    top_half = TOP_FILL_SPACE / 2
    for name in TOP_METALS:
        script.append(f"_output({name}_free, (_tile & top_zone) - {name}.sized({microns(TOP_TO_METAL - top_half)})"
                      f" - trans.sized({microns(TOP_TO_TRANS - top_half)}) - no_metal_fill)")
    for name in drawn:
        script.append(f"_output({name}_area, ({name} & _tile).area)")
    processor.queue("; ".join(script))
    processor.execute("fill areas")

    # Fill, largest cells first
    placed = {}
    front = [front_unit(layout, f"{top.name}_FRONT_FILL_{index}", activ, poly)
             for index, (activ, poly) in enumerate(FRONT_UNITS)]
    placed["front"] = (front, place(top, front, free["front"].parts))
    for name, number in METALS.items():
        boxes = [metal_box(layout, f"{top.name}_{name.upper()}_FILL_{index}", number, *shape)
                 for index, shape in enumerate(METAL_FILL[name])]
        placed[name] = (boxes, place(top, boxes, free[name].parts))
    for name, number in TOP_METALS.items():
        bar = Pattern(layout, f"{top.name}_{name.upper()}_FILL", db.DBox(0, 0, TOP_FILL_WIDTH + TOP_FILL_SPACE,
                                                                          TOP_FILL_LENGTH + TOP_FILL_SPACE),
                      [(number, db.DBox(top_half, top_half, top_half + TOP_FILL_WIDTH,
                                        top_half + TOP_FILL_LENGTH))])
        placed[name] = ([bar], place(top, [bar], free[name].parts, passes=1))

    # Density report: fill and drawn area per layer, and per 800 um window on the 400 um grid. The kit's deck
    # adds a column and a row of windows that end at the die's top and right edges; here they are taken from
    # the tiles of the last 800 um, less the 67 um that the 200 um tiles cannot split.
    die_area = die.area()
    lines = ["layer      fill cells     fill um2     drawn um2   global %   lowest window %   at (um)       highest window %"]
    tiles = drawn["Metal1"].tiles
    columns = max(column for column, _ in tiles) + 1
    span, stride = int(DENSITY_WINDOW / TILE), int(DENSITY_STEP / TILE)
    starts = list(range(0, int((die.width() - DENSITY_WINDOW) / DENSITY_STEP) * stride + 1, stride))
    starts.append(columns - span)
    windows, rows = [], []
    for x in starts:
        for y in starts:
            members = [(x + i, y + j) for i in range(span) for j in range(span)]
            area = sum((tiles[member] & die).area() for member in members)
            windows.append(((tiles[x, y].left, tiles[x, y].bottom), members, area))
    for name, (patterns, counts) in placed.items():
        cells = {pattern.cell.name: pattern for pattern in patterns}
        for layer in {"front": [ACTIV, GATPOLY]}.get(name, [METALS.get(name) or TOP_METALS.get(name)]):
            label = {ACTIV: "Activ", GATPOLY: "GatPoly"}.get(layer, name)
            covered = collections.defaultdict(float, drawn[label].area)
            fill_area = 0.0
            for (column, row, cell), count in counts.items():
                covered[column, row] += count * cells[cell].area[layer]
                fill_area += count * cells[cell].area[layer]
            density = sorted((100 * sum(covered[member] for member in members) / area, corner)
                             for corner, members, area in windows)
            lowest, corner = density[0]
            drawn_area = sum(drawn[label].area.values())
            rows.append((label, sum(counts.values()), fill_area, drawn_area, 100 * (fill_area + drawn_area) / die_area,
                         density[0], density[-1]))
    lines += [f"{label:10s} {cells:10d} {fill_area:12.0f} {drawn_area:13.0f} {overall:10.2f} {lowest[0]:17.2f}"
              f"   ({lowest[1][0]:.0f}, {lowest[1][1]:.0f}) {highest[0]:15.2f}"
              for label, cells, fill_area, drawn_area, overall, lowest, highest in rows]
    faults = density_faults(rows)
    lines += [f"DENSITY FAULT: {fault}" for fault in faults]
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return faults


def density_faults(rows):
    faults = []
    for label, _, _, _, overall, (lowest, low_corner), (highest, high_corner) in rows:
        low, high, window_low, window_high = DENSITY_LIMITS[label]
        low_corner, high_corner = [f"({x:.0f}, {y:.0f}) um" for x, y in (low_corner, high_corner)]
        checks = [(overall < low, f"{overall:.2f}% global, under {low}%")]
        if high is not None:
            checks.append((overall > high, f"{overall:.2f}% global, over {high}%"))
        if window_low is not None:
            checks.append((lowest < window_low, f"{lowest:.2f}% in the window at {low_corner}, under {window_low}%"))
            checks.append((highest > window_high, f"{highest:.2f}% in the window at {high_corner}, over {window_high}%"))
        faults += [f"{label} {text}" for failed, text in checks if failed]
    return faults
