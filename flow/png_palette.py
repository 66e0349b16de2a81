# ----------------------------------------------------------------------------
# png_palette.py  Shrink a layout picture to a small palette PNG
# ----------------------------------------------------------------------------
"""Rewrite an 8-bit RGB or RGBA PNG with a palette of at most 64 colors."""

import argparse
import struct
import sys
import zlib

import numpy as np

SIGNATURE = b"\x89PNG\r\n\x1a\n"

# The view smooths every cell outline, so its picture holds thousands of
# colors and takes several hundred kilobytes. Four levels a channel keep
# each color of the view apart and cut the file to a tenth or less.
LEVELS = 4


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != SIGNATURE:
        sys.exit(f"{path}: not a PNG file")
    position = 8
    compressed = b""
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, color_type, _, _, interlace = header
    if depth != 8 or color_type not in (2, 6) or interlace != 0:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")

    channels = 3 if color_type == 2 else 4
    stride = width * channels
    rows = np.frombuffer(zlib.decompress(compressed), dtype=np.uint8)
    rows = rows.reshape(height, 1 + stride)
    image = np.zeros((height, stride), dtype=np.int32)
    above = np.zeros(stride, dtype=np.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + above) & 255
        else:
            current = unfilter_row(kind, line, above, channels)
        image[y] = current
        above = current
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


# Sub, Average and Paeth rows depend on the byte to their left, so they are
# undone byte by byte.
def unfilter_row(kind, line, above, channels):
    current = np.zeros_like(line)
    for x in range(len(line)):
        left = current[x - channels] if x >= channels else 0
        up = above[x]
        corner = above[x - channels] if x >= channels else 0
        if kind == 1:
            predictor = left
        elif kind == 3:
            predictor = (left + up) // 2
        else:
            distance_left = abs(up - corner)
            distance_up = abs(left - corner)
            distance_corner = abs(left + up - 2 * corner)
            if distance_left <= distance_up and distance_left <= distance_corner:
                predictor = left
            elif distance_up <= distance_corner:
                predictor = up
            else:
                predictor = corner
        current[x] = (line[x] + predictor) & 255
    return current


def chunk(kind, body):
    crc = zlib.crc32(kind + body)
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", crc)


def write_palette_png(path, image, note):
    steps = (image.astype(np.int32) * (LEVELS - 1) + 127) // 255
    keys = (steps[:, :, 0] * LEVELS + steps[:, :, 1]) * LEVELS + steps[:, :, 2]
    colors, index = np.unique(keys, return_inverse=True)
    palette = np.stack([colors // (LEVELS * LEVELS), (colors // LEVELS) % LEVELS,
                        colors % LEVELS], axis=1) * 255 // (LEVELS - 1)
    index = index.reshape(keys.shape).astype(np.uint8)
    height, width = index.shape
    raw = b"".join(b"\x00" + index[y].tobytes() for y in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(SIGNATURE)
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"PLTE", palette.astype(np.uint8).tobytes()))
        if note:
            out.write(chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="PNG written by the layout view")
    parser.add_argument("target", help="palette PNG to write")
    parser.add_argument("--note", default="", help="comment to store in the file")
    arguments = parser.parse_args()
    write_palette_png(arguments.target, read_png(arguments.source), arguments.note)


if __name__ == "__main__":
    main()
