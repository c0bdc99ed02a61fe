#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Buses that carry one slice a port, and those that carry one slice a request lane.
PORT_BUSES = ("mac_rx_", "mac_cred_", "xbar_tx_")
LANE_BUSES = ("sched_req_", "sched_gnt_")
PORTS = 8
LANES = 4


def fail(message):
    print(f"cluster_pins: {message}", file=sys.stderr)
    sys.exit(2)


# DEF PINS
def read_pins(path):
    die = None
    units = None
    design = None
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if design is None and line.startswith("DESIGN "):
                design = line.split()[1]
            elif units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    fields = text.split()
                    current = {"name": fields[1], "direction": None, "use": "SIGNAL", "layer": None, "at": None}
                    pins.append(current)
                    for key in ("DIRECTION", "USE"):
                        if key in fields:
                            current[key.lower()] = fields[fields.index(key) + 1]
                elif current is not None:
                    found = re.search(r"\+ LAYER (\S+)", text)
                    if found and current["layer"] is None:
                        current["layer"] = found.group(1)
                    found = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if found and current["at"] is None:
                        current["at"] = (int(found.group(2)), int(found.group(3)))
    if design != "ipp_cluster":
        fail(f"{path} is a DEF of {design}, not of ipp_cluster")
    if die is None or units is None:
        fail(f"{path} has no DIEAREA or UNITS")
    if not pins:
        fail(f"{path} has no PINS section")
    return die, units, pins


def edge_of(at, die):
    x, y = at
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def group_of(name):
    bus = bus_of(name)
    for prefix in PORT_BUSES + LANE_BUSES + ("ring_in_", "ring_out_"):
        if bus.startswith(prefix):
            return prefix
    return bus


# TABLES
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines)


def um(value, units):
    return f"{value / units:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF of ipp_cluster")
    parser.add_argument("--shown", help="path to print for the DEF in the text")
    parser.add_argument("-o", "--output", help="reStructuredText file to write (default: standard output)")
    args = parser.parse_args()

    die, units, pins = read_pins(args.def_file)
    signal = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    missing = [pin["name"] for pin in signal if pin["at"] is None or pin["layer"] is None]
    if missing:
        fail(f"{len(missing)} pins are not placed, for example {missing[0]}")

    widths = defaultdict(int)
    for pin in signal:
        widths[bus_of(pin["name"])] += 1

    # EDGE AND LAYER
    by_edge = defaultdict(lambda: defaultdict(int))
    for pin in signal:
        by_edge[(edge_of(pin["at"], die), pin["layer"])][pin["direction"].lower()] += 1
    edge_rows = []
    for (edge, layer) in sorted(by_edge, key=lambda key: ("north", "south", "west", "east").index(key[0])):
        counts = by_edge[(edge, layer)]
        edge_rows.append([edge, layer, str(counts.get("input", 0)), str(counts.get("output", 0)),
                          str(sum(counts.values()))])
    edge_rows.append(["all", "", str(sum(int(row[2]) for row in edge_rows)),
                      str(sum(int(row[3]) for row in edge_rows)), str(len(signal))])

    # BUS SPANS
    spans = {}
    for pin in signal:
        edge = edge_of(pin["at"], die)
        group = group_of(pin["name"])
        bus = bus_of(pin["name"])
        if group in PORT_BUSES:
            slice_name = f"port {bit_of(pin['name']) // (widths[bus] // PORTS)}"
        elif group in LANE_BUSES:
            slice_name = f"lane {bit_of(pin['name']) // (widths[bus] // LANES)}"
        else:
            slice_name = ""
        key = (edge, group, slice_name, pin["layer"])
        along = pin["at"][0] if edge in ("north", "south") else pin["at"][1]
        entry = spans.setdefault(key, {"count": 0, "low": along, "high": along, "positions": []})
        entry["count"] += 1
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
        entry["positions"].append(along)

    def order(key):
        edge, group, slice_name, layer = key
        number = int(slice_name.split()[1]) if slice_name else -1
        return (("north", "south", "west", "east").index(edge), group, number, layer)

    span_rows = []
    for key in sorted(spans, key=order):
        edge, group, slice_name, layer = key
        entry = spans[key]
        positions = sorted(set(entry["positions"]))
        steps = [b - a for a, b in zip(positions, positions[1:])]
        pitch = f"{min(steps) / units:.3f}" if steps else ""
        span = um(entry["low"], units)
        if entry["high"] != entry["low"]:
            span += f" to {um(entry['high'], units)}"
        span_rows.append([edge, f"``{group}``", slice_name, layer, str(entry["count"]), span, pitch])

    shown = args.shown or args.def_file
    text = [
        f"Die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um, {len(signal)} signal pins "
        f"(``scripts/cluster_pins.py`` on ``{shown}``).",
        "",
        list_table("Cluster pins by edge and layer", ["edge", "layer", "inputs", "outputs", "pins"], edge_rows),
        "",
        list_table("Cluster pins by bus, in um along the edge (x on north and south, y on west)",
                   ["edge", "bus", "slice", "layer", "pins", "span (um)", "closest pitch (um)"], span_rows),
        "",
    ]
    output = "\n".join(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(output)
    else:
        print(output)


if __name__ == "__main__":
    main()
