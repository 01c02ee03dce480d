"""Draws the placed instances of the block, coloured by unit, as a small PNG."""
import struct
import sys
import zlib

boxes_file, picture = sys.argv[1], sys.argv[2]
width = 900

COLOURS = {
    "macro": (40, 40, 40),
    "u_inversion": (200, 60, 60),
    "u_power": (230, 150, 40),
    "u_quantizer": (150, 100, 200),
    "u_sequencer": (60, 150, 200),
    "u_egress": (120, 80, 160),
    "u_ingress": (80, 170, 80),
    "u_regfile": (170, 170, 60),
    "u_axi_slave": (200, 200, 90),
}
LANE_COLOURS = [(70, 110, 190), (90, 140, 210), (110, 160, 225), (130, 180, 240), (150, 195, 245), (170, 210, 250)]
OTHER = (190, 190, 190)

# READ
entries = []
for line in open(boxes_file):
    unit, *numbers = line.replace("\\", "").split()
    entries.append((unit, [float(value) for value in numbers]))
die = next(numbers for unit, numbers in entries if unit == "die")
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]

# DRAW
def colour(unit):
    if unit.startswith("g_lane"):
        index = int(unit.split("[")[1].split("]")[0]) if "[" in unit else 0
        return LANE_COLOURS[index % len(LANE_COLOURS)]
    return COLOURS.get(unit, OTHER)

ordered = [entry for entry in entries if entry[0] not in ("die", "macro")]
ordered += [entry for entry in entries if entry[0] == "macro"]
for unit, (x0, y0, x1, y1) in ordered:
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    top = height - 1 - int((y1 - die[1]) * scale)
    bottom = max(top + 1, height - 1 - int((y0 - die[1]) * scale))
    for row in range(max(top, 0), min(bottom, height)):
        pixels[row][max(left, 0):min(right, width)] = [colour(unit)] * (min(right, width) - max(left, 0))

# WRITE
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
