#!/usr/bin/env python3
"""Unbounded equivalence proofs of the RTL mutants that survive sign-off."""

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "formal"
WORK = ROOT / "build" / "formal"

# Harness per module. Functional mode holds scan_en and test_mode low. Inside the core,
# rst_n is the chip reset, which the synchronizers stretch by two core_clk edges.
TARGETS = {
    "iru_regs": {"clock": "clk", "reset": "rst_n", "reset_cycles": 2, "tied": ["scan_en"], "cut": False},
    "iru_encoder": {"clock": "clk", "reset": "rst_n", "reset_cycles": 2, "tied": ["scan_en", "test_mode"], "cut": False},
    "iru_store": {"clock": "clk", "reset": "rst_n", "reset_cycles": 2, "tied": ["scan_en", "test_mode"], "cut": False},
    "iru_core": {"clock": "core_clk", "reset": "rst_n", "reset_cycles": 1, "tied": ["scan_en", "test_mode"], "cut": True},
}

NEVER_RESET_REQUEST = """  if (NEVER_RESET) begin : g_never_reset
    always_ff @(posedge clk) begin
      request_enable <= next_enable;
    end
  end else begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_enable <= 1'b0;
      end else begin
        request_enable <= next_enable;
      end
    end
  end

"""


def part(target, edits, cuts=(), free=(), strengthen=False, engine="abc pdr", lemmas=()):
    return {"target": target, "edits": edits, "cuts": list(cuts), "free": list(free), "strengthen": strengthen, "engine": engine,
            "lemmas": list(lemmas)}


# Nets left free in both copies, so that the proof holds for any decoder, expander and coder timing
QUEUE_INPUTS = ["tile_start_valid", "tile_start_number", "tile_start_transform", "tile_done", "tile_drop", "writeback_valid",
                "u_encoder.advance", "u_encoder.coding", "u_encoder.eofb_due"]

# A lemma is a module of formal_lemmas.sv whose ports read nets of the original. Its
# assertions are proven together with the miter, so a wrong lemma fails the proof.
RELEASE_NETS = {
    **{name: f"u_store.u_store_ctrl.{name}" for name in
       ("slot_state", "head", "take_pointer", "tail", "fill_slot", "filling", "free_slots")},
    **{name: f"u_encoder.{name}" for name in
       ("request_active", "row_open", "request_row", "fill_half", "half_claimed", "half_full", "half_last",
        "code_half", "code_line", "tile_release")},
    **{f"{stage}_{field}": f"u_store.u_read_xbar.{stage}_{field}"
       for stage in ("request", "sram", "bank", "crossbar") for field in ("valid", "half", "group")},
}
RELEASE_LEMMA = ("formal_release_lemma", RELEASE_NETS, {})

# Mutants as exact source edits (file, old text, new text). A cut (net, condition) hands the
# original's net to the mutant's readers and compares the two nets while the condition is high.
MUTANTS = {
    "21": [
        part("iru_core", [
            ("rtl/iru_store_request.sv", "  import iru_pkg::*;\n(", "  import iru_pkg::*;\n#(\n  parameter bit NEVER_RESET = 1'b0\n)\n("),
            ("rtl/iru_store_request.sv", "      request_enable <= 1'b0;\n", ""),
            ("rtl/iru_store_request.sv", "      request_enable <= next_enable;\n", ""),
            ("rtl/iru_store_request.sv", "  (* keep *)\n  always_ff @(posedge clk) begin\n",
             NEVER_RESET_REQUEST + "  (* keep *)\n  always_ff @(posedge clk) begin\n"),
            ("rtl/iru_store_ctrl.sv", "    iru_store_request u_request (",
             "    iru_store_request #(\n      .NEVER_RESET (pair == 3)\n    ) u_request ("),
        ], [("staging_blocks", "staging_write")]),
        # The cut above needs the encoder to ignore staging_blocks while staging_write is low
        part("iru_encoder", [
            ("rtl/iru_encoder.sv", "  logic                  unused_test_mode;\n",
             "  logic                  unused_test_mode;\n  logic [8*64-1:0]       formal_any_blocks;\n"),
            ("rtl/iru_encoder.sv", "    .staging_blocks (staging_blocks),",
             "    .staging_blocks (staging_write ? staging_blocks : formal_any_blocks),"),
        ], [("u_staging.line", None)], strengthen=True, engine="smtbmc yices"),
    ],
    "90": [
        part("iru_regs", [
            ("rtl/iru_regs.sv", "      command_valid <= 1'b0;\n", ""),
            ("rtl/iru_regs.sv", "      command_valid <= write_strobe;\n", ""),
            ("rtl/iru_regs.sv", "  // Control and interrupt enable\n",
             "  always_ff @(posedge clk) begin\n    command_valid <= write_strobe;\n  end\n\n  // Control and interrupt enable\n"),
        ]),
    ],
    "97": [
        part("iru_encoder", [
            ("rtl/iru_encoder.sv",
             "        stall_count <= saturated_add(stall_count, COUNT_BITS'(stall));\n      end\n",
             "        stall_count <= saturated_add(stall_count, COUNT_BITS'(stall));\n      end else begin\n"
             "        cycle_count[18] <= 1'b0;\n      end\n"),
        ]),
    ],
    "104": [
        part("iru_core", [
            ("rtl/iru_store_ctrl.sv", "(slot_state[head] == SLOT_READING)", "1'b1"),
        ], [("u_store.u_store_ctrl.release_event", None)], free=QUEUE_INPUTS, lemmas=[RELEASE_LEMMA]),
    ],
}

