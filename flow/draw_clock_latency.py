# Clock latency picture of a routed database
#
# openroad -python flow/draw_clock_latency.py DB SINKS CLOCK OUT.png [WIDTH]
#
# SINKS is the list that flow/report_clocks.tcl writes with IQA_CLOCK_SINKS.
# Each sink of CLOCK is drawn at its cell in a colour from blue (earliest late
# arrival) to red (latest), over the macros and the notch; a scale bar runs
# along the bottom edge.
import struct
import sys
import zlib

import odb

db_path, sinks_path, clock, out = sys.argv[1:5]
width_px = int(sys.argv[5]) if len(sys.argv) > 5 else 1400

# Read the sinks of the clock
sinks = []
with open(sinks_path) as sink_file:
    header = sink_file.readline().split()
    if header[:4] != ["clock", "x_um", "y_um", "late_ps"]:
        sys.exit(f"draw_clock_latency: {sinks_path} is not a sink list")
    for line in sink_file:
        fields = line.split()
        if fields[0] == clock:
            sinks.append((float(fields[1]), float(fields[2]), float(fields[3])))
if not sinks:
    sys.exit(f"draw_clock_latency: no sink of {clock} in {sinks_path}")
low = min(s[2] for s in sinks)
high = max(s[2] for s in sinks)
print(f"draw_clock_latency: {len(sinks)} sinks of {clock}, late arrival {low:.1f} to {high:.1f} ps")

# Size the picture from the die
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = width_px / die.dx()
bar_px = 24
width, height = int(die.dx() * scale) + 1, int(die.dy() * scale) + 1 + bar_px
pixels = bytearray(b"\xff" * (width * height * 3))


def rect(x0, y0, x1, y1, colour):
    a, b = int(x0 * scale), int(y0 * scale) + bar_px
    c, d = max(a + 1, int(x1 * scale)), max(b + 1, int(y1 * scale) + bar_px)
    for y in range(max(0, b), min(height, d)):
        row = (height - 1 - y) * width
        for x in range(max(0, a), min(width, c)):
            pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)


def colour_of(value):
    t = 0.0 if high == low else (value - low) / (high - low)
    stops = [(0.0, (40, 60, 200)), (0.5, (60, 190, 90)), (0.75, (240, 200, 40)), (1.0, (210, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(c0[i] + f * (c1[i] - c0[i])) for i in range(3))
    return stops[-1][1]


# Draw the core outline, the blockages and the macros
for row in block.getRows():
    b = row.getBBox()
    rect(b.xMin(), b.yMin(), b.xMax(), b.yMax(), (245, 245, 240))
for blockage in block.getBlockages():
    b = blockage.getBBox()
    rect(b.xMin(), b.yMin(), b.xMax(), b.yMax(), (215, 215, 215))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        b = inst.getBBox()
        rect(b.xMin(), b.yMin(), b.xMax(), b.yMax(), (120, 120, 120))

# Draw the sinks, latest on top
size = max(2.0 / scale, 0.8 * units)
for x_um, y_um, late in sorted(sinks, key=lambda s: s[2]):
    x, y = x_um * units, y_um * units
    rect(x - size / 2, y - size / 2, x + size / 2, y + size / 2, colour_of(late))

# Draw the scale bar from the earliest to the latest arrival
for x in range(width):
    colour = bytes(colour_of(low + (high - low) * x / max(1, width - 1)))
    for y in range(height - bar_px + 4, height):
        pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = colour

# Write the PNG
raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"draw_clock_latency: wrote {out} ({width} x {height})")
