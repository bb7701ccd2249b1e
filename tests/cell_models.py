#!/usr/bin/env python3
# =============================================================================
# cell_models.py -- four-state cell models from the kit's Liberty files
# =============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# =============================================================================
# Libraries
# =============================================================================

# The flow reads these groups at the slow corner in both flavours, and the RVT
# buffers for the constraints' outside driver.
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("LVT", "SLVT")
EXTRA = (("INVBUF", "RVT"),)


def kit_libraries(flow_home):
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    wanted = [(group, flavour) for flavour in FLAVOURS for group in GROUPS] + list(EXTRA)
    files = []
    for group, flavour in wanted:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
        if len(found) != 1:
            raise SystemExit(f"cell_models: expected one {group} {flavour} SS library in {folder}, "
                             f"found {len(found)}")
        files.append(found[0])
    return files


# =============================================================================
# Liberty reader
# =============================================================================

# Only the groups that carry function are read. Timing and power groups are
# skipped by their braces, which keeps a 20 MB library to a few seconds.
KEEP_GROUPS = {"library", "cell", "pin", "ff", "latch", "statetable", "bus", "bundle",
               "ff_bank", "latch_bank"}

STATEMENT = re.compile(r'\s*([A-Za-z_][\w.]*)\s*([(:])')
ARGUMENT = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[^\s,()"]+)\s*,?')
VALUE = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[^;\n}]*?)\s*(;|\n|(?=\}))')
BRACE = re.compile(r'[{}]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\r\n", " ").replace("\\\n", " ")


def skip_group(text, position, where):
    depth = 1
    for match in BRACE.finditer(text, position):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise SystemExit(f"cell_models: unbalanced braces in {where}")


def parse_arguments(text, position, where):
    arguments = []
    while True:
        while text[position].isspace():
            position += 1
        if text[position] == ")":
            return arguments, position + 1
        match = ARGUMENT.match(text, position)
        if not match:
            raise SystemExit(f"cell_models: bad argument list in {where} near "
                             f"{text[position:position + 40]!r}")
        arguments.append(unquote(match.group(1)))
        position = match.end()


def parse_body(text, position, group, where):
    while True:
        while position < len(text) and (text[position].isspace() or text[position] == ";"):
            position += 1
        if position >= len(text):
            return position
        if text[position] == "}":
            return position + 1
        match = STATEMENT.match(text, position)
        if not match:
            raise SystemExit(f"cell_models: cannot read {where} near {text[position:position + 40]!r}")
        name, kind = match.group(1), match.group(2)
        position = match.end()
        if kind == ":":
            value = VALUE.match(text, position)
            group.attributes[name] = unquote(value.group(1))
            position = value.end()
            continue
        arguments, position = parse_arguments(text, position, where)
        while position < len(text) and text[position] in " \t\r\n":
            position += 1
        if position < len(text) and text[position] == "{":
            if name in KEEP_GROUPS:
                child = Group(name, arguments)
                position = parse_body(text, position + 1, child, where)
                group.groups.append(child)
            else:
                position = skip_group(text, position + 1, where)
        else:
            group.attributes.setdefault(name, arguments)


def read_library(path):
    text = read_text(path)
    top = Group("file", [])
    parse_body(text, 0, top, str(path))
    libraries = top.children("library")
    if len(libraries) != 1:
        raise SystemExit(f"cell_models: {path} holds {len(libraries)} libraries")
    return libraries[0]


# =============================================================================
# Boolean expressions
# =============================================================================

# Liberty precedence, loosest first: OR (+ |), AND (* & or a space), XOR (^),
# then inversion (! before, ' after).
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w.\[\]]*)|([01])|(.))")


class Expression:
    def __init__(self, operator, operands=(), name=None):
        self.operator = operator
        self.operands = list(operands)
        self.name = name

    def variables(self, found=None):
        found = [] if found is None else found
        if self.operator == "var":
            if self.name not in found:
                found.append(self.name)
        for operand in self.operands:
            operand.variables(found)
        return found

    def occurrences(self):
        if self.operator == "var":
            return [self.name]
        names = []
        for operand in self.operands:
            names.extend(operand.occurrences())
        return names

    def verilog(self, rename=lambda name: name):
        if self.operator == "var":
            return rename(self.name)
        if self.operator == "const":
            return "1'b1" if self.name else "1'b0"
        if self.operator == "not":
            return "~" + self.operands[0].verilog(rename)
        symbol = {"and": " & ", "or": " | ", "xor": " ^ "}[self.operator]
        return "(" + symbol.join(operand.verilog(rename) for operand in self.operands) + ")"


