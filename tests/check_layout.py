#!/usr/bin/env python3
# =============================================================================
# check_layout.py -- routed layouts against their scan, Vt and size targets
# =============================================================================

import argparse
import collections
import json
import os
import re
import sys
from pathlib import Path

import numpy

from check_floorplan import (FILL_CELL, KIT_LEFS, LANE_COUNT, LANE_ESTIMATE, LANE_INSTANCES, LATCH,
                             SCAN_CHAINS, SCAN_FLOP, SIZE_GROWTH, SIZE_TOLERANCE, TAP_CELL, TOP_ESTIMATE, TOP_INSTANCES,
                             UNIT_ESTIMATE, UNIT_INSTANCES,
                             CheckError, Layout, Library, bus_base, count_instances, percent)

# =============================================================================
# Targets
# =============================================================================

SLVT_SHARE         = 0.25
CHAIN_SPREAD       = 0.01
SCAN_LINK_LIMIT    = 40.0
LANE_INSERTION_PS  = 250.0
SPARE_REACH_LIMIT  = 25.0

# Revision 3.0 may grow the unit by 1% at most over revision 2.0's 267,121
# instances as placed.
UNIT_CEILING       = 269792

SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
LANE_NAME = re.compile(r"^u_lane\d+$")


# =============================================================================
# Connectivity of a routed DEF
# =============================================================================

ROUTE_LINE = re.compile(r"\n\s+(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD|RECT|POLYGON|VIA)|NEW)\b[^\n;]*")


