#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_picture.py: placement picture with cells colored by unit
# ---------------------------------------------------------------------------
"""Usage: layout_picture.py DEF LEF_DIR PNG [WIDTH [MARKED]]

MARKED names a file of cell names, one a line, drawn as white squares over
the rest."""

import re
import struct
import sys
import zlib

UNIT_COLORS = {
    'u_input':     (230, 160, 40),
    'u_binarizer': (60, 140, 230),
    'u_context':   (220, 60, 60),
    'u_coder':     (160, 80, 220),
    'u_packer':    (40, 180, 90),
    'u_regs':      (230, 220, 60),
}
OTHER_COLOR = (150, 150, 150)
MACRO_COLOR = (90, 90, 110)
MARK_COLOR = (255, 255, 255)
BACKGROUND = (16, 16, 16)


def macro_sizes(lef_dir, names):
    sizes = {}
    for name in names:
        text = open(f'{lef_dir}/{name}.lef').read()
        match = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text)
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(
        r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    body = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    cells = []
    for match in re.finditer(
            r'- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)',
            body, re.S):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace('\\', ''), master,
                      int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, width, height, rows):
    raw = b''.join(b'\x00' + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body))

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header)
                  + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def main():
    def_path, lef_dir, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 900
    die, cells = read_def(def_path)
    scale = width / die[2]
    height = int(die[3] * scale) + 1
    pixels = [[list(BACKGROUND) for _ in range(width)] for _ in range(height)]

    # standard cells by unit
    for name, master, x, y, _ in cells:
        if 'sram' in master or 'tap' in master or 'fill' in master or 'decap' in master:
            continue
        unit = name.split('.')[0]
        color = UNIT_COLORS.get(unit, OTHER_COLOR)
        column = min(width - 1, int(x * scale))
        row = min(height - 1, int((die[3] - y) * scale))
        pixels[row][column] = list(color)

    # macros as outlines with a dark fill
    masters = sorted({master for _, master, *_ in cells if 'sram' in master})
    sizes = macro_sizes(lef_dir, masters)
    for _, master, x, y, orient in cells:
        if master not in sizes:
            continue
        size_x, size_y = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            size_x, size_y = size_y, size_x
        left = int(x * scale)
        right = min(width - 1, int((x + size_x) * scale))
        top = int((die[3] - y - size_y) * scale)
        bottom = min(height - 1, int((die[3] - y) * scale))
        for row in range(max(0, top), bottom + 1):
            for column in range(max(0, left), right + 1):
                edge = row in (top, bottom) or column in (left, right)
                pixels[row][column] = [230, 230, 230] if edge else list(MACRO_COLOR)

    # marked cells on top
    if len(sys.argv) > 5:
        marked = {line.split()[0].replace('\\', '') for line in open(sys.argv[5]) if line.strip()}
        found = 0
        for name, master, x, y, _ in cells:
            if name not in marked:
                continue
            found += 1
            column = min(width - 1, int(x * scale))
            row = min(height - 1, int((die[3] - y) * scale))
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    if 0 <= row + dr < height and 0 <= column + dc < width:
                        pixels[row + dr][column + dc] = list(MARK_COLOR)
        if found != len(marked):
            sys.exit(f'layout_picture: {len(marked) - found} of {len(marked)} marked cells are not in {def_path}')

    rows = [[channel for pixel in row for channel in pixel] for row in pixels]
    write_png(png, width, height, rows)


if __name__ == '__main__':
    main()
