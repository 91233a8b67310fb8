#!/usr/bin/env python3
# ============================================================================
# unit_map.py
# Placement picture of registers by unit
# ============================================================================
"""Draw the registers of a placed DEF by unit, with the SRAMs as blocks
and a legend of the colours below the layout.

Synthesis keeps hierarchical names for registers and SRAMs alone, so only
they can be given a unit. Usage: unit_map.py DEF LEF PNG
"""

import re
import struct
import sys
import zlib

import numpy as np

SCALE = 4

# First match wins
CLASSES = [
    ('row queue and loads', r'^u_densifier\.(slot|queue_|entry_in|load_|row_read_|held|loaded)', (220, 0, 0)),
    ('guide lookups', r'^u_densifier\.lookup_', (140, 0, 0)),
    ('list row reads', r'^u_spot_tracker\.(row_read|row_reading)', (0, 0, 230)),
    ('writer row hand-off', r'^u_spot_tracker\.writer\.(entry_|row_first|row_measured|y_guide|out_guide|out_measured)',
     (150, 0, 200)),
    ('densifier', r'^u_densifier\.', (255, 170, 60)),
    ('spot tracker', r'^u_spot_tracker\.', (90, 200, 230)),
    ('other units', r'^u_', (200, 200, 200)),
]

SWAPPED = {'R90', 'R270', 'MXR90', 'MYR90'}

SRAM_LABEL  = 'SRAM blocks'
SRAM_COLOUR = (60, 60, 60)
INK         = (40, 40, 40)
RULE        = (170, 170, 170)

# ----------------------------------------------------------------------------
# Legend font
# ----------------------------------------------------------------------------

# Glyphs are 5 columns wide, 7 rows to the baseline and 2 below it for g, j,
# p, q and y. Each row is one word, '#' for ink.
GLYPHS = {
    ' ': '..... ..... ..... ..... ..... ..... .....',
    '-': '..... ..... ..... .###. ..... ..... .....',
    'A': '.###. #...# #...# ##### #...# #...# #...#',
    'M': '#...# ##.## #.#.# #.#.# #...# #...# #...#',
    'R': '####. #...# #...# ####. #.#.. #..#. #...#',
    'S': '.#### #.... #.... .###. ....# ....# ####.',
    'a': '..... ..... .###. ....# .#### #...# .####',
    'b': '#.... #.... ####. #...# #...# #...# ####.',
    'c': '..... ..... .#### #.... #.... #.... .####',
    'd': '....# ....# .#### #...# #...# #...# .####',
    'e': '..... ..... .###. #...# ##### #.... .####',
    'f': '..##. .#... ####. .#... .#... .#... .#...',
    'g': '..... ..... .#### #...# #...# #...# .#### ....# .###.',
    'h': '#.... #.... ####. #...# #...# #...# #...#',
    'i': '..#.. ..... .##.. ..#.. ..#.. ..#.. .###.',
    'j': '...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..',
    'k': '#.... #.... #..#. #.#.. ##... #.#.. #..#.',
    'l': '.##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.',
    'm': '..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#',
    'n': '..... ..... ####. #...# #...# #...# #...#',
    'o': '..... ..... .###. #...# #...# #...# .###.',
    'p': '..... ..... ####. #...# #...# #...# ####. #.... #....',
    'q': '..... ..... .#### #...# #...# #...# .#### ....# ....#',
    'r': '..... ..... #.##. ##..# #.... #.... #....',
    's': '..... ..... .#### #.... .###. ....# ####.',
    't': '.#... .#... ####. .#... .#... .#..# ..##.',
    'u': '..... ..... #...# #...# #...# #..## .##.#',
    'v': '..... ..... #...# #...# #...# .#.#. ..#..',
    'w': '..... ..... #...# #...# #.#.# #.#.# .#.#.',
    'x': '..... ..... #...# .#.#. ..#.. .#.#. #...#',
    'y': '..... ..... #...# #...# #...# #...# .#### ....# .###.',
    'z': '..... ..... ##### ...#. ..#.. .#... #####',
}

PIXEL   = 2
ADVANCE = 6 * PIXEL
PITCH   = 11 * PIXEL
SWATCH  = 7 * PIXEL
MARGIN  = 10
GAP     = 24


def write_png(path, image):
    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    rows = b''.join(b'\x00' + image[row].tobytes() for row in range(image.shape[0]))
    header = struct.pack('>IIBBBBB', image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(rows, 6))
                     + chunk(b'IEND', b''))


def draw_text(image, left, top, text, colour):
    for position, character in enumerate(text):
        if character not in GLYPHS:
            sys.exit(f'unit_map.py: no glyph for {character!r} in the legend')
        for row, word in enumerate(GLYPHS[character].split()):
            for column, mark in enumerate(word):
                if mark == '#':
                    y = top + row * PIXEL
                    x = left + position * ADVANCE + column * PIXEL
                    image[y:y + PIXEL, x:x + PIXEL] = colour


def add_legend(layout, entries):
    entry_width = SWATCH + ADVANCE + max(len(label) for label, _ in entries) * ADVANCE
    columns = max(1, (layout.shape[1] - 2 * MARGIN + GAP) // (entry_width + GAP))
    rows = -(-len(entries) // columns)
    strip = np.full((2 * MARGIN + rows * PITCH - 2 * PIXEL, layout.shape[1], 3), 255, np.uint8)

    for index, (label, colour) in enumerate(entries):
        left = MARGIN + (index % columns) * (entry_width + GAP)
        top = MARGIN + (index // columns) * PITCH
        strip[top:top + SWATCH, left:left + SWATCH] = colour
        draw_text(strip, left + SWATCH + ADVANCE, top, label, INK)

    rule = np.full((PIXEL, layout.shape[1], 3), RULE, np.uint8)
    return np.vstack([layout, rule, strip])


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: unit_map.py DEF LEF PNG')
    def_text = open(sys.argv[1]).read()
    lef_text = open(sys.argv[2]).read()

    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', def_text).group(1))
    die = re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', def_text)
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    sizes = {name: (float(w), float(h))
             for name, w, h in re.findall(r'^MACRO (\S+)\s*$.*?^\s*SIZE (\S+) BY (\S+) ;', lef_text, re.S | re.M)}

    image = np.full((int(height * SCALE) + 1, int(width * SCALE) + 1, 3), 255, np.uint8)
    top = image.shape[0] - 1
    counts = {label: 0 for label, _, _ in CLASSES}
    components = def_text[def_text.index('\nCOMPONENTS'):def_text.index('END COMPONENTS')]
    placement = re.compile(r'- (\S+) (\S+)[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')

    for match in placement.finditer(components):
        name = match.group(1).replace('\\', '')
        master = match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if master in sizes:
            block_width, block_height = sizes[master]
            if match.group(5) in SWAPPED:
                block_width, block_height = block_height, block_width
            left, right = int(x * SCALE), int((x + block_width) * SCALE)
            image[top - int((y + block_height) * SCALE):top - int(y * SCALE), left:right] = SRAM_COLOUR
            continue
        for label, pattern, colour in CLASSES:
            if re.match(pattern, name):
                column, row = int(x * SCALE), top - int(y * SCALE)
                image[max(row - 2, 0):row + 1, column:column + 3] = colour
                counts[label] += 1
                break

    entries = [(label, colour) for label, _, colour in CLASSES] + [(SRAM_LABEL, SRAM_COLOUR)]
    write_png(sys.argv[3], add_legend(image, entries))
    for label, _, colour in CLASSES:
        print(f'{label:22s} {counts[label]:6d} registers, RGB {colour}')


if __name__ == '__main__':
    main()