class Netlist(Layout):
    """A DEF read for its cells, pins and nets. The wiring is dropped before
    the words are split, since a routed DEF holds millions of them."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.sections = {}
        self.rows = []
        self.tracks = []
        self.die = None
        self.dbu = None
        self.design = None
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"{path}: {error.strerror}")
        for section in ("SPECIALNETS", "NETS"):
            start = text.find(f"\n{section} ")
            end = text.find(f"\nEND {section}", start)
            if start >= 0 and end > start:
                text = text[:start] + ROUTE_LINE.sub("", text[start:end]) + text[end:]
        words = [word for word in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text) if word[0] != "#"]
        self.read(words)
        self.read_components()
        self.read_pins()
        self.blockages = []
        self.via_layers = {}
        self.read_wiring()
        self.net_of = {pair: net for net, pairs in self.connections.items() for pair in pairs}

    def routes(self, entry, special):
        return []

    def pin_direction(self, instance, pin):
        return self.master(self.components[instance])["pins"].get(pin, {}).get("direction")

    def driver(self, net):
        """The instance output on a net, or else its input port"""
        pairs = self.connections.get(net, [])
        drivers = [(instance, pin) for instance, pin in pairs
                   if instance != "PIN" and self.pin_direction(instance, pin) == "OUTPUT"]
        if not drivers:
            drivers = [pair for pair in pairs if pair[0] == "PIN"]
        if len(drivers) != 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def location(self, pair):
        instance, pin = pair
        if instance == "PIN":
            shapes = self.pins[pin]["shapes"]
            if not shapes:
                raise CheckError(f"port {pin} is not placed")
            rect = shapes[0][1]
        else:
            rect = self.pin_box(self.components[instance], pin)
        return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2


# =============================================================================
# Scan chains
# =============================================================================

def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == direction]


def kind(layout, instance):
    """flop, latch, lane, repeater or other"""
    component = layout.components[instance]
    name = component["master"]
    if SCAN_FLOP.match(name):
        return "flop"
    if LATCH.match(name):
        return "latch"
    master = layout.master(component)
    if master["class"] == "BLOCK":
        return "lane" if LANE_NAME.match(instance) else "other"
    if len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1:
        return "repeater"
    return "other"


def scan_sinks(layout):
    """Every pin that takes scan data, with the element that it feeds."""
    sinks = []
    for name, component in layout.components.items():
        role = kind(layout, name)
        if role == "flop":
            sinks.append(((name, "SI"), name))
        elif role == "latch":
            sinks.append(((name, "D"), name))
        elif role == "lane":
            for pin in layout.master(component)["pins"]:
                if bus_base(pin)[0] == "scan_in":
                    sinks.append(((name, pin), (name, pin)))
    for name in layout.pins:
        if bus_base(name)[0] == "scan_out":
            sinks.append((("PIN", name), ("PIN", name)))
    return sinks


def pin_name(element):
    if isinstance(element, str):
        return element
    return element[1] if element[0] == "PIN" else "/".join(element)


def trace_back(layout, sink):
    """The scan element that drives a sink, through buffers and inverters."""
    net = layout.net_of.get(sink)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source = layout.driver(net)
        if source[0] == "PIN" or kind(layout, source[0]) != "repeater":
            return source
        master = layout.master(layout.components[source[0]])
        net = layout.net_of.get((source[0], signal_pins(master, "INPUT")[0]))
    raise CheckError(f"scan input {pin_name(sink)} is not driven")


def links(layout):
    """Each scan element's successors, and every link between two elements
    as (microns, source, sink)."""
    following = {}
    found = []
    for sink, element in scan_sinks(layout):
        source = trace_back(layout, sink)
        if source[0] != "PIN" and kind(layout, source[0]) in ("flop", "latch"):
            origin = source[0]
        else:
            origin = source
        following.setdefault(origin, []).append((sink, element))
        start, end = layout.location(source), layout.location(sink)
        distance = layout.microns(abs(start[0] - end[0]) + abs(start[1] - end[1]))
        found.append((distance, pin_name(source), pin_name(sink)))
    return following, found


def chains(layout, following, lane_chains=None, members=None):
    """Each chain from its scan_in port as (input, output, flops). A lane
    that the chain passes adds the flops of its own chain from that input.
    Members, if given, gets the scan_in port of every element passed."""
    found = []
    visited = set()
    inputs = sorted((name for name in layout.pins if bus_base(name)[0] == "scan_in"),
                    key=lambda name: bus_base(name)[1])
    for port in inputs:
        current = ("PIN", port)
        flops = 0
        while True:
            nexts = following.get(current, [])
            if len(nexts) != 1:
                raise CheckError(f"chain from {port} has {len(nexts)} successors "
                                 f"after {pin_name(current)}")
            sink, element = nexts[0]
            if element in visited:
                raise CheckError(f"chain from {port} meets {pin_name(element)} again")
            visited.add(element)
            if members is not None:
                members[element] = port
            if sink[0] == "PIN":
                found.append((port, sink[1], flops))
                break
            role = kind(layout, sink[0])
            if role == "lane":
                if lane_chains is None or sink[1] not in lane_chains:
                    raise CheckError(f"no lane chain enters at {sink[1]}")
                exit_pin, lane_flops = lane_chains[sink[1]]
                flops += lane_flops
                current = (sink[0], exit_pin)
            else:
                flops += role == "flop"
                current = element

    stray = [name for name, component in layout.components.items()
             if SCAN_FLOP.match(component["master"]) and name not in visited]
    if stray:
        raise CheckError(f"{len(stray):,} scan flops on no chain, such as {stray[0]}")
    return found


# =============================================================================
# Spare cells
# =============================================================================

# Kinds of a spare module with their masters and counts. The flop is left
# free for repair, so any scan flop may stand in its place.
SPARE_KINDS = (
    ("inv",   "INVx1_ASAP7_75t_L",   2),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2),
    ("nor2",  "NOR2x1_ASAP7_75t_L",  2),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1),
    ("ao22",  "AO22x1_ASAP7_75t_L",  1),
    ("xor2",  "XOR2x1_ASAP7_75t_L",  1),
    ("buf",   "BUFx4_ASAP7_75t_L",   1),
    ("flop",  "SDFHx1_ASAP7_75t_L",  1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
)
SPARE_MASTERS  = {name: master for name, master, _ in SPARE_KINDS}
SPARE_SUFFIXES = [name if count == 1 else f"{name}_{index}"
                  for name, _, count in SPARE_KINDS for index in range(count)]
SPARE_TIES     = ("tiehi", "tielo")
SPARE_CELL     = re.compile(r"^spare_(\d{2})_(" + "|".join(SPARE_SUFFIXES) + r")$")
TIE_CELL       = re.compile(r"^TIE(HI|LO)x")
CLOCK_GATE     = re.compile(r"^ICGx")
CLOCK_PORTS    = ("clk", "reg_clk")


def plain(name):
    return name.replace("\\", "")


def spare_cells(layout):
    """Every spare cell as (module, kind, instance), and the cells that carry
    a spare's name without fitting the module's pattern."""
    found = []
    stray = []
    for name in layout.components:
        bare = plain(name)
        if not bare.startswith("spare_"):
            continue
        match = SPARE_CELL.match(bare)
        if not match:
            stray.append(bare)
            continue
        kind_name = re.sub(r"_\d$", "", match.group(2))
        found.append((f"spare_{match.group(1)}", kind_name, name))
    if not found:
        raise CheckError("no spare cells")
    return found, stray


def faults(problems):
    return f"{len(problems)} fault{'s' if len(problems) > 1 else ''}, such as {problems[0]}"


def centre(layout, instance):
    box = layout.box(layout.components[instance])
    return layout.microns((box[0] + box[2]) / 2), layout.microns((box[1] + box[3]) / 2)


def output_drivers(layout, net):
    return [(instance, pin) for instance, pin in layout.connections.get(net, [])
            if instance != "PIN" and layout.pin_direction(instance, pin) == "OUTPUT"]


def clock_root(layout, instance):
    """The clock port that reaches a register through buffers, inverters and
    clock gates, or a sentence on where the trace stopped."""
    net = layout.net_of.get((instance, "CLK"))
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        pairs = layout.connections.get(net, [])
        drivers = output_drivers(layout, net) or [pair for pair in pairs if pair[0] == "PIN"]
        if len(drivers) != 1:
            return None, f"clock net {net} has {len(drivers)} drivers"
        source, pin = drivers[0]
        if source == "PIN":
            return pin, None
        master_name = layout.components[source]["master"]
        if CLOCK_GATE.match(master_name):
            net = layout.net_of.get((source, "CLK"))
        elif kind(layout, source) == "repeater":
            net = layout.net_of.get((source, signal_pins(layout.master(layout.components[source]), "INPUT")[0]))
        else:
            return None, f"clock from {plain(source)}/{pin}, a {master_name}"
    return None, "clock not driven" if net is None else f"clock loop at {net}"


# -----------------------------------------------------------------------------
# Spare checks of either level
# -----------------------------------------------------------------------------

def spare_count(layout):
    cells, stray = spare_cells(layout)
    modules = {}
    for module, kind_name, instance in cells:
        modules.setdefault(module, []).append((kind_name, instance))
    problems = [f"{name} is no spare cell" for name in stray]

    numbers = sorted(int(module[6:]) for module in modules)
    problems += [f"spare_{number:02d} is missing" for number in range(numbers[-1] + 1)
                 if number not in numbers]
    expected = set(SPARE_SUFFIXES)
    spread = 0.0
    for module, module_cells in sorted(modules.items()):
        names = {plain(instance)[len(module) + 1:] for _, instance in module_cells}
        problems += [f"{module} has no {name}" for name in sorted(expected - names)]
        for kind_name, instance in module_cells:
            master_name = layout.components[instance]["master"]
            if master_name != SPARE_MASTERS[kind_name] and not (kind_name == "flop" and SCAN_FLOP.match(master_name)):
                problems.append(f"{plain(instance)} is a {master_name}")
        points = numpy.array([centre(layout, instance) for _, instance in module_cells])
        spread = max(spread, float(numpy.max(numpy.hypot(*(points - points.mean(axis=0)).T))))

    counts = {name: 0 for name, _, _ in SPARE_KINDS}
    for _, kind_name, _ in cells:
        counts[kind_name] += 1
    figure = f"{len(modules)} modules: " + ", ".join(f"{name} {count}" for name, count in counts.items())
    figure += f", cells within {spread:.1f} um of their module's centre"
    if problems:
        figure += f", {faults(problems)}"
    return not problems, figure, f"modules from spare_00 without a gap, each with its {len(SPARE_SUFFIXES)} cells"


def spares_in_use(layout, cells):
    """Spare gates whose output a metal change has connected to logic."""
    used = set()
    for _, kind_name, instance in cells:
        if kind_name in SPARE_TIES or kind_name == "flop":
            continue
        for pin in signal_pins(layout.master(layout.components[instance]), "OUTPUT"):
            net = layout.net_of.get((instance, pin))
            if net is not None and any(pair != (instance, pin) for pair in layout.connections[net]):
                used.add(instance)
    return used


def spare_ties(layout):
    """Free spares have every input tied. A spare in use may take logic on
    its inputs, each driven by one cell, and keeps the rest tied."""
    cells, _ = spare_cells(layout)
    used = spares_in_use(layout, cells)
    tied = driven = 0
    problems = []
    for _, kind_name, instance in cells:
        if kind_name in SPARE_TIES:
            continue
        master = layout.master(layout.components[instance])
        pins = ["D"] if kind_name == "flop" else signal_pins(master, "INPUT")
        for pin in pins:
            net = layout.net_of.get((instance, pin))
            drivers = output_drivers(layout, net) if net else []
            ties = [layout.components[source]["master"] for source, _ in drivers]
            value = TIE_CELL.match(ties[0]) if len(ties) == 1 else None
            if value and (kind_name != "flop" or value.group(1) == "LO"):
                tied += 1
            elif instance in used and len(drivers) == 1:
                driven += 1
            elif net is None:
                problems.append(f"{plain(instance)}/{pin} is unconnected")
            else:
                problems.append(f"{plain(instance)}/{pin} is on {plain(net)}, driven by "
                                f"{', '.join(ties) if ties else 'no cell'}")
    if not tied and not problems:
        raise CheckError("no spare inputs")
    figure = f"{tied:,} of {tied + driven + len(problems):,} inputs tied"
    if used:
        figure += f", {driven} driven by logic on {len(used)} spares in use"
    if problems:
        figure += f", {len(problems)} not, such as {problems[0]}"
    return not problems, figure, "free gate inputs on a TIEHI or TIELO, flop D on a TIELO"


def spare_outputs(layout):
    """A free spare gate's output drives nothing. A gate in use drives logic
    and takes logic on one input at least, since with every input tied it
    would drive a constant."""
    cells, _ = spare_cells(layout)
    unconnected = floating = 0
    loaded = []
    problems = []
    for _, kind_name, instance in cells:
        if kind_name in SPARE_TIES or kind_name == "flop":
            continue
        master = layout.master(layout.components[instance])
        for pin in signal_pins(master, "OUTPUT"):
            net = layout.net_of.get((instance, pin))
            if net is None:
                unconnected += 1
                continue
            loads = [pair for pair in layout.connections[net] if pair != (instance, pin)]
            if not loads:
                floating += 1
                continue
            loaded.append(f"{plain(instance)}/{pin} drives {len(loads)} pins on {plain(net)}")
            inputs = [layout.net_of.get((instance, name)) for name in signal_pins(master, "INPUT")]
            if not any(net and not any(TIE_CELL.match(layout.components[source]["master"])
                                       for source, _ in output_drivers(layout, net)) for net in inputs):
                problems.append(f"{plain(instance)}/{pin} drives {plain(net)} with every input tied")
    if not unconnected + floating + len(loaded):
        raise CheckError("no spare gate outputs")
    figure = f"{unconnected + floating + len(loaded):,} outputs, {unconnected:,} unconnected, " \
             f"{floating:,} on a net without load"
    if loaded:
        figure += f", {len(loaded)} in use, such as {loaded[0]}"
    if problems:
        figure += f", {faults(problems)}"
    return not problems, figure, "free gate outputs without load, gates in use with a logic input"


def spare_flops(layout, members, chain_error):
    cells, _ = spare_cells(layout)
    flops = [instance for _, kind_name, instance in cells if kind_name == "flop"]
    if not flops:
        raise CheckError("no spare flops")
    roots = {}
    problems = []
    chained = set()
    for instance in flops:
        if instance in members:
            chained.add(members[instance])
        else:
            problems.append(f"{plain(instance)} is on no chain")
        root, fault = clock_root(layout, instance)
        if root in CLOCK_PORTS:
            roots[root] = roots.get(root, 0) + 1
        else:
            problems.append(f"{plain(instance)} {fault or f'is clocked from port {root}'}")
    figure = f"{len(flops)} flops on {len(chained)} chains, clocked from " + \
             ", ".join(f"{port} {count}" for port, count in sorted(roots.items()))
    if chain_error:
        problems.append(chain_error)
    if problems:
        figure += f", {faults(problems)}"
    return not problems, figure, f"each on a scan chain, clocked from {' or '.join(CLOCK_PORTS)} through the tree"


def spare_reach(layout):
    """The largest distance from a logic cell to the nearest spare of a kind,
    over all kinds, by brute force over the spares of each kind."""
    cells, _ = spare_cells(layout)
    spare_names = {instance for _, _, instance in cells}
    logic = []
    for name, component in layout.components.items():
        master_name = component["master"]
        if name in spare_names or TAP_CELL.match(master_name) or FILL_CELL.match(master_name):
            continue
        if layout.master(component)["class"] != "CORE":
            continue
        logic.append(name)
    if not logic:
        raise CheckError("no logic cells")
    points = numpy.array([centre(layout, name) for name in logic])

    worst = None
    worst_manhattan = None
    for kind_name, _, _ in SPARE_KINDS:
        spares = numpy.array([centre(layout, instance) for _, spare_kind, instance in cells if spare_kind == kind_name])
        if not len(spares):
            raise CheckError(f"no spare {kind_name}")
        dx = numpy.abs(points[:, 0:1] - spares[:, 0])
        dy = numpy.abs(points[:, 1:2] - spares[:, 1])
        euclid = numpy.hypot(dx, dy).min(axis=1)
        manhattan = (dx + dy).min(axis=1)
        index = int(euclid.argmax())
        if worst is None or euclid[index] > worst[0]:
            worst = (float(euclid[index]), kind_name, logic[index])
        if worst_manhattan is None or manhattan.max() > worst_manhattan[0]:
            worst_manhattan = (float(manhattan.max()), kind_name)
    distance, kind_name, name = worst
    x, y = centre(layout, name)
    figure = (f"{kind_name} {distance:.2f} um from {plain(name)} at ({x:.2f}, {y:.2f}) over {len(logic):,} cells, "
              f"Manhattan {worst_manhattan[0]:.2f} um ({worst_manhattan[1]}) for information")
    return distance <= SPARE_REACH_LIMIT, figure, f"every kind within {SPARE_REACH_LIMIT:.0f} um"


# =============================================================================
# Checks
# =============================================================================

class Context:
    def __init__(self, arguments):
        self.arguments = arguments
        self.cache = {}

    def load(self, key, build):
        if key not in self.cache:
            try:
                self.cache[key] = (True, build())
            except CheckError as error:
                self.cache[key] = (False, error)
        loaded, value = self.cache[key]
        if not loaded:
            raise CheckError(str(value))
        return value

    def library(self):
        def build():
            library = Library()
            for name in KIT_LEFS:
                library.read(Path(self.arguments.platform) / name)
            if self.arguments.lane_lef:
                library.read(self.arguments.lane_lef)
            return library
        return self.load("library", build)

    def lane(self):
        return self.load("lane", lambda: Netlist(self.arguments.lane, self.library()))

    def top(self):
        return self.load("top", lambda: Netlist(self.arguments.top, self.library()))

    def lane_links(self):
        return self.load("lane links", lambda: links(self.lane()))

    def top_links(self):
        return self.load("top links", lambda: links(self.top()))

    def lane_chains(self):
        return self.load("lane chains", lambda: chains(self.lane(), self.lane_links()[0]))

    def top_chains(self):
        def build():
            lane_chains = {entry: (exit_pin, flops) for entry, exit_pin, flops in self.lane_chains()}
            return chains(self.top(), self.top_links()[0], lane_chains)
        return self.load("top chains", build)

    def members(self, level):
        """The chain of every scan element that the walk reaches, and the
        walk's error, if any, kept for the spare flops."""
        def build():
            members = {}
            try:
                if level == "lane":
                    chains(self.lane(), self.lane_links()[0], members=members)
                else:
                    lane_chains = {entry: (exit_pin, flops) for entry, exit_pin, flops in self.lane_chains()}
                    chains(self.top(), self.top_links()[0], lane_chains, members)
            except CheckError as error:
                return members, str(error)
            return members, None
        return self.load(f"{level} members", build)


