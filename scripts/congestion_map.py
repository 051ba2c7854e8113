import argparse
import csv
import struct
import sys
import zlib

import numpy as np

# COLOUR SCALE
# Usage in percent and its colour. Usage is taken in steps of 5%, so that the
# bands read as levels and the PNG stays small.
SCALE = np.array([
    (0, 30, 30, 90),
    (30, 30, 110, 200),
    (55, 40, 180, 110),
    (80, 250, 210, 40),
    (90, 245, 120, 30),
    (100, 200, 20, 20),
])
OVER = (255, 0, 255)
NO_CAPACITY = (128, 128, 128)
OUTLINE = (255, 255, 255)
STEP = 5
PIXELS = 2  # a side of a gcell

# LABEL FONT
GLYPHS = {
    '0': '111101101101111', '1': '010110010010111', '2': '111001111100111',
    '3': '111001111001111', '4': '101101111001001', '5': '111100111001111',
    '6': '111100111101111', '7': '111001010010010', '8': '111101111101111',
    '9': '111101111001111', '%': '101001010100101', '>': '100010001010100',
}


def read_gcells(path):
    try:
        with open(path, newline='') as source:
            rows = list(csv.DictReader(source))
    except OSError as error:
        raise SystemExit(f'congestion map: {error}')
    if not rows:
        raise SystemExit(f'congestion map: {path} holds no gcells')
    return {key: np.array([float(row[key]) for row in rows]) for key in rows[0]}


def read_macros(path):
    with open(path, newline='') as source:
        return [[float(row[key]) for key in ('x0', 'y0', 'x1', 'y1')] for row in csv.DictReader(source)]


# A direction without capacity counts as overflowed where it carries wires, and
# as unknown where it carries none.
def usage_percent(gcells):
    directions = []
    for side in ('h', 'v'):
        used, capacity = gcells[f'{side}_usage'], gcells[f'{side}_capacity']
        with np.errstate(divide='ignore', invalid='ignore'):
            ratio = np.where(capacity > 0, used / capacity, np.where(used > 0, np.inf, np.nan))
        directions.append(100 * ratio)
    return np.fmax(*directions)


def colours(usage):
    image = np.empty(usage.shape + (3,), np.uint8)
    stepped = np.floor(np.nan_to_num(usage, posinf=0) / STEP) * STEP
    for channel in range(3):
        image[..., channel] = np.interp(stepped, SCALE[:, 0], SCALE[:, channel + 1])
    image[usage > 100] = OVER
    image[np.isnan(usage)] = NO_CAPACITY
    return image


def draw_text(image, text, left, top, size=2):
    for glyph in text:
        bits = np.array([int(bit) for bit in GLYPHS[glyph]], bool).reshape(5, 3)
        block = np.kron(bits, np.ones((size, size), bool))
        image[top:top + 5 * size, left:left + 3 * size][block] = 0
        left += 4 * size


def write_png(path, image, comment):
    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body))
    height, width = image.shape[:2]
    raw = b''.join(b'\x00' + line.tobytes() for line in image)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'tEXt', b'Comment\x00' + comment.encode()))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('csv')
    parser.add_argument('--source', default='', help='the DEF, named in the outputs')
    parser.add_argument('--macros')
    parser.add_argument('--png', required=True)
    parser.add_argument('--stats', required=True)
    args = parser.parse_args()

    # GCELL GRID
    gcells = read_gcells(args.csv)
    columns, rows = np.unique(gcells['x0']), np.unique(gcells['y0'])
    usage = np.full((len(rows), len(columns)), np.nan)
    usage[np.searchsorted(rows, gcells['y0']), np.searchsorted(columns, gcells['x0'])] = usage_percent(gcells)
    pitch_x, pitch_y = columns[1] - columns[0], rows[1] - rows[0]
    macros = read_macros(args.macros) if args.macros else []
    under_macro = np.zeros(usage.shape, bool)
    for x0, y0, x1, y1 in macros:
        inside_x = (columns + pitch_x / 2 > x0) & (columns + pitch_x / 2 < x1)
        inside_y = (rows + pitch_y / 2 > y0) & (rows + pitch_y / 2 < y1)
        under_macro |= np.outer(inside_y, inside_x)

    # MAP
    heat = np.kron(colours(usage[::-1]), np.ones((PIXELS, PIXELS, 1), np.uint8))
    height, width = heat.shape[:2]
    for x0, y0, x1, y1 in macros:
        left, right = int(x0 / pitch_x * PIXELS), min(int(x1 / pitch_x * PIXELS), width - 1)
        top, bottom = max(height - 1 - int(y1 / pitch_y * PIXELS), 0), height - 1 - int(y0 / pitch_y * PIXELS)
        heat[top:bottom + 1, [left, right]] = OUTLINE
        heat[[top, bottom], left:right + 1] = OUTLINE

    # LEGEND
    image = np.full((height + 20, width + 80, 3), 255, np.uint8)
    image[10:10 + height, 10:10 + width] = heat
    bar_left, bar_top, bar_height = width + 20, 40, height - 30
    levels = 100 * (1 - (np.arange(bar_height) + 0.5) / bar_height)
    image[10 + bar_top:10 + bar_top + bar_height, bar_left:bar_left + 14] = colours(levels)[:, None, :]
    image[10:30, bar_left:bar_left + 14] = OVER
    draw_text(image, '>100%', bar_left + 18, 15)
    for level in (100, 80, 50, 0):
        row = 10 + bar_top + int((100 - level) / 100 * (bar_height - 1))
        draw_text(image, str(level), bar_left + 18, min(max(row - 5, 32), 10 + bar_top + bar_height - 10))
    generated = f'Generated by scripts/congestion_map.py from the global routes of {args.source or args.csv}'
    write_png(args.png, image, generated)

    # FIGURES
    # Blocked tracks count as used, so a gcell over a macro reads high with few
    # wires on it. The usage figures leave those gcells out.
    counted = usage[~under_macro]
    known = counted[~np.isnan(counted)]
    figures = {
        'gcells': usage.size,
        'gcells_under_macros': int(under_macro.sum()),
        'gcells_without_capacity': int(np.isnan(counted).sum()),
        'mean_usage_percent': round(float(known[np.isfinite(known)].mean()), 1),
        'max_usage_percent': round(float(known.max()), 1),
        'gcells_over_80_percent': int((known > 80).sum()),
        'gcells_over_90_percent': int((known > 90).sum()),
        'gcells_over_100_percent': int((known > 100).sum()),
        'total_overflow': round(float(gcells['overflow'].sum()), 1),
    }
    with open(args.stats, 'w') as stats:
        stats.write(f'# {generated}\n')
        stats.write('# Usage counts blocked tracks as used. Gcells under macros are left out\n')
        stats.write('# of the usage figures, not of the overflow.\n')
        for name, value in figures.items():
            stats.write(f'{name} {value}\n')
    print(f'congestion map: {args.png}')
    for name, value in figures.items():
        print(f'  {name} {value}')


if __name__ == '__main__':
    sys.exit(main())
