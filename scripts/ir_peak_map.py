#!/usr/bin/env python3
import struct
import sys
import zlib

import numpy as np

SUPPLY = 0.7
LIMIT_MV = 21.0
PIXELS_PER_UM = 2

# Colour stops from 0 mV to the limit, dark blue to red
STOPS = np.array([[0.00, 20, 30, 110], [0.35, 30, 140, 200], [0.60, 90, 190, 90],
                  [0.80, 240, 210, 40], [1.00, 210, 30, 30]])
EMPTY = (70, 70, 70)
OVER = (255, 0, 255)


def fail(message):
    sys.exit(f"ir_peak_map: {message}")


def colours(fraction):
    rgb = np.empty(fraction.shape + (3,))
    for channel in range(3):
        rgb[..., channel] = np.interp(fraction, STOPS[:, 0], STOPS[:, channel + 1])
    return rgb.astype(np.uint8)


def write_png(name, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(name, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        fail("usage: ir_peak_map.py NET.voltage.csv NET.sources.csv NET OUT.png")
    voltage_name, sources_name, net, out_name = sys.argv[1:]
    try:
        table = np.genfromtxt(voltage_name, delimiter=",", skip_header=1, usecols=(3, 4, 5), ndmin=2)
        pads = np.genfromtxt(sources_name, delimiter=",", skip_header=1, usecols=(1, 2, 3, 4), ndmin=2)
    except (OSError, ValueError) as error:
        fail(str(error))
    if table.size == 0 or np.isnan(table).any():
        fail(f"no readable pins in {voltage_name}")
    x, y, volts = table.T
    drop_mv = 1e3 * (SUPPLY - volts if net == "VDD" else volts)

    # Worst pin in each 1 um square, drawn two pixels wide
    width = int(np.ceil(x.max() + 1))
    height = int(np.ceil(y.max() + 1))
    worst = np.full((height, width), -1.0)
    columns = np.clip(x.astype(int), 0, width - 1)
    rows = np.clip(height - 1 - y.astype(int), 0, height - 1)
    np.maximum.at(worst, (rows, columns), drop_mv)
    worst = worst.repeat(PIXELS_PER_UM, axis=0).repeat(PIXELS_PER_UM, axis=1)
    width *= PIXELS_PER_UM
    height *= PIXELS_PER_UM

    image = colours(np.clip(worst / LIMIT_MV, 0, 1))
    image[worst < 0] = EMPTY
    image[worst > LIMIT_MV] = OVER

    # Feed points in white, the worst pin as a black cross
    for x1, y1, x2, y2 in pads:
        left, right = int(x1 * PIXELS_PER_UM), int(np.ceil(x2 * PIXELS_PER_UM))
        top, bottom = height - int(np.ceil(y2 * PIXELS_PER_UM)), height - int(y1 * PIXELS_PER_UM)
        image[max(top, 0):max(bottom, 1), max(left, 0):max(right, 1)] = 255
    index = int(np.argmax(drop_mv))
    row = height - 1 - int(y[index] * PIXELS_PER_UM)
    column = int(x[index] * PIXELS_PER_UM)
    for step in range(-6, 7):
        for thick in (-1, 0, 1):
            image[np.clip(row + step, 0, height - 1), np.clip(column + thick, 0, width - 1)] = 0
            image[np.clip(row + thick, 0, height - 1), np.clip(column + step, 0, width - 1)] = 0

    # Colour bar on the right, 0 mV at the bottom and the limit at the top
    bar = colours(np.linspace(1, 0, height))[:, None, :].repeat(12, axis=1)
    gap = np.full((height, 6, 3), 255, dtype=np.uint8)
    write_png(out_name, np.concatenate([image, gap, bar], axis=1))
    print(f"ir peak: {net} map {out_name}, {width} x {height} pixels, colour 0 to {LIMIT_MV:.0f} mV, "
          f"worst {drop_mv[index]:.2f} mV at ({x[index]:.2f}, {y[index]:.2f}) um")


if __name__ == "__main__":
    main()