CHECKS = []


def check(key, level):
    def register(function):
        CHECKS.append((key, level, function))
        return function
    return register


def slvt_share(layout, skip_masters=()):
    cells = slvt = 0
    for component in layout.components.values():
        master = component["master"]
        if master in skip_masters or TAP_CELL.match(master) or FILL_CELL.match(master):
            continue
        cells += 1
        slvt += bool(SLVT_CELL.search(master))
    if not cells:
        raise CheckError("no cells")
    share = slvt / cells
    return share <= SLVT_SHARE, f"{percent(share)} ({slvt:,} of {cells:,} cells)", \
        f"at most {percent(SLVT_SHARE)}"


def chain_lengths(found):
    lengths = [flops for _, _, flops in found]
    if len(lengths) != SCAN_CHAINS:
        raise CheckError(f"{len(lengths)} chains")
    spread = (max(lengths) - min(lengths)) / max(lengths)
    figure = f"{min(lengths):,} to {max(lengths):,} flops, {percent(spread)} apart"
    return spread <= CHAIN_SPREAD, figure, f"{SCAN_CHAINS} chains within {percent(CHAIN_SPREAD)}"


def longest_link(found):
    distance, source, sink = max(found)
    figure = f"{distance:.2f} um, {source} to {sink}"
    return distance <= SCAN_LINK_LIMIT, figure, f"at most {SCAN_LINK_LIMIT:.0f} um"


