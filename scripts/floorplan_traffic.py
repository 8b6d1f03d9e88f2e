#!/usr/bin/env python3
"""Spine wire lengths of the routed top, weighted by the workload run's traffic."""

import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

SLICES = 8
NEAR = SLICES // 2
UNITS = 1000.0

WEST_UNITS = ["u_walk_input", "u_dispatch", "u_response_input", "u_coalescer", "u_broadcast", "u_register_file"]
STATIONS = ["u_walk_station", "u_fill_station", "u_miss_station", "u_config_station",
            "u_lane_station_0", "u_lane_station_1"]
COLUMN_UNITS = [f"u_merge_{column}" for column in range(4)] + [f"u_lane_output_{column}" for column in range(4)]
UNITS_OF_INTEREST = WEST_UNITS + STATIONS + COLUMN_UNITS

PIN_GROUPS = {"walk": "walk_data", "fill": "fill_data", "miss": "miss_key", "record": "interaction_data",
              "config": "config_data"}
TOP_PORTS = {"walk": "walk_data", "response": "resp_data", "request": "req_data"}
BITS = {"walk": 192, "fill": 192, "miss": 43, "record": 160, "config": 36, "west walk": 192,
        "west response": 192, "west request": 64}

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_NAME = re.compile(r"^\s*- (\S+) \+ NET")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
TRAFFIC = re.compile(r"^traffic (\S+) (.+) (\d+)$")


def centroid(points):
    count = len(points)
    return (sum(x for x, _ in points) / count, sum(y for _, y in points) / count)


def bus_name(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def read_def(path):
    unit_points = defaultdict(list)
    slices = {}
    pins = defaultdict(list)
    die = None
    section = None
    pin = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / UNITS, numbers[3] / UNITS)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orientation = match.groups()
                point = (int(x) / UNITS, int(y) / UNITS)
                if master == "twe_slice":
                    slices[int(name.rsplit("_", 1)[1])] = (point, orientation)
                    continue
                unit = name.split(".", 1)[0]
                if unit in UNITS_OF_INTEREST:
                    unit_points[unit].append(point)
            elif section == "pins":
                match = PIN_NAME.match(line)
                if match:
                    pin = bus_name(match.group(1))
                    continue
                match = PIN_PLACE.search(line)
                if match and pin:
                    pins[pin].append((int(match.group(1)) / UNITS, int(match.group(2)) / UNITS))
    missing = [unit for unit in UNITS_OF_INTEREST if unit not in unit_points]
    if die is None or missing or len(slices) != SLICES:
        sys.exit(f"floorplan_traffic: {path} lacks the die, units {missing} or slices ({len(slices)} found)")
    return die, {unit: centroid(points) for unit, points in unit_points.items()}, slices, pins


def read_lef(path):
    size = None
    groups = defaultdict(list)
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = bus_name(words[1])
            elif words[:1] == ["RECT"] and pin in PIN_GROUPS.values():
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                groups[pin].append(((x1 + x2) / 2, (y1 + y2) / 2))
            elif words[:1] == ["END"] and len(words) > 1 and bus_name(words[1]) == pin:
                pin = None
    if size is None or any(name not in groups for name in PIN_GROUPS.values()):
        sys.exit(f"floorplan_traffic: {path} lacks the size or a pin group")
    return size, {name: centroid(points) for name, points in groups.items()}


def read_traffic(path):
    traffic = defaultdict(dict)
    for line in Path(path).read_text().splitlines():
        match = TRAFFIC.match(line.strip())
        if match:
            phase, key, value = match.groups()
            traffic[phase][key] = int(value)
    phases = ["warm-up", "measured"]
    if any(phase not in traffic or "cycles" not in traffic[phase] for phase in phases):
        sys.exit(f"floorplan_traffic: {path} has no traffic lines for both phases")
    return traffic


def place_pin(origin, orientation, size, point):
    x, y = point
    if orientation == "N":
        return (origin[0] + x, origin[1] + y)
    if orientation == "FS":
        return (origin[0] + x, origin[1] + size[1] - y)
    sys.exit(f"floorplan_traffic: slice orientation {orientation} not handled")


