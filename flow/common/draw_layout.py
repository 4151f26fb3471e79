"""Layout picture"""

import struct
import sys
import zlib

COLOURS = {
    "die": (24, 24, 32),
    "core": (40, 40, 52),
    "flop": (70, 110, 220),
    "gate": (230, 60, 60),
    "buffer": (240, 160, 40),
    "tie": (120, 120, 120),
    "tap": (90, 90, 90),
    "logic": (80, 180, 100),
    "macro": (200, 200, 200),
    "M3": (0, 220, 230),
    "M4": (240, 230, 60),
    "M5": (230, 80, 230),
    "M6": (255, 255, 255),
    "M7": (255, 140, 140),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(boxes_path, png_path, pixels_per_um):
    with open(boxes_path) as boxes_file:
        boxes = [line.split() for line in boxes_file if line.strip()]
    die = next(box for box in boxes if box[0] == "die")
    die_width, die_height = float(die[3]), float(die[4])
    scale = float(pixels_per_um)
    width = max(1, int(round(die_width * scale)))
    height = max(1, int(round(die_height * scale)))
    pixels = bytearray(width * height * 3)
    print(f"picture: {width} x {height} pixels, {len(boxes)} boxes")

    for kind, *numbers in boxes:
        if kind not in COLOURS:
            raise SystemExit(f"picture: unknown kind {kind}")
        x0, y0, x1, y1 = (float(value) for value in numbers)
        left = min(width - 1, int(x0 * scale))
        right = max(left + 1, min(width, int(round(x1 * scale))))
        top = min(height - 1, int((die_height - y1) * scale))
        bottom = max(top + 1, min(height, int(round((die_height - y0) * scale))))
        colour = bytes(COLOURS[kind])
        span = colour * (right - left)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + len(span)] = span

    write_png(png_path, width, height, pixels)
    print(f"picture: wrote {png_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: draw_layout.py BOXES PNG PIXELS_PER_UM")
    main(*sys.argv[1:])