def plan(count, target, estimate, figure):
    """Growth past the corrected plan fails, and so does a level far below it."""
    passed = target * (1.0 - SIZE_TOLERANCE) <= count <= target * (1.0 + SIZE_GROWTH)
    bounds = f"{target:,} + {100 * SIZE_GROWTH:.0f} % - {100 * SIZE_TOLERANCE:.0f} %"
    return passed, f"{figure}, estimate {estimate:,}", bounds


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

@check("lane.slvt_share", "lane")
def lane_slvt_share(context):
    return slvt_share(context.lane())


@check("lane.chain_lengths", "lane")
def lane_chain_lengths(context):
    return chain_lengths(context.lane_chains())


@check("lane.scan_links", "lane")
def lane_scan_links(context):
    return longest_link(context.lane_links()[1])


@check("lane.clock_insertion", "lane")
def lane_clock_insertion(context):
    path = context.arguments.clock_report
    if not path:
        raise CheckError("no clock report given")
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if path.endswith(".json"):
        figures = json.loads(text).get("figures", {})
        if "clock_latency_ns" not in figures:
            raise CheckError(f"{path} gives no clock_latency_ns")
        insertion = 1000.0 * float(figures["clock_latency_ns"])
        source = "the lane's own run"
    else:
        rows = [line.split("\t") for line in text.splitlines() if line.strip() and line[0] != "#"]
        values = [float(row[7]) for row in rows if len(row) == 8 and row[0] == "clk"
                  and row[1].startswith("u_lane") and row[7] != "--"]
        if len(values) != LANE_COUNT:
            raise CheckError(f"{path} gives the insertion of {len(values)} lanes")
        insertion = max(values)
        source = f"worst of {len(values)} lanes, flat"
    figure = f"{insertion:.1f} ps ({source})"
    return insertion < LANE_INSERTION_PS, figure, f"under {LANE_INSERTION_PS:.0f} ps"