# Mutants that do change the outputs, one per harness
BAD_MUTANTS = {
    "regs_command_stuck": [
        part("iru_regs", [("rtl/iru_regs.sv", "      command_valid <= write_strobe;\n", "      command_valid <= 1'b1;\n")]),
    ],
    "encoder_record_inverted": [
        part("iru_encoder", [("rtl/iru_encoder.sv", "      record_valid <= tile_end;\n", "      record_valid <= !tile_end;\n")]),
    ],
    "core_full_count_inverted": [
        part("iru_core", [("rtl/iru_store_ctrl.sv", "full_slots <= full_slots + (SLOT_BITS + 1)'(done_event)",
                           "full_slots <= full_slots + (SLOT_BITS + 1)'(!done_event)")],
             [("u_store.u_store_ctrl.release_event", None)], free=QUEUE_INPUTS, lemmas=[RELEASE_LEMMA]),
    ],
    "core_release_lemma_wrong": [
        part("iru_core", [], [("u_store.u_store_ctrl.release_event", None)], free=QUEUE_INPUTS,
             lemmas=[(RELEASE_LEMMA[0], RELEASE_NETS, {"LAST_ROW": 14})]),
    ],
    "encoder_mask_wrong": [
        part("iru_encoder", [
            ("rtl/iru_encoder.sv", "  logic                  unused_test_mode;\n",
             "  logic                  unused_test_mode;\n  logic [8*64-1:0]       formal_any_blocks;\n"),
            ("rtl/iru_encoder.sv", "    .staging_blocks (staging_blocks),",
             "    .staging_blocks (staging_half ? staging_blocks : formal_any_blocks),"),
        ], [("u_staging.line", None)], strengthen=True, engine="smtbmc yices"),
    ],
}

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe", "$dffsr": "$dffsre"}
SRAM_NETS = ("formal_read", "formal_key", "formal_fresh", "formal_write")


def rtl_files():
    files = json.loads((ROOT / "design.json").read_text())["files"]
    return [name for name in files if not name.endswith("iru_chip.sv")]


def run(command, log, seconds, cwd=None):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return None


def value(parameter):
    return int(parameter, 2) if isinstance(parameter, str) else int(parameter)


def yosys(folder, name, text):
    script = folder / f"{name}.ys"
    script.write_text(text)
    # A port of the wrong width would be padded or cut without this
    if run(["yosys", "-q", "-e", "Resizing cell port", "-s", str(script)], folder / f"{name}.log", 1200) != 0:
        raise RuntimeError(f"Yosys stopped; see {folder / name}.log")


# RTL copies
def make_copy(folder, edits):
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    for name in rtl_files():
        shutil.copy(ROOT / name, folder / name)
    for name, old, new in edits:
        path = folder / name
        text = path.read_text()
        if text.count(old) != 1:
            raise RuntimeError(f"the edit of {name} matches {text.count(old)} times")
        path.write_text(text.replace(old, new))


