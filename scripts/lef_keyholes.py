#!/usr/bin/env python3
"""Open the blockage of a block's LEF abstract in front of each pin on its edge."""
import argparse
import re
import sys


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if y0 < hy0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle_low, middle_high = max(y0, hy0), min(y1, hy1)
    if x0 < hx0:
        pieces.append((x0, middle_low, hx0, middle_high))
    if hx1 < x1:
        pieces.append((hx1, middle_low, x1, middle_high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    parser.add_argument('--depth', type=float, default=0.3)
    parser.add_argument('--side', type=float, default=0.1)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', text, re.M)
    obs_start = text.find('\n  OBS')
    if not size or obs_start < 0:
        sys.exit(f'{args.lef}: no SIZE or no OBS section')
    width, height = float(size.group(1)), float(size.group(2))

    # KEYHOLES
    holes = {}
    pin_rect = re.compile(r'LAYER\s+(\S+)\s*;\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s*;')
    for pin in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1$', text[:obs_start], re.M | re.S):
        for layer, *coords in pin_rect.findall(pin.group(2)):
            x0, y0, x1, y1 = map(float, coords)
            if x0 <= 0.0:
                hole = (x0, y0 - args.side, x1 + args.depth, y1 + args.side)
            elif x1 >= width:
                hole = (x0 - args.depth, y0 - args.side, x1, y1 + args.side)
            elif y0 <= 0.0:
                hole = (x0 - args.side, y0, x1 + args.side, y1 + args.depth)
            elif y1 >= height:
                hole = (x0 - args.side, y0 - args.depth, x1 + args.side, y1)
            else:
                continue
            holes.setdefault(layer, []).append(hole)
    if not holes:
        sys.exit(f'{args.lef}: no pin lies on the edge')

    # BLOCKAGES
    obs_end = text.find('\n  END', obs_start + 1)
    out = []
    layer = None
    cut = 0
    for line in text[obs_start:obs_end].splitlines(keepends=True):
        layer_match = re.match(r'\s*LAYER\s+(\S+)', line)
        rect_match = re.match(r'(\s*)RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s*;', line)
        if layer_match:
            layer = layer_match.group(1)
        if rect_match and layer in holes:
            pieces = [tuple(map(float, rect_match.groups()[1:]))]
            for hole in holes[layer]:
                pieces = [part for piece in pieces for part in subtract(piece, hole)]
            if len(pieces) != 1 or pieces[0] != tuple(map(float, rect_match.groups()[1:])):
                cut += 1
            indent = rect_match.group(1)
            out.extend(f'{indent}RECT {p[0]:.3f} {p[1]:.3f} {p[2]:.3f} {p[3]:.3f} ;\n'
                       for p in pieces if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6)
        else:
            out.append(line)
    open(args.lef, 'w').write(text[:obs_start] + ''.join(out) + text[obs_end:])
    count = sum(len(v) for v in holes.values())
    print(f'{args.lef}: {count} edge pins, {cut} blockage rectangles cut')


if __name__ == '__main__':
    main()
