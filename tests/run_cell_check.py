#!/usr/bin/env python3
# =============================================================================
# run_cell_check.py -- generated cell models against their Liberty truth
# =============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SEQUENCE_STEPS = 400
X_SHARE = 0.06
MAX_INPUTS = 10
MAX_OUTPUTS = 2

# =============================================================================
# Ternary reference
# =============================================================================

X = 2


def ternary(function, values):
    """Exact value of a function whose variables take 0, 1 or X."""
    names = function.names
    unknown = [index for index, name in enumerate(names) if values[name] == X]
    base = 0
    for index, name in enumerate(names):
        if values[name] == 1:
            base |= 1 << index
    seen = set()
    for completion in range(2 ** len(unknown)):
        minterm = base
        for position, index in enumerate(unknown):
            if completion >> position & 1:
                minterm |= 1 << index
        seen.add(function.table[minterm])
        if len(seen) == 2:
            return X
    return seen.pop()


def symbol(value):
    return "x" if value == X else str(value)


class StateReference:
    """Next-state rules of the generated models, in Python."""

    def __init__(self, model):
        self.model = model
        self.functions = dict(model.functions)
        self.states = {}
        self.clock_last = {}
        for key in self.functions:
            if "." in key:
                state = key.split(".")[0]
                self.states[state] = X
                self.clock_last[state] = X

    def values(self, inputs):
        values = dict(inputs)
        values.update(self.states)
        return values

    def step(self, inputs):
        for state in self.states:
            if f"{state}.next_state" in self.functions:
                self.step_ff(state, inputs)
        for _ in range(4):
            changed = False
            for state in self.states:
                if f"{state}.next" in self.functions:
                    value = ternary(self.functions[f"{state}.next"], self.values(inputs))
                    if value != self.states[state]:
                        self.states[state] = value
                        changed = True
            if not changed:
                break

    def step_ff(self, state, inputs):
        values = self.values(inputs)
        clock = ternary(self.functions[f"{state}.clocked_on"], values)
        following = ternary(self.functions[f"{state}.next_state"], values)
        last = self.clock_last[state]
        value = self.states[state]
        if clock != last:
            if last == 0 and clock == 1:
                value = following
            elif last != 1 and clock != 0 and value != following:
                value = X
        clear = ternary(self.functions[f"{state}.clear"], values) if f"{state}.clear" in self.functions else 0
        preset = ternary(self.functions[f"{state}.preset"], values) if f"{state}.preset" in self.functions else 0
        both = {"L": 0, "H": 1, "X": X}[self.model.both_clear_preset[state]]
        if clear == 1 and preset == 1:
            value = both
        elif clear == 1:
            value = 0 if preset == 0 or both == 0 else X
        elif preset == 1:
            value = 1 if clear == 0 or both == 1 else X
        else:
            if clear != 0 and value != 0:
                value = X
            if preset != 0 and value != 1:
                value = X
        self.states[state] = value
        self.clock_last[state] = clock

    def outputs(self, inputs):
        values = self.values(inputs)
        # The second variable of ff (IQN, IQNN) and latch (IQ, IQN)
        for state in list(self.states):
            values.setdefault(state + "N", X if self.states[state] == X else 1 - self.states[state])
        result = []
        for name, _ in self.model.outputs:
            function = self.functions[name]
            extended = {}
            for variable in function.names:
                if variable in values:
                    extended[variable] = values[variable]
                else:
                    raise SystemExit(f"run_cell_check: {self.model.name}/{name} reads {variable}")
            result.append(ternary(function, extended))
        return result


def sequential(model):
    return any(key.endswith((".next", ".next_state")) for key, _ in model.functions)


# =============================================================================
# Bench writer
# =============================================================================

