#!/usr/bin/env python3
# ECO cone finder

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = {"outputs": set(), "inputs": set(), "clocks": set(), "sequential": False}
                cells[found.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and pin:
                if found.group(1) == "output":
                    cell["outputs"].add(pin)
                elif found.group(1) == "input":
                    cell["inputs"].add(pin)
                continue
            if pin and re.match(r'\s*(clock\s*:\s*"?true|clock_gate_clock_pin\s*:\s*"?true)', line):
                cell["clocks"].add(pin)
            if re.match(r'\s*(ff|latch|statetable)\s*\(|\s*clock_gating_integrated_cell', line):
                cell["sequential"] = True
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        found = re.match(r'\\(\S+)\s*(\[\d+\])?$', text)
        return found.group(1) + (found.group(2) or "")
    found = re.match(r"(\S+?)\s*(\[\d+\])?$", text)
    return found.group(1) + (found.group(2) or "")


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        parts = re.findall(r"\\\S+\s*(?:\[\d+\])?|[\w$.]+\s*(?:\[\d+\])?|\d+'[hb][0-9a-fA-F]+", text[1:-1])
        return [net_name(part) for part in parts]
    return [net_name(text)]


def read_netlist(path, library):
    ports = {}
    widths = {}
    cells = {}
    text = open(path).read()
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = net_name(name)
            ports[name] = direction
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                widths[name] = (high, low)
    for found in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = found.groups()
        name = net_name(name)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", body.strip(), re.S):
            bits = split_bits(value)
            if kind not in library:
                raise SystemExit(f"eco_cones: {path}: no Liberty cell {kind}")
            if len(bits) == 1 and not value.strip().startswith("{"):
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        cells[name] = (kind, pins)
    return ports, widths, cells


class Design:
    def __init__(self, path, library):
        self.library = library
        ports, widths, self.cells = read_netlist(path, library)
        self.inputs = set()
        self.outputs = set()
        for name, direction in ports.items():
            bits = [name] if name not in widths else [f"{name}[{bit}]" for bit in range(widths[name][1], widths[name][0] + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.driver = {}
        for name, (kind, pins) in self.cells.items():
            cell = library[kind]
            for pin, net in pins.items():
                if pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (name, pin)
        print(f"eco_cones: {path}: {len(self.cells)} cells, {len(self.inputs)} input bits, {len(self.outputs)} output bits")

    def is_sequential(self, name):
        cell = self.library[self.cells[name][0]]
        return cell["sequential"] or self.cells[name][0].startswith("sky130_sram")

    def leaf(self, net):
        if re.match(r"\d+'[hb]", net):
            return ("const", int(net.split("'")[1][1:], 16))
        if net in self.driver:
            name, pin = self.driver[net]
            kind = self.cells[name][0]
            if kind.startswith("sky130_fd_sc_hd__conb"):
                return ("const", 1 if pin == "HI" else 0)
            if self.is_sequential(name):
                return ("cell", name, pin)
            return None
        if net in self.inputs:
            return ("port", net)
        return ("undriven", net)

    def endpoints(self):
        found = {}
        for name, (kind, pins) in self.cells.items():
            if not self.is_sequential(name):
                continue
            cell = self.library[kind]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell["inputs"] and base not in cell["clocks"]:
                    found[f"{name}/{pin}"] = net
        for port in self.outputs:
            found[f"port/{port}"] = port
        return found

    def signatures(self):
        memo = {}

        def visit(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    memo[net] = hash(leaf)
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                kind, pins = self.cells[name]
                inputs = [(item, value) for item, value in sorted(pins.items()) if item in self.library[kind]["inputs"]]
                missing = [value for _, value in inputs if value not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                memo[net] = hash((kind, pin, tuple((item, memo[value]) for item, value in inputs)))
                stack.pop()
            return memo[start]

        self.memo = memo
        return visit

    def cone(self, nets, reuse=None):
        cells = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            if reuse is not None and net not in nets and reuse(net):
                continue
            name, _ = self.driver[net]
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            kind, pins = self.cells[name]
            stack.extend(value for item, value in pins.items() if item in self.library[kind]["inputs"])
        return cells


def leaf_key(leaf):
    if leaf[0] == "cell":
        return f"cell:{leaf[1]}/{leaf[2]}"
    if leaf[0] == "const":
        return f"const:{leaf[1]}"
    return f"{leaf[0]}:{leaf[1]}"


def escaped(text):
    return "\\" + text.replace(" ", "_") + " "


def write_cones(design, prefix, module, endpoints, file):
    leaves = {}
    lines = []
    for name in design.cone(endpoints.values()):
        kind, pins = design.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            leaf = design.leaf(net)
            if leaf is not None:
                key = leaf_key(leaf)
                leaves[key] = leaf
                signal = f"1'b{leaf[1]}" if leaf[0] == "const" else escaped(key)
            else:
                signal = escaped(f"{prefix}:{net}")
            connections.append(f".{pin}({signal})")
        lines.append(f"  {kind} {escaped(prefix + ':' + name)} ({', '.join(connections)});")
    for endpoint, net in endpoints.items():
        leaf = design.leaf(net)
        if leaf is not None:
            key = leaf_key(leaf)
            leaves[key] = leaf
            source = f"1'b{leaf[1]}" if leaf[0] == "const" else escaped(key)
        else:
            source = escaped(f"{prefix}:{net}")
        lines.append(f"  assign {escaped('endpoint:' + endpoint)} = {source};")
    return leaves, lines


def prove(old, new, endpoints, work, lib_file):
    # Compare the cones of the endpoints whose structure differs, with their
    # leaves as shared inputs, one equivalence point an endpoint
    all_leaves = {}
    bodies = {}
    for prefix, design in (("gold", old), ("gate", new)):
        leaves, lines = write_cones(design, prefix, f"cone_{prefix}", {key: design.endpoints_cache[key] for key in endpoints}, None)
        all_leaves.update(leaves)
        bodies[prefix] = lines
    inputs = sorted(key for key, leaf in all_leaves.items() if leaf[0] != "const")
    path = Path(work) / "cones.v"
    with open(path, "w") as file:
        for prefix in ("gold", "gate"):
            ports = [escaped(key) for key in inputs] + [escaped("endpoint:" + key) for key in endpoints]
            file.write(f"module cone_{prefix} ({', '.join(ports)});\n")
            for key in inputs:
                file.write(f"  input {escaped(key)};\n")
            for key in endpoints:
                file.write(f"  output {escaped('endpoint:' + key)};\n")
            file.write("\n".join(bodies[prefix]) + "\nendmodule\n\n")
    script = Path(work) / "prove.ys"
    script.write_text(
        f"read_liberty -ignore_miss_func {lib_file}\n"
        f"read_verilog {path}\n"
        "flatten cone_gold cone_gate\n"
        "equiv_make cone_gold cone_gate equiv\n"
        "hierarchy -top equiv\n"
        "equiv_simple\n"
        "equiv_status\n"
    )
    log = Path(work) / "prove.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode:
        raise SystemExit(f"eco_cones: yosys failed, see {log}")
    text = log.read_text()
    found = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not found and "Found 0 unproven" not in text:
        raise SystemExit(f"eco_cones: no equiv_status summary in {log}")
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\endpoint:(\S+)_gold", text))
    return unproven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    Path(args.work).mkdir(parents=True, exist_ok=True)

    library = read_liberty(args.liberty)
    old = Design(args.old, library)
    new = Design(args.new, library)
    old.endpoints_cache = old.endpoints()
    new.endpoints_cache = new.endpoints()

    # Compare every endpoint by the structure of its cone
    old_signature = old.signatures()
    new_signature = new.signatures()
    added = sorted(set(new.endpoints_cache) - set(old.endpoints_cache))
    removed = sorted(set(old.endpoints_cache) - set(new.endpoints_cache))
    common = sorted(set(old.endpoints_cache) & set(new.endpoints_cache))
    differing = [key for key in common if old_signature(old.endpoints_cache[key]) != new_signature(new.endpoints_cache[key])]
    print(f"eco_cones: {len(common)} endpoints in both netlists, {len(differing)} differ in structure, {len(added)} new, {len(removed)} gone")
    if removed:
        raise SystemExit(f"eco_cones: endpoints gone from the new netlist: {' '.join(removed[:10])}")
    for key in added:
        if not key.startswith("port/"):
            raise SystemExit(f"eco_cones: new endpoint {key} is on a new register or macro, which this ECO does not place")

    # Prove the differing ones, since synthesis restructures modules whose
    # neighbours changed
    changed = sorted(prove(old, new, differing, args.work, args.liberty[0])) if differing else []
    print(f"eco_cones: {len(differing) - len(changed)} of them proved equal, {len(changed)} changed")
    for key in changed:
        print(f"eco_cones: changed {key}")

    # Take a net of the new cones from the old netlist where a net there has
    # the same structure, so that only the logic that changed is copied
    for net in old.driver:
        old_signature(net)
    old_nets = {}
    for net, signature in old.memo.items():
        if net in old.driver and old.leaf(net) is None:
            old_nets.setdefault(signature, net)
    endpoints = {key: new.endpoints_cache[key] for key in changed}
    targets = set(endpoints.values())

    def source(net):
        leaf = new.leaf(net)
        if leaf is not None:
            return leaf_key(leaf)
        signature = new_signature(net)
        if net not in targets and signature in old_nets:
            return f"old:{old_nets[signature]}"
        return f"new:{net}"

    cells = []
    for name in new.cone(sorted(targets), reuse=lambda net: new_signature(net) in old_nets):
        kind, pins = new.cells[name]
        outputs = library[kind]["outputs"]
        cells.append({"name": name, "master": kind,
                      "pins": {pin: f"new:{net}" if pin in outputs else source(net) for pin, net in pins.items()}})
    endpoint_list = []
    for key, net in endpoints.items():
        instance, pin = key.rsplit("/", 1)
        endpoint_list.append({"instance": instance, "pin": pin, "source": source(net)})
    # Count the old cells that only the changed endpoints read, which the
    # database loses once their loads move
    reused = {text[4:] for cell in cells for text in cell["pins"].values() if text.startswith("old:")}
    reused |= {item["source"][4:] for item in endpoint_list if item["source"].startswith("old:")}
    kept = [net for key, net in old.endpoints_cache.items() if key not in endpoints] + sorted(reused)
    live = set(old.cone(kept))
    dead = [name for name in old.cone([old.endpoints_cache[key] for key in changed]) if name not in live]
    result = {"endpoints": endpoint_list, "cells": cells, "dead_cells": sorted(dead)}
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"eco_cones: {len(changed)} endpoints, {len(cells)} cells to add, {len(reused)} old nets read again, "
          f"{len(dead)} cells of the synthesized netlist left without loads; wrote {args.out}")


if __name__ == "__main__":
    main()
