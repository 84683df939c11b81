"""Nets of an ECO session whose pins are still those of the input SPEF, with their extracted parasitics"""

import sys
from collections import defaultdict


def plain(name):
    return name.replace("\\", "")


def current_pins(path):
    nets = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields:
                nets[plain(fields[0])] = {plain(pin) for pin in fields[1:]}
    return nets


def swapped_pins(spef_pins, pins):
    """SPEF pin names to rename when the pins differ only in swapped inputs of the same cells, else None"""
    old = defaultdict(set)
    new = defaultdict(set)
    for pin in spef_pins - pins:
        inst, name = pin.rsplit("/", 1)
        old[inst].add(name)
    for pin in pins - spef_pins:
        inst, name = pin.rsplit("/", 1)
        new[inst].add(name)
    if old.keys() != new.keys() or any(len(old[inst]) != 1 or len(new[inst]) != 1 for inst in old):
        return None
    return {(inst, old[inst].pop()): new[inst].pop() for inst in old}


class Restore:
    def __init__(self, wanted, out):
        self.wanted = wanted
        self.out = out
        self.names = {}
        self.kept = 0
        self.swapped = 0
        self.differ = 0

    def resolve(self, token):
        if ":" in token:
            head, pin = token.rsplit(":", 1)
            return plain(self.names.get(head, head)) + "/" + pin
        return plain(self.names.get(token, token))

    def net(self, block):
        key = block[0].split()[1]
        net = plain(self.names.get(key, key))
        if net not in self.wanted:
            return
        tokens = {}
        section = None
        for line in block[1:]:
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*"):
                if line[:2] not in ("*I", "*P"):
                    section = None
                elif section == "conn":
                    token = line.split()[1]
                    tokens[self.resolve(token)] = token
        pins = self.wanted.pop(net)
        if set(tokens) != pins:
            renames = swapped_pins(set(tokens), pins)
            if renames is None:
                self.differ += 1
                return
            # An input swapped with its neighbour on the same cell keeps its wire, under the new pin name
            replace = {}
            for (inst, old), new in renames.items():
                token = tokens[inst + "/" + old]
                replace[token] = token.rsplit(":", 1)[0] + ":" + new
            block = [" ".join(replace.get(field, field) for field in line.split()) + "\n" for line in block]
            self.swapped += 1
        self.out.write("".join(block))
        self.kept += 1


def main():
    spef_path, nets_path, out_path = sys.argv[1:4]
    with open(spef_path) as spef, open(out_path, "w") as out:
        restore = Restore(current_pins(nets_path), out)
        header = True
        block = []
        for line in spef:
            if header and not line.startswith("*D_NET"):
                out.write(line)
                if line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    restore.names[index] = name.strip()
                continue
            header = False
            if not block and not line.startswith("*D_NET"):
                continue
            block.append(line)
            if line.startswith("*END"):
                restore.net(block)
                block = []
    if header or block:
        sys.exit(f"{spef_path} has no D_NET or ends inside one")
    print(f"extracted parasitics restored on {restore.kept} nets ({restore.swapped} with swapped pins),"
          f" {restore.differ} nets with other pins and {len(restore.wanted)} new nets left estimated")


if __name__ == "__main__":
    main()
