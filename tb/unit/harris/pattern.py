#!/usr/bin/env python3
# ============================================================================
# pattern.py
# Drawn frames with saturated and repeated corners
# ============================================================================
"""Usage: pattern.py OUTDIR

Writes camC_0000.raw and camC_0001.raw for the four cameras and a scene.txt
that pv_model reads. Checkerboards of several periods give many corners of
exactly equal response, so that the raster-order rules of non-maximum
suppression and of the cell winner decide. Full-scale contrast drives the
strength to its 65535 limit and level 0 to its 255 limit.
"""
import os
import random
import struct
import sys

WIDTH, HEIGHT = 640, 480


def frame(camera, number):
    rng = random.Random(1000 * camera + number)
    pixels = [[0] * WIDTH for _ in range(HEIGHT)]
    shift = number
    for y in range(HEIGHT):
        row = pixels[y]
        for x in range(WIDTH):
            xs = x + shift
            if x < 160:
                # 2-pixel checkerboard at full scale
                value = 1023 if ((xs >> 1) + (y >> 1)) & 1 else 0
            elif x < 320:
                # 5-pixel squares on a mid-grey floor
                value = 1023 if ((xs // 5) + (y // 5)) & 1 else 100
            elif x < 480:
                # isolated bright squares, 3 pixels, every 9 pixels
                value = 1021 if (xs % 9) < 3 and (y % 9) < 3 else 40 + camera
            else:
                # coarse blocks of random levels near full scale
                value = rng.choice((0, 512, 1017, 1018, 1019, 1020, 1022, 1023)) \
                    if (x % 7 == 0 and y % 7 == 0) else None
                if value is None:
                    value = row[x - 1] if x % 7 else pixels[y - 1][x] if y else 0
            row[x] = value
    # a flat saturated band and one of odd rounding values
    for y in range(200, 210):
        for x in range(WIDTH):
            pixels[y][x] = 1023
    for y in range(300, 304):
        for x in range(WIDTH):
            pixels[y][x] = 1017 + (x % 7)
    return pixels


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for camera in range(4):
        for number in range(2):
            data = frame(camera, number)
            with open(os.path.join(out, "cam%d_%04d.raw" % (camera, number)), "wb") as handle:
                for row in data:
                    handle.write(struct.pack("<%dH" % WIDTH, *row))
    with open(os.path.join(out, "scene.txt"), "w") as handle:
        handle.write("size = 640x480\nframes = 2\nnoise = 0\n")
        for camera in range(4):
            handle.write("camera%d = seed=%d motion=translation vx=1 vy=0\n" % (camera, camera + 1))


if __name__ == "__main__":
    main()
