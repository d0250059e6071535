# Routed wire density map
#
# python3 flow/wire_density.py FINAL.def TECH.lef OUT.png [TILE_UM]
#
# Sums the signal and clock wire on each routing layer in square tiles and
# divides it by the tile's track length on that layer, as a picture of where
# the router had to crowd. White is empty and red is 60% of the tracks or
# more; the median and worst tiles of each layer are printed.
import re
import struct
import sys
import zlib
from collections import defaultdict

def_path, lef_path, out = sys.argv[1:4]
tile_um = float(sys.argv[4]) if len(sys.argv) > 4 else 5.0

# Read each routing layer's pitch
pitch = {}
layer = None
for line in open(lef_path):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif layer and len(words) >= 2 and words[0] == "PITCH":
        pitch[layer] = float(words[1])

# Read the die and the routed segments of the regular nets
dbu = 1000.0
die = None
length = defaultdict(float)
wired = 0
in_nets = False
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
for line in open(def_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        dbu = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    elif words[0] == "NETS":
        in_nets = True
    elif words[:2] == ["END", "NETS"]:
        in_nets = False
    elif in_nets and ("ROUTED" in words or "NEW" in words):
        keyword = "ROUTED" if "ROUTED" in words else "NEW"
        if keyword == "ROUTED":
            wired += 1
        layer = words[words.index(keyword) + 1]
        if layer not in pitch:
            continue
        last = None
        for x, y in point.findall(line):
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                # Share the segment among the tiles it crosses, in steps of a tenth of a tile
                run = (abs(x - last[0]) + abs(y - last[1])) / dbu
                steps = max(1, int(run / (tile_um / 10)))
                for step in range(steps):
                    share = (step + 0.5) / steps
                    px = last[0] + (x - last[0]) * share
                    py = last[1] + (y - last[1]) * share
                    key = (layer, int((px - die[0]) / dbu / tile_um), int((py - die[1]) / dbu / tile_um))
                    length[key] += run / steps
            last = (x, y)
if die is None or not wired:
    sys.exit("density: no die or no routed net in the DEF")

# Divide by the tracks of each tile
load = defaultdict(float)
by_layer = defaultdict(list)
for (layer, i, j), value in length.items():
    tracks = tile_um / pitch[layer] * tile_um
    share = value / tracks
    by_layer[layer].append(share)
    load[(i, j)] = max(load[(i, j)], share)
print(f"density: {wired} routed nets, {tile_um} um tiles")
for layer in sorted(by_layer):
    shares = sorted(by_layer[layer])
    total = sum(v for (name, _, _), v in length.items() if name == layer)
    print(f"density: {layer} {total:.0f} um, median tile {100 * shares[len(shares) // 2]:.0f}%, "
          f"worst {100 * shares[-1]:.0f}% of its tracks")

# Draw one square a tile
size = 4
columns = int((die[2] - die[0]) / dbu / tile_um) + 1
rows = int((die[3] - die[1]) / dbu / tile_um) + 1
width, height = columns * size, rows * size
pixels = bytearray(b"\xff" * (width * height * 3))
for (i, j), value in load.items():
    level = min(value / 0.6, 1.0)
    colour = bytes((255, int(255 * (1 - level)), int(255 * (1 - level))))
    for y in range(j * size, (j + 1) * size):
        row = (height - 1 - y) * width
        for x in range(i * size, (i + 1) * size):
            pixels[(row + x) * 3:(row + x) * 3 + 3] = colour


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(out, "wb") as handle:
    handle.write(png)
print(f"density: wrote {out}, {width} x {height}")