@check("lane.instances", "lane")
def lane_instances(context):
    cells, taps, _, macros = count_instances(context.lane())
    count = cells - macros + taps
    return plan(count, LANE_INSTANCES, LANE_ESTIMATE, f"{count:,} with {taps:,} taps")


@check("lane.spares", "lane")
def lane_spares(context):
    return spare_count(context.lane())


@check("lane.spare_ties", "lane")
def lane_spare_ties(context):
    return spare_ties(context.lane())


@check("lane.spare_outputs", "lane")
def lane_spare_outputs(context):
    return spare_outputs(context.lane())


@check("lane.spare_flops", "lane")
def lane_spare_flops(context):
    return spare_flops(context.lane(), *context.members("lane"))


@check("lane.spare_reach", "lane")
def lane_spare_reach(context):
    return spare_reach(context.lane())


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

def lane_masters(context):
    return {component["master"] for name, component in context.top().components.items()
            if LANE_NAME.match(name)}


@check("top.slvt_share", "top")
def top_slvt_share(context):
    return slvt_share(context.top(), lane_masters(context))


@check("top.chain_lengths", "top")
def top_chain_lengths(context):
    return chain_lengths(context.top_chains())


@check("top.scan_links", "top")
def top_scan_links(context):
    return longest_link(context.top_links()[1])