class ExpressionParser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                break
            position = match.end()
            if match.group(1):
                self.tokens.append(("var", match.group(1)))
            elif match.group(2):
                self.tokens.append(("const", int(match.group(2))))
            elif match.group(3) and not match.group(3).isspace():
                self.tokens.append(("op", match.group(3)))
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", None)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        expression = self.parse_or()
        if self.peek()[0] != "end":
            raise ValueError(f"unexpected {self.peek()[1]!r} in {self.text!r}")
        return expression

    def parse_or(self):
        operands = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            operands.append(self.parse_and())
        return operands[0] if len(operands) == 1 else Expression("or", operands)

    def parse_and(self):
        operands = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in (("op", "*"), ("op", "&")):
                self.take()
                operands.append(self.parse_xor())
            elif token[0] in ("var", "const") or token in (("op", "!"), ("op", "(")):
                operands.append(self.parse_xor())
            else:
                break
        return operands[0] if len(operands) == 1 else Expression("and", operands)

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else Expression("xor", operands)

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            expression = Expression("not", [self.parse_unary()])
        else:
            expression = self.parse_primary()
        while self.peek() == ("op", "'"):
            self.take()
            expression = Expression("not", [expression])
        return expression

    def parse_primary(self):
        kind, value = self.take()
        if kind == "var":
            return Expression("var", name=value)
        if kind == "const":
            return Expression("const", name=value)
        if (kind, value) == ("op", "("):
            expression = self.parse_or()
            if self.take() != ("op", ")"):
                raise ValueError(f"missing ) in {self.text!r}")
            return expression
        raise ValueError(f"unexpected {value!r} in {self.text!r}")


def parse_expression(text):
    return ExpressionParser(text).parse()


# =============================================================================
# Truth tables and exact four-state forms
# =============================================================================

# A ternary input vector is one of 3^n, digit i being the value of variable i
# (0, 1 or 2 for X). A signal over all vectors is held in two bit masks, one
# of the vectors in which it can be 0 and one of those in which it can be 1.