def link_lengths(units, slice_pins, ports, lane_ports, stations=True, straight=False):
    """Length in um of each link, per slice, and of the west links shared by all. A straight
    link runs from its first point to its last, past every unit on its way."""

    def path_length(points):
        if straight:
            points = [points[0], points[-1]]
        return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))

    lengths = {}
    for s in range(SLICES):
        far = stations and s >= NEAR
        column = s // 2
        pins = slice_pins[s]
        lengths[("walk", s)] = path_length([units["u_dispatch"]] + ([units["u_walk_station"]] if far else [])
                                           + [pins["walk_data"]])
        lengths[("fill", s)] = path_length([units["u_broadcast"]] + ([units["u_fill_station"]] if far else [])
                                           + [pins["fill_data"]])
        lengths[("miss", s)] = path_length([pins["miss_key"]] + ([units["u_miss_station"]] if far else [])
                                           + [units["u_coalescer"]])
        lengths[("config", s)] = path_length([units["u_register_file"]] + ([units["u_config_station"]] if far else [])
                                             + [pins["config_data"]])
        lane_path = [pins["interaction_data"], units[f"u_merge_{column}"]]
        if stations and column < 2:
            lane_path.append(units[f"u_lane_station_{column}"])
        lane_path += [units[f"u_lane_output_{column}"], lane_ports[column]]
        lengths[("record", s)] = path_length(lane_path)
    lengths[("west walk", None)] = path_length([ports["walk"], units["u_walk_input"], units["u_dispatch"]])
    lengths[("west response", None)] = path_length([ports["response"], units["u_response_input"],
                                                    units["u_coalescer"], units["u_broadcast"]])
    lengths[("west request", None)] = path_length([units["u_coalescer"], ports["request"]])
    return lengths


def link_traffic(phase):
    """Transfers on each link in one phase. Walks and records per slice are not seen at the ports
    apart from the interaction counters, so a column's walks are split evenly between its slices."""
    transfers = {}
    for s in range(SLICES):
        column = s // 2
        walks = phase[f"walk column {column}"] / 2
        transfers[("walk", s)] = walks
        transfers[("fill", s)] = phase[f"miss slice {s}"]
        transfers[("miss", s)] = phase[f"miss slice {s}"]
        transfers[("record", s)] = phase[f"interaction slice {s}"] + walks
        transfers[("config", s)] = phase["opening config"]
    transfers[("west walk", None)] = sum(phase[f"walk column {column}"] for column in range(4))
    transfers[("west response", None)] = phase["response west"]
    transfers[("west request", None)] = phase["request west"]
    return transfers


