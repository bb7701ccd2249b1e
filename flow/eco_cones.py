#!/usr/bin/env python3
# =============================================================================
# eco_cones.py -- changed register cones of a resynthesized netlist
# =============================================================================

import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
import scan_chains  # noqa: E402

TOP = "vdiv_top"
BLOCK = "vdiv_lane"
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)x\w+_ASAP7_75t_\w+$")
CLOCK_PINS = {"CLK"}


def base_name(name):
    """Register name without the synthesis suffix ($_DFFE_PP_ and the like)."""
    return name.split("$", 1)[0]


def block_outputs(rtl_dir):
    text = (Path(rtl_dir) / f"{BLOCK}.v").read_text()
    header = text[text.index(f"module {BLOCK}"):text.index(");")]
    names = re.findall(r"output\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", header)
    if not names:
        raise SystemExit(f"eco_cones: no outputs of {BLOCK} in {rtl_dir}")
    return set(names)


class Netlist:
    def __init__(self, path, lane_outputs):
        modules = scan_chains.read_netlist(path)
        if TOP not in modules:
            raise SystemExit(f"eco_cones: {path} holds no module {TOP}")
        module = modules[TOP]
        if module.assigns:
            raise SystemExit(f"eco_cones: {path} has {len(module.assigns)} assign statements, not handled")
        self.module = module
        self.instances = {instance.name: instance for instance in module.instances}
        self.inputs = {bit for port, direction in module.directions.items() if direction == "input"
                       for bit in module.bits(port)}
        self.outputs = {bit for port, direction in module.directions.items() if direction == "output"
                        for bit in module.bits(port)}
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                output = self.is_output(instance, pin, lane_outputs)
                for bit in bits:
                    if output:
                        if bit in self.driver:
                            raise SystemExit(f"eco_cones: {bit} has two drivers in {path}")
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))
        self.registers = {}
        for instance in module.instances:
            if REGISTER.match(instance.master):
                key = base_name(instance.name)
                if key in self.registers:
                    raise SystemExit(f"eco_cones: two registers named {key} in {path}")
                self.registers[key] = instance

    @staticmethod
    def is_output(instance, pin, lane_outputs):
        if instance.master == BLOCK:
            return pin in lane_outputs
        return pin in CELL_OUTPUTS

    def leaf(self, bit):
        """What a cone stops at, or None for a gate to copy."""
        if bit in ("1'b0", "1'b1"):
            return ("constant", bit[-1])
        if bit in self.inputs:
            return ("port", bit)
        if bit not in self.driver:
            raise SystemExit(f"eco_cones: nothing drives {bit}")
        instance, pin = self.driver[bit]
        if REGISTER.match(instance.master):
            return ("register", base_name(instance.name), pin)
        if instance.master == BLOCK:
            return ("block", instance.name, pin)
        return None


