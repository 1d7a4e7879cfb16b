#!/usr/bin/env python3
# ============================================================================
# png_shrink.py
# Box-filter reduction of an RGBA layout picture
# ============================================================================
"""scripts/png_shrink.py IN.png OUT.png FACTOR"""

import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    assert data[:8] == b"\x89PNG\r\n\x1a\n", "not a PNG file"
    position = 8
    chunks = {}
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            chunks["IHDR"] = body
        elif kind == b"IDAT":
            idat += body
    width, height, depth, colour = struct.unpack(">IIBB", chunks["IHDR"][:10])
    assert depth == 8 and colour in (2, 6), "only 8-bit RGB or RGBA"
    channels = 4 if colour == 6 else 3
    raw = numpy.frombuffer(zlib.decompress(idat), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                current[x] = (line[x] + predictor) & 0xFF
        image[y] = current
        previous = current
    return image.reshape(height, width, channels).astype(numpy.uint8)


def write_png(path, image):
    height, width, channels = image.shape
    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 6 if channels == 4 else 2, 0, 0, 0)
    open(path, "wb").write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
    image = read_png(source).astype(numpy.float32)
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    image = image[:height, :width]
    small = image.reshape(height // factor, factor, width // factor, factor, image.shape[2]).mean(axis=(1, 3))
    write_png(target, numpy.round(small).astype(numpy.uint8))


if __name__ == "__main__":
    main()