def elaborate(folder, top):
    files = " ".join(str(folder / name) for name in rtl_files())
    yosys(folder, "elaborate", f"""read_verilog -sv -formal {HERE}/cells.v
read_slang --top {top} -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 {files}
setattr -unset keep_hierarchy -unset keep * w:formal_* %d
setattr -mod -unset keep_hierarchy -unset keep
hierarchy -top {top}
proc
flatten
memory -nomap
memory_map
opt_clean
write_json {folder}/design.json
""")
    return (folder / "design.json").read_text()


class Copy:
    """One flattened copy of the design, renumbered, with its clock gates and falling-edge stages modelled."""

    def __init__(self, text, top, prefix, offset, setting):
        module = json.loads(text)["modules"][top]
        self.prefix, self.fresh = prefix, offset + 50_000_000
        shift = lambda bits: [bit + offset if isinstance(bit, int) else bit for bit in bits]
        self.ports = {name: {"direction": port["direction"], "bits": shift(port["bits"])} for name, port in module["ports"].items()}
        self.cells = module["cells"]
        for cell in self.cells.values():
            cell["connections"] = {port: shift(bits) for port, bits in cell["connections"].items()}
        self.nets = {name: shift(net["bits"]) for name, net in module["netnames"].items()}
        self.names = {}
        for name, bits in sorted(self.nets.items(), key=lambda pair: ("$" in pair[0], pair[0].count("."), pair[0])):
            for index, bit in enumerate(bits):
                self.names.setdefault(bit, f"{name}[{index}]")
        self.clock = self.ports[setting["clock"]]["bits"]
        self.gate_clocks(scan_tied="scan_en" in setting["tied"])
        self.fall_through()

    def new_bits(self, width):
        self.fresh += width
        return list(range(self.fresh - width, self.fresh))

    def add(self, name, kind, parameters, inputs, outputs):
        self.cells[name] = {"type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": {**dict.fromkeys(inputs, "input"), **dict.fromkeys(outputs, "output")},
                            "connections": {**inputs, **outputs}}

    def flops(self):
        return {name: cell for name, cell in self.cells.items() if cell["type"] in FLOPS}

    def gate_clocks(self, scan_tied):
        # A latch-based gate in front of rising-edge flops acts as an enable sampled at the edge
        gates = {name: cell for name, cell in self.cells.items() if cell["type"] == "sg13g2_slgcp_1"}
        outputs = {cell["connections"]["GCLK"][0] for cell in gates.values()}
        if any(cell["connections"]["CLK"][0] in outputs for cell in gates.values()):
            raise RuntimeError("a clock gate is driven by another clock gate")
        for name, cell in gates.items():
            wires = cell["connections"]
            enable = wires["GATE"]
            if not scan_tied:
                enable = self.new_bits(1)
                self.add(f"{name}$enable", "$or", logic_parameters(1), {"A": wires["GATE"], "B": wires["SCE"]}, {"Y": enable})
            for flop_name, flop in self.flops().items():
                if flop["connections"]["CLK"] != wires["GCLK"]:
                    continue
                flop["connections"]["CLK"] = wires["CLK"]
                if "EN" in flop["connections"]:
                    own = flop["connections"]["EN"]
                    if not value(flop["parameters"]["EN_POLARITY"]):
                        own = self.new_bits(1)
                        self.add(f"{flop_name}$not", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                                 {"A": flop["connections"]["EN"]}, {"Y": own})
                    both = self.new_bits(1)
                    self.add(f"{flop_name}$enable", "$and", logic_parameters(1), {"A": own, "B": enable}, {"Y": both})
                    flop["connections"]["EN"] = both
                else:
                    flop["type"] = ENABLED[flop["type"]]
                    flop["connections"]["EN"] = enable
                    flop["port_directions"]["EN"] = "input"
                flop["parameters"]["EN_POLARITY"] = 1
            del self.cells[name]

    def fall_through(self):
        # The bank's falling-edge copy between two rising edges of core_clk is a wire in a
        # cycle model. Its own power-up value is lost, which is the same in both copies.
        for name, flop in list(self.flops().items()):
            wires = flop["connections"]
            if flop["type"] == "$dff" and wires["CLK"] == self.clock and not value(flop["parameters"]["CLK_POLARITY"]):
                width = len(wires["Q"])
                self.add(name, "$pos", {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width}, {"A": wires["D"]}, {"Y": wires["Q"]})

    def key(self, flop):
        name = self.names.get(flop["connections"]["Q"][0], "?")
        return re.sub(r"\$\d+(?=$|\[)", "", name), len(flop["connections"]["Q"])

    def keyed_flops(self):
        found = {self.key(cell): name for name, cell in self.flops().items()}
        if len(found) != len(self.flops()):
            raise RuntimeError("two flops share a name")
        return found

    def srams(self):
        found = {}
        for name, bits in self.nets.items():
            place, _, field = name.rpartition(".")
            if field in SRAM_NETS:
                found.setdefault(place, {})[field] = bits
        return found

    def rewire_readers(self, bits, replacement):
        mapping = dict(zip(bits, replacement))
        for cell in self.cells.values():
            for port, wires in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    cell["connections"][port] = [mapping.get(bit, bit) for bit in wires]

    def on_clock(self, flop):
        return flop["connections"]["CLK"] == self.clock