@check("top.instances", "top")
def top_instances(context):
    cells, taps, _, macros = count_instances(context.top(), skip_masters=lane_masters(context))
    count = cells - macros + taps
    return plan(count, TOP_INSTANCES, TOP_ESTIMATE, f"{count:,} with {taps:,} taps")


@check("unit.instances", "top")
def unit_instances(context):
    lanes = [name for name in context.top().components if LANE_NAME.match(name)]
    lane_cells, lane_taps, _, lane_macros = count_instances(context.lane())
    top_cells, top_taps, _, top_macros = count_instances(context.top(), skip_masters=lane_masters(context))
    lane_count = lane_cells - lane_macros + lane_taps
    top_count = top_cells - top_macros + top_taps
    total = len(lanes) * lane_count + top_count
    figure = f"{total:,} = {len(lanes)} x {lane_count:,} + {top_count:,}"
    return plan(total, UNIT_INSTANCES, UNIT_ESTIMATE, figure)


def instance_class(layout, name, component):
    master = component["master"]
    if TAP_CELL.match(master):
        return "taps"
    if layout.master(component)["class"] == "BLOCK":
        return "macros"
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("ICG"):
        return "clock gates"
    if LATCH.match(master):
        return "latches"
    if re.match(r"(clkbuf|clkload|clknet)", name):
        return "clock"
    if re.match(r"hold\d", name) or master.startswith("HB"):
        return "hold"
    return "logic"


