# Stream-out of the final database with the kit's layouts of cells, pads, bond pads and SRAMs, seal ring and fill
import os
import re
import subprocess
import sys

import klayout.db as db

import fill

env = os.environ
build = env["BUILD_DIR"]
top_name = env["DESIGN_TOP"]
kit = env["KIT_KLAYOUT"]
definition = f"{build}/final.def"


def run_kit_script(script, arguments):
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", f"{kit}/tech/scripts/{script}"]
    for name, value in arguments.items():
        command += ["-rd", f"{name}={value}"]
    subprocess.run(command, check=True, env={**env, "PDK": "ihp-sg13g2", "KLAYOUT_PATH": kit})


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

# Seal ring around the die
sealring = f"{build}/sealring.gds"
run_kit_script("sealring.py", {"width": die[2] - die[0], "height": die[3] - die[1], "output": sealring})
before = {cell.cell_index() for cell in chip.top_cells()}
chip.read(sealring)
seal_cells = set()
for cell in chip.top_cells():
    if cell.cell_index() not in before:
        chip_top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(die[0], die[1])))
        seal_cells.add(cell.cell_index())

# Room inside the seal ring's drawn layers (its corners reach further in than its sides)
seal = db.Region()
drawn_layers = [layer for layer in chip.layer_indexes() if chip.get_info(layer).datatype == 0]
for instance in chip_top.each_inst():
    if instance.cell_index in seal_cells:
        for layer in drawn_layers:
            seal.insert(db.Region(instance.cell.begin_shapes_rec(layer)).transformed(instance.trans))
centre = db.DPoint((die[0] + die[2]) / 2, (die[1] + die[3]) / 2).to_itype(chip.dbu)
rooms = [polygon for polygon in seal.merged().holes().each() if polygon.inside(centre)]
if not rooms:
    sys.exit("the seal ring encloses no room")
seal_inner = db.Region(min(rooms, key=lambda polygon: polygon.area()))

# Without time stamps, so that two builds of the same database give the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
unfilled = f"{build}/final_unfilled.gds"
chip.write(unfilled, options)

# Fill. The process-monitor corner stays empty on every layer, so it is left out of the fill area and takes
# no nofill marker.
macros = {env["BANK_MACRO"], env["FIFO_MACRO"]}
faults = fill.fill_chip(chip, chip_top, db.DBox(*die), seal_inner, keepouts, macros, seal_cells,
                        int(env.get("NUM_THREADS", "4")), f"{build}/reports/fill.txt")
chip.write(f"{build}/final.gds", options)
if faults:
    sys.exit(f"fill misses {len(faults)} density limits of the kit's deck, see reports/fill.txt")
