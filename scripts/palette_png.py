#!/usr/bin/env python3
"""Rewrites a layout picture (binary PPM) as an 8-bit palette PNG, which keeps a wide picture small."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

HEADER = re.compile(rb"P6\s+(\d+)\s+(\d+)\s+255\s")


def read_ppm(path):
    data = Path(path).read_bytes()
    match = HEADER.match(data)
    if not match:
        sys.exit(f"FAIL {path}: not a binary PPM with 8-bit samples")
    width, height = int(match.group(1)), int(match.group(2))
    pixels = np.frombuffer(data, np.uint8, width * height * 3, match.end())
    return pixels.reshape(height, width, 3)


def palette_of(pixels):
    packed = (pixels[..., 0].astype(np.uint32) << 16) | (pixels[..., 1].astype(np.uint32) << 8) | pixels[..., 2]
    colours, index, counts = np.unique(packed.ravel(), return_inverse=True, return_counts=True)
    if len(colours) <= 256:
        return colours, index.astype(np.uint8), len(colours)

    # the 256 commonest colours stay exact, and each rarer one takes the nearest of them
    kept = colours[np.argsort(counts)[::-1][:256]]
    rgb = lambda values: np.stack([(values >> 16) & 255, (values >> 8) & 255, values & 255], 1).astype(np.int32)
    kept_rgb = rgb(kept)
    nearest = np.empty(len(colours), np.uint8)
    for start in range(0, len(colours), 4096):
        chunk = rgb(colours[start:start + 4096])
        distance = ((chunk[:, None, :] - kept_rgb[None, :, :]) ** 2).sum(2)
        nearest[start:start + 4096] = distance.argmin(1)
    return kept, nearest[index], len(colours)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", help="PPM written by the layout viewer")
    parser.add_argument("out")
    parser.add_argument("--min-width", type=int, default=2000)
    parser.add_argument("--width", type=int, help="the exact width wanted, in pixels")
    arguments = parser.parse_args()

    pixels = read_ppm(arguments.picture)
    height, width, _ = pixels.shape
    if arguments.width and width != arguments.width:
        sys.exit(f"FAIL {arguments.picture}: {width} pixels wide, not {arguments.width}")
    if width < arguments.min_width:
        sys.exit(f"FAIL {arguments.picture}: {width} pixels wide, less than {arguments.min_width}")

    palette, index, source_colours = palette_of(pixels)
    rows = np.hstack([np.zeros((height, 1), np.uint8), index.reshape(height, width)])
    table = b"".join(struct.pack(">I", int(colour))[1:] for colour in palette)
    Path(arguments.out).write_bytes(
        b"\x89PNG\r\n\x1a\n"
        + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
        + chunk(b"PLTE", table)
        + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
        + chunk(b"IEND", b""))
    size = Path(arguments.out).stat().st_size
    print(f"{arguments.out}: {width} x {height} pixels, {len(palette)} colours of {source_colours}, {size} bytes")


if __name__ == "__main__":
    main()