class Bench:
    def __init__(self, work):
        self.work = work
        self.stimulus = []
        self.expected = []
        self.units = []
        self.lines = []

    def add_unit(self, label, cell, inputs, outputs, vectors, results, reference=None):
        """One cell instance, its vectors and the outputs expected after each."""
        index = len(self.units)
        base = len(self.stimulus)
        for vector, result in zip(vectors, results):
            self.stimulus.append("".join(symbol(vector[name]) for name in reversed(inputs)).rjust(MAX_INPUTS, "0"))
            self.expected.append("".join(symbol(value) for value in reversed(result)).rjust(MAX_OUTPUTS, "0"))
        self.units.append(label)
        connections = [f".{name}(unit{index}_in[{position}])" for position, name in enumerate(inputs)]
        connections += [f".{name}(unit{index}_out[{position}])" for position, name in enumerate(outputs)]
        if reference:
            reference_connections = [f".{name}(unit{index}_in[{position}])" for position, name in enumerate(inputs)]
            reference_connections += [f".{name}(unit{index}_want[{position}])" for position, name in enumerate(outputs)]
        lines = self.lines
        lines.append(f"  // {label}")
        lines.append(f"  logic [{MAX_INPUTS - 1}:0] unit{index}_in;")
        lines.append(f"  wire [{MAX_OUTPUTS - 1}:0] unit{index}_out;")
        lines.append(f"  {cell} u_unit{index} ({', '.join(connections)});")
        if reference:
            lines.append(f"  wire [{MAX_OUTPUTS - 1}:0] unit{index}_want;")
            lines.append(f"  {reference} u_want{index} ({', '.join(reference_connections)});")
        lines.append("  initial begin")
        lines.append(f"    wait (start == {index});")
        lines.append(f"    unit{index}_in = 'x;")
        lines.append(f"    for (int i = {base}; i < {base + len(vectors)}; i++) begin")
        lines.append(f"      unit{index}_in = stimulus[i];")
        lines.append("      #1;")
        width = len(outputs)
        if reference:
            lines.append(f"      compare({index}, i, unit{index}_out[{width - 1}:0], unit{index}_want[{width - 1}:0]);")
        else:
            lines.append(f"      compare({index}, i, unit{index}_out[{width - 1}:0], expected[i][{width - 1}:0]);")
        lines.append("    end")
        lines.append("    start++;")
        lines.append("  end")
        lines.append("")

    def write(self):
        self.work.mkdir(parents=True, exist_ok=True)
        (self.work / "stimulus.mem").write_text("\n".join(self.stimulus) + "\n")
        (self.work / "expected.mem").write_text("\n".join(self.expected) + "\n")
        labels = ", ".join(f'"{label}"' for label in self.units)
        text = [
            "`timescale 1ns/1ps",
            "module cell_check;",
            "",
            f"  localparam int UNITS = {len(self.units)};",
            f"  localparam int VECTORS = {len(self.stimulus)};",
            f"  string labels [UNITS] = '{{{labels}}};",
            "",
            f"  logic [{MAX_INPUTS - 1}:0] stimulus [VECTORS];",
            f"  logic [{MAX_OUTPUTS - 1}:0] expected [VECTORS];",
            "  int mismatches [UNITS];",
            "  int start = -1;",
            "",
            "  function automatic void compare(input int unit, input int vector, input logic [1:0] actual,",
            "                                  input logic [1:0] wanted);",
            "    if (actual !== wanted) begin",
            "      if (mismatches[unit] < 3) begin",
            "        $display(\"MISMATCH %s vector %0d inputs %b: output %b, expected %b\", labels[unit],",
            "                 vector, stimulus[vector], actual, wanted);",
            "      end",
            "      mismatches[unit]++;",
            "    end",
            "  endfunction",
            "",
            "  initial begin",
            f"    $readmemb(\"{self.work / 'stimulus.mem'}\", stimulus);",
            f"    $readmemb(\"{self.work / 'expected.mem'}\", expected);",
            "    #1;",
            "    start = 0;",
            "    wait (start == UNITS);",
            "    for (int unit = 0; unit < UNITS; unit++) begin",
            "      $display(\"UNIT %s %0d\", labels[unit], mismatches[unit]);",
            "    end",
            "    $display(\"CHECK DONE\");",
            "    $finish;",
            "  end",
            "",
        ] + self.lines + ["endmodule", ""]
        bench = self.work / "cell_check.sv"
        bench.write_text("\n".join(text))
        return bench