def weighted(lengths, transfers, cycles, position=None, kinds=None):
    """Bit-millimetres per 1000 cycles; position maps a slice to the place it takes."""
    total = 0.0
    for (link, s), count in transfers.items():
        if kinds is not None and link not in kinds:
            continue
        place = s if position is None or s is None else position[s]
        total += count * BITS[link] * lengths[(link, place)] / 1000.0
    return total * 1000.0 / cycles


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--lef", required=True, help="slice abstract")
    parser.add_argument("--log", required=True, help="log of the testbench's workload run")
    parser.add_argument("--output", required=True, help="generated reStructuredText tables")
    parser.add_argument("--source", default="", help="run and commit that the inputs came from")
    arguments = parser.parse_args()

    die, units, slices, top_pins = read_def(arguments.def_path)
    size, slice_pin_groups = read_lef(arguments.lef)
    traffic = read_traffic(arguments.log)

    ports = {link: centroid(top_pins[name]) for link, name in TOP_PORTS.items()}
    lane_ports = [centroid(top_pins[f"lane{column}_data"]) for column in range(4)]

    def pins_of(orientations):
        return {s: {name: place_pin(slices[s][0], orientations[s], size, point)
                    for name, point in slice_pin_groups.items()} for s in range(SLICES)}

    built_orientation = {s: slices[s][1] for s in range(SLICES)}
    as_built = link_lengths(units, pins_of(built_orientation), ports, lane_ports)

    # Upper row placed unmirrored, so its ports face away from the spine
    unmirrored = link_lengths(units, pins_of({s: "N" for s in range(SLICES)}), ports, lane_ports)

    # Dispatch, merger, broadcast and registers at mid-die on the spine, fed from the west edge
    middle = dict(units)
    for unit in WEST_UNITS:
        middle[unit] = (die[0] / 2, units[unit][1])
    hub = link_lengths(middle, pins_of(built_orientation), ports, lane_ports, stations=False)

    straight = link_lengths(units, pins_of(built_orientation), ports, lane_ports, straight=True)

    out = [f".. Generated by scripts/floorplan_traffic.py from {arguments.source}; rerun it, never edit.", ""]

    out.append(f"Unit positions (um), the centroid of each unit's cells, on a die of {die[0]:.1f} x {die[1]:.1f} um:")
    out.append("")
    rows = [[unit, f"{units[unit][0]:.1f}", f"{units[unit][1]:.1f}"] for unit in UNITS_OF_INTEREST]
    rows += [[f"port {name}", f"{point[0]:.1f}", f"{point[1]:.1f}"] for name, point in ports.items()]
    rows += [[f"port lane{column}", f"{point[0]:.1f}", f"{point[1]:.1f}"] for column, point in enumerate(lane_ports)]
    out += table(["Unit", "x", "y"], rows, [40, 30, 30])

    out.append("Link lengths (um), Manhattan, through the stations on each path:")
    out.append("")
    rows = []
    for s in range(SLICES):
        rows.append([f"{s}", f"{slices[s][1]}"] + [f"{as_built[(link, s)]:.0f}"
                                                   for link in ["walk", "fill", "miss", "record", "config"]])
    out += table(["Slice", "Orientation", "Walk", "Fill", "Miss", "Record", "Config"], rows, [10, 14, 12, 12, 12, 14, 12])
    rows = []
    phases = ["warm-up", "measured"]
    transfers = {phase: link_traffic(traffic[phase]) for phase in phases}
    for link in ["walk", "fill", "miss", "record", "config"]:
        for phase in phases:
            counts = [transfers[phase][(link, s)] for s in range(SLICES)]
            rows.append([link, phase] + [f"{count:g}" for count in counts])
    out.append("Transfers per link (cycles: warm-up " + f"{traffic['warm-up']['cycles']}, measured "
               f"{traffic['measured']['cycles']}):")
    out.append("")
    out += table(["Link", "Phase"] + [f"Slice {s}" for s in range(SLICES)], rows, [12, 10] + [9] * 8)

    rows = [[link, f"{as_built[(link, None)]:.0f}", f"{transfers['warm-up'][(link, None)]:g}",
             f"{transfers['measured'][(link, None)]:g}"] for link in ["west walk", "west response", "west request"]]
    out.append("West links, shared by all slices:")
    out.append("")
    out += table(["Link", "Length (um)", "Warm-up", "Measured"], rows, [25, 25, 25, 25])

    rows = []
    for kinds in [["walk", "west walk"], ["fill", "west response"], ["miss", "west request"], ["record"], ["config"]]:
        rows.append([" and ".join(kinds)] + [f"{weighted(as_built, transfers[phase], traffic[phase]['cycles'], kinds=kinds):,.0f}"
                                             for phase in phases])
    out.append("Traffic-weighted length as built by kind of link, bit-mm per 1000 cycles:")
    out.append("")
    out += table(["Links", "Warm-up", "Measured"], rows, [40, 30, 30])

    # Slice order: each slice keeps its own traffic and takes another slice's place
    measured = transfers["measured"]
    cycles = traffic["measured"]["cycles"]
    orders = [(weighted(as_built, measured, cycles, dict(enumerate(order))), order)
              for order in itertools.permutations(range(SLICES))]
    best = min(orders)
    worst = max(orders)

    rows = []
    reference = {phase: weighted(as_built, transfers[phase], traffic[phase]["cycles"]) for phase in phases}
    alternatives = [("As built", as_built, None), ("Upper row unmirrored", unmirrored, None),
                    ("Dispatch, merger and broadcast at mid-die", hub, None),
                    ("Every link straight from end to end", straight, None)]
    for name, lengths, position in alternatives:
        values = [weighted(lengths, transfers[phase], traffic[phase]["cycles"], position) for phase in phases]
        rows.append([name] + [f"{value:,.0f} ({value / reference[phase]:.3f})"
                              for value, phase in zip(values, phases)])
    for name, (_, order) in [("Best slice order", best), ("Worst slice order", worst)]:
        position = dict(enumerate(order))
        values = [weighted(as_built, transfers[phase], traffic[phase]["cycles"], position) for phase in phases]
        rows.append([f"{name}, slices 0 to 7 in the places of {' '.join(str(place) for place in order)}"]
                    + [f"{value:,.0f} ({value / reference[phase]:.4f})" for value, phase in zip(values, phases)])
    out.append("Traffic-weighted length, bit-mm per 1000 cycles (ratio to as built):")
    out.append("")
    out += table(["Floorplan", "Warm-up", "Measured"], rows, [40, 30, 30])

    Path(arguments.output).write_text("\n".join(out))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
