#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

EPSILON = 1e-6


def fail(message):
    print(f"m6_bands: {message}")
    print(f"M6 BANDS FAIL: cannot check ({message})")
    sys.exit(2)


def read_settings(path):
    settings = {}
    try:
        for line in open(path):
            match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for name in ("M6_BAND_PITCH", "M6_BAND_OWN", "DIE_AREA"):
        if name not in settings:
            fail(f"{path} does not set {name}")
    die = [float(value) for value in settings["DIE_AREA"].split()]
    return float(settings["M6_BAND_PITCH"]), float(settings["M6_BAND_OWN"]), die[2] - die[0], die[3] - die[1]


def read_layers(path):
    """Default widths of the routing layers and the layers of each via."""
    widths = {}
    vias = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if re.search(r"TYPE\s+ROUTING", body) and width:
            widths[name] = float(width.group(1))
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.M | re.S):
        vias[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    return widths, vias


def read_def(path, widths, vias):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))

    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        tracks[(layer, axis)].append((int(start) / scale, int(count), int(step) / scale))

    # Vias defined in the DEF itself
    via_section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.M | re.S)
    if via_section:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", via_section.group(1), re.M | re.S):
            layers = set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", body))
            stack = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if stack:
                layers |= set(stack.groups())
            vias[name] = layers

    partitions = []
    for name, location, orientation in re.findall(
            r"^\s*-\s+(\S+)\s+ipp_port\b.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+\s+-?\d+)\s*\)\s+(\w+)", text, re.M):
        x, y = (int(value) / scale for value in location.split())
        partitions.append((name, x, y, orientation))

    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not nets:
        fail(f"{path} has no NETS section")

    # Nets that end on a partition pin, by partition
    partition_names = {entry[0] for entry in partitions}
    pin_nets = defaultdict(set)
    for net_text in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
        net = net_text.split()[0]
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE)\b", net_text)[0]
        for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance in partition_names:
                pin_nets[instance].add(net)

    # Every piece is a box: (net, kind, layer, low x, low y, high x, high y, track).
    # A wire's track is its centre line across the preferred direction, else None.
    wires = []
    for net_text in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
        net = net_text.split()[0]
        for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", net_text)[1:]:
            tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(([^)]*)\)|(\S+)", statement)
            words = [token[3] for token in tokens if token[3]]
            if not words or words[0] not in widths:
                continue
            layer = words[0]
            half = widths[layer] / 2
            previous = None
            for x_text, y_text, rect, word in tokens:
                if rect and previous:
                    left, bottom, right, top = (int(value) / scale for value in rect.split())
                    wires.append((net, "patch", layer, previous[0] + left, previous[1] + bottom,
                                  previous[0] + right, previous[1] + top, None))
                    continue
                if word and word in vias and previous:
                    x, y = previous
                    wires.append((net, "via", word, x - half, y - half, x + half, y + half, None))
                    continue
                if not x_text:
                    continue
                x = previous[0] if x_text == "*" else int(x_text) / scale
                y = previous[1] if y_text == "*" else int(y_text) / scale
                if previous and (x, y) != previous:
                    low_x, high_x = sorted((previous[0], x))
                    low_y, high_y = sorted((previous[1], y))
                    if low_y == high_y:
                        wires.append((net, "wire", layer, low_x, low_y - half, high_x, high_y + half, ("Y", y)))
                    else:
                        wires.append((net, "wire", layer, low_x - half, low_y, high_x + half, high_y, ("X", x)))
                previous = (x, y)
    return scale, tracks, partitions, wires, pin_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="the partition's flow settings")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pin-reach", type=float, default=0.4,
                        help="how far past a side edge the top may reach a partition pin, in um")
    args = parser.parse_args()

    pitch, own, width, height = read_settings(args.config)
    widths, vias = read_layers(args.tech_lef)
    if "M6" not in widths or "M7" not in widths:
        fail(f"{args.tech_lef} gives no width for M6 or M7")
    scale, tracks, partitions, wires, pin_nets = read_def(args.def_file, widths, vias)
    if not partitions:
        fail(f"{args.def_file} places no ipp_port")
    if not any(piece[1] == "wire" for piece in wires):
        fail(f"{args.def_file} holds no routed signal wires")

    faults = []
    print(f"m6_bands: {len(partitions)} partitions of {width:.3f} x {height:.3f} um, "
          f"bands of {pitch:g} um with the top's share above {own:g} um")

    def band_offsets(low, high, origin):
        """Offsets of a span within its band, or None when it crosses a band edge."""
        band = math.floor((low - origin + EPSILON) / pitch)
        start = origin + band * pitch
        if high > start + pitch + EPSILON:
            return None
        return low - start, high - start

    print(f"{'partition':10} {'M6 top tracks':>14} {'used':>6} {'M6 own tracks':>14} {'used':>6} "
          f"{'M7 tracks':>10} {'used':>6} {'pin reach':>10} {'M6 faults':>10}")
    for name, x0, y0, orientation in sorted(partitions):
        if orientation != "N":
            faults.append(f"{name} is placed {orientation}, and the bands are defined for R0 only")
            continue
        x1 = x0 + width
        y1 = y0 + height
        m6_used = set()
        m7_used = set()
        local_faults = 0
        pin_access = 0
        for net, kind, layer, low_x, low_y, high_x, high_y, track in wires:
            on_m6 = layer == "M6" or (kind == "via" and "M6" in vias.get(layer, set()))
            if not on_m6 and layer != "M7":
                continue
            if high_x <= x0 + EPSILON or low_x >= x1 - EPSILON or high_y <= y0 + EPSILON or low_y >= y1 - EPSILON:
                continue

            if layer == "M7":
                if track and track[0] == "X":
                    m7_used.add(round(track[1], 4))
                continue
            if track and track[0] == "Y":
                m6_used.add(round(track[1], 4))
            # A net that ends on one of this partition's side pins reaches it through the
            # opening that the abstract leaves in front of each pin, and goes no deeper.
            if net in pin_nets[name] and (high_x <= x0 + args.pin_reach + EPSILON or low_x >= x1 - args.pin_reach - EPSILON):
                pin_access += 1
                continue
            low_y = max(low_y, y0)
            high_y = min(high_y, y1)
            offsets = band_offsets(low_y, high_y, y0)
            if offsets is None or offsets[0] < own - EPSILON or offsets[1] > pitch + EPSILON:
                local_faults += 1
                if local_faults <= 5:
                    faults.append(f"{net} has an M6 {kind} over {name} at "
                                  f"y {low_y:.3f} to {high_y:.3f} um, outside the top's bands")

        top_tracks = own_tracks = used_top = used_own = 0
        for start, count, step in tracks.get(("M6", "Y"), []):
            for index in range(count):
                y = start + index * step
                if y < y0 or y > y1:
                    continue
                offset = (y - y0) % pitch
                in_top = offset - widths["M6"] / 2 >= own - EPSILON and offset + widths["M6"] / 2 <= pitch + EPSILON
                used = round(y, 4) in m6_used
                top_tracks += in_top
                own_tracks += not in_top
                used_top += in_top and used
                used_own += used and not in_top
        m7_tracks = sum(1 for start, count, step in tracks.get(("M7", "X"), [])
                        for index in range(count) if x0 <= start + index * step <= x1)
        if top_tracks == 0 or m7_tracks == 0:
            faults.append(f"no M6 or M7 tracks found over {name}")
        print(f"{name:10} {top_tracks:14d} {used_top:6d} {own_tracks:14d} {used_own:6d} "
              f"{m7_tracks:10d} {len(m7_used):6d} {pin_access:10d} {local_faults:10d}")
        if local_faults > 5:
            faults.append(f"{local_faults - 5} more M6 faults over {name}")

    for message in faults:
        print(f"m6_bands: {message}")
    checked = sum(1 for piece in wires if piece[2] == "M6" or piece[1] == "via")
    if faults:
        print(f"M6 BANDS FAIL: {len(faults)} faults over {len(partitions)} partitions")
        sys.exit(1)
    print(f"M6 BANDS PASS: every M6 wire over {len(partitions)} partitions lies in the top's bands "
          f"({checked} M6 pieces and vias read)")


if __name__ == "__main__":
    main()
