# Forwarded clock arcs of a timing model from write_timing_model
import re
import sys

PIN = "tx_clk_out"
CLOCK = "tx_clk"

# tx_clk_out is tx_clk through a non-inverting delay, so its rise comes from the rising edge of tx_clk and its
# fall from the falling edge. The model writer gives each edge both transitions, and the fall from the rising
# edge and the rise from the falling edge describe no path of the part, so their tables are removed.
KEPT = {"rising_edge": "rise", "falling_edge": "fall"}
TABLES = {"rise": ("cell_rise", "rise_transition"), "fall": ("cell_fall", "fall_transition")}

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
VALUES = re.compile(r'^\s*values\s*\(\s*"([^",]+)')


def fail(message):
    print(f"VIEWS ARCS FAILED: {message}")
    sys.exit(1)


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"group at line {start + 1} is not closed")


def first_value(lines, start, end):
    return next((match.group(1) for line in lines[start:end + 1] if (match := VALUES.match(line))), "?")


def children(lines, start, end):
    """Child groups of the group from start to end, as (name, argument, start, end), and its attributes."""
    groups = []
    attributes = {}
    index = start + 1
    while index < end:
        line = lines[index]
        group = GROUP.match(line)
        attribute = ATTRIBUTE.match(line)
        if group:
            last = group_end(lines, index)
            groups.append((group.group(1), group.group(2), index, last))
            index = last + 1
            continue
        if attribute:
            attributes[attribute.group(1)] = attribute.group(2).strip()
        elif "{" in line or "}" in line:
            fail(f"line {index + 1} is not a group or an attribute: {line.strip()}")
        index += 1
    return groups, attributes


source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.read().splitlines(keepends=True)

pin_start = next((index for index, line in enumerate(lines) if (match := GROUP.match(line))
                  and match.group(1) == "pin" and match.group(2) == PIN), None)
if pin_start is None:
    fail(f"{source} has no pin {PIN}")
arcs, _ = children(lines, pin_start, group_end(lines, pin_start))

# Each edge keeps only the transition that it drives
removed = set()
edges = []
for name, _, start, end in arcs:
    if name != "timing":
        continue
    tables, attributes = children(lines, start, end)
    edge = attributes.get("timing_type")
    if attributes.get("related_pin") != CLOCK or edge not in KEPT:
        fail(f"{PIN} has an arc from {attributes.get('related_pin')} of type {edge}")
    edges.append(edge)
    kept = KEPT[edge]
    dropped = "fall" if kept == "rise" else "rise"
    found = {table: (table_start, table_end) for table, _, table_start, table_end in tables}
    for table in TABLES[kept] + TABLES[dropped]:
        if table not in found:
            fail(f"the {edge} arc of {PIN} has no {table} table")
    for table in TABLES[dropped]:
        table_start, table_end = found[table]
        print(f"{PIN} {edge} arc from {CLOCK}: {table} removed (first value {first_value(lines, table_start, table_end)})")
        removed.update(range(table_start, table_end + 1))
    delay = TABLES[kept][0]
    print(f"{PIN} {edge} arc from {CLOCK}: {delay} kept (first value {first_value(lines, *found[delay])})")

if sorted(edges) != sorted(KEPT):
    fail(f"{PIN} has the arcs {', '.join(edges) or 'none'} from {CLOCK}, expected one rising_edge and one falling_edge")

with open(target, "w") as handle:
    handle.writelines(line for index, line in enumerate(lines) if index not in removed)
print(f"{target}: {len(removed)} lines removed")
