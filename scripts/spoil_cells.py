# Spoiled cell mix for the cell figures' own failure test


import os
import re
import sys

import odb

good_path = os.environ["GOOD_ODB"]
bad_path = os.environ["BAD_ODB"]
database = odb.dbDatabase.create()
odb.read_db(database, good_path)
block = database.getChip().getBlock()
print(f"Read {good_path}")

# Read the SLVT cell abstracts, which the lane does not use
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
odb.read_lef(database, os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"))

# Swap every third logic cell to its SLVT twin, and name every fifth buffer as a hold buffer
swapped = 0
renamed = 0
for index, inst in enumerate(list(block.getInsts())):
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock() or re.match(r"(TAPCELL|FILLER|DECAP)", name):
        continue
    twin = database.findMaster(re.sub(r"_(L|R)$", "_SL", name))
    if index % 3 == 0 and twin is not None and inst.swapMaster(twin):
        swapped += 1
    if index % 5 == 0 and re.match(r"(BUF|INV)", name):
        inst.rename(f"hold{9000000 + index}")
        renamed += 1
print(f"Swapped {swapped} cells to SLVT and renamed {renamed} as hold buffers")
if swapped == 0 or renamed == 0:
    print("spoil_cells: nothing was spoiled")
    sys.exit(1)

os.makedirs(os.path.dirname(bad_path), exist_ok=True)
odb.write_db(database, bad_path)
print(f"Wrote {bad_path}")