def all_vectors(names):
    vectors = []
    for code in range(3 ** len(names)):
        vectors.append({name: (code // 3 ** index) % 3 for index, name in enumerate(names)})
    return vectors


def binary_vectors(names):
    return [{name: (code >> index) & 1 for index, name in enumerate(names)} for code in range(2 ** len(names))]


def random_sequence(names, generator, steps, x_share):
    vectors = []
    current = {name: generator.randint(0, 1) for name in names}
    for _ in range(steps):
        name = generator.choice(names)
        current = dict(current)
        if generator.random() < x_share:
            current[name] = X
        elif current[name] == X:
            current[name] = generator.randint(0, 1)
        else:
            current[name] = 1 - current[name]
        vectors.append(current)
    return vectors


def directed_sequence(model):
    """Every ternary input of the next-state functions, from each state."""
    vectors = []
    for key, function in model.functions:
        if "." not in key:
            continue
        state, kind = key.split(".")
        if kind == "clocked_on":
            clock_pins = function.names
            if len(clock_pins) != 1:
                continue
            low = {clock_pins[0]: ternary(function, {clock_pins[0]: 0})}
            high = {clock_pins[0]: 1 - low[clock_pins[0]]}
            others = [name for name in model.inputs if name not in clock_pins]
            for vector in all_vectors(others):
                vectors.append({**vector, **low})
                vectors.append({**vector, **high})
        elif kind == "next":
            inputs = [name for name in function.names if name != state]
            setters = {}
            for vector in all_vectors(inputs):
                values = {ternary(function, {**vector, state: value}) for value in (0, 1, X)}
                if len(values) == 1:
                    setters.setdefault(values.pop(), vector)
            for value in (0, 1, X):
                if value not in setters:
                    continue
                for vector in all_vectors(inputs):
                    vectors.append(dict(setters[value]))
                    vectors.append(vector)
    for vector in vectors:
        for name in model.inputs:
            vector.setdefault(name, 0)
    return vectors


def add_model_units(bench, models, generator):
    counts = {"combinational": 0, "sequential": 0}
    for name, _, model in models:
        if model is None:
            continue
        if len(model.inputs) > MAX_INPUTS or len(model.outputs) > MAX_OUTPUTS:
            raise SystemExit(f"run_cell_check: {name} has more pins than the bench holds")
        outputs = [pin for pin, _ in model.outputs]
        if sequential(model):
            reference = StateReference(model)
            vectors = directed_sequence(model) + random_sequence(model.inputs, generator, SEQUENCE_STEPS, X_SHARE)
            results = []
            for vector in vectors:
                reference.step(vector)
                results.append(reference.outputs(vector))
            bench.add_unit(f"{name} sequence", name, model.inputs, outputs, vectors, results)
            counts["sequential"] += 1
        else:
            functions = dict(model.functions)
            vectors = all_vectors(model.inputs)
            results = [[ternary(functions[pin], vector) for pin in outputs] for vector in vectors]
            bench.add_unit(f"{name} ternary", name, model.inputs, outputs, vectors, results)
            counts["combinational"] += 1
    return counts


def add_kit_units(bench, models, kit_modules, prefix, generator):
    compared = 0
    for name, _, model in models:
        if model is None or name not in kit_modules:
            continue
        outputs = [pin for pin, _ in model.outputs]
        if sequential(model):
            vectors = random_sequence(model.inputs, generator, SEQUENCE_STEPS, 0.0)
        else:
            vectors = binary_vectors(model.inputs)
        results = [[0] * len(outputs) for _ in vectors]
        bench.add_unit(f"{name} against the kit", prefix + name, model.inputs, outputs, vectors, results,
                       reference=name)
        compared += 1
    return compared


# =============================================================================
# Run
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the generated cell models in the simulator.")
    parser.add_argument("--models", type=Path, required=True, help="generated cell models")
    parser.add_argument("--work", type=Path, required=True, help="build folder of the check")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    simulator = os.environ.get("SIM")
    if not simulator:
        print("run_cell_check: SIM is not set")
        print("0 passed, 1 failed")
        return 1

    generator = random.Random(arguments.seed)
    bench = Bench(arguments.work.resolve())

    # The models as written, each cell against its own Liberty function.
    models, skipped = cell_models.build_models(cell_models.kit_libraries(arguments.flow_home), log=lambda text: None)
    counts = add_model_units(bench, models, generator)

    # The same generator on the RVT libraries, against the kit's own RVT
    # models, with binary inputs since those models treat X their own way.
    platform = Path(arguments.flow_home) / "platforms" / "asap7"
    rvt_files = []
    for group in KIT_GROUPS:
        rvt_files += sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))[:1]
    rvt_models, _ = cell_models.build_models(rvt_files, log=lambda text: None)
    prefix = "generated_"
    rvt_output = bench.work / "cells_rvt.v"
    cell_models.write_models([model for model in rvt_models if model[0].endswith("_R")], [], rvt_output, prefix)
    kit_files = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    kit_modules = set()
    for path in kit_files:
        kit_modules |= set(re.findall(r"^module\s+(\w+)", path.read_text(errors="replace"), flags=re.M))
    compared = add_kit_units(bench, [model for model in rvt_models if model[0].endswith("_R")],
                             kit_modules, prefix, generator)

    bench_file = bench.write()
    print(f"run_cell_check: {counts['combinational']} combinational cells in all ternary inputs, "
          f"{counts['sequential']} sequential cells in {SEQUENCE_STEPS}-step sequences, "
          f"{compared} RVT cells against the kit's models, {len(bench.stimulus)} vectors")

    command = shlex.split(simulator) + [str(arguments.models.resolve()), str(rvt_output)]
    command += [str(path) for path in kit_files] + [str(bench_file), "--top", "cell_check"]
    log = bench.work / "simulation.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=bench.work)
    text = log.read_text(errors="replace")

    passed = failed = 0
    reported = set()
    for match in re.finditer(r"^UNIT (.+) (\d+)$", text, flags=re.M):
        label, mismatches = match.group(1), int(match.group(2))
        reported.add(label)
        if mismatches:
            failed += 1
            print(f"FAIL {label}: {mismatches} mismatches")
        else:
            passed += 1
    for line in text.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    missing = len(bench.units) - len(reported)
    if result.returncode != 0 or "CHECK DONE" not in text or missing:
        print(f"run_cell_check: the simulation did not complete (exit {result.returncode}, "
              f"{missing} units unreported), see {log}")
        print("\n".join(text.splitlines()[-15:]))
        failed += max(missing, 1)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
