"""Shrinks an RGB or RGBA PNG by a whole factor, averaging each block of pixels
and keeping a few grey levels, so that a layout picture stays small."""
import struct
import sys
import zlib


def paeth(left, up, corner):
    guess = left + up - corner
    to_left, to_up, to_corner = abs(guess - left), abs(guess - up), abs(guess - corner)
    if to_left <= to_up and to_left <= to_corner:
        return left
    return up if to_up <= to_corner else corner


def read_png(path):
    data = open(path, 'rb').read()
    if data[:8] != b'\x89PNG\r\n\x1a\n':
        raise SystemExit(f'{path} is no PNG')
    position, compressed = 8, b''
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b'IHDR':
            width, height, depth, color, _, _, interlace = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            compressed += body
        position += 12 + length
    if depth != 8 or interlace or color not in (2, 6):
        raise SystemExit(f'{path}: only 8-bit RGB or RGBA without interlace')
    channels = 3 if color == 2 else 4
    raw, stride, at = zlib.decompress(compressed), width * channels, 0
    rows, previous = [], bytearray(width * channels)
    for _ in range(height):
        kind, line = raw[at], bytearray(raw[at + 1:at + 1 + stride])
        at += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            corner = previous[i - channels] if i >= channels else 0
            predictor = (0, left, previous[i], (left + previous[i]) // 2, paeth(left, previous[i], corner))[kind]
            line[i] = (line[i] + predictor) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body))
    raw = b''.join(b'\x00' + bytes(row) for row in rows)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
    width, height, channels, rows = read_png(source)
    step = 16
    shrunk = []
    for y in range(height // factor):
        line = bytearray()
        block = rows[y * factor:(y + 1) * factor]
        for x in range(width // factor):
            for channel in range(3):
                total = sum(row[(x * factor + dx) * channels + channel] for row in block for dx in range(factor))
                line.append(total // (factor * factor) // step * step)
        shrunk.append(line)
    write_png(target, width // factor, height // factor, shrunk)


if __name__ == '__main__':
    main()
