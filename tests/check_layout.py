#!/usr/bin/env python3
# =============================================================================
# check_layout.py -- routed layouts against their scan, Vt and size targets
# =============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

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


def chains(layout, following, lane_chains=None):
    """Each chain from its scan_in port as (input, output, flops). A lane
    that the chain passes adds the flops of its own chain from that input."""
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