def instance_classes(layout, skip_masters=()):
    """Placed instances by class, taps and macros counted apart."""
    classes = collections.Counter()
    for name, component in layout.components.items():
        master = component["master"]
        if master in skip_masters or FILL_CELL.match(master):
            continue
        classes[instance_class(layout, name, component)] += 1
    return classes


@check("unit.instance_ceiling", "top")
def unit_instance_ceiling(context):
    lane_masters_set = lane_masters(context)
    lane_count = sum(1 for name in context.top().components if LANE_NAME.match(name))
    lane = instance_classes(context.lane())
    top = instance_classes(context.top(), skip_masters=lane_masters_set)
    unit = collections.Counter()
    for key in set(lane) | set(top):
        unit[key] = lane_count * lane[key] + top[key]
    total = sum(count for key, count in unit.items() if key != "macros")
    ceiling = context.arguments.unit_ceiling
    order = ["logic", "hold", "clock", "clock gates", "latches", "spares", "taps"]
    parts = ", ".join(f"{key} {unit[key]:,} ({lane_count} x {lane[key]:,} + {top[key]:,})" for key in order)
    return total <= ceiling, f"{total:,}: {parts}", f"at most {ceiling:,}"


@check("top.spares", "top")
def top_spares(context):
    return spare_count(context.top())


@check("top.spare_ties", "top")
def top_spare_ties(context):
    return spare_ties(context.top())


@check("top.spare_outputs", "top")
def top_spare_outputs(context):
    return spare_outputs(context.top())


@check("top.spare_flops", "top")
def top_spare_flops(context):
    return spare_flops(context.top(), *context.members("top"))


@check("top.spare_reach", "top")
def top_spare_reach(context):
    return spare_reach(context.top())


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan, Vt and size targets on routed DEFs.")
    parser.add_argument("--lane", required=True, help="routed lane DEF")
    parser.add_argument("--top", help="routed top DEF; the top's checks run in place of the lane's")
    parser.add_argument("--lane-lef", help="lane abstract that the top was built with")
    parser.add_argument("--clock-report", help="flat timing's clock.tsv or the lane's report.json")
    parser.add_argument("--platform",
                        default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--unit-ceiling", type=int, default=UNIT_CEILING,
                        help="bound on the unit's instances as placed")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="CHECK",
                        help="pass only if this check fails or misses")
    arguments = parser.parse_args()

    context = Context(arguments)
    level = "top" if arguments.top else "lane"
    results = {}
    for key, check_level, function in CHECKS:
        if check_level != level:
            continue
        try:
            status, figure, target = function(context)
            if status is True or status is False:
                status = "PASS" if status else "FAIL"
        except CheckError as error:
            status, figure, target = "FAIL", f"cannot be evaluated: {error}", ""
        except Exception as error:
            status, figure, target = "FAIL", f"cannot be evaluated: {type(error).__name__} {error}", ""
        results[key] = status
        line = f"{status:<5} {key:<22} {figure}"
        print(line + (f"  [target: {target}]" if target else ""), flush=True)

    failed = [key for key, status in results.items() if status == "FAIL"]
    missed = [key for key, status in results.items() if status == "MISS"]
    exit_status = 1 if failed else 0
    if arguments.expect_fail:
        exit_status = 0
        for key in arguments.expect_fail:
            rejected = results.get(key, "PASS") != "PASS"
            print(f"{'rejected as expected' if rejected else 'NOT REJECTED'}: {key}")
            if not rejected:
                exit_status = 1
    summary = f"{len(results) - len(failed) - len(missed)} passed, {len(failed)} failed"
    if missed:
        summary += f", {len(missed)} off the plan: {', '.join(missed)}"
    print(summary)
    return exit_status


if __name__ == "__main__":
    sys.exit(main())
