# Layout picture of a placed database
#
# openroad -python flow/draw_layout.py DB OUT.png [WIDTH]
#
# With IQA_DRAW_SINCE=OLD.odb in the environment, cells that OLD.odb does not
# hold, or holds with another master, are drawn in red over the rest, at
# least three pixels wide (an ECO's new and resized cells).
import os
import struct
import sys
import zlib

import odb

db_path, out = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = float(sys.argv[3]) / die.dx() if len(sys.argv) > 3 else 1400.0 / die.dx()
width, height = int(die.dx() * scale) + 1, int(die.dy() * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def rect(x0, y0, x1, y1, colour, outline=None):
    a, b = int(x0 * scale), int(y0 * scale)
    c, d = max(a + 1, int(x1 * scale)), max(b + 1, int(y1 * scale))
    for y in range(max(0, b), min(height, d)):
        row = (height - 1 - y) * width
        for x in range(max(0, a), min(width, c)):
            edge = outline and (y in (b, d - 1) or x in (a, c - 1))
            pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(outline if edge else colour)


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(30):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        net = driver.getInst().findITerm(pin).getNet()
    return None


colours = {"clk_core": (70, 110, 220), "clk_sample": (40, 170, 70), "clk_fabric": (230, 140, 30)}
for blockage in block.getBlockages():
    b = blockage.getBBox()
    rect(b.xMin(), b.yMin(), b.xMax(), b.yMax(), (225, 225, 225))
for row in block.getRows():
    b = row.getBBox()
    rect(b.xMin(), b.yMin(), b.xMax(), b.yMax(), (250, 250, 238))
for inst in block.getInsts():
    master = inst.getMaster()
    b = inst.getBBox()
    name = master.getName()
    if master.isBlock():
        rect(b.xMin(), b.yMin(), b.xMax(), b.yMax(), (150, 60, 150), (60, 0, 60))
        east = str(inst.getOrient()) in ("MY", "R180")
        px = b.xMax() - 0.8 / scale if east else b.xMin()
        rect(px, b.yMin(), px + 0.8 / scale * 1000 / 1000, b.yMax(), (255, 210, 0))
        continue
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    colour = (160, 160, 160)
    if name.startswith("SDF"):
        colour = colours.get(clock_of(inst), (0, 0, 0))
    rect(b.xMin(), b.yMin(), b.xMax(), b.yMax(), colour)
since = os.environ.get("IQA_DRAW_SINCE")
if since:
    old_db = odb.dbDatabase.create()
    odb.read_db(old_db, since)
    old = {i.getName(): i.getMaster().getName() for i in old_db.getChip().getBlock().getInsts()}
    marked = 0
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if old.get(inst.getName()) == inst.getMaster().getName():
            continue
        b = inst.getBBox()
        cx, cy = (b.xMin() + b.xMax()) / 2, (b.yMin() + b.yMax()) / 2
        rect(cx - 1.5 / scale, cy - 1.5 / scale, cx + 1.5 / scale, cy + 1.5 / scale, (230, 0, 0))
        marked += 1
    print(f"draw_layout: {marked} cells new or resized since {since}")
for bterm in [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]:
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            cx, cy = (shape.xMin() + shape.xMax()) / 2, (shape.yMin() + shape.yMax()) / 2
            rect(cx - 1.5 / scale, cy - 1.5 / scale, cx + 1.5 / scale, cy + 1.5 / scale, (220, 0, 0))

raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
print(f"draw_layout: wrote {out}, {width} x {height} pixels")
