#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

EPSILON = 1e-6
PROJECT = os.path.realpath(os.path.join(os.path.dirname(__file__), ".."))
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
BUSES = ("mac_rx", "mac_cred", "xbar_tx", "sched_req", "sched_gnt", "tw", "ring", "scan", "reset", "test")


def fail(message):
    print(f"bus_tracks: {message}", file=sys.stderr)
    print(f"BUS TRACKS FAIL: cannot build the table ({message})", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# FLOORPLAN SETTINGS
def read_settings(path, names):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in names:
        if name not in settings:
            fail(f"{path} does not set {name}")
    return settings


# RTL PORT WIDTHS
def read_parameters(path):
    parameters = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", read_text(path)):
        parameters[name] = evaluate(value, parameters, path)
    return parameters


def evaluate(expression, parameters, path):
    text = re.sub(r"\$clog2\s*\(([^()]*)\)", lambda match: str((evaluate(match.group(1), parameters, path) - 1).bit_length()),
                  expression)
    text = re.sub(r"[A-Za-z_]\w*", lambda match: str(parameters.get(match.group(0), f"@{match.group(0)}")), text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        fail(f"cannot evaluate '{expression.strip()}' in {path}")
    return int(eval(text.replace("/", "//")))


def read_ports(path, module, parameters):
    text = read_text(path)
    header = re.search(rf"\bmodule\s+{module}\b.*?\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path} has no port list for {module}")
    ports = {}
    for direction, packed, name in re.findall(
            r"\b(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header.group(1)):
        width = 1
        if packed:
            high, low = packed[1:-1].split(":")
            width = evaluate(high, parameters, path) - evaluate(low, parameters, path) + 1
        ports[name] = (direction, width)
    if not ports:
        fail(f"{path} declares no ports for {module}")
    return ports


def port_bus(name):
    if name in ("clk", "ring_clk"):
        return "clock"
    if name in ("rst_n", "ring_rst_n"):
        return "reset"
    if name in ("scan_en", "test_mode"):
        return "test"
    if name.startswith(("scan_in", "scan_out")):
        return "scan"
    if name == "tw_credit":
        return "tw"
    for bus in BUSES:
        if name.startswith(bus + "_"):
            return bus
    return None


def bus_widths(ports):
    widths = Counter()
    for name, (direction, width) in ports.items():
        bus = port_bus(name)
        if bus and bus != "clock":
            widths[bus] += width
    return widths


# TECHNOLOGY
def read_layers(path):
    text = read_text(path)
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        values = {}
        for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
            match = re.search(rf"^\s*{key}\s+(\S+)", body, re.M)
            if match:
                values[key] = match.group(1)
        if len(values) == 4:
            layers[name] = (values["DIRECTION"], float(values["PITCH"]), float(values["WIDTH"]), float(values["SPACING"]))
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.M | re.S):
        shapes = []
        for layer, rects in re.findall(r"^\s*LAYER\s+(\S+)\s*;(.*?)(?=^\s*LAYER|\Z)", body, re.M | re.S):
            for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                shapes.append((layer, *map(float, rect.split())))
        vias[name] = shapes
    return layers, vias


def read_partition_lef(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        fail(f"{path} gives no SIZE for the partition")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if rect:
            left, bottom, right, top = map(float, rect.groups())
            pins[name] = ((left + right) / 2, (bottom + top) / 2)
    if not pins:
        fail(f"{path} has no partition pins")
    return float(size.group(1)), float(size.group(2)), pins


# DEF
def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def read_def_vias(text, scale, vias):
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.M | re.S)
    if not match:
        return
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", match.group(1), re.M | re.S):
        shapes = [(layer, *(int(value) / scale for value in corners))
                  for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
        if rule:
            numbers = {}
            for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2), ("OFFSET", 4)):
                found = re.search(rf"\+\s*{key}((?:\s+-?\d+){{{count}}})", body)
                numbers[key] = [int(value) for value in found.group(1).split()] if found else None
            if not numbers["CUTSIZE"] or not numbers["CUTSPACING"] or not numbers["ENCLOSURE"]:
                fail(f"via {name} has an incomplete rule")
            rows, columns = numbers["ROWCOL"] or (1, 1)
            array_width = columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers["CUTSPACING"][0]
            array_height = rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1]
            offset = numbers["OFFSET"] or (0, 0, 0, 0)
            enclosure = numbers["ENCLOSURE"]
            for index, layer in enumerate(rule.groups()):
                half_x = array_width / 2 + enclosure[2 * index]
                half_y = array_height / 2 + enclosure[2 * index + 1]
                shift_x, shift_y = offset[2 * index], offset[2 * index + 1]
                shapes.append((layer, (shift_x - half_x) / scale, (shift_y - half_y) / scale,
                               (shift_x + half_x) / scale, (shift_y + half_y) / scale))
        vias[name] = shapes


