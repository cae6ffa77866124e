# ==========================================================================
# layout_picture.py  PNG of a database or a window of it from its box list
# ==========================================================================

import struct
import sys
import zlib

COLOURS = {
    "cell": (150, 170, 220),
    "tap": (200, 200, 200),
    "flop": (60, 90, 200),
    "macro": (90, 90, 90),
    "M8": (240, 150, 0),
    "M9": (200, 0, 200),
    "keepout": (230, 40, 40),
    "pin": (0, 160, 0),
    "eco": (230, 40, 40),
    "M1": (120, 120, 120),
    "M2": (0, 150, 200),
    "M3": (0, 170, 60),
    "M4": (230, 160, 0),
    "M5": (170, 0, 200),
    "M6": (120, 60, 0),
    "M7": (0, 0, 0),
}
ORDER = ["cell", "tap", "flop", "macro", "M1", "M2", "M3", "M4", "M5", "M6", "M7", "eco", "M8", "M9", "keepout", "pin"]
DBU = 1000.0


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    boxes_path = sys.argv[1]
    png_path = sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0

    rows = [line.split() for line in open(boxes_path)]
    die = [int(value) for value in rows[0][1:]]
    width = int((die[2] - die[0]) / DBU * scale) + 1
    height = int((die[3] - die[1]) / DBU * scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    # Grid straps are drawn translucent, the keep-out as an outline. A
    # window's boxes count from its lower left corner.
    for kind in ORDER:
        colour = COLOURS[kind]
        for row in rows[1:]:
            if row[0] != kind:
                continue
            x0, y0, x1, y1 = (int(value) for value in row[1:])
            x0, x1 = x0 - die[0], x1 - die[0]
            y0, y1 = y0 - die[1], y1 - die[1]
            left = int(x0 / DBU * scale)
            right = max(left + 1, int(x1 / DBU * scale))
            bottom = int(y0 / DBU * scale)
            top = max(bottom + 1, int(y1 / DBU * scale))
            for y in range(max(0, bottom), min(height, top)):
                line = image[height - 1 - y]
                for x in range(max(0, left), min(width, right)):
                    if kind == "keepout" and bottom + 1 < y < top - 2 and left + 1 < x < right - 2:
                        continue
                    if kind in ("M8", "M9"):
                        old = line[x]
                        line[x] = tuple(int(0.35 * colour[i] + 0.65 * old[i]) for i in range(3))
                    else:
                        line[x] = colour

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