def ternary_masks(count):
    size = 3 ** count
    masks = []
    for index in range(count):
        can_zero = can_one = 0
        stride = 3 ** index
        for vector in range(size):
            digit = (vector // stride) % 3
            if digit != 1:
                can_zero |= 1 << vector
            if digit != 0:
                can_one |= 1 << vector
        masks.append((can_zero, can_one))
    return masks, (1 << size) - 1


def kleene(expression, names, masks, full):
    operator = expression.operator
    if operator == "var":
        return masks[names.index(expression.name)]
    if operator == "const":
        return (0, full) if expression.name else (full, 0)
    values = [kleene(operand, names, masks, full) for operand in expression.operands]
    if operator == "not":
        return values[0][1], values[0][0]
    zero, one = values[0]
    for other_zero, other_one in values[1:]:
        if operator == "and":
            zero, one = zero | other_zero, one & other_one
        elif operator == "or":
            zero, one = zero & other_zero, one | other_one
        else:
            zero, one = (zero & other_zero) | (one & other_one), (zero & other_one) | (one & other_zero)
    return zero, one


def binary_value(expression, assignment):
    operator = expression.operator
    if operator == "var":
        return assignment[expression.name]
    if operator == "const":
        return expression.name
    values = [binary_value(operand, assignment) for operand in expression.operands]
    if operator == "not":
        return 1 - values[0]
    if operator == "and":
        return int(all(values))
    if operator == "or":
        return int(any(values))
    result = 0
    for value in values:
        result ^= value
    return result


def truth_table(expression, names):
    table = []
    for minterm in range(2 ** len(names)):
        assignment = {name: (minterm >> index) & 1 for index, name in enumerate(names)}
        table.append(binary_value(expression, assignment))
    return table


def exact_masks(table, names, masks, full):
    """The vectors in which some completion of the X inputs gives 0, and 1."""
    can = [0, 0]
    for minterm, value in enumerate(table):
        cover = full
        for index in range(len(names)):
            cover &= masks[index][(minterm >> index) & 1]
        can[value] |= cover
    return can[0], can[1]


def prime_implicants(table, count):
    """Cubes (care mask, value) of every prime implicant of the ones."""
    cubes = {((1 << count) - 1, minterm) for minterm, value in enumerate(table) if value}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        ordered = sorted(cubes)
        by_mask = {}
        for cube in ordered:
            by_mask.setdefault(cube[0], []).append(cube)
        for mask, group in by_mask.items():
            present = set(group)
            for care, value in group:
                for bit in range(count):
                    if care & (1 << bit) and not value & (1 << bit):
                        partner = (care, value | (1 << bit))
                        if partner in present:
                            merged.add((care & ~(1 << bit), value))
                            used.add((care, value))
                            used.add(partner)
        primes |= cubes - used
        cubes = merged
    return sorted(primes, key=lambda cube: (-bin(cube[0]).count("1"), cube))


def sum_of_primes(table, names):
    count = len(names)
    if not any(table):
        return Expression("const", name=0)
    if all(table):
        return Expression("const", name=1)
    terms = []
    for care, value in prime_implicants(table, count):
        literals = []
        for index, name in enumerate(names):
            if care & (1 << index):
                literal = Expression("var", name=name)
                if not value & (1 << index):
                    literal = Expression("not", [literal])
                literals.append(literal)
        terms.append(literals[0] if len(literals) == 1 else Expression("and", literals))
    return terms[0] if len(terms) == 1 else Expression("or", terms)


class ExactFunction:
    """A Boolean function and a Verilog form of it that is exact in four states."""

    def __init__(self, expression, names=None):
        self.source = expression
        self.names = names if names is not None else expression.variables()
        self.table = truth_table(expression, self.names)
        occurrences = expression.occurrences()
        if len(occurrences) == len(set(occurrences)):
            # A formula that reads each variable once is exact as written.
            self.form = expression
            self.rewritten = False
            return
        masks, full = ternary_masks(len(self.names))
        if kleene(expression, self.names, masks, full) == exact_masks(self.table, self.names, masks, full):
            self.form = expression
            self.rewritten = False
        else:
            self.form = sum_of_primes(self.table, self.names)
            self.rewritten = True
            if kleene(self.form, self.names, masks, full) != exact_masks(self.table, self.names, masks, full):
                raise SystemExit(f"cell_models: no exact form found for {expression.verilog()}")

    def verilog(self, rename=lambda name: name):
        return self.form.verilog(rename)


def function_of_table(names, table):
    """An exact function given by its truth table over names."""
    form = sum_of_primes(table, names)
    return ExactFunction(form, names)


# =============================================================================
# Cell models
# =============================================================================

class CellError(Exception):
    pass


def pin_groups(cell):
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.arguments:
                pins.append((name, group))
        elif group.kind in ("bus", "bundle", "ff_bank", "latch_bank"):
            raise CellError(f"{group.kind} groups are not modelled")
    return pins


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def async_level(cell_group, attribute):
    text = cell_group.get(attribute)
    return ExactFunction(parse_expression(text)) if text else None


def both_value(group, attribute, where):
    text = group.get(attribute)
    if text is None:
        return None
    if text in ("L", "H", "X"):
        return text
    raise CellError(f"{where}: {attribute} {text} is not modelled")


BOTH_VERILOG = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


class CellModel:
    def __init__(self, cell):
        self.name = cell.arguments[0]
        self.inputs = []
        self.outputs = []
        self.internal = []
        self.lines = []
        self.functions = []
        self.both_clear_preset = {}
        pins = pin_groups(cell)
        for name, group in pins:
            direction = group.get("direction")
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs.append((name, group))
            elif direction == "internal":
                self.internal.append(name)
            elif direction == "inout":
                raise CellError("inout pins are not modelled")
        if cell.get("clock_gating_integrated_cell") and not cell.children("statetable"):
            raise CellError("clock gate without a statetable is not modelled")
        for group in cell.groups:
            if group.kind == "ff":
                self.add_ff(group)
            elif group.kind == "latch":
                self.add_latch(group)
            elif group.kind == "statetable":
                self.add_statetable(group)
        for name, group in self.outputs:
            text = group.get("function") or group.get("state_function")
            if group.get("three_state"):
                raise CellError(f"three-state pin {name} is not modelled")
            if not text:
                raise CellError(f"output {name} has no function")
            function = ExactFunction(parse_expression(text))
            self.functions.append((name, function))
            self.lines.append(f"  assign {verilog_name(name)} = {function.verilog(verilog_name)};")

    # ff: edge-triggered state with asynchronous clear and preset
    def add_ff(self, group):
        state, complement = group.arguments[:2]
        where = f"{self.name} ff"
        if group.get("clocked_on_also"):
            raise CellError("clocked_on_also is not modelled")
        clock = ExactFunction(parse_expression(group.get("clocked_on")))
        next_state = ExactFunction(parse_expression(group.get("next_state")))
        clear = async_level(group, "clear")
        preset = async_level(group, "preset")
        both_state = both_value(group, "clear_preset_var1", where) or "X"
        both_complement = both_value(group, "clear_preset_var2", where) or "X"
        self.functions += [(f"{state}.clocked_on", clock), (f"{state}.next_state", next_state)]
        self.both_clear_preset[state] = both_state
        lines = self.lines
        lines.append(f"  reg {state};")
        lines.append(f"  reg {state}_clock_last;")
        lines.append(f"  reg {state}_value;")
        lines.append(f"  wire {state}_clock = {clock.verilog(verilog_name)};")
        lines.append(f"  wire {state}_next = {next_state.verilog(verilog_name)};")
        events = [f"{state}_clock"]
        if clear:
            self.functions.append((f"{state}.clear", clear))
            lines.append(f"  wire {state}_clear = {clear.verilog(verilog_name)};")
            events.append(f"{state}_clear")
        if preset:
            self.functions.append((f"{state}.preset", preset))
            lines.append(f"  wire {state}_preset = {preset.verilog(verilog_name)};")
            events.append(f"{state}_preset")
        lines.append("")

        # A clock change that may be a rising edge (0 to X, X to 1) keeps the
        # state only where the next state equals it.
        lines.append(f"  always @({' or '.join(events)}) begin")
        lines.append(f"    {state}_value = {state};")
        lines.append(f"    if ({state}_clock !== {state}_clock_last) begin")
        lines.append(f"      if ({state}_clock_last === 1'b0 && {state}_clock === 1'b1) begin")
        lines.append(f"        {state}_value = {state}_next;")
        lines.append(f"      end else if ({state}_clock_last !== 1'b1 && {state}_clock !== 1'b0 && {state} !== {state}_next) begin")
        lines.append(f"        {state}_value = 1'bx;")
        lines.append("      end")
        lines.append("    end")
        self.add_async(state, clear, preset, both_state)
        lines.append(f"    {state} <= {state}_value;")
        lines.append(f"    {state}_clock_last = {state}_clock;")
        lines.append("  end")
        lines.append("")
        if clear and preset:
            lines.append(f"  wire {complement} = ({state}_clear & {state}_preset) ? "
                         f"{BOTH_VERILOG[both_complement]} : ~{state};")
        else:
            lines.append(f"  wire {complement} = ~{state};")

    # Clear and preset levels override the clock. A level at X leaves the
    # state only where both outcomes agree.
    def add_async(self, state, clear, preset, both_state):
        lines = self.lines
        if clear and preset:
            both = BOTH_VERILOG[both_state]
            lines.append(f"    if ({state}_clear === 1'b1 && {state}_preset === 1'b1) begin")
            lines.append(f"      {state}_value = {both};")
            lines.append(f"    end else if ({state}_clear === 1'b1) begin")
            if both_state == "L":
                lines.append(f"      {state}_value = 1'b0;")
            else:
                lines.append(f"      {state}_value = ({state}_preset === 1'b0) ? 1'b0 : 1'bx;")
            lines.append(f"    end else if ({state}_preset === 1'b1) begin")
            if both_state == "H":
                lines.append(f"      {state}_value = 1'b1;")
            else:
                lines.append(f"      {state}_value = ({state}_clear === 1'b0) ? 1'b1 : 1'bx;")
            lines.append("    end else begin")
            lines.append(f"      if ({state}_clear !== 1'b0 && {state}_value !== 1'b0) {state}_value = 1'bx;")
            lines.append(f"      if ({state}_preset !== 1'b0 && {state}_value !== 1'b1) {state}_value = 1'bx;")
            lines.append("    end")
        elif clear:
            lines.append(f"    if ({state}_clear === 1'b1) begin")
            lines.append(f"      {state}_value = 1'b0;")
            lines.append(f"    end else if ({state}_clear !== 1'b0 && {state}_value !== 1'b0) begin")
            lines.append(f"      {state}_value = 1'bx;")
            lines.append("    end")
        elif preset:
            lines.append(f"    if ({state}_preset === 1'b1) begin")
            lines.append(f"      {state}_value = 1'b1;")
            lines.append(f"    end else if ({state}_preset !== 1'b0 && {state}_value !== 1'b1) begin")
            lines.append(f"      {state}_value = 1'bx;")
            lines.append("    end")

    # latch: level-sensitive state, written as one exact next-state function
    def add_latch(self, group):
        state, complement = group.arguments[:2]
        where = f"{self.name} latch"
        enable = parse_expression(group.get("enable"))
        data = parse_expression(group.get("data_in"))
        clear = group.get("clear")
        preset = group.get("preset")
        both_state = both_value(group, "clear_preset_var1", where) or "X"
        both_complement = both_value(group, "clear_preset_var2", where) or "X"
        clear_expression = parse_expression(clear) if clear else Expression("const", name=0)
        preset_expression = parse_expression(preset) if preset else Expression("const", name=0)
        names = []
        for expression in (enable, data, clear_expression, preset_expression):
            expression.variables(names)
        names.append(state)
        table = []
        for minterm in range(2 ** len(names)):
            assignment = {name: (minterm >> index) & 1 for index, name in enumerate(names)}
            clearing = binary_value(clear_expression, assignment)
            presetting = binary_value(preset_expression, assignment)
            if clearing and presetting:
                if both_state == "X":
                    raise CellError("latch with clear_preset_var1 X is not modelled")
                value = int(both_state == "H")
            elif clearing:
                value = 0
            elif presetting:
                value = 1
            elif binary_value(enable, assignment):
                value = binary_value(data, assignment)
            else:
                value = assignment[state]
            table.append(value)
        self.add_level_state(state, names, table)
        clearing = ExactFunction(clear_expression, clear_expression.variables()) if clear else None
        presetting = ExactFunction(preset_expression, preset_expression.variables()) if preset else None
        if clearing and presetting:
            self.lines.append(f"  wire {complement} = ({clearing.verilog(verilog_name)} & "
                              f"{presetting.verilog(verilog_name)}) ? {BOTH_VERILOG[both_complement]} : ~{state};")
        else:
            self.lines.append(f"  wire {complement} = ~{state};")

    # statetable: level-sensitive rows of L, H, - and N only
    def add_statetable(self, group):
        inputs = group.arguments[0].split()
        nodes = group.arguments[1].split()
        if len(nodes) != 1:
            raise CellError("statetable with more than one node is not modelled")
        node = nodes[0]
        rows = []
        for row in group.get("table", "").split(","):
            if not row.strip():
                continue
            parts = [part.split() for part in row.split(":")]
            if len(parts) != 3 or len(parts[0]) != len(inputs) or len(parts[1]) != 1 or len(parts[2]) != 1:
                raise CellError(f"statetable row {row.strip()!r} is not modelled")
            for symbol in parts[0] + parts[1]:
                if symbol not in ("L", "H", "-"):
                    raise CellError(f"statetable symbol {symbol} is not modelled")
            if parts[2][0] not in ("L", "H", "N"):
                raise CellError(f"statetable next state {parts[2][0]} is not modelled")
            rows.append((parts[0], parts[1][0], parts[2][0]))
        names = inputs + [node]
        table = []
        for minterm in range(2 ** len(names)):
            values = [(minterm >> index) & 1 for index in range(len(names))]
            result = None
            for row_inputs, row_state, row_next in rows:
                symbols = row_inputs + [row_state]
                if all(symbol == "-" or int(symbol == "H") == value for symbol, value in zip(symbols, values)):
                    result = values[-1] if row_next == "N" else int(row_next == "H")
                    break
            if result is None:
                raise CellError(f"statetable leaves {dict(zip(names, values))} open")
            table.append(result)
        self.add_level_state(node, names, table)

    def add_level_state(self, state, names, table):
        function = function_of_table(names, table)
        self.functions.append((f"{state}.next", function))
        self.lines.append(f"  reg {state};")
        self.lines.append(f"  wire {state}_next = {function.verilog(verilog_name)};")
        self.lines.append("")
        self.lines.append(f"  always @({state}_next) begin")
        self.lines.append(f"    {state} <= {state}_next;")
        self.lines.append("  end")
        self.lines.append("")

    def verilog(self, prefix=""):
        ports = [name for name, _ in self.outputs] + self.inputs
        text = [f"module {prefix}{self.name} ({', '.join(verilog_name(port) for port in ports)});"]
        for name, _ in self.outputs:
            text.append(f"  output {verilog_name(name)};")
        for name in self.inputs:
            text.append(f"  input {verilog_name(name)};")
        text.append("")
        text.extend(self.lines)
        while text[-1] == "":
            text.pop()
        text.append("endmodule")
        return "\n".join(text) + "\n"


def physical_cell(cell):
    """A cell without signal pins (tap, filler, decap) gets an empty module."""
    return not any(group.get("direction") in ("input", "output", "inout")
                   for group in cell.children("pin"))


def build_models(library_files, log=print):
    models = []
    skipped = []
    for path in library_files:
        library = read_library(path)
        for cell in library.children("cell"):
            name = cell.arguments[0]
            if physical_cell(cell):
                models.append((name, f"module {name} ();\nendmodule\n", None))
                continue
            try:
                model = CellModel(cell)
            except (CellError, ValueError) as error:
                skipped.append((name, str(error)))
                continue
            models.append((name, None, model))
        log(f"cell_models: {path.name}: {len(library.children('cell'))} cells")
    return models, skipped


# =============================================================================
# Output
# =============================================================================

def write_models(models, skipped, output, prefix=""):
    names = set()
    text = ["// Four-state models of the ASAP7 cells, written from the kit's Liberty files.",
            "// Generated at build time, never edited. The time scale also serves the",
            "// netlists compiled after this file.", "", "`timescale 1ns/1ps", ""]
    rewritten = []
    for name, empty, model in models:
        if name in names:
            raise SystemExit(f"cell_models: cell {name} is defined twice")
        names.add(name)
        if model is None:
            text.append(empty.replace(f"module {name}", f"module {prefix}{name}"))
            continue
        text.append("`celldefine")
        text.append(model.verilog(prefix).rstrip("\n"))
        text.append("`endcelldefine")
        text.append("")
        rewritten += [f"{name}/{pin}" for pin, function in model.functions if function.rewritten]
    for name, reason in skipped:
        text.append(f"// {name} has no model: {reason}")
    output.parent.mkdir(parents=True, exist_ok=True)
    temporary = output.with_suffix(output.suffix + ".part")
    temporary.write_text("\n".join(text) + "\n")
    os.replace(temporary, output)
    return rewritten


def main():
    parser = argparse.ArgumentParser(description="Write four-state Verilog models of the kit's cells.")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty file to read in place of the kit's set (repeatable)")
    parser.add_argument("--prefix", default="", help="prefix of every module name")
    parser.add_argument("-o", "--output", required=True, type=Path)
    arguments = parser.parse_args()

    files = [Path(name) for name in arguments.lib] or kit_libraries(arguments.flow_home)
    models, skipped = build_models(files)
    rewritten = write_models(models, skipped, arguments.output, arguments.prefix)

    print(f"cell_models: {len(models)} cells written to {arguments.output}, "
          f"{len(rewritten)} functions rewritten as prime sums, {len(skipped)} cells without a model")
    for name, reason in skipped:
        print(f"cell_models: no model for {name}: {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