def wire_shapes(statement, scale, vias, default_width=None):
    """Boxes of one routing statement: (layer, left, bottom, right, top, kind)."""
    words = statement.split()
    if not words:
        return []
    layer = words[0]
    width = default_width
    if len(words) > 1 and re.fullmatch(r"\d+", words[1]):
        width = int(words[1]) / scale
    shapes = []
    previous = None
    virtual = False
    for point_x, point_y, rect, via in re.findall(
            r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)|RECT\s*\(([^)]*)\)|(?<![\w+])([A-Za-z]\w*)(?=\s|$)", statement):
        if rect and previous:
            left, bottom, right, top = (int(value) / scale for value in rect.split())
            shapes.append((layer, previous[0] + left, previous[1] + bottom, previous[0] + right, previous[1] + top, "patch"))
            continue
        if via in ORIENTATIONS:
            continue
        if via == "VIRTUAL":
            virtual = True
            continue
        if via and previous:
            if via not in vias:
                fail(f"unknown via or keyword {via} in '{statement.strip()[:80]}'")
            for via_layer, left, bottom, right, top in vias[via]:
                shapes.append((via_layer, previous[0] + left, previous[1] + bottom, previous[0] + right, previous[1] + top, "via"))
            continue
        if not point_x:
            continue
        x = previous[0] if point_x == "*" else int(point_x) / scale
        y = previous[1] if point_y == "*" else int(point_y) / scale
        if previous and (x, y) != previous and width and not virtual:
            half = width / 2
            shapes.append((layer, min(previous[0], x) - half, min(previous[1], y) - half,
                           max(previous[0], x) + half, max(previous[1], y) + half, "wire"))
        previous = (x, y)
        virtual = False
    return shapes


