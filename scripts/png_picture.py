import struct
import zlib


def chunk(kind, data):
    body = kind + data
    return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)


def write_png(path, rows, scale):
    """Write rows of (red, green, blue) squares, top row first, each square scale pixels wide."""
    lines = []
    for row in rows:
        pixels = b''.join(bytes(colour) * scale for colour in row)
        lines.extend([b'\x00' + pixels] * scale)
    with open(path, 'wb') as target:
        target.write(b'\x89PNG\r\n\x1a\n')
        target.write(chunk(b'IHDR', struct.pack('>IIBBBBB', len(rows[0]) * scale, len(rows) * scale, 8, 2, 0, 0, 0)))
        target.write(chunk(b'IDAT', zlib.compress(b''.join(lines), 9)))
        target.write(chunk(b'IEND', b''))