def data_pins(instance):
    return [pin for pin in sorted(instance.pins) if pin not in CELL_OUTPUTS and pin not in CLOCK_PINS]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Cones of new and changed registers, as a patch for the database.")
    parser.add_argument("--new", type=Path, required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", type=Path, required=True, help="netlist of the frozen RTL")
    parser.add_argument("--rtl", type=Path, required=True, help="patched RTL, for the lane's port directions")
    parser.add_argument("--changed", action="append", default=[],
                        help="pattern of a register whose cone is replaced (repeatable)")
    parser.add_argument("--patch", type=Path, required=True, help="Tcl patch to write")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    lane_outputs = block_outputs(arguments.rtl)
    new = Netlist(arguments.new, lane_outputs)
    old = Netlist(arguments.old, lane_outputs)
    faults = []

    # Synthesis restructures logic far from a change, so the changed registers
    # are named, and the equivalence check proves that no other one changed.
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        faults.append(f"registers of the frozen netlist missing from the new one: {' '.join(removed[:10])}")
    changed = sorted(name for name in new.registers if name in old.registers
                     and any(fnmatchcase(name, pattern) for pattern in arguments.changed))
    for pattern in arguments.changed:
        if not any(fnmatchcase(name, pattern) for name in changed):
            faults.append(f"--changed {pattern} matches no register of both netlists")

    # Cones behind the data pins of every new and changed register
    targets = added + changed
    cells = {}
    leaves = {}
    queue = []
    for name in targets:
        pins = data_pins(new.registers[name]) if name in added else ["D"]
        for pin in pins:
            queue += new.registers[name].pins[pin]
    while queue:
        bit = queue.pop()
        if bit in leaves or bit in cells:
            continue
        leaf = new.leaf(bit)
        if leaf is not None:
            leaves[bit] = leaf
            continue
        instance, _ = new.driver[bit]
        for pin, bits in instance.pins.items():
            if not new.is_output(instance, pin, lane_outputs):
                queue += bits
        for pin, bits in instance.pins.items():
            if new.is_output(instance, pin, lane_outputs):
                for item in bits:
                    cells[item] = instance
    gates = {instance.name: instance for instance in cells.values()}

    # A new register may feed only the copied gates and the target registers.
    copied = set(gates) | {new.registers[name].name for name in targets}
    for name in added:
        instance = new.registers[name]
        for pin, bits in instance.pins.items():
            if pin not in CELL_OUTPUTS:
                continue
            for bit in bits:
                if bit in new.outputs:
                    faults.append(f"new register {name} drives the port {bit}")
                for load, load_pin in new.loads.get(bit, []):
                    if load.name not in copied:
                        faults.append(f"new register {name} feeds {load.name}/{load_pin}, outside the copied cones")
    for bit, leaf in leaves.items():
        if leaf[0] == "register" and leaf[1] not in old.registers and leaf[1] not in added:
            faults.append(f"leaf {bit} is register {leaf[1]}, which is neither old nor new")

    # Patch for the database
    with arguments.patch.open("w") as patch:
        patch.write(f"# Written by flow/eco_cones.py from {arguments.new} and {arguments.old}\n")
        patch.write("set eco_changed {\n")
        for name in changed:
            instance = new.registers[name]
            patch.write(f"    {{{tcl_word(name)} {{D {tcl_word(instance.pins['D'][0])}}}}}\n")
        patch.write("}\nset eco_added {\n")
        for name in added:
            instance = new.registers[name]
            pins = " ".join(f"{pin} {tcl_word(bits[0])}" for pin, bits in sorted(instance.pins.items())
                            if pin not in CLOCK_PINS)
            patch.write(f"    {{{tcl_word(name)} {tcl_word(instance.name)} {instance.master} {{{pins}}}}}\n")
        patch.write("}\nset eco_gates {\n")
        for name in sorted(gates):
            instance = gates[name]
            pins = " ".join(f"{pin} {tcl_word(bits[0])}" for pin, bits in sorted(instance.pins.items()) if bits)
            patch.write(f"    {{{tcl_word(name)} {instance.master} {{{pins}}}}}\n")
        patch.write("}\nset eco_leaves {\n")
        for bit in sorted(leaves):
            words = " ".join(tcl_word(item) for item in leaves[bit])
            patch.write(f"    {{{tcl_word(bit)} {words}}}\n")
        patch.write("}\n")

    with arguments.report.open("w") as report:
        report.write(f"{'registers added':<32} {len(added):6d}\n")
        report.write(f"{'registers changed':<32} {len(changed):6d}\n")
        report.write(f"{'gates copied':<32} {len(gates):6d}\n")
        kinds = {}
        for leaf in leaves.values():
            kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
        for kind in sorted(kinds):
            report.write(f"{'leaves, ' + kind:<32} {kinds[kind]:6d}\n")
        for name in added:
            report.write(f"added    {name}\n")
        for name in changed:
            report.write(f"changed  {name}\n")
        for fault in faults:
            report.write(f"fault: {fault}\n")
    print(arguments.report.read_text(), end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
