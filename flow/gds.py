# Stream-out of the final database with the kit's layouts of cells, pads, bond pads and SRAMs, seal ring and fill
import os
import re
import subprocess
import sys

import klayout.db as db

env = os.environ
build = env["BUILD_DIR"]
top_name = env["DESIGN_TOP"]
kit = env["KIT_KLAYOUT"]
definition = f"{build}/final.def"


def run_kit_script(script, arguments, inputs=()):
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", f"{kit}/tech/scripts/{script}"]
    for name, value in arguments.items():
        command += ["-rd", name if value is None else f"{name}={value}"]
    subprocess.run(command + list(inputs), check=True,
                   env={**env, "PDK": "ihp-sg13g2", "KLAYOUT_PATH": kit})


# DEF with the LEFs given by full path: the technology file would look for them beside the DEF
technology = db.Technology()
technology.load(f"{env['PLATFORM_DIR']}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = f"{env['PLATFORM_DIR']}/sg13g2.map"
config.lef_files = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)

# Cell abstracts replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in env["GDS_FILES"].split():
    layout.read(path)

chip = db.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(top_name)
chip_top.copy_tree(top)

# The SRAM layouts hold empty placeholder cells of their bit cell kit.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in chip.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
if empty:
    sys.exit(f"{len(empty)} cells have no layout, first {empty[0]}")

# Die and keep-out corner from the DEF
text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
keepouts = []
if blockages:
    for box in re.findall(r"- PLACEMENT\s+RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages.group(0)):
        keepouts.append(db.DBox(*[int(value) / units for value in box]))
if not keepouts:
    sys.exit("no keep-out corner in the DEF")

# Cell outlines, taken ahead of the seal ring
blocked = db.Region()
for instance in chip_top.each_inst():
    blocked.insert(instance.bbox())

# Seal ring around the die
sealring = f"{build}/sealring.gds"
run_kit_script("sealring.py", {"width": die[2] - die[0], "height": die[3] - die[1], "output": sealring})
before = {cell.cell_index() for cell in chip.top_cells()}
chip.read(sealring)
for cell in chip.top_cells():
    if cell.cell_index() not in before:
        chip_top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(die[0], die[1])))

# The process-monitor corner takes no fill on any layer
for layer in (1, 5, 8, 10, 30, 50, 67, 126, 134):
    for box in keepouts:
        chip_top.shapes(chip.layer(layer, 23)).insert(box)

# Activ and GatPoly fill outside every cell and inside the seal ring
# The kit's own front-end fill flattens the whole chip and does not end in reasonable time at this size. Fill
# stays 1.5 um off every cell outline, the largest of its distances to wells, diffusion and poly (AFil.i), and
# its patterns use the closest spacing the rules allow (AFil.b 1.0 um, GFil.c 0.8 um), because only the space
# outside the cells takes fill.
dbu = chip.dbu
inside = db.Region(chip_top.begin_shapes_rec(chip.layer(39, 0))).holes()
for box in keepouts:
    blocked.insert(box.to_itype(dbu))
free = inside - blocked.merged().sized(int(1.5 / dbu))


def fill(layer, shape, footprint, row_step, column_step):
    pattern = chip.create_cell(f"{top_name}_{layer}_FILL")
    pattern.shapes(chip.layer(layer, 22)).insert(db.DBox(*shape))
    chip_top.fill_region(free, pattern.cell_index(), db.DBox(*footprint).to_itype(dbu),
                         db.DVector(*row_step).to_itype(dbu), db.DVector(*column_step).to_itype(dbu),
                         free.bbox().p1, None, db.Vector(), None, free.bbox())


fill(1, (0, 0, 3.8, 3.8), (0, 0, 4.8, 4.8), (4.8, 0), (0, 4.8))
fill(5, (0, 0, 5.0, 1.4), (0, 0, 5.8, 2.2), (5.8, 0), (0, 2.2))

unfilled = f"{build}/final_unfilled.gds"
chip.write(unfilled)

# Metal fill by the kit's script
filled = f"{build}/final.gds"
run_kit_script("filler.py", {"output_file": filled, "no_activ": None}, [unfilled])