def read_def(path, layers, vias):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    design = {"path": path, "scale": scale, "die": [int(value) / scale for value in die.groups()]}
    vias = dict(vias)
    read_def_vias(text, scale, vias)

    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        tracks[(layer, axis)].extend(int(start) / scale + index * int(step) / scale for index in range(int(count)))
    design["tracks"] = {key: sorted(set(values)) for key, values in tracks.items()}

    components = {}
    for name, master, body in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        if place:
            components[name] = (master, int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    design["components"] = components

    pins = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", section(text, "PINS", path), re.M | re.S):
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if place:
            pins[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    design["pins"] = pins

    special = []
    for net_text in re.split(r"^\s*-\s+", section(text, "SPECIALNETS", path), flags=re.M)[1:]:
        for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", net_text)[1:]:
            statement = re.sub(r"\+\s*SHAPE\s+\w+|\+\s*MASK\s+\d+", " ", statement.split(";")[0])
            special.extend(wire_shapes(statement, scale, vias))
        for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", net_text):
            special.append((layer, *(int(value) / scale for value in corners), "patch"))
    design["special"] = special

    nets = {}
    wires = {}
    for net_text in re.split(r"^\s*-\s+", section(text, "NETS", path), flags=re.M)[1:]:
        name = net_text.split()[0]
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)\b", net_text)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        shapes = []
        for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", net_text)[1:]:
            statement = re.sub(r"\+\s*(?:USE|SOURCE|WEIGHT|SHAPE)\s+\S+|\+\s*MASK\s+\d+|\bTAPER\b", " ", statement.split(";")[0])
            first = statement.split()[0] if statement.split() else None
            if first in layers:
                shapes.extend(wire_shapes(statement, scale, vias, layers[first][2]))
        if shapes:
            wires[name] = shapes
    design["nets"] = nets
    design["wires"] = wires
    return design


# FLOORPLAN
def floorplan(design, port_settings, cluster_settings, partition_size):
    width, height = partition_size
    die = [float(value) for value in port_settings["DIE_AREA"].split()]
    if abs(die[2] - die[0] - width) > 0.001 or abs(die[3] - die[1] - height) > 0.001:
        fail(f"the partition abstract is {width} x {height} um, its settings give {die[2] - die[0]} x {die[3] - die[1]} um")

    partitions = {}
    for name, (master, x, y, orientation) in design["components"].items():
        match = re.fullmatch(r"u_port(\d+)", name)
        if master == "ipp_port" and match:
            if orientation != "N":
                fail(f"{name} is placed {orientation}; the bands are defined for R0 only")
            partitions[int(match.group(1))] = (x, y, x + width, y + height)
    if sorted(partitions) != list(range(8)):
        fail(f"{design['path']} places partitions {sorted(partitions)}, not u_port0 to u_port7")

    # Port p sits in column p mod 4, ports 0 to 3 in the north row.
    for port, box in partitions.items():
        column_box = partitions[port % 4]
        if abs(box[0] - column_box[0]) > EPSILON or (port >= 4) != (box[1] < partitions[0][1] - EPSILON):
            fail(f"u_port{port} is not in column {port % 4} of the {'south' if port >= 4 else 'north'} row")
    columns = [partitions[column][0] for column in range(4)]
    if columns != sorted(columns):
        fail("the partition columns are not ordered west to east")

    left, bottom, right, top = design["die"]
    north, south = partitions[0], partitions[4]
    channel = north[1] - south[3]
    if abs(channel - float(cluster_settings["PARTITION_CHANNEL"])) > 0.1:
        fail(f"the horizontal channel is {channel:.3f} um, the settings give {cluster_settings['PARTITION_CHANNEL']} um")
    plan = {"partitions": partitions, "die": design["die"], "channel": channel,
            "rows": {"north": (north[1], north[3]), "south": (south[1], south[3])},
            "column_spans": [(partitions[column][0], partitions[column][2]) for column in range(4)]}
    edges = [left] + [edge for span in plan["column_spans"] for edge in span] + [right]
    gaps = []
    for index in range(0, len(edges), 2):
        name = "west strip" if index == 0 else "east strip" if index == len(edges) - 2 else f"channel {index // 2 - 1}-{index // 2}"
        gaps.append((name, edges[index], edges[index + 1]))
    plan["gaps"] = gaps
    plan["bands"] = {"north strip": (north[3], top), "channel": (south[3], north[1]), "south strip": (bottom, south[1])}
    return plan


# FREE TRACKS
def free_tracks(design, layers, layer, low, high, run_low, run_high, blockages):
    """Tracks of a layer with centres in [low, high) that run clear from run_low to run_high."""
    direction, pitch, width, spacing = layers[layer]
    axis = "X" if direction == "VERTICAL" else "Y"
    centres = [centre for centre in design["tracks"].get((layer, axis), []) if low - EPSILON <= centre < high - EPSILON]
    blocked = []
    for shape_layer, left, bottom, right, top, kind in blockages:
        if shape_layer != layer:
            continue
        along = (bottom, top) if axis == "X" else (left, right)
        across = (left, right) if axis == "X" else (bottom, top)
        if along[1] <= run_low + EPSILON or along[0] >= run_high - EPSILON:
            continue
        if across[1] <= low - width - spacing or across[0] >= high + width + spacing:
            continue
        blocked.append(across)
    blocked.sort()
    clear = 0
    index = 0
    reach = width / 2 + spacing - EPSILON
    for centre in centres:
        while index < len(blocked) and blocked[index][1] <= centre - reach:
            index += 1
        hit = False
        for start, end in blocked[index:]:
            if start >= centre + reach:
                break
            if end > centre - reach:
                hit = True
                break
        clear += not hit
    return len(centres), clear


def partition_blockages(plan, band_pitch, band_own):
    """The partitions' own share of each M6 band, as boxes."""
    boxes = []
    for left, bottom, right, top in plan["partitions"].values():
        start = bottom
        while start < top - EPSILON:
            boxes.append(("M6", left, start, right, min(start + band_own, top), "band"))
            start += band_pitch
    return boxes


# BUS LABELS
INSTANCE_BUSES = (
    (r"g_port\\?\[\d+\\?\]\.u_(mac_rx|mac_cred|xbar_tx|sched_req|sched_gnt|tw)_", None),
    (r"g_lane\\?\[\d+\\?\]\.u_req_merge", "sched_req"),
    (r"g_lane\\?\[\d+\\?\]\.u_(sched_gnt_pin|gnt_fanout)", "sched_gnt"),
    (r"parity\b", "sched_req"),
    (r"u_(tw_dist|tw_head)\b", "tw"),
    (r"u_ring_head\.(tw_beat|tw_req)", "tw"),
    (r"u_ring_head\b", "ring"),
    (r"(u_rst_core|u_rst_ring|port_rst)\b", "reset"),
)
SCAN_PINS = ("SI", "SE", "CLK")


def instance_bus(name):
    for pattern, bus in INSTANCE_BUSES:
        match = re.match(pattern, name)
        if match:
            return bus or match.group(1)
    return None


def label_nets(design):
    components = design["components"]
    labels = {}
    for net, connections in design["nets"].items():
        bus = None
        for instance, pin in connections:
            if components.get(instance, ("",))[0] == "ipp_port":
                bus = port_bus(re.sub(r"\[.*", "", pin))
                break
        if bus is None:
            for instance, pin in connections:
                if instance == "PIN":
                    bus = port_bus(re.sub(r"\[.*", "", pin))
                    break
        if bus is None:
            for instance, pin in connections:
                if instance != "PIN" and pin not in SCAN_PINS:
                    bus = instance_bus(instance)
                    if bus:
                        break
        if bus:
            labels[net] = bus

    # Buffers and inverters pass the label of the net on either side.
    ends = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            master = components.get(instance, ("",))[0]
            if master.startswith(("BUF", "INV", "HB")) and pin in ("A", "Y"):
                ends[instance][pin] = net
    changed = True
    while changed:
        changed = False
        for pair in ends.values():
            if len(pair) != 2:
                continue
            source, sink = pair["A"], pair["Y"]
            if source in labels and sink not in labels:
                labels[sink] = labels[source]
                changed = True
            elif sink in labels and source not in labels:
                labels[source] = labels[sink]
                changed = True

    for net, connections in design["nets"].items():
        if net not in labels:
            pins = {pin for instance, pin in connections}
            labels[net] = "test" if "SE" in pins else "scan" if "SI" in pins else "other"
    return labels


def net_points(design, partition_pins):
    components = design["components"]
    points = {}
    for net, connections in design["nets"].items():
        spots = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in design["pins"]:
                    fail(f"pin {pin} is not placed")
                spots.append(design["pins"][pin])
                continue
            if instance not in components:
                fail(f"{instance} on net {net} is not placed")
            master, x, y, orientation = components[instance]
            if master == "ipp_port":
                if pin not in partition_pins:
                    fail(f"partition pin {pin} of net {net} is not in the partition abstract")
                offset = partition_pins[pin]
                spots.append((x + offset[0], y + offset[1]))
            else:
                spots.append((x, y))
        if len(spots) > 1:
            points[net] = spots
    return points


# PLANNED CROSSINGS
def planned(plan, pins):
    """Bits that the plan sends across each region, keyed (layer, row or column, region)."""
    beat = pins["tw"] - pins["tw_credit"]
    grant = pins["sched_gnt"] - pins["sched_gnt_slot"]
    link = pins["ring"] // 2
    handshake = 3                                    # request, acknowledge, send
    need = defaultdict(Counter)
    spans = plan["column_spans"]
    middle = (spans[1][1] + spans[2][0]) / 2
    for port in range(8):
        column = port % 4
        if port >= 4:
            need[("M7", "north", f"u_port{column}")].update({"mac_rx": pins["mac_rx"], "mac_cred": pins["mac_cred"]})
            need[("M7", "south", plan["gaps"][column][0])]["tw"] += beat + pins["tw_credit"]
        else:
            need[("M7", "south", f"u_port{column + 4}")].update(
                {"xbar_tx": pins["xbar_tx"], "sched_req": pins["sched_req"], "sched_gnt": grant})

    # The ring's two long links run west on the top's M6 bands, partition 3 to 4 over the north
    # row and partition 7 to the pins over the south row, and both drop down the west strip.
    need[("M7", "north", "west strip")]["ring"] += 2 * link
    for column, (left, right) in enumerate(spans):
        centre = (left + right) / 2
        key = ("M6", column, "channel")
        if column < 3:
            need[key]["tw"] += beat
        if centre < middle:
            need[key]["tw"] += handshake
        for port in range(8):
            pin = spans[port % 4][0]
            if min(pin, middle) < centre < max(pin, middle):
                need[key]["tw"] += pins["tw_credit"]
        # Each partition further east has chains of its own, and shares one tree of each reset
        # and test net.
        for first in (0, 4):
            east = 3 - column
            need[("M6", column, f"u_port{first + column}")].update(
                {"ring": link, "scan": east * pins["scan"], "reset": min(east, 1) * pins["reset"],
                 "test": min(east, 1) * pins["test"]})
    return need


# REGIONS
def regions(plan):
    """(layer, key, label, track range, run range, cut line) of every region of the table."""
    rows = []
    for row in ("north", "south"):
        bottom, top = plan["rows"][row]
        middle = (bottom + top) / 2
        first = 0 if row == "north" else 4
        stops = []
        for index, (name, left, right) in enumerate(plan["gaps"]):
            stops.append((name, left, right))
            if index < 4:
                span = plan["column_spans"][index]
                stops.append((f"u_port{first + index}", span[0], span[1]))
        for name, left, right in stops:
            rows.append(("M7", (row, name), f"{row} row, {name}", (left, right), (bottom, top), ("row", middle)))
    for column, (left, right) in enumerate(plan["column_spans"]):
        centre = (left + right) / 2
        bands = [("north strip", plan["bands"]["north strip"]), (f"u_port{column}", plan["rows"]["north"]),
                 ("channel", plan["bands"]["channel"]), (f"u_port{column + 4}", plan["rows"]["south"]),
                 ("south strip", plan["bands"]["south strip"])]
        for name, (bottom, top) in bands:
            rows.append(("M6", (column, name), f"column {column}, {name}", (bottom, top), (left, right), ("column", centre)))
    return rows


def crossing_region(spots, cut, region_rows):
    """The region whose cut a net crosses, by the centre of its pins' box."""
    xs = [x for x, y in spots]
    ys = [y for x, y in spots]
    kind, line = cut
    if kind == "row":
        if not min(ys) < line < max(ys):
            return None
        centre = (min(xs) + max(xs)) / 2
    else:
        if not min(xs) < line < max(xs):
            return None
        centre = (min(ys) + max(ys)) / 2
    for key, (low, high) in region_rows:
        if low - EPSILON <= centre < high - EPSILON:
            return key
    return None


def routed_use(design, layers, layer, track_range, run_range):
    """Tracks of the region that routed signal wires of the top take."""
    direction = layers[layer][0]
    used = set()
    for shapes in design["wires"].values():
        for shape_layer, left, bottom, right, top, kind in shapes:
            if shape_layer != layer or kind != "wire":
                continue
            across = ((left + right) / 2) if direction == "VERTICAL" else ((bottom + top) / 2)
            along = (bottom, top) if direction == "VERTICAL" else (left, right)
            if along[1] - along[0] <= (right - left if direction == "VERTICAL" else top - bottom):
                continue
            if track_range[0] - EPSILON <= across < track_range[1] - EPSILON and \
                    along[1] > run_range[0] + EPSILON and along[0] < run_range[1] - EPSILON:
                used.add(round(across, 4))
    return len(used)


# TABLES
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines)


