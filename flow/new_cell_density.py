# Density around an ECO's new cells, a probe of the edit's placement
#
# openroad -python flow/new_cell_density.py EDITED.odb START.odb BIN_UM
#
# Cuts the core into square bins of BIN_UM and, for every bin whose new
# cells (cells that START.odb does not hold) take more than a tenth of its
# area, counts the bin under the decile of its total cell density (every
# standard cell but fill, by the cell's centre). Prints one line: the
# deciles and their bin counts. It judges nothing.
import collections
import sys

import odb

if len(sys.argv) != 4:
    sys.exit("usage: openroad -python flow/new_cell_density.py EDITED.odb START.odb BIN_UM")
edited = odb.dbDatabase.create()
odb.read_db(edited, sys.argv[1])
start = odb.dbDatabase.create()
odb.read_db(start, sys.argv[2])
start_names = {inst.getName() for inst in start.getChip().getBlock().getInsts()}
block = edited.getChip().getBlock()
size = int(float(sys.argv[3]) * block.getDbUnitsPerMicron())
area = collections.Counter()
new_area = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_SPACER":
        continue
    box = inst.getBBox()
    key = ((box.xMin() + box.xMax()) // 2 // size, (box.yMin() + box.yMax()) // 2 // size)
    cell = master.getWidth() * master.getHeight()
    area[key] += cell
    if inst.getName() not in start_names:
        new_area[key] += cell
deciles = collections.Counter()
for key, cell in new_area.items():
    if cell > 0.1 * size * size:
        deciles[min(9, int(10 * area[key] / (size * size)))] += 1
print("new_cell_density: bins over 10% new cells, by decile of total density (0.8 = 80% to 90%): "
      + ", ".join(f"0.{decile}: {count}" for decile, count in sorted(deciles.items())))
