#!/usr/bin/env python3
"""Derive the netlist patch that takes the released top to the patched RTL.

Both synthesized netlists (Yosys JSON) are hashed structurally, from the
registers, clock gates, macros, ports and constants inward. A register, clock
gate or macro input whose logic differs, and every input of a new register,
gets the patched netlist's cone, cut wherever a net of the released netlist
has the same structure. The result names released cells, which the layout
keeps, and new cells, which the ECO places.
"""
import argparse
import json
import re
import sys

sys.setrecursionlimit(100000)

SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")
STATE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
MACRO = re.compile(r"^(fakeram|dbf_tile)")
FLOP_OUTPUTS = {"QN", "Q", "GCLK"}


def fail(message):
    print(f"eco patch: FAIL, {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, f"{pin}[{index}]" if len(bits) > 1 else pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and not isinstance(bit, str):
                    self.driver[bit] = (None, f"{name}[{index}]" if len(port["bits"]) > 1 else name)

    def is_leaf_cell(self, name):
        kind = self.cells[name]["type"]
        return bool(STATE.match(kind) or MACRO.match(kind))

    def registers(self):
        return [name for name, cell in self.cells.items() if STATE.match(cell["type"])]

    def roots(self):
        """Inputs of registers, clock gates and macros, and the output ports."""
        for name, cell in self.cells.items():
            if self.is_leaf_cell(name):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input":
                        for index, bit in enumerate(bits):
                            yield (name, pin, index), bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    yield (None, name, index), bit


class Hasher:
    """Structure ids shared by both netlists, so that equal ids mean equal logic."""

    def __init__(self):
        self.ids = {}

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def build(self, netlist, rename):
        memo = {}

        def bit_id(bit):
            if isinstance(bit, str):
                return self.intern(("const", bit))
            if bit in memo:
                return memo[bit]
            source = netlist.driver.get(bit)
            if source is None:
                key = ("undriven",)
            elif source[0] is None:
                key = ("port", source[1])
            elif netlist.is_leaf_cell(source[0]):
                key = ("state", rename.get(source[0], source[0]), source[1])
            elif netlist.cells[source[0]]["type"].startswith("BUF"):
                # A buffer is its input: the two syntheses buffer fanouts differently.
                memo[bit] = bit_id(netlist.cells[source[0]]["connections"]["A"][0])
                return memo[bit]
            else:
                cell = netlist.cells[source[0]]
                inputs = sorted((pin, bit_id(bits[0])) for pin, bits in cell["connections"].items()
                                if cell["port_directions"].get(pin) == "input")
                if SYMMETRIC.match(cell["type"]):
                    inputs = sorted(("", bit) for pin, bit in inputs)
                key = ("cell", cell["type"], source[1], tuple(inputs))
            memo[bit] = self.intern(key)
            return memo[bit]

        return bit_id


def db_name(name):
    """OpenDB keeps bus brackets of flattened names escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def index_key(name):
    return [int(number) for number in re.findall(r"\[(\d+)\]", name)]


def base_name(name):
    return name.split("[")[0]


def match_registers(gold, gate):
    """Register names of the patched netlist mapped to the released one's.

    Yosys names some registers differently after an edit elsewhere, for
    example flag_line[3][1] as flag_line[0][13]. An unmatched patched register
    is paired with the one unmatched released register whose inputs have the
    same structure, counting the pairs found so far, until no pair is left to
    find. That walks a shift line from its matched end. What is left is
    paired in index order within one base name, and the equivalence run then
    shows any such pair that differs.
    """
    # Where any name of an array moved, no name of that array is trusted.
    moved = {base_name(name) for name in set(gold.registers()) ^ set(gate.registers())}
    gold_left = {name for name in gold.registers() if base_name(name) in moved}
    gate_left = {name for name in gate.registers() if base_name(name) in moved}
    pending = {name: "?" + name for name in gate_left}
    rename = {}
    hasher = Hasher()
    gold_id = hasher.build(gold, {})

    def inputs(netlist, bit_id, name):
        cell = netlist.cells[name]
        return tuple(sorted((pin, bit_id(bits[0])) for pin, bits in cell["connections"].items()
                            if cell["port_directions"].get(pin) == "input"))

    while gold_left and gate_left:
        gate_id = hasher.build(gate, {**pending, **rename})
        by_inputs = {}
        for name in gold_left:
            by_inputs.setdefault((gold.cells[name]["type"], inputs(gold, gold_id, name)), []).append(name)
        found = 0
        for name in sorted(gate_left):
            candidates = by_inputs.get((gate.cells[name]["type"], inputs(gate, gate_id, name)), [])
            if len(candidates) == 1 and candidates[0] in gold_left:
                rename[name] = candidates[0]
                gold_left.discard(candidates[0])
                found += 1
        gate_left -= set(rename)
        if not found:
            break

    gold_groups = {}
    gate_groups = {}
    for name in gold_left:
        gold_groups.setdefault(base_name(name), []).append(name)
    for name in gate_left:
        gate_groups.setdefault(base_name(name), []).append(name)
    for base, names in gate_groups.items():
        others = gold_groups.get(base, [])
        if len(others) == len(names):
            for new, old in zip(sorted(names, key=index_key), sorted(others, key=index_key)):
                rename[new] = old
    return {new: old for new, old in rename.items() if new != old}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, help="released synthesized netlist, Yosys JSON")
    parser.add_argument("--gate", required=True, help="patched synthesized netlist, Yosys JSON")
    parser.add_argument("--instances", required=True, help="instance names of the start database, one a line")
    parser.add_argument("--top", default="dbf_top")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--rename-script", help="write the Yosys renames of patched registers and stop")
    parser.add_argument("--changed", help="equiv_status of the released and the renamed patched netlist")
    parser.add_argument("--out")
    args = parser.parse_args()

    gold = Netlist(args.gold, args.top)
    gate = Netlist(args.gate, args.top)
    placed = set(line.strip().replace("\\", "") for line in open(args.instances) if line.strip())

    # REGISTER NAMES
    rename = match_registers(gold, gate)
    for new, old in rename.items():
        if gold.cells[old]["type"] != gate.cells[new]["type"]:
            fail(f"paired registers {new} and {old} differ in kind")
    if args.rename_script:
        with open(args.rename_script, "w") as script:
            script.write("cd gate\n")
            for new, old in sorted(rename.items()):
                script.write(f"rename \\{new} \\{old}_renamed\n")
            for new, old in sorted(rename.items()):
                script.write(f"rename \\{old}_renamed \\{old}\n")
            script.write("cd\n")
        print(f"eco patch: {len(rename)} registers renamed")
        return
    gold_registers = set(gold.registers())
    new_registers = [name for name in gate.registers() if rename.get(name, name) not in gold_registers]
    removed = gold_registers - {rename.get(name, name) for name in gate.registers()}
    if removed:
        fail(f"{len(removed)} released registers are gone, first {sorted(removed)[0]}")
    for name in new_registers:
        if not gate.cells[name]["type"].startswith("DFF"):
            fail(f"new state element {name} is a {gate.cells[name]['type']}")

    # STRUCTURE
    hasher = Hasher()
    gold_id = hasher.build(gold, {})
    gate_id = hasher.build(gate, rename)
    gold_net = {}
    for bit, (name, pin) in gold.driver.items():
        if name is None or name in placed:
            gold_net.setdefault(gold_id(bit), (name, pin))

    # CHANGED ROOTS
    # Inputs that the equivalence run left unproven, by released cell and pin.
    # Every unproven point must be a released cell's input: a changed output
    # port, or a line of another form, is a change that this derivation does
    # not make, and stops it.
    unproven = set()
    unproven_lines = 0
    summary = None
    for line in open(args.changed):
        if "Unproven" in line:
            unproven_lines += 1
            found = re.match(r"\s*Unproven \$equiv \S+ \\(\S+)\.(\w+)_gold ", line)
            if not found:
                fail(f"unproven point of an unknown form in {args.changed}: {line.strip()}")
            unproven.add((found.group(1), found.group(2)))
        found = re.match(r"\s*Of those cells (\d+) are proven and (\d+) are unproven", line)
        if found:
            summary = int(found.group(2))
    if summary is None:
        fail(f"no equivalence summary in {args.changed}")
    if summary != unproven_lines:
        fail(f"{args.changed} gives {summary} unproven points but lists {unproven_lines}")
    gate_root_bits = {}
    for (name, pin, index), bit in gate.roots():
        gate_root_bits[(rename.get(name, name), pin, index)] = bit
    changed = []
    for name, pin in sorted(unproven):
        if name not in gold.cells:
            fail(f"unproven point {name}/{pin} is not a cell of the released netlist")
        if (name, pin, 0) not in gate_root_bits:
            fail(f"unproven input {name}/{pin} is not an input of the patched netlist")
        changed.append(((name, pin, 0), gate_root_bits[(name, pin, 0)]))

    # CONES
    cells = {}

    def reference(bit):
        if isinstance(bit, str):
            return {"kind": "const", "value": int(bit)}
        source = gate.driver.get(bit)
        if source is not None and source[0] in new_registers:
            return {"kind": "new", "inst": db_name(source[0]), "pin": source[1]}
        found = gold_net.get(gate_id(bit))
        if found is not None:
            name, pin = found
            if name is None:
                return {"kind": "port", "name": pin}
            return {"kind": "cell", "inst": db_name(name), "pin": pin}
        if source is None or source[0] is None or gate.is_leaf_cell(source[0]):
            fail(f"net of {source} has no released counterpart")
        # Synthesis strings buffers along large fanouts. The layout buffers
        # new nets itself, so a buffer is looked through, not copied.
        if gate.cells[source[0]]["type"].startswith("BUF"):
            return reference(gate.cells[source[0]]["connections"]["A"][0])
        copy(source[0])
        return {"kind": "new", "inst": args.prefix + source[0], "pin": source[1]}

    def copy(name):
        if args.prefix + name in cells:
            return
        cell = gate.cells[name]
        entry = {"name": args.prefix + name, "master": cell["type"], "pins": {}}
        cells[entry["name"]] = entry
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                entry["pins"][pin] = reference(bits[0])

    registers = []
    for name in new_registers:
        cell = gate.cells[name]
        entry = {"name": db_name(name), "master": cell["type"], "pins": {}}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                entry["pins"][pin] = reference(bits[0])
        registers.append(entry)
    reconnect = []
    for (name, pin, index), bit in changed:
        reconnect.append({"inst": db_name(name), "pin": pin, "ref": reference(bit)})

    # Registers clocked straight from clk, for the leaves of new registers.
    clk_registers = [db_name(name) for name in gold.registers()
                     if name in placed and gold.driver.get(gold.cells[name]["connections"].get("CLK", [None])[0]) == (None, "clk")]

    patch = {
        "renamed_registers": dict(sorted(rename.items())),
        "new_registers": registers,
        "new_cells": sorted(cells.values(), key=lambda cell: cell["name"]),
        "reconnect": reconnect,
        "clk_registers": clk_registers,
    }
    json.dump(patch, open(args.out, "w"), indent=1)
    print(f"eco patch: {len(rename)} registers renamed, {len(registers)} new registers, "
          f"{len(cells)} new cells, {len(reconnect)} released pins reconnected")
    for entry in reconnect:
        print(f"eco patch: reconnect {entry['inst']}/{entry['pin']}")


if __name__ == "__main__":
    main()