def by_bus(counter):
    order = list(BUSES) + ["other"]
    return ", ".join(f"{bus} {counter[bus]}" for bus in order if counter[bus]) or "none"


def main():
    parser = argparse.ArgumentParser(description="Track table of the cluster's buses on M6 and M7.")
    parser.add_argument("def_file", help="placed cluster DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--partition-lef", default=os.path.join(PROJECT, "build/ipp_port/abstract/ipp_port.lef"))
    parser.add_argument("--cluster-config", default=os.path.join(PROJECT, "flow/ipp_cluster/config.mk"))
    parser.add_argument("--port-config", default=os.path.join(PROJECT, "flow/ipp_port/config.mk"))
    parser.add_argument("--rtl", default=os.path.join(PROJECT, "rtl"))
    parser.add_argument("--routed", help="routed cluster DEF, for the column of tracks in use")
    args = parser.parse_args()

    cluster_settings = read_settings(args.cluster_config, ("PARTITION_CHANNEL", "MAX_ROUTING_LAYER"))
    port_settings = read_settings(args.port_config, ("DIE_AREA", "M6_BAND_PITCH", "M6_BAND_OWN", "MAX_ROUTING_LAYER"))
    if cluster_settings["MAX_ROUTING_LAYER"] != "M7" or port_settings["MAX_ROUTING_LAYER"] != "M6":
        fail("the table is for a top routed to M7 over partitions routed to M6")
    band_pitch = float(port_settings["M6_BAND_PITCH"])
    band_own = float(port_settings["M6_BAND_OWN"])

    parameters = read_parameters(os.path.join(args.rtl, "ipp_pkg.sv"))
    port_ports = read_ports(os.path.join(args.rtl, "ipp_port.sv"), "ipp_port", parameters)
    cluster_ports = read_ports(os.path.join(args.rtl, "ipp_cluster.sv"), "ipp_cluster", parameters)
    widths = bus_widths(port_ports)
    for bus in BUSES:
        if not widths[bus]:
            fail(f"ipp_port has no {bus} pins")
    for name in ("tw_credit", "sched_gnt_slot"):
        if name not in port_ports:
            fail(f"ipp_port has no {name} pin")
        widths[name] = port_ports[name][1]

    layers, vias = read_layers(args.tech_lef)
    for layer, direction in (("M6", "HORIZONTAL"), ("M7", "VERTICAL")):
        if layer not in layers or layers[layer][0] != direction:
            fail(f"{args.tech_lef} does not make {layer} a {direction.lower()} routing layer")
    width, height, partition_pins = read_partition_lef(args.partition_lef)

    design = read_def(args.def_file, layers, vias)
    plan = floorplan(design, port_settings, cluster_settings, (width, height))
    for layer, axis in (("M6", "Y"), ("M7", "X")):
        if not design["tracks"].get((layer, axis)):
            fail(f"{args.def_file} has no {layer} tracks")
    routed = None
    if args.routed:
        routed = read_def(args.routed, layers, vias)
        if floorplan(routed, port_settings, cluster_settings, (width, height))["partitions"] != plan["partitions"]:
            fail(f"{args.routed} places the partitions elsewhere than {args.def_file}")
        if not routed["wires"]:
            fail(f"{args.routed} holds no routed signal wires")

    blockages = design["special"] + partition_blockages(plan, band_pitch, band_own)
    labels = label_nets(design)
    points = net_points(design, partition_pins)
    need = planned(plan, widths)

    # PLACED CROSSINGS
    table_rows = regions(plan)
    cuts = defaultdict(list)
    for layer, key, label, track_range, run_range, cut in table_rows:
        cuts[(layer, cut)].append((key, track_range))
    placed = defaultdict(Counter)
    for net, spots in points.items():
        bus = labels[net]
        if bus == "clock" or net in ("clk", "ring_clk"):
            continue
        for (layer, cut), region_rows in cuts.items():
            key = crossing_region(spots, cut, region_rows)
            if key is not None:
                placed[(layer, *key)][bus] += 1

    # OUTPUT
    bus_rows = []
    for bus in BUSES:
        cluster = sum(bits for name, (direction, bits) in cluster_ports.items() if port_bus(name) == bus)
        bus_rows.append([f"``{bus}``", f"{widths[bus]}", f"{cluster}"])
    print(list_table("Bus widths from the RTL (bits)",
                     ["bus", "a partition", "cluster pins"], bus_rows))
    print()

    for layer, title in (("M7", "M7 across the partition rows"), ("M6", "M6 along the partition columns")):
        header = ["region", "tracks", "free", "planned", "margin", "placed", "margin", "placed nets by bus"]
        if routed:
            header.append("routed")
        rows = []
        for row_layer, key, label, track_range, run_range, cut in table_rows:
            if row_layer != layer:
                continue
            tracks, clear = free_tracks(design, layers, layer, *track_range, *run_range, blockages)
            planned_bits = sum(need[(layer, *key)].values())
            placed_nets = sum(placed[(layer, *key)].values())
            row = [label, f"{tracks}", f"{clear}", f"{planned_bits}", f"{clear - planned_bits}",
                   f"{placed_nets}", f"{clear - placed_nets}", by_bus(placed[(layer, *key)])]
            if routed:
                row.append(f"{routed_use(routed, layers, layer, track_range, run_range)}")
            rows.append(row)
        print(list_table(title, header, rows))
        print()


if __name__ == "__main__":
    main()