def logic_parameters(width):
    return {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": width}


def padded(bits, width):
    return bits + ["0"] * (width - len(bits))


def copies(gold_text, gate_text, target):
    setting = TARGETS[target]
    gold = Copy(gold_text, target, "gold", 0, setting)
    gate = Copy(gate_text, target, "gate", 200_000_000, setting)
    return gold, gate


def build_miter(gold_text, gate_text, job, folder, merged, keep_gate=False):
    """Both copies and the checker in one module, written as miter.json."""
    target = job["target"]
    setting = TARGETS[target]
    gold, gate = copies(gold_text, gate_text, target)
    remap, checks = {}, []
    for copy in (gold, gate):
        for name in setting["tied"]:
            remap.update(dict.fromkeys(copy.ports[name]["bits"], "0"))
    for name, port in gate.ports.items():
        if port["direction"] == "input" and name not in setting["tied"]:
            remap.update(zip(port["bits"], gold.ports[name]["bits"]))

    # Cut points
    pins_gold, pins_gate = [], []
    for number, (net, condition) in enumerate(job["cuts"]):
        gate.rewire_readers(gate.nets[net], gold.nets[net])
        for copy, pins in ((gold, pins_gold), (gate, pins_gate)):
            bits = copy.nets[net]
            if condition:
                shown = copy.new_bits(len(bits))
                copy.add(f"formal_cut{number}", "$mux", {"WIDTH": len(bits)},
                         {"A": ["0"] * len(bits), "B": bits, "S": copy.nets[condition]}, {"Y": shown})
                bits = shown
            pins += bits

    # Free nets
    for number, net in enumerate(job["free"]):
        bits = gold.new_bits(len(gold.nets[net]))
        gold.add(f"formal_free{number}", "$anyseq", {"WIDTH": len(bits)}, {}, {"Y": bits})
        gold.rewire_readers(gold.nets[net], bits)
        gate.rewire_readers(gate.nets[net], bits)

    # Flops of the two copies, paired by name
    gold_flops, gate_flops = gold.keyed_flops(), gate.keyed_flops()
    unpaired = sorted(set(gold_flops) ^ set(gate_flops))
    init_gold, init_gate, cut = [], [], 0
    for key in sorted(set(gold_flops) & set(gate_flops)):
        gold_name, gate_name = gold_flops[key], gate_flops[key]
        gold_flop, gate_flop = gold.cells[gold_name], gate.cells[gate_name]
        if setting["cut"] and not gold.on_clock(gold_flop):
            # Flops of the RX, TX and SPI clocks read one free value in both copies, and their
            # inputs are compared instead
            for port in sorted(gold_flop["connections"]):
                if gold_flop["port_directions"][port] == "input" and port != "CLK":
                    pins_gold += gold_flop["connections"][port]
                    pins_gate += gate_flop["connections"][port]
            remap.update(zip(gate_flop["connections"]["Q"], gold_flop["connections"]["Q"]))
            gold.add(gold_name, "$anyseq", {"WIDTH": len(gold_flop["connections"]["Q"])}, {}, {"Y": gold_flop["connections"]["Q"]})
            del gate.cells[gate_name]
            cut += 1
        elif key in merged:
            remap.update(zip(gate_flop["connections"]["Q"], gold_flop["connections"]["Q"]))
            if keep_gate:
                checks.append((f"gold.{gold_name}", f"gate.{gate_name}"))
            else:
                del gate.cells[gate_name]
        else:
            init_gold += gold_flop["connections"]["Q"]
            init_gate += gate_flop["connections"]["Q"]

    # SRAM models
    gold_srams, gate_srams = gold.srams(), gate.srams()
    places = sorted(set(gold_srams) & set(gate_srams))
    reads, keys, fresh = ([], []), ([], []), ([], [])
    for place in places:
        pins_gold += gold_srams[place]["formal_write"]
        pins_gate += gate_srams[place]["formal_write"]
        if place in merged:
            bits = gate_srams[place]["formal_fresh"]
            remap.update(zip(bits, gold_srams[place]["formal_fresh"]))
            for name, cell in list(gate.cells.items()):
                if cell["type"] == "$anyseq" and cell["connections"]["Y"] == bits:
                    del gate.cells[name]
            continue
        for side, srams in enumerate((gold_srams, gate_srams)):
            reads[side].extend(srams[place]["formal_read"])
            keys[side].extend(padded(srams[place]["formal_key"], 137))
            fresh[side].extend(padded(srams[place]["formal_fresh"], 64))
    pairs = len(reads[0])
    if job["strengthen"]:
        pins_gold += init_gold
        pins_gate += init_gate

    # Checker
    outputs = [name for name, port in gold.ports.items() if port["direction"] == "output"]
    out_gold = [bit for name in outputs for bit in gold.ports[name]["bits"]]
    out_gate = [bit for name in outputs for bit in gate.ports[name]["bits"]]
    wires = {
        "clk": gold.clock, "rst_n": gold.ports[setting["reset"]]["bits"],
        "gold_out": out_gold, "gate_out": out_gate,
        "gold_pins": pins_gold or ["0"], "gate_pins": pins_gate or ["0"],
        "gold_init": init_gold or ["0"], "gate_init": init_gate or ["0"],
        "gold_read": reads[0] or ["0"], "gate_read": reads[1] or ["0"],
        "gold_key": keys[0] or ["0"] * 137, "gate_key": keys[1] or ["0"] * 137,
        "gold_fresh": fresh[0] or ["0"] * 64, "gate_fresh": fresh[1] or ["0"] * 64,
    }
    checker = {"type": "formal_check", "attributes": {}, "port_directions": dict.fromkeys(wires, "input"), "connections": wires,
               "parameters": {"RESET_CYCLES": setting["reset_cycles"], "OUT_BITS": len(out_gold), "PIN_BITS": len(wires["gold_pins"]),
                              "INIT_BITS": len(wires["gold_init"]), "PAIRS": max(1, pairs), "KEY_BITS": 137, "FRESH_BITS": 64}}

    # Lemmas on the original
    cells = {"checker": checker}
    for number, (module, ports, parameters) in enumerate(job["lemmas"]):
        missing = [net for net in ports.values() if net not in gold.nets]
        if missing:
            raise RuntimeError(f"the lemma {module} reads nets that are not there: {missing[:3]}")
        cells[f"lemma{number}"] = {"type": module, "attributes": {}, "parameters": parameters,
                                   "port_directions": dict.fromkeys(ports, "input"),
                                   "connections": {port: gold.nets[net] for port, net in ports.items()}}

    # One module, every bit of the mutant that the original shares renamed to the original's
    mapped = lambda bits: [remap.get(bit, bit) for bit in bits]
    nets = {}
    for copy in (gold, gate):
        for name, cell in copy.cells.items():
            cells[f"{copy.prefix}.{name}"] = cell
        for name, bits in copy.nets.items():
            nets[f"{copy.prefix}.{name}"] = {"bits": bits, "hide_name": int(name.startswith("$")), "attributes": {}}
    for cell in cells.values():
        cell["connections"] = {port: mapped(bits) for port, bits in cell["connections"].items()}
        cell["parameters"] = {name: f"{item:032b}" if isinstance(item, int) else item for name, item in cell["parameters"].items()}
    for net in nets.values():
        net["bits"] = mapped(net["bits"])
    ports = {name: {"direction": "input", "bits": port["bits"]} for name, port in gold.ports.items()
             if port["direction"] == "input" and name not in setting["tied"]}
    miter = {"modules": {"miter": {"attributes": {"top": "00000000000000000000000000000001"}, "ports": ports, "cells": cells, "netnames": nets}}}
    (folder / "miter.json").write_text(json.dumps(miter))
    units = sorted(set(gold_flops) & set(gate_flops)) + places
    return {"paired": len(init_gold), "cut": cut, "unpaired": unpaired, "srams": pairs, "checks": checks, "units": units}


def differing(folder, checks, places):
    """Merged flops and SRAMs whose inputs still differ between the copies after opt_merge."""
    module = json.loads((folder / "verify.json").read_text())["modules"]["miter"]
    cells, nets = module["cells"], module["netnames"]
    found = set()
    for gold_name, gate_name in checks:
        if gold_name not in cells and gate_name not in cells:
            continue
        if (gold_name not in cells or gate_name not in cells or cells[gold_name]["type"] != cells[gate_name]["type"]
                or cells[gold_name]["parameters"] != cells[gate_name]["parameters"]):
            found.add(gold_name)
            continue
        gold_wires, gate_wires = cells[gold_name]["connections"], cells[gate_name]["connections"]
        if any(gold_wires.get(port) != gate_wires.get(port) for port in set(gold_wires) | set(gate_wires) if port != "Q"):
            found.add(gold_name)
    for place in places:
        if any(nets.get(f"gold.{place}.{field}", {}).get("bits") != nets.get(f"gate.{place}.{field}", {}).get("bits")
               for field in ("formal_read", "formal_key", "formal_write")):
            found.add(place)
    return found


def fanout(gate, start_flops, start_places, cut):
    """Flops and SRAMs of the mutant reached from the given ones, up to cut flops and cut points."""
    readers = {}
    for name, cell in gate.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append(name)
    srams = gate.srams()
    bits = [bit for name in start_flops for bit in gate.cells[name]["connections"]["Q"]]
    bits += [bit for place in start_places for bit in srams[place]["formal_fresh"]]
    seen, reached = set(start_flops), set(bits)
    while bits:
        for name in readers.get(bits.pop(), ()):
            cell = gate.cells[name]
            if name in seen or (cut and cell["type"] in FLOPS and not gate.on_clock(cell)):
                continue
            seen.add(name)
            for port, out in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    new = [bit for bit in out if isinstance(bit, int) and bit not in reached]
                    reached.update(new)
                    bits += new
    flops = {gate.key(gate.cells[name]) for name in seen if gate.cells[name]["type"] in FLOPS}
    return flops | {place for place, nets in srams.items()
                    if any(bit in reached for field in ("formal_read", "formal_key", "formal_write") for bit in nets[field])}


def merge(gold_text, gate_text, job, folder):
    """Flops and SRAMs that are equal in both copies by structure: a fixed point, checked by opt_merge."""
    merged = set(build_miter(gold_text, gate_text, job, folder, set())["units"])
    for attempt in range(8):
        summary = build_miter(gold_text, gate_text, job, folder, merged, keep_gate=True)
        yosys(folder, "verify", f"""read_json {folder}/miter.json
read_verilog -sv -formal {HERE}/formal_check.sv {HERE}/formal_lemmas.sv
hierarchy -check -top miter
proc
flatten
opt_expr -keepdc
opt_merge -keepdc
opt_clean
write_json {folder}/verify.json
""")
        places = [unit for unit in merged if isinstance(unit, str)]
        found = differing(folder, summary["checks"], places)
        if not found:
            nets = json.loads((folder / "verify.json").read_text())["modules"]["miter"]["netnames"]
            for net in job["free"]:
                if nets.get(f"gold.{net}", {}).get("bits") != nets.get(f"gate.{net}", {}).get("bits"):
                    raise RuntimeError(f"the free net {net} differs between the copies")
            return merged
        gold, gate = copies(gold_text, gate_text, job["target"])
        for net, _ in job["cuts"]:
            gate.rewire_readers(gate.nets[net], ["x"] * len(gate.nets[net]))
        keys = {gold.key(gold.cells[name[len("gold."):]]) for name in found if name.startswith("gold.")}
        gate_flops = gate.keyed_flops()
        start = [gate_flops[key] for key in keys if key in gate_flops]
        start_places = [name for name in found if not name.startswith("gold.")]
        merged -= fanout(gate, start, start_places, TARGETS[job["target"]]["cut"]) | keys | set(start_places)
    raise RuntimeError("the merged flops do not settle")


def prove(folder, seconds, engine):
    yosys(folder, "miter", f"""read_json {folder}/miter.json
read_verilog -sv -formal {HERE}/formal_check.sv {HERE}/formal_lemmas.sv
hierarchy -check -top miter
proc
flatten
opt_expr -keepdc
opt_merge -keepdc
opt_clean
tee -o {folder}/miter.stat stat
write_rtlil {folder}/miter.il
""")
    # Undefined constants, such as the bits of a part-select past a vector's end, become free values
    # in each copy, so a proof holds whatever a synthesis tool puts there. The solver's own lowering
    # left some of them in place and stopped on them.
    (folder / "miter.sby").write_text(f"""[options]
mode prove
depth 3

[engines]
{engine}

[script]
read_rtlil miter.il
prep -top miter
flatten
techmap
opt -fast
setundef -anyseq

[files]
{folder}/miter.il
""")
    started = time.monotonic()
    code = run(["timeout", "-k", "10", str(seconds), "sby", "-f", "miter.sby"], folder / "sby.log", seconds + 60, cwd=folder)
    elapsed = time.monotonic() - started
    text = (folder / "sby.log").read_text(errors="replace")
    if code in (None, 124):
        return "undecided after the time limit", elapsed
    if "DONE (PASS" in text:
        return "pass", elapsed
    if "DONE (FAIL" in text and list((folder / "miter" / "engine_0").glob("trace*.vcd")):
        return "counterexample", elapsed
    return "tool error", elapsed


def check(name, number, job, seconds):
    folder = WORK / (name if number == 0 else f"{name}_{number}")
    if job["target"] != MUTANTS.get(name, BAD_MUTANTS.get(name, [job]))[number]["target"]:
        folder = WORK / f"{name}_{job['target']}"
    folder.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        make_copy(folder / "gold", [])
        make_copy(folder / "gate", job["edits"])
        gold = elaborate(folder / "gold", job["target"])
        gate = elaborate(folder / "gate", job["target"])
        merged = merge(gold, gate, job, folder)
        summary = build_miter(gold, gate, job, folder, merged)
        result, elapsed = prove(folder, seconds, job["engine"])
    except RuntimeError as problem:
        return "tool error", time.monotonic() - started, str(problem)
    note = (f"{job['target']}, {len(merged)} flops and SRAMs shared, {summary['paired']} flop bits paired, "
            f"{summary['cut']} flops cut, {summary['srams']} SRAMs paired, proof {elapsed:.0f} s")
    if summary["unpaired"]:
        note += f", unpaired flops {summary['unpaired'][:3]}"
    return result, time.monotonic() - started, note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the harness on mutants that change the outputs; each must fail")
    parser.add_argument("--seconds", type=int, default=1500, help="time limit of each solver run")
    parser.add_argument("--jobs", type=int, default=3, help="solver runs at once (at most 3)")
    parser.add_argument("--target", choices=sorted(TARGETS), help="check the first edit set on this module, without cut points")
    parser.add_argument("names", nargs="*", help="mutants to run (default all)")
    options = parser.parse_args()

    chosen = BAD_MUTANTS if options.selftest else MUTANTS
    names = options.names or list(chosen)
    for name in names:
        if name not in chosen:
            parser.error(f"no mutant {name}")
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 3))) as pool:
        if options.target:
            chosen = {name: [part(options.target, chosen[name][0]["edits"])] for name in names}
        jobs = {name: [pool.submit(check, name, number, job, options.seconds) for number, job in enumerate(chosen[name])]
                for name in names}
        for name, parts in jobs.items():
            results = [job.result() for job in parts]
            for number, (result, elapsed, note) in enumerate(results):
                print(f"  {name} part {number + 1}: {result} after {elapsed:.0f} s ({note})", flush=True)
            if options.selftest:
                good = all(result == "counterexample" for result, _, _ in results)
                print(f"CAUGHT {name}" if good else f"FAILED {name}: no counterexample", flush=True)
            else:
                bad = [result for result, _, _ in results if result != "pass"]
                good = not bad
                print(f"PROVED {name}" if good else f"FAILED {name}: {', '.join(bad)}", flush=True)
            failed |= not good
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
